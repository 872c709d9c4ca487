# Ambriza-RAW

Ambriza-RAW is the read-after-write verify slice of a linear tape drive controller, in IHP
SG13G2. For each of its six lanes it interpolates the 6-bit ADC samples to the bit instants
under a data-aided timing loop, predicts every sample from the bits just written through a
five-tap partial-response target that an LMS loop adapts, locks each codeword to its written
bits by the age of its start, and grades it by the residual. Grade records go to the rewrite
controller over a valid/ready port and into a 256-entry log that firmware reads over
AHB-Lite. The sample clock is 144 MHz and the fabric clock 100 MHz, asynchronous to it.

![Routed layout of run 12: the grade log at the west end of the north row, three lane columns east of it, lane buffers facing the band](doc/images/routed.png)

The design is **not signed off**. Run 12 is a `make signoff` from an empty build folder at
commit `c39354e`, with the grade log moved into the north row, clock trees built to their
insertion and skew budgets and the chip's feed points for the IR check. Closed there: setup in
both modes at every corner, clock-pin slew, IR drop, antenna, and every function check. Open:
16 clock trunk and spine nets that the routed ECO left open (routing, parasitics, LVS and 26
DRC markers fail on them), hold in `shift` at the fast corner by 30 ps on 28 endpoints, slew
and load limits on a few SRAM pins and one flop, and the clk_sample skew and SRAM clock lead of
the project's own clock report. The rows stand in `signoff/pending`. The final drop (dropout
qualifier) is built as a patch on the base and passes its function checks; run 13 placed it in
the same outline and took it through global route, where it misses setup by 0.96 ns.

## RTL freeze

The base RTL was frozen at commit `1c917e0` ("RTL: register LMS step decisions and split the
timing-loop gradient"). One change came after it, for a failing bench case: commit `1d85a2e`
makes the register file believe a lane's frozen statistics flag only after it has seen the
flag low after the write that opens a window (a read within about five fabric cycles of
`STATS_CONTROL.run` could return changing counters). The outline is fixed from the
utilization rule at 4:1: die 3,523.20 x 880.74 um (3.1030 mm2, aspect 4.0003), core
3,504.00 x 865.62 um.

## Targets and results

| Target (specification) | Measured | Run (commit) |
|---|---|---|
| Sample clock 6.944 ns, slow corner, 5% OCV, 210 ps uncertainty; fabric clock 10 ns, 300 ps | setup met in `func` and `shift` at every corner (run 9: -1.121 ns on 46 endpoints) | Run 12 (`c39354e`), sign-off |
| Hold at the fast corner, 50 ps uncertainty, both modes | `func` met; `shift` -0.030 ns on 28 endpoints (Gray pointers into the sample domain): a miss | Run 12 (`c39354e`), sign-off |
| Port registers within 500 ps of their clock's mean arrival | -0.074 to +0.096 ns (clk_sample), -0.026 to +0.060 ns (clk_fabric), slow corner | Run 12 (`c39354e`), clock report |
| Clock insertion at most 3.0 ns and skew at most 0.30 ns per clock, slow corner | clk_sample 2.07 to 2.43 ns, skew 0.362 ns: a miss by 62 ps; clk_fabric 1.93 to 2.13 ns, skew 0.199 ns (run 9: 4.4 to 5.6 ns, 0.76 and 0.89 ns) | Run 12 (`c39354e`), clock report |
| SRAM clock lead 0.8 +/- 0.1 ns | 0.797 to 0.914 ns: lanes 0, 1 and 4 up to 14 ps over | Run 12 (`c39354e`), clock report |
| Clock-pin slew at most 150 ps (typical corner) | every clock pin within (run 9: 25 over, worst 309 ps) | Run 12 (`c39354e`), sign-off |
| Slew, capacitance and fanout within Liberty's limits | slow corner: 4 SRAM inputs over their slew limit (worst 0.603 against 0.595 ns), 7 pins over their load limit (a flop at 322.6 fF against 300, SRAM outputs up to 86.5 fF against 64): a miss (run 9: 38 slews up to 4.64 ns, 22 loads up to 364 fF) | Run 12 (`c39354e`), sign-off |
| Routing, LVS, extracted parasitics complete | 16 clock trunk and spine nets open after the routed ECO (whole before it): a miss | Run 12 (`c39354e`), sign-off |
| DRC (the kit's deck), antenna | antenna passes; DRC 26 minimum-area markers (M4.d, M5.d) on the pieces of the open clock nets: a miss | Run 12 (`c39354e`), sign-off |
| Static IR drop 3% per rail, from the chip's TopMetal2 feed points | 0.11% VDD (1.32 mV), 0.13% VSS (1.53 mV), at 184 and 188 feed points | Run 12 (`c39354e`), sign-off |
| Throughput, at least 0.999 samples per lane per cycle | 1.0000 | bench run `workload`, run 12's sign-off bench check |
| Size: estimated at about 30,000 cells, corrected to the first six-lane synthesis (about 75,000 synthesized, 86,000 placed) | 75,175 synthesized (71,212 without buffers and ties), 86,011 placed without fill and antenna cells | Run 9 (`143edde`), `make size-table` |
| Synthesized cells without buffers and ties at most 90,000, 1.5 times the limit of 60,000 (sign-off size bar) | passes | Run 12 (`c39354e`), sign-off |
| Utilization 50% by the specification's rule | 50.45% (1,191,819 um2 of cells in 2,362,352 um2) | Run 12 (`c39354e`), floorplan check |
| 4:1 outline, die 3,102,000 to 3,104,000 um2 | 3,523.20 x 880.74 um, 4.0003, 3,103,003 um2 | Run 12 (`c39354e`) |
| Pins by edge, east edge empty | north 20, south 37, west 182, east 0 | Run 12 (`c39354e`), floorplan check |
| Cell density per slice of the strip at most 65% | densest of 12 slices 57.5%; lanes sit 140 to 651 um west of their buffers | Run 12 (`c39354e`), floorplan check |
| Scan chains of at most 400 flops, one domain each | 24 chains, longest 371 flops | Run 12 (`c39354e`) |
| Scan shift through every chain, and no control output unknown after reset | both pass on the final netlist | Run 12 (`c39354e`), `make signoff` |
| Routing overflow | 0 at global route (28.36% of the resources) | Run 12 (`c39354e`) |
| Bench, coverage 90% of lines and branches | pass: 99.1% of lines, 99.2% of branches (97.6% and 97.5% by the twelve bench runs alone) | Run 12 (`c39354e`), sign-off |
| Mutants 85% of 30, 70% of 20 in control | pass: 30 of 30 and 20 of 20 (90% and 100% by the twelve bench runs alone) | Run 12 (`c39354e`), sign-off |
| Final drop: bench, coverage, mutants on the patched RTL | pass: 12 of 12 runs, 99.2% lines, 99.3% branches, 30 of 30 and 20 of 20 mutants | `make dropout-function` at `4560760` |
| Final drop: layout in the base's outline | same die, macro places, pins and chains (longest 397 flops); 54.86% utilization; setup -0.960 ns at global route: a miss; not routed | Run 13 (`9d4bab6`), global route |

The run records are in `runs/`, with their table in *Runs*, and *Ambriza-RAW closure summary*
follows each class of violation from run 9 to run 12. Short excerpts of run 12's sign-off
reports are in `doc/reports/`, written by `make excerpts`, and `runs/signoff.csv` holds the
figures that `signoff run --record` wrote.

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
  the base's final database. `make dropout-flow` runs the base's flow and scripts on that copy
  in `build/flow_dropout` (`DROPOUT_FLOW_STAGE` picks the last stage). Run 13 took it through
  global route in the base's outline, pins and macro places (setup -0.96 ns there); it has not
  been routed or signed off (*Ambriza-RAW specification*, section "Final drop: dropout
  qualifier").
- The items still open are in `signoff/pending`.

## Known weaknesses

- The routed ECO (`flow/eco.tcl`) takes every routed wire into a new detailed-routing pass, and
  in run 12 that pass left 16 double-width trunk and spine nets of the clock trees open, with
  Min_Area markers on their short Metal4 and Metal5 pieces. The nets were whole before the ECO,
  and the ECO itself changed no cell on them. A second ECO on a copy of run 12's routed database,
  with their buffers locked and their nets kept out of the repair and the rip-up, left the same
  16 opens, so the router's pass over existing wires is the cause.
- The ECO in run 12 still repaired on nominal parasitics without margins, and no shift-mode
  hold repair ran after routing. The Gray pointer paths into the sample domain lost 80 ps of
  hold from the tree's shift pass to the routed design. Commit `f10be12` replaces that ECO:
  extraction with the LEF's via resistances and sign-off's 1.12 and 0.88 scaling per corner,
  repair with margins, buffers at long SRAM outputs, and a shift-mode hold pass after routing.
  It has been tried only on a copy of run 9's routed database (setup -1.121 to -0.460 ns, flow
  and sign-off within 1 ps at each mode and corner), not on the present floorplan, and it still
  runs a full detailed-routing pass, so the clock-net opens above are not yet addressed.
- The SRAM outputs drive their wires with no buffer at the pin (lane 1's `B_DOUT[30]` carries
  86.5 fF against 64 fF at the slow corner).
- The lanes' logic sits 140 to 651 um west of their buffers (floorplan review F1): the region
  west of column 0 has 31% of the free area and only the control logic. Only the buffer ports
  cross that offset, with the 10 ns write side and the 2-cycle read, and run 12 meets setup.
- Three of the mutants that the bench used to leave alive (`write_count_q` bit 23, the bit
  feeder's `wanted` stuck at 1, `step_sum` bit 16 stuck at 0) are caught only by runs of an
  extra bench, which a release does not count and gate-level simulation does not run. The
  `write_count` run takes 100 to 190 s, and the mutant check runs it at least three times, so
  the function checks (`make function`) now take about 18 minutes on 4 threads instead of 5,
  and CI about 40 minutes.
- A sample reset clears a lane's result while its request may still be crossing, so the start
  queue can take a result with tag 0 and count 0. It is dropped, or lands on a grading entry 0
  that the reset closes as not verified anyway, so records keep their order (the `sample_reset`
  run meets every phase of the handshake). The open-loop NCO misses its first sync, and false
  sync is about 0.5% of codewords.
- The model run for review case S6 (`make tap-hold`) shows no drift with only g2 held. With
  `TAP_HOLD` at its reset value and a `TAP_INIT` g1 unlike the channel's, the target skews, the
  sampling phase settles about 0.4 bit off and 30% of codewords are not complete. The reset
  value is unchanged.
- The final drop's RTL and bench changes were written by the same hand, where the statement of
  work asks for a bench from someone other than the RTL's author. Its decision path has 5.54 ns
  of logic against 6.73 ns before any wire, and its sample-domain scan chains hold up to 397 of
  400 flops.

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
signoff/ambriza_raw.toml` in full, in `func` and `shift` at every corner. Run 12 took 1 hour
20 minutes to GDS on 8 threads and about 2 hours more for the own checks and the sign-off run,
most of it the DRC deck. A failing own
check whose key stands in `signoff/pending` is open; any other failure fails the target.

Other targets: `make cases`, `make bench`, `make place`, `make report-place`, `make placed-png`,
`make routed-png`, `make cts`, `make global-route`, `make route`, `make eco`, `make finish`,
`make clock-report`, `make route-report`, `make sim`, `make excerpts`, `make size-table`,
`make views`, `make views-check`, `make views-check-bad`, `make integration-tables`,
`make dropout-source`, `make dropout-function`, `make dropout-flow`, `make final-timing`.
