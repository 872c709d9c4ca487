# Ambriza-RAW

Ambriza-RAW is the read-after-write verify slice of a linear tape drive controller, in IHP
SG13G2. For each of its six lanes it interpolates the 6-bit ADC samples to the bit instants
under a data-aided timing loop, predicts every sample from the bits just written through a
five-tap partial-response target that an LMS loop adapts, locks each codeword to its written
bits by the age of its start, and grades it by the residual. Grade records go to the rewrite
controller over a valid/ready port and into a 256-entry log that firmware reads over
AHB-Lite. The sample clock is 144 MHz and the fabric clock 100 MHz, asynchronous to it. The
final RTL drop adds a dropout qualifier to every lane and must close in the same outline.

![Routed layout of run 26's base: the grade log at the west end of the north row, three lane columns east of it, lane buffers facing the band](doc/images/routed.png)

**Release 1.0** (see "Release") is signed off and is built from commit `dd74a8c`. Both
revisions pass sign-off in the one outline: run 27 is `make signoff` at commit `8d5a49c` with
every check, the own checks on each revision and `signoff run` on both configurations in full,
DRC with the deck's extra rules included, and it gave **SIGNOFF PASS** for the base (28 checks
passed) and the final drop (29). Its flow stages were those of run 26, which built both
revisions from an empty build folder at `51bfc7c`, and run 28 built the base again from an
empty folder at `dd74a8c`. The release runs at `8d5a49c` (`signoff run --release`, the lock
compared) gave SIGNOFF PASS on both too. The final drop closes with setup +0.053 ns and hold
+0.016 ns at their worst. The drop's routed picture is `doc/images/routed_dropout.png`.

**Release 1.1** adds 72 islands of spare cells to both revisions and leaves the margins that a
change in metal alone needs (setup at least 0.10 ns, slews under 1.0 ns), and **release 1.2**
makes `TAP_HOLD` reset to 0x04 in metal alone on each (*Ambriza-RAW specification*, sections
"Spare cells" and "Metal-only change"). Both are built from an empty folder (run 33). The
base's releases 1.1 and 1.2 give **SIGNOFF PASS** in full (DRC with the extra rules) and in
their release runs. The drop is not signed off: at run 33 its `clk_sample` skew was 0.386 ns
against 0.30 ns; the fix of run 34 brought it to 0.281 ns but left a clock net at 1.001 ns of
slew (limit 1.0), which a repeater in the late setup pass now splits (0.261 ns in a trial);
no `make signoff` with it has finished (run 35). See "Releases 1.1 and 1.2" below for what has run and what is open.

## RTL freeze

The base RTL was frozen at commit `1c917e0` ("RTL: register LMS step decisions and split the
timing-loop gradient"). One change came after it, for a failing bench case: commit `1d85a2e`
makes the register file believe a lane's frozen statistics flag only after it has seen the
flag low after the write that opens a window (a read within about five fabric cycles of
`STATS_CONTROL.run` could return changing counters). The outline is fixed from the
utilization rule at 4:1: die 3,523.20 x 880.74 um (3.1030 mm2, aspect 4.0003), core
3,504.00 x 865.62 um.

## Targets and results

Base revision, run 16 (`make signoff` at `5e30f98`): its own checks and `signoff run
--release` (SIGNOFF PASS). Its figures equal run 15's in every sign-off item. Run 20 built
the base again on another machine (`2d1ed62`, its ECO again at `70669bb`) to byte-identical
routed and final databases, and its release run gave the same figures (SIGNOFF PASS, 29
checks); so did runs 23 (`879a454`) and 26 (`51bfc7c`), both from an empty build folder:

| Target (specification) | Measured | Run (commit) |
|---|---|---|
| Sample clock 6.944 ns, slow corner, 5% OCV, 210 ps uncertainty; fabric clock 10 ns, 300 ps | setup +0.202 ns in `func` at the slow corner, met in both modes at every corner (run 9: -1.121 ns) | Run 16 (`5e30f98`), sign-off |
| Flow's final slack within 50 ps of sign-off's at each corner | within 1 ps: +0.202 / +0.047 ns (func slow setup / fast hold), +1.652 / +0.047 ns in shift | Run 16 (`5e30f98`), `make final-timing` and sign-off |
| Hold at the fast corner, 50 ps uncertainty, both modes | +0.047 ns in `func` and `shift` (run 12: -0.030 ns in `shift`) | Run 16 (`5e30f98`), sign-off |
| Port registers within 500 ps of their clock's mean arrival | at most 0.101 ns (clk_sample) and 0.086 ns (clk_fabric), slow corner | Run 16 (`5e30f98`), sign-off |
| Clock insertion at most 3.0 ns and skew at most 0.30 ns per clock, slow corner | clk_sample 2.41 to 2.65 ns, skew 0.239 ns; clk_fabric 2.36 to 2.54 ns, skew 0.181 ns (run 12: 0.362 ns on clk_sample); on the per-corner scaled extraction that the report now reads, clk_sample 2.496 to 2.740 ns (0.244 ns), clk_fabric 2.423 to 2.610 ns (0.187 ns) | Run 16 (`5e30f98`), clock report; run 20 (`70669bb`) |
| SRAM clock lead 0.8 +/- 0.1 ns | 0.703 to 0.813 ns | Run 16 (`5e30f98`), clock report |
| Clock-pin slew at most 150 ps (typical corner) | 64.2 ps worst | Run 16 (`5e30f98`), sign-off |
| Slew, capacitance and fanout within Liberty's limits | none over; worst slew 0.550 ns against 0.595 (log `A_DIN[61]`), worst load 269.3 fF against 300, SRAM outputs at most 22.9 fF against 64 | Run 16 (`5e30f98`), sign-off |
| Routing, LVS, extracted parasitics complete | 0 of 84,375 nets open, 0 router violations, LVS clean, no partial parasitics (run 12: 16 clock nets open) | Run 16 (`5e30f98`), sign-off |
| DRC (the kit's deck), antenna | no marker with the extra rules (full run) and the main rules (release run), antenna passes | Run 16 (`5e30f98`) and run 27 (`8d5a49c`), sign-off in full; run 16, `--release` |
| Static IR drop 3% per rail, from the chip's TopMetal2 feed points | 0.113% VDD (1.35 mV), 0.114% VSS (1.37 mV) | Run 16 (`5e30f98`), sign-off |
| Throughput, at least 0.999 samples per lane per cycle | 1.0000 | bench run `workload`, run 16's sign-off |
| Size: estimated at about 30,000 cells, corrected to the first six-lane synthesis (about 75,000 synthesized, 86,000 placed) | 75,174 synthesized (71,270 without buffers and ties), 84,103 placed | Run 16 (`5e30f98`), sign-off |
| Synthesized cells without buffers and ties at most 90,000 (sign-off size bar) | passes | Run 16 (`5e30f98`), sign-off |
| Utilization 50% by the specification's rule | 50.51% (limit 51%) | Run 16 (`5e30f98`), floorplan check |
| 4:1 outline, die 3,102,000 to 3,104,000 um2 | 3,523.20 x 880.74 um, 4.0003, 3,103,023 um2 | Run 16 (`5e30f98`), sign-off goals |
| Pins by edge, east edge empty | north 20, south 37, west 182, east 0 | Run 16 (`5e30f98`), floorplan check |
| Cell density per slice of the strip at most 65% | densest of 12 slices 57.5% | Run 16 (`5e30f98`), floorplan check |
| Scan chains of at most 400 flops, one domain each | 24 chains, longest 371 flops; shift through every chain passes on the final netlist | Run 16 (`5e30f98`), own checks |
| No control output unknown after reset | passes on the final netlist | Run 16 (`5e30f98`), own checks |
| Bench, coverage 90% of lines and branches | pass: 99.1% of lines, 99.2% of branches | Run 16 (`5e30f98`), sign-off |
| Mutants 85% of 30, 70% of 20 in control | pass: 30 of 30 and 20 of 20 | Run 16 (`5e30f98`), sign-off |
| Power (workload, typical corner) | 71.67 mW | Run 16 (`5e30f98`), sign-off |

Final drop, run 26 (`make signoff` from an empty build folder at `51bfc7c`, sign-off step at
`b07fc3c`, every check but drc; `make final-timing` on run 25's identical database) and run 27
(`make signoff` in full at `8d5a49c` on run 26's stages, which gave the same sign-off figures):

| Target (specification) | Measured | Run (commit) |
|---|---|---|
| Bench, coverage, mutants on the patched RTL | pass: 16 of 16 bench items, coverage 3 of 3, mutants 86.7% of all and 100% of control by the own bench alone | Run 26 (`51bfc7c`), sign-off |
| Layout in the base's outline, pins and macro places | same die, pins and macros (frozen check 4 of 4); utilization 54.91% against the drop's 55.5% | Run 26, floorplan check and sign-off |
| Setup at the slow corner, LMS loop with the hold-off term | +0.053 ns (`u_ahb/hrdata[1]`, clk_fabric); lane 5's detector +0.071 ns; grader clock-gate enables +0.39 ns and more (run 24: -0.056 ns, run 20: -0.205 ns) | Run 26, sign-off; run 25, `make final-timing` (equal) |
| Hold at the fast corner, both modes | +0.056 ns in `func`, +0.016 ns in `shift` (a Gray write pointer into its synchronizer) | Run 26, sign-off; run 25, `make final-timing` (equal) |
| Slew, capacitance, fanout; routing, LVS, parasitics, crossings, IR drop, antenna, gate-level simulation | pass | Run 26, sign-off |
| DRC (the kit's deck), main and extra rules | no marker (862 rules) | Run 27 (`8d5a49c`), sign-off in full |
| Clock insertion at most 3.0 ns and skew at most 0.30 ns per clock, slow corner | clk_sample 2.691 to 2.865 ns, skew 0.174 ns; clk_fabric 2.352 to 2.594 ns, skew 0.241 ns; SRAM lead 0.766 to 0.871 ns (run 24: 3.051 ns, insertion failed) | Run 26, clock report |
| Scan shift and four-state on the final netlist | pass (24 chains of 377 to 399 flops) | Run 26, own checks |
| Stand-alone SDC against the project's constraints within 5 ps | 0.0 ps in every mode and corner (setup, hold and all 239 ports); each Liberty reads back with 241 pins as in the abstract | Run 27 (`8d5a49c`), `make views-check` |
| Size (synthesized cells, sign-off's count) | 83,244 | Run 26, sign-off |
| Power (workload, typical corner) | 78.02 mW | Run 26, sign-off |

## Release

Release 1.0 is declared at commit `dd74a8c`, which records run 27; `make signoff` at that
commit builds and signs it off again. Its
figures come from run 27, `make signoff` at `8d5a49c` with every check, whose flow stages run
26 built from an empty build folder at `51bfc7c` (the same stage inputs). `runs/signoff.csv`
holds both revisions' figures, which run 27's sign-off runs recorded again unchanged.

- Base: every own check passes, and `signoff run signoff/ambriza_raw.toml` in full gave
  SIGNOFF PASS (28 checks passed), DRC with the extra rules included. The release run at
  `8d5a49c` gave SIGNOFF PASS (30 checks, the lock among them).
- Final drop: every own check passes, and `signoff run signoff/ambriza_raw_dropout.toml` in
  full gave SIGNOFF PASS (29 checks passed), DRC with the extra rules included. The release
  run at `8d5a49c` gave SIGNOFF PASS (31 checks, the lock among them).
- Views: `make views views-check` at `8d5a49c` on run 27's databases wrote every view of both
  revisions; each stand-alone SDC times within 0.0 ps of the project's constraints in every
  mode and corner, and each Liberty loads with 241 pins as in the abstract.
- Report excerpts of run 27's sign-off runs are in `doc/reports` (base) and
  `doc/reports/dropout` (`make excerpts`).

Nothing is open in `signoff/pending`. Not checked: sign-off's DRC notes that layer density was
not checked, and the block carries no metal or active fill (see the integration notes).

## Releases 1.1 and 1.2

Both are built by the same `make signoff`, which takes each revision to release 1.1 and then
applies the change in metal to it, and runs the own checks and the four sign-off
configurations (`ambriza_raw`, `ambriza_raw_dropout`, `ambriza_raw_metal`,
`ambriza_raw_dropout_metal`). No such run has passed yet.

| Database | Release |
|---|---|
| `build/flow/results/ihp-sg13g2/ambriza_raw/base/6_final.odb`, `.gds` | 1.1, base |
| `build/flow_dropout/results/ihp-sg13g2/ambriza_raw/dropout/6_final.odb`, `.gds` | 1.1, final drop |
| `build/flow_metal/results/ihp-sg13g2/ambriza_raw/base/6_final.odb`, `.gds` | 1.2, base |
| `build/flow_dropout_metal/results/ihp-sg13g2/ambriza_raw/dropout/6_final.odb`, `.gds` | 1.2, final drop |

What has run (runs 29 to 35):

- The plan of both releases was reviewed (*Ambriza-RAW design review*, rows E1 to E11), and
  each finding is fixed in the plan.
- Release 1.2's RTL change fails the `ahb` and `tap_hold_reset` runs on release 1.1's RTL and
  passes bench, coverage and mutants (30 of 30) on both revisions' patched copies (run 30).
- Run 29 built release 1.1 of both revisions to placement (base 50.83% by the utilization
  rule against 51.0%, drop 55.37% against 55.5%, every register within 140 um of an island).
  Its sign-off run of the base found three faults, each since fixed in the flow: one net at
  1.49 ns of slew, a shift-mode hold miss of 0.007 ns, and the spare tie nets named as their
  tie cells (runs 29 and 31).
- Run 32 (base, `bc65d77`): release 1.1 and its change in metal pass every sign-off check that
  was run, 23 on release 1.1 and 24 on release 1.2, all but drc, lvs, coverage and mutants:
  setup +0.224 ns in `func` at the slow corner (margin 0.10 ns), hold +0.050 ns and
  +0.047 ns, no slew over 1.0 ns (worst data pin 0.527 ns), equivalence of the metal netlist
  to the changed RTL proved, and the frozen check's figures 0 cells added, removed or moved
  and 13 nets rerouted. The release 1.2 database also passes the scan-shift and four-state
  simulations and `make views-check` (every stand-alone SDC within 0.0 ps, each Liberty with
  241 pins).
- Run 33: `make signoff` from an empty build folder (started at `bc65d77`, run again at
  `32123ad` in the same folder once the drop's change file had been generated from its final
  database; no earlier stage input differs). Its base equals run 32's byte for byte. Both
  change stages applied their files with every expected connection holding. Figures so far:

  | Figure | Base 1.1 | Drop 1.1 |
  |---|---|---|
  | Setup, `func`, slow corner (margin 0.10 ns) | +0.224 ns | +0.165 ns |
  | Hold, fast corner | +0.050 ns | +0.046 ns |
  | Utilization by the specification's rule (without spares) | 50.83% (limit 51.0%) | 55.37% (limit 55.5%) |
  | Every register within 150 um of an island | 137.7 um at most | 140.0 um at most |
  | `clk_sample` skew, slow corner (budget 0.30 ns) | within (own check PASS) | **0.386 ns, FAIL** |
  | Power (workload, typical corner) | 73.44 mW | 79.98 mW |

  Every own check passes but one: the drop's clock report (`dropout_clock_tree`) finds
  `clk_sample`'s registers spread over 0.386 ns at the slow corner, against the
  specification's 0.30 ns: lane 0's aligner and write pointer synchronizer and lane 4's
  expected-bits stage early, lane 5's settings and lane 0's result registers late. The spread
  comes out of the ECO's second trim (run 33's record; its cause and fix are run 34's). The
  fix needs clock buffers, so it is one of release 1.1, and the drop's release 1.2 inherits
  the miss. So `make signoff` could not pass at `32123ad`.

  `signoff run signoff/ambriza_raw.toml --release` on the base's release 1.1 at `32123ad` gave
  **SIGNOFF PASS** (30 checks, the lock compared, DRC with the main rules). The drop's release
  run was stopped by the machine's out-of-memory killer, which also stopped `make signoff`'s
  sign-off runs of `ambriza_raw_dropout_metal` and `ambriza_raw_dropout` and, later, the first
  of them started again: five sign-off processes of 6 to 9 GB each, their drc steps and the own
  checks did not fit in 47 GB. The base's two sign-off runs (releases 1.1 and 1.2) went on;
  see run 33's record for how they ended.

`make signoff`'s sign-off runs of the base's release 1.1 (`ambriza_raw`) and release 1.2
(`ambriza_raw_metal`), every check with DRC and the deck's extra rules, gave **SIGNOFF PASS**
(29 and 30 checks), and `signoff run signoff/ambriza_raw_metal.toml --release` passed too (31
checks), as release 1.1's had. Both of the base's releases so have SIGNOFF PASS in full and in
their release runs; `make signoff` as a whole fails on the drop. In release 1.2 the metal netlist is proved
equal to the changed RTL, and the frozen check counts 0 cells added, removed, resized or moved
and 13 nets rerouted, with base layers, ports, pins, pin order and outline unchanged. The
drop's release 1.1 and 1.2, run again with every check but drc, coverage and mutants after
their runs were stopped, passed all 25 each (release 1.2: 0 cells added or moved, 19 nets
rerouted, setup +0.163 ns, hold +0.052 ns).

`make views views-check` at `32123ad` in run 33's folder wrote the hand-off views of release
1.2 of both revisions: every stand-alone SDC times within 0.0 ps of the project's constraints
in each mode and corner, and each Liberty loads with 241 pins as in the abstract (drop's
release 1.2: setup +0.163 ns, hold +0.052 ns on the views' extraction).

`signoff run signoff/ambriza_raw_dropout.toml --release` on the drop's release 1.1 gave SIGNOFF
PASS (31 checks, DRC with the main rules); a release run does not run the own checks, whose
clock report fails on the drop. The drop's release 1.2 release run failed on the record check
alone (`die_aspect` was missing from `runs/signoff.csv`, which the record run before it had not
written; now written), with its other 30 checks passing; it has not been run again.

Runs 34 and 35 (after run 33):

- Run 34 found the cause of the drop's skew miss: the second trim put its buffers ahead of
  five loads of the net from lane 4's datapath gate, whose far load (the first buffer of the
  lane's sync detector, at the die's west edge) lies 2.36 mm away; the router took the net
  again 150 fF shorter and 92 registers came out 0.20 ns earlier than counted. The drop's
  second trim now puts its buffers after the roots that it trims (a copy of a root that drives
  a net), goes on below a subgroup still early and trims a leaf's early registers on their
  own (`1861a37`). On run 33's database it gave 0.283 ns, and the drop rebuilt with it from
  run 33's routed database passed the own clock report: `clk_sample` 2.599 to 2.880 ns
  (**0.281 ns**, budget 0.30), SRAM leads 0.777 to 0.793 ns.
- Its sign-off runs (drop 1.1 and 1.2, `--release`) then failed one check: **electrical**, slew
  of 1.001 ns at `clk_sample_gate_7_0/A` (limit 1.0 ns), the far end of that same gate net,
  which the trim now leaves as routed (run 33's reroute had happened to take it to 0.715 ns).
  Every other check that ran passed, the lock, frozen, equiv and slack among them (setup
  +0.170 / +0.168 ns, hold +0.008 ns). The drop's late setup pass now puts repeaters on such
  clock nets before the second trim. Run 34's trials on run 33's database: four repeaters on
  that net (one for each 600 um, `635dead`) left 0.403 ns after the trim; one (one for each
  1.25 mm, `92df29e`) left **0.261 ns** (2.503 to 2.765 ns) at the end of the ECO, with no
  slew over the limit in the last repair's report and hold +0.05 ns in the flow's timing. No
  finish stage, change stage or sign-off run has seen that version yet.
- Run 35 is `make signoff` from an empty build folder, started at `1861a37` and run again at
  `635dead` and at `d6b3caa` in the same folder (the one stage input that differs,
  `flow/late_setup.tcl`, is an input of the drop's ECO stage alone). The base reached release
  1.1 and release 1.2 at `1861a37`. The drop's ECO was stopped at `d6b3caa` once trial G had
  shown four repeaters too many; it is to run again with one, and then the sign-off step.

Open: no `make signoff` has passed all four configurations with every own check; the drop's
release 1.1 and 1.2 with the clock repeaters have no database or sign-off run yet, and its sign-off runs with the
deck's extra rules have not run to their end since release 1.0.

## Status of the deliverables

- RTL (`rtl/`), reference model and case generator (`model/`), bench cases (`tests/cases/`),
  bench (`tb/`), constraints for `func` and `shift` (`constraints/`), flow from synthesis to GDS
  with its own floorplan, grid, scan, clock tree, repair and ECO scripts (`flow/`), scan and
  four-state simulations (`sim/`), specification, interface and review (`doc/`).
- Clock trees: each clock runs from its west pin to the middle of the strip and through a
  balanced spine to eight ribs, with subtrees of at most 8 sinks a stage below them, built to
  the specification's insertion and skew budgets and balanced on global-route parasitics
  (`flow/clock_tree.tcl`, `flow/post_cts.tcl`, `flow/balance_clock.tcl`,
  `flow/clock_groups.tcl`, `flow/clock_repeaters.tcl`), then trimmed on the routed parasitics
  (`flow/clock_trim.tcl`).
- Routing: global route with repair, detailed route with antenna repair, and three ECO passes on
  the routed database, each on extraction scaled per corner as sign-off scales it: clock trim,
  repair with margins (`flow/eco.tcl`) and a shift-mode hold pass (`flow/shift_hold.tcl`).
  The final drop adds four late passes: setup with repeaters on long nets of failing paths
  and a buffer on each clock-gate enable with less than 0.30 ns of slack (`flow/late_setup.tcl`), the clock trim again, and a hold pass in each mode
  (`flow/late_hold.tcl`). Every pass that changes a net routes the nets with a non-default rule
  again whole, and `flow/check_routes.py` fails the stage on an open clock net
  (`make check-routes`, `make check-routes-bad`). `flow/late_skew.tcl` (useful skew for the
  last setup misses) runs only with `ECO_LATE_SKEW` set, which no revision sets (runs 21
  and 22).
- Hand-off views: `make views` writes, for each revision, the GDS, the LEF abstract, the
  netlist with and without supply pins, SPEF and Liberty at the slow, typical and fast corners,
  and a stand-alone SDC for `func` and `shift` at each corner into `build/views/REVISION/`.
  `make views-check` times each SDC against the project's constraints at its corner and loads
  each Liberty (run 27, both revisions: 0.0 ps in every mode and corner).
  *Ambriza-RAW integration notes* give the chip team the pins, supply, clocks, budgets,
  resets, scan and SRAM ties, with tables from run 16's base.
- Final drop (dropout qualifier): an ECO on the frozen base. Its changes to the RTL, the model,
  the bench and `design.json` are one patch, `eco/dropout.patch`, which `make dropout-source`
  applies to a copy in `build/dropout/src`. `make dropout-function` runs the bench, coverage
  and mutants on that copy, and `signoff/ambriza_raw_dropout.toml` is its sign-off
  configuration, with a `[frozen]` table on the base's final database. `make dropout-flow`
  runs the base's flow and scripts on that copy in `build/flow_dropout`, and
  `make dropout-check-floorplan` holds its placement to the drop's utilization limit and to the
  base's macro places.
- `make signoff` builds both revisions side by side (8 and 6 threads), releases 1.1 and 1.2
  of each, runs the own checks on each and the sign-off run of each of the four in full.
- `signoff/pending` is empty: neither revision has an open sign-off item.

## Known weaknesses

- The drop's `clk_sample` skew at release 1.1 leaves little of its budget: 0.281 ns against
  0.30 ns in run 34's rebuild. The earliest registers are lane 4's `run_q` and the six
  registers on its leaf (2.599 ns): its path to `u_stats/skipped[19]` (0.242 ns) holds their
  trim back under release 1.1's 0.15 ns setup margin, and lane 0's `run_q` (0.093 ns, which
  the late setup pass leaves under that margin) holds back its branch at 2.61 to 2.65 ns. The
  latest are lane 4's sync detector and lane 5's settings (2.880 ns), far west of their gates.
  Neither `run_q` path is repaired. The clock repeater that the late setup pass now puts on
  lane 4's gate net changes the tree below that gate before the second trim: trial H (run 34)
  measured 0.261 ns at the end of the ECO, but no sign-off run has seen it.
- Hold in shift mode at the fast corner is +0.008 ns on the drop (run 34's rebuild; run 33:
  +0.046 ns), from `fabric_alive_q` into lane 3's `u_alive_sync/stage1_q`: the last repair
  left seven endpoints under its 0.05 ns margin (`RSZ-0064`). It passes sign-off, but leaves a
  metal change near that synchronizer no hold margin.
- A sign-off run holds 6 to 9 GB, and its drc step adds KLayout processes of about 3 GB each.
  In run 33, `make signoff`'s four runs side by side with the own checks, a release run and a
  run started again ran out of the machine's 47 GB, and the kernel stopped four of them (the
  drop's two sign-off runs, the drop's release run and the run started again). `make signoff`
  now runs at most two at once (`SIGNOFF_PARALLEL`, as in run 27), which makes its sign-off
  step about twice as long; this is not yet tried in a whole run.
- Release 1.1 leaves little of the utilization margin: 50.83% on the base against 51.0% and
  55.37% on the drop against 55.5% (run 29), counted without the spares as the specification
  says. The buffers of the 1.0 ns slew limit take most of it.
- The spare flops are clocked from the trees (144 sinks), because a flop with its clock tied
  off is an unclocked register that the constraints checks fail. They draw clock power for no
  function.
- The change in metal routes the 175 clock nets with a non-default rule again whole, since the
  detailed router's incremental pass left 19 of them in pieces (run 29). That moves clock
  arrivals and counts in the frozen check's rerouted nets: on run 29's base the shift-mode hold
  miss grew from 0.007 to 0.024 ns with it, and on run 32's base hold fell from +0.050 to
  +0.047 ns. The change's margin for hold is what the last ECO pass leaves, which is not a
  stated margin.
- A change placed on a path whose slack is less than its detour to the island needs a strong
  spare to drive the detour; the 0.10 ns margin covers only the paths that the reroute moves.
- `tap_hold_reset` is an extra run, because the bench holds twelve runs at most, so a release
  and the gate-level simulations count only the `ahb` run's read of the reset value.
- The final drop's clock-gate enables are buffered by a pass of the project's own
  (`flow/late_setup.tcl`), since the repair takes no clock gating check as an endpoint; a gate
  enable that some later change slows would not be repaired by the flow. On lane 1's datapath
  gate the new buffer stands beside a repeater that the same pass had just put on that net
  (one stage more, on a path with 0.4 ns or more to spare). The drop's trims count measured
  buffer delays (0.13 and 0.12 ns) that run 24's database gave; the base's trim keeps its first
  estimates (0.11 and 0.07 ns), which made its groups later than planned too, within its budgets.
- Layer density is not checked by sign-off, and the block has no fill of its own, so the
  chip's fill must bring Metal1 to TopMetal1 and Activ over the block to the kit's density
  rules.
- The drop's hold in `shift` at the fast corner is +0.016 ns (a Gray write pointer into its
  synchronizer), the thinnest margin of either revision.
- Each ECO pass that changes a net routes the clock nets with a non-default rule again, and each
  such reroute moves arrivals by up to about 0.06 ns (run 20: one reroute took the base's
  clk_sample skew from 0.228 to 0.262 ns). The drop's second trim keeps 0.12 ns of the budget
  for the two hold passes after it (0.216 ns at the end of run 20).
- `make dropout-flow` used to make the drop's copy again on every call. In run 16 that deleted
  the case files under the drop's running sign-off, whose gate-level simulations then failed,
  and the run was stopped. The copy is now made again only when its inputs change.
- The clock trim adds 90 to 108 buffers ahead of early branches after routing, because the
  trees are balanced at the clock tree stage on global-route parasitics, which routing moves
  (0.44 to 0.47 ns of spread on clk_sample before the trim in runs 15 and 16).
- The final drop's RTL and bench changes were written by the same hand, where the statement
  of work asks for a bench from someone other than the RTL's author. Its directed case
  `qualifier_threshold` (run 17) is an extra run; with the fade folded into
  `qualifier_codeword` (run 19) a release counts 26 of 30 mutants from the twelve own runs
  alone (run 20's release run), against a bar of 85%.
- The lanes' logic sits 140 to 651 um west of their buffers (floorplan review F1): only the
  buffer ports cross that offset, with the 10 ns write side and the 2-cycle read.
- Three of the mutants that the bench used to leave alive (`write_count_q` bit 23, the bit
  feeder's `wanted` stuck at 1, `step_sum` bit 16 stuck at 0) are caught only by runs of an
  extra bench, which a release does not count and gate-level simulation does not run.
- A sample reset clears a lane's result while its request may still be crossing, so the start
  queue can take a result with tag 0 and count 0. It is dropped, or lands on a grading entry 0
  that the reset closes as not verified anyway, so records keep their order (the `sample_reset`
  run meets every phase of the handshake). The open-loop NCO misses its first sync, and false
  sync is about 0.5% of codewords.
- The model run for review case S6 (`make tap-hold`) shows no drift with only g2 held. With
  `TAP_HOLD` at its reset value and a `TAP_INIT` g1 unlike the channel's, the target skews, the
  sampling phase settles about 0.4 bit off and 30% of codewords are not complete. Releases
  1.0 and 1.1 keep that reset value; release 1.2 makes it 0x04 (g2 held alone) in metal.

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

rebuilds both revisions from their sources to GDS side by side, the base on 8 threads and the
final drop on 6 (synthesis, floorplan, spare islands, placement, clock tree, global and
detailed route, the routed ECO passes, fill; each stage reruns when the content of its inputs
changes). That is release 1.1. On each it then makes release 1.2: the patched sources and their
synthesized netlist (`make metal-synth`), and the change file applied to the release 1.1
database (`make metal-layout`). It runs the project's own checks (floorplan, utilization and
spare islands on the placed database, clock-net connectivity and the clock report on the routed
one, the scan shift and four-state simulations on the final netlists of both releases, and a
known bad input for each kind of check, the change stage's among them, which must fail), and
beside them `signoff run` on the four configurations in full (or the checks that `SIGNOFF_ONLY`
lists, with commas), at most two at once (`SIGNOFF_PARALLEL`; memory), the base's pair first,
in `func` and `shift` at every corner, recording the figures in `runs/signoff.csv`. Run 33 took
2 hours 15 minutes to the base's release 1.1 GDS and 3 hours 40 minutes to the drop's final database, side by
side; the change in metal takes about 15 minutes a revision. Run 12's sign-off run took about 3
hours, 2.9 of them in the DRC deck with its extra rules, so the sign-off step takes about 6. A
failing own check whose key stands in `signoff/pending` is open; any other failure fails the
target.

Other targets: `make cases`, `make bench`, `make place`, `make report-place`, `make placed-png`,
`make routed-png`, `make cts`, `make global-route`, `make route`, `make eco`, `make finish`,
`make clock-report`, `make route-report`, `make sim`, `make excerpts`, `make size-table`,
`make views`, `make views-check`, `make views-check-bad`, `make integration-tables`,
`make dropout-source`, `make dropout-function`, `make dropout-flow`, `make dropout-check-floorplan`,
`make dropout-size-table`, `make check-routes`, `make check-routes-bad`, `make final-timing`,
`make spare-cells`, `make metal-source`, `make metal-function`, `make metal-synth`,
`make metal-changes` (writes the change file from release 1.1's final database; commit it),
`make metal-layout`, `make metal-change-bad`, `make spare-map-png`, and the same for the drop
(`make dropout-metal-...`). `make views` and `make views-check` take release 1.2 of both
revisions.
