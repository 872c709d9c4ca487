# Ambriza-RAW

Ambriza-RAW is the read-after-write verify slice of a linear tape drive controller, in IHP
SG13G2. For each of its six lanes it interpolates the 6-bit ADC samples to the bit instants
under a data-aided timing loop, predicts every sample from the bits just written through a
five-tap partial-response target that an LMS loop adapts, locks each codeword to its written
bits by the age of its start, and grades it by the residual. Grade records go to the rewrite
controller over a valid/ready port and into a 256-entry log that firmware reads over
AHB-Lite. The sample clock is 144 MHz and the fabric clock 100 MHz, asynchronous to it.

![Placed layout: six lane buffers in two rows facing the band, the grade log at the west end](doc/images/placed.png)

The design is **not signed off**. It has been taken through detailed placement, and a first
clock tree and global route have been run; detailed routing, GDS and the full sign-off run
have not been done yet.

## Targets and results

| Target (specification) | Measured | Run |
|---|---|---|
| Sample clock 6.944 ns, slow corner, 5% OCV, 210 ps uncertainty | worst setup slack -0.065 ns, ideal clocks | Run 3: placement after the AHB and repair fixes |
| Fabric clock 10 ns, 300 ps uncertainty | worst setup slack +0.465 ns, ideal clocks | Run 3 |
| Hold at the fast corner, 50 ps uncertainty | -0.090 / -0.252 ns before the clock tree (not repaired yet) | Run 3 |
| Throughput, at least 0.999 samples per lane per cycle | 1.0000 | bench run `workload` (sign-off bench check) |
| About 30,000 placed cells, lanes 6 to 8 | 81,362 placed cells (8,448 flops) at 6 lanes: a miss | Run 1: first synthesis at eight lanes; Run 3 |
| Synthesized cells at most 1.5 x 60,000 (sign-off size bar) | 74,931 including 3,679 buffers; not yet judged by sign-off | Run 3 |
| Utilization 50% by the plan's rule | 48.35% (1.181 mm2 of cells) | Run 3 |
| 4:1 outline | 3,568.32 x 892.08 um die, 4.0000 | Run 3 |
| Pins by edge, east edge empty | north 20, south 37, west 182, east 0 | Run 3 |
| Scan chains of at most 400 flops, one domain each | 24 chains, longest 360 | Run 3 |
| Routing overflow | 0 at global route | Run 4: first clock tree and global route |
| Port registers within 500 ps of their clock's mean arrival | within 0.23 ns, both clocks, slow and fast | Run 4 |
| Setup and hold after the tree and global route | setup -1.512 ns, hold -0.398 ns (slow) and -0.236 ns (fast): a miss | Run 4 |
| Bench, coverage 90% lines and branches | 12 runs pass; 97.5% lines, 97.5% branches | sign-off function checks in CI |
| Mutants 85% of 30, 70% of 20 in control | 90% and 100% | sign-off function checks in CI |
| Scan shift through every chain, 0011 and random patterns, resets held and pulsed | 24 chains, 2,160 cycles at 40 ns, no mismatch | `make sim` on the Run 3 placement |
| No control output unknown after reset (four-state, Icarus) | none unknown; 226 reads and 42 records checked | `make sim` on the Run 3 placement |
| Static IR drop 3% per rail | not run | |
| DRC and LVS clean | not run | |

The run records are in `runs/`, with their table in *Runs*. At eight lanes the first synthesis
gave 124,332 cells, so the plan's lane-count rule took six lanes, and the design is still about
2.7 times its planned size. No function was cut to reach a size.

## Status of the deliverables

- RTL (`rtl/`), reference model and case generator (`model/`), bench cases (`tests/cases/`),
  bench (`tb/`), constraints for `func` and `shift` (`constraints/`), flow through placement
  (`flow/`), specification, interface and review (`doc/`).
- RTL freeze has not been declared, so the outline is not fixed yet.
- The scan shift simulation and the four-state reset simulation run on the placed netlist
  (`make sim`, about 4 minutes, outside CI), each with a bad input that must fail.
- The clock tree is a trunk of buffers from each west pin to the middle of the strip with
  the tool's tree below it, not yet the balanced fishbone of the specification.
- Not built yet: detailed routing, the ECO stage and the hand-off views. The items still open are
  listed in `signoff/pending`.

## Tools

The project needs the installed tools of this machine: the sign-off command `signoff` (the
project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 PDK at `$PDK_ROOT`,
OpenROAD, Yosys with its built-in `read_slang`, Verilator, KLayout, and Python 3 with numpy.

## Test command

    make ci

This regenerates the bench cases from the model and compares them with the committed ones,
runs the sign-off checks lock, design, bench, coverage and mutants on the RTL, takes the flow
through global placement and checks the constraints in every mode (no unconstrained endpoint,
no constraint that matches nothing), the macros and the supplies, runs `signoff run --early`
on the placed database, and holds the placement and the flow's settings to the floorplan and
scan targets (`make check-floorplan`), which is also shown to fail on a known bad floorplan
(`make check-floorplan-bad`). CI calls it through `.ci/run`.

Other targets: `make cases`, `make bench`, `make place`, `make report-place`, `make placed-png`,
`make cts`, `make global-route`, `make clock-report`, `make route-report`, `make sim`.
