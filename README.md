# Ambriza-RAW

Ambriza-RAW is the read-after-write verify slice of a linear tape drive controller, in IHP
SG13G2. For each of its six lanes it interpolates the 6-bit ADC samples to the bit instants
under a data-aided timing loop, predicts every sample from the bits just written through a
five-tap partial-response target that an LMS loop adapts, locks each codeword to its written
bits by the age of its start, and grades it by the residual. Grade records go to the rewrite
controller over a valid/ready port and into a 256-entry log that firmware reads over
AHB-Lite. The sample clock is 144 MHz and the fabric clock 100 MHz, asynchronous to it.

![Routed layout of run 9: six lane buffers in two rows facing the band, the grade log at the west end](doc/images/routed.png)

The design is **not signed off**. It has been taken from RTL to GDS (run 9), and `make signoff`
has run end to end on it: the project's own checks passed, and sign-off passed 26 checks,
DRC and LVS among them, and failed three: slack (setup in `func` by -1.12 ns on 46 endpoints,
one hold endpoint in `shift` by 7 ps), electrical (slew and capacitance limits) and clocks
(clock-pin slew on 25 registers). Its verdict was SIGNOFF FAIL, because these rows were written
into `signoff/pending` while it ran; a run of those three checks with them
(`signoff run ... --only slack,electrical,clocks`) reads OPEN for each.

## RTL freeze

The base RTL is frozen at commit `1c917e0` ("RTL: register LMS step decisions and split the
timing-loop gradient"), the last RTL change, which run 5's global-route paths called for.
Later RTL changes need a reason from a report, a review or a failing test. The outline follows
from the utilization rule at 4:1: die 3,523.20 x 880.74 um (3.1030 mm2, aspect 4.0003), core
3,504.00 x 865.62 um.

## Targets and results

| Target (specification) | Measured | Run |
|---|---|---|
| Sample clock 6.944 ns, slow corner, 5% OCV, 210 ps uncertainty; fabric clock 10 ns, 300 ps | setup -1.121 ns in `func`, 46 of 18,154 endpoints: a miss | Run 9: repair at global route (sign-off) |
| Hold at the fast corner, 50 ps uncertainty, both modes | `func` met; `shift` -0.007 ns on 1 endpoint: a miss | Run 9 (sign-off) |
| Shift mode at 25 MHz, recovery through the reset bypass | setup, recovery and removal met in `shift` | Run 9 (sign-off) |
| Port registers within 500 ps of their clock's mean arrival | -0.175 to +0.232 ns (clk_sample), -0.105 to +0.140 ns (clk_fabric), slow corner | Run 9, `make signoff` clock report |
| Clock insertion at most 3.0 ns and skew at most 0.30 ns per clock, slow corner | run 9: 4.44 to 5.20 ns and 0.76 ns (clk_sample), 4.67 to 5.56 ns and 0.89 ns (clk_fabric), a miss; rebuilt tree: 2.10 to 2.31 ns and 0.21 ns, 2.07 to 2.26 ns and 0.19 ns (global-route parasitics) | Run 9, `make signoff` clock report; rebuilt tree at the clock stage on the floorplan of `687ac42` |
| Clock-pin slew at most 150 ps (typical corner) | 25 of 8,778 pins over, worst 309 ps: a miss | Run 9 (sign-off) |
| Slew, capacitance and fanout within Liberty's limits | 38 slews (worst 4.64 ns), 22 capacitances (worst 364 fF) over at the slow corner: a miss | Run 9 (sign-off) |
| Throughput, at least 0.999 samples per lane per cycle | 1.0000 | bench run `workload` (sign-off bench check) |
| Size: estimated at about 30,000 cells, corrected to the first six-lane synthesis (about 75,000 synthesized, 86,000 placed) | 75,175 synthesized (71,212 without buffers and ties), 86,011 placed without fill and antenna cells | Run 9, `make size-table` |
| Synthesized cells without buffers and ties at most 90,000, 1.5 times the limit of 60,000 (sign-off size bar) | 71,212: passes | Run 9 (sign-off) |
| Utilization 50% by the plan's rule | 50.39% (1,190,359 um2 of cells in 2,362,352 um2) | Run 9, `make signoff` floorplan check |
| 4:1 outline | 3,523.20 x 880.74 um, 4.0003 | Run 9 |
| Pins by edge, east edge empty | north 20, south 37, west 182, east 0 | Run 9 |
| Scan chains of at most 400 flops, one domain each | 24 chains of 360 to 371 flops (8,778 scan flops) | Run 9 |
| Scan shift through every chain, 0011 and random patterns | 24 chains, 2,225 cycles at 40 ns, no mismatch, on the final netlist | Run 9, `make signoff` |
| No control output unknown after reset (four-state, Icarus) | none; 226 reads and 42 records checked, on the final netlist | Run 9, `make signoff` |
| Routing overflow | 0 at global route (30.87% of the resources) | Run 9 |
| Antenna, routing rules, LVS | pass | Run 9 (sign-off) |
| DRC (the kit's deck) | pass, no marker (`doc/reports/drc.txt`) | Run 9 (sign-off) |
| Static IR drop 3% per rail, from the chip's TopMetal2 feed points | 0.29% VDD (3.48 mV), 0.15% VSS (1.83 mV) | Grid study on run 9's database (`signoff run --only ir`) |
| Bench, coverage 90% of lines and branches | pass: 99.1% of lines, 99.2% of branches (97.6% and 97.5% by the twelve bench runs alone) | sign-off function checks, in CI |
| Mutants 85% of 30, 70% of 20 in control | pass: 30 of 30 and 20 of 20 (27 of 30 by the twelve bench runs alone) | sign-off function checks, in CI |

Figures come from `make signoff` on run 9 unless another run is named. Run 9 was built from
the files of commit `143edde` (its clock tree stage is run 8's, taken over unchanged since
its inputs are the same); the commits after it change documents and reports, and give `scan_out` an
output delay in the flow's own constraint mode (the sign-off modes `func` and `shift` are
unchanged), so the next `make signoff` rebuilds the level from synthesis. The run records are in
`runs/`, with their table in *Runs*. Short excerpts of the sign-off reports (worst setup and
hold paths in each mode, antenna, IR drop and DRC summaries) are in `doc/reports/`, written by
`make excerpts` from the sign-off run. `runs/signoff.csv` holds run 9's main figures, as
`signoff run --record` wrote them.

The statement of work estimated the slice at about 30,000 cells. The first synthesis came far
above that at every lane count it allows, so the design has six lanes and its planned size was
corrected to the first six-lane synthesis. No function was cut and nothing was added to reach a
size. *Ambriza-RAW specification*, section "Lane count", compares every unit with the original
estimate.

## Status of the deliverables

- RTL (`rtl/`), reference model and case generator (`model/`), bench cases (`tests/cases/`),
  bench (`tb/`), constraints for `func` and `shift` (`constraints/`), flow from synthesis to GDS
  with its own floorplan, grid, scan, clock tree, repair and ECO scripts (`flow/`), scan and
  four-state simulations (`sim/`), specification, interface and review (`doc/`).
- Clock trees: each clock runs from its west pin to the middle of the strip and through a
  balanced spine to eight ribs, with subtrees of at most 8 sinks a stage below them, built to
  the specification's insertion and skew budgets and balanced on global-route parasitics
  (`flow/clock_tree.tcl`, `flow/post_cts.tcl`, `flow/balance_clock.tcl`,
  `flow/clock_repeaters.tcl`); the constraints are read again once the tree is built, and
  timing is repaired after it, in `func` and in a `shift`-only hold pass (`flow/shift_hold.tcl`).
- Routing: global route with repair, detailed route with antenna repair, a timing ECO on the
  routed database with extracted parasitics (`flow/eco.tcl`), fill and GDS.
- Hand-off views: `make views` writes the GDS, the LEF abstract, the netlist with and without
  supply pins, SPEF and Liberty at the slow, typical and fast corners, and a stand-alone SDC for
  `func` and `shift` into `build/views/base/` (`VIEWS_FINISH=` takes the final database as it
  is). `make views-check` times each SDC against the project's constraints at every corner and
  loads each Liberty (run 9: within 1.5 ps). *Ambriza-RAW integration notes* give the chip team
  the pins, supply, clocks, budgets, resets, scan and SRAM ties.
- Final drop (dropout qualifier): an ECO on the frozen base. Its changes to the RTL, the model,
  the bench and `design.json` are one patch, `eco/dropout.patch`, which `make dropout-source`
  applies to a copy in `build/dropout/src`, where the patched model writes the drop's cases.
  `make dropout-function` runs the bench, coverage and mutants on that copy, and
  `signoff/ambriza_raw_dropout.toml` is its sign-off configuration, with a `[frozen]` table on
  the base's final database. The drop's flow has not run, so the drop is not signed off
  (*Ambriza-RAW specification*, section "Final drop: dropout qualifier").
- The items still open are in `signoff/pending`.

## Known weaknesses

- Lane 1's `record_valid` and the lane 0 grader clock gate's enable run across the log SRAM:
  placement put their drivers and loads on both sides of it, the estimates before routing did
  not show the detour, and these wires make the setup and slew misses above.
- The flow's extraction is nominal, while sign-off times the slow corner with 1.12 times the
  capacitance: the flow read -0.58 ns where sign-off reads -1.12 ns (run 9).
- Run 9's clock repeater bar was judged on placement estimates, and leaf nets that cross the log
  SRAM passed it; their pins reach 309 ps after routing. The rebuilt tree judges clock-pin slew
  on global-route parasitics, but it has not yet been through detailed routing and sign-off.
- Three of the mutants that the bench used to leave alive (`write_count_q` bit 23, the bit
  feeder's `wanted` stuck at 1, `step_sum` bit 16 stuck at 0) are caught only by runs of an
  extra bench, which a release does not count and gate-level simulation does not run. The
  `write_count` run takes 100 to 190 s, and the mutant check runs it at least three times, so
  the function checks (`make function`) now take about 18 minutes on 4 threads instead of 5.
- A sample reset clears a lane's result while its request may still be crossing, so the start
  queue can take a result with tag 0 and count 0. It is dropped, or lands on a grading entry 0
  that the reset closes as not verified anyway, so records keep their order (the `sample_reset`
  run meets every phase of the handshake). The open-loop NCO misses its first sync, and false
  sync is about 0.5% of codewords.
- The model run for review case S6 (`make tap-hold`) shows no drift with only g2 held. With
  `TAP_HOLD` at its reset value and a `TAP_INIT` g1 unlike the channel's, the target skews, the
  sampling phase settles about 0.4 bit off and 30% of codewords are not complete. The reset
  value is unchanged.
- The IR drop with the chip's feed points has been measured on run 9's database only, not on
  the present floorplan.

## Tools

The project needs the installed tools of this machine: the sign-off command `signoff` (the
project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 PDK at `$PDK_ROOT`,
OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, and
Python 3 with numpy.

## Test command

    make ci

This regenerates the bench cases from the model and compares them with the committed ones,
runs the sign-off checks lock, design, bench, coverage and mutants on the RTL, takes the flow
through global placement and checks the constraints in every mode (no unconstrained endpoint,
no constraint that matches nothing), the macros and the supplies, runs `signoff run --early`
on the placed database, and holds the placement and the flow's settings to the floorplan and
scan targets (`make check-floorplan`), which is also shown to fail on a known bad floorplan
(`make check-floorplan-bad`). CI calls it through `.ci/run`.

## Sign-off

    make signoff

rebuilds the level from its sources to GDS (synthesis, floorplan, placement, clock tree, global
and detailed route, ECO, fill; each stage reruns when the content of its inputs changes), runs
the project's own checks on the result (floorplan and utilization on the placed database, the
clock report on the routed one, the scan shift and four-state simulations on the final
netlist, and a known bad input for each, which must fail), and then `signoff run
signoff/ambriza_raw.toml` in full, in `func` and `shift` at every corner. It takes about three
hours on 8 threads, most of it the clock tree, detailed routing and the DRC deck. A failing own
check whose key stands in `signoff/pending` is open; any other failure fails the target.

Other targets: `make cases`, `make bench`, `make place`, `make report-place`, `make placed-png`,
`make routed-png`, `make cts`, `make global-route`, `make route`, `make eco`, `make finish`,
`make clock-report`, `make route-report`, `make sim`, `make excerpts`, `make size-table`,
`make views`, `make views-check`, `make views-check-bad`, `make integration-tables`,
`make dropout-source`, `make dropout-function`.
