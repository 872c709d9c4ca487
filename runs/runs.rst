Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS sample / fabric (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - Run 1: first synthesis at eight lanes
     - synthesis, trial placement
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - 1.60 (synthesis)
   * - Run 2: six lanes through placement
     - detailed placement
     - -0.388 / -1.415
     - -55.7
     - -0.068 / -0.252 (ideal clocks)
     - 0
     - not run
     - 1.223
   * - Run 3: placement after the AHB and repair fixes
     - detailed placement with setup repair
     - -0.065 / +0.465
     - -0.317
     - -0.09 / -0.252 (ideal clocks)
     - 0
     - not run
     - 1.181
   * - Run 4: first clock tree and global route
     - global route
     - -1.512 (worst of both clocks, slow)
     - not recorded
     - -0.398 slow / -0.236 fast
     - 0
     - not run
     - not recorded
   * - Run 5: first full pass to GDS
     - GDS, sign-off (netlist checks stopped on names)
     - -2.227 (worst of both clocks, flow extraction)
     - not recorded
     - -0.453
     - 0
     - not reported
     - not recorded
   * - Run 6: the freeze candidate RTL, stopped at routing
     - clock tree (results lost)
     - -0.03 after the tree
     - not recorded
     - +0.05 after the tree
     - not reached
     - not run
     - not recorded
   * - Run 7: reset and shift-mode timing, stopped at the ECO
     - detailed route
     - -2.79 before the ECO (worst of both clocks, flow extraction)
     - -62.4
     - -0.12
     - 0
     - not run
     - not recorded
   * - Run 8: clock repeaters, first routed sign-off
     - GDS, sign-off trial (DRC not finished)
     - -1.769 (sign-off)
     - not recorded
     - -0.018 in shift (sign-off)
     - 0
     - not finished
     - not recorded
   * - Run 9: repair at global route, the first run through make signoff
     - GDS, make signoff
     - -1.121 (sign-off, func)
     - -28.21 (sign-off, func, 46 endpoints)
     - -0.007 in shift (sign-off)
     - 0
     - pass
     - 1.190 (placed)
   * - Grid study on run 9's database (record r09a): chip feed points, Metal5 over the logic
     - global route and sign-off's IR check on run 9's database
     - not judged
     - not judged
     - not judged
     - 0 (both grids)
     - not run
     - 1.190 (run 9)
   * - Run 10: the grade log in the north row
     - detailed route
     - -0.789 at global route (worst of both clocks, flow estimate)
     - -7.74
     - +0.048 (fast, flow estimate)
     - 0
     - 0 after detailed routing
     - 1.192 (placed)
   * - Run 11: clock trees to their budgets (run 10's placement)
     - global route
     - -0.22 at global route (flow estimate)
     - not recorded
     - not recorded
     - 0
     - not run
     - 1.192 (run 10 placed)
   * - Run 12: make signoff on the new floorplan and clock trees
     - GDS, make signoff
     - met in both modes (sign-off)
     - 0 (sign-off, setup)
     - -0.030 in shift (sign-off, 28 endpoints)
     - 0
     - 26 (M4.d, M5.d, on the clock nets left open by the ECO)
     - 1.262 (after global route)
   * - Run 12a: the new routed ECO on a copy of run 12
     - routed ECO, finish, part of sign-off
     - +0.234 (sign-off, func slow)
     - 0
     - +0.046 in shift (sign-off, fast)
     - 0
     - 0 (router's rules in sign-off; the deck not run)
     - 1.262 (run 12)
   * - Run 13: the final drop through global route
     - global route
     - -0.960 at global route (flow estimate)
     - -13.85
     - +0.062 (fast, flow estimate)
     - 0
     - not run
     - 1.375 (after global route)
   * - Run 14: the final drop's setup misses fixed in its RTL, judged at placement
     - detailed placement
     - -0.100 at placement (func, placement parasitics, ideal clocks)
     - -0.27
     - not judged
     - not run
     - not run
     - not recorded
   * - Run 15: make signoff at ac25761, both revisions side by side
     - base: GDS, own checks, SIGNOFF PASS (--release); drop: stopped in its ECO
     - base +0.202 (sign-off, func slow); drop -0.589 at global route
     - 0 (base, sign-off)
     - +0.047 (base, sign-off, fast)
     - 0
     - 0 (main rules, release run)
     - 1.265 (base, sign-off)
   * - Run 16: make signoff at 5e30f98, both revisions
     - base: GDS, own checks, SIGNOFF PASS (--release); drop: GDS, FAIL (slack, clock skew)
     - base +0.202 (sign-off, func slow); drop -0.226 (sign-off and flow)
     - 0 (base); -0.449 (drop)
     - +0.047 (base), +0.045 (drop), fast
     - 0
     - 0 (main rules, release runs of both)
     - 1.265 (base, sign-off)
   * - Run 17: a directed case on the dropout threshold, function checks only
     - make dropout-function (bench, coverage, mutants): pass, mutants 30 of 30
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Run 18: a repeater on the final drop's long sync detector net (experiment on run 16's drop)
     - routed ECO on a copy, flow's final timing only
     - -0.102 (flow, func slow)
     - not recorded
     - +0.050 (flow, fast)
     - 0
     - not run
     - not recorded
   * - Run 19: the threshold fade in the drop's own bench, function checks only
     - bench, coverage, mutants: pass, 26 of 30 by the twelve own runs
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Run 20: both revisions rebuilt on a new machine; the drop's late ECO passes (2d1ed62 to 2843f41)
     - base: GDS, SIGNOFF PASS (--release); drop: GDS, own checks all pass, FAIL (slack, record)
     - base +0.202 (sign-off, func slow); drop -0.205 (sign-off and flow)
     - 0 (base); -0.384 (drop)
     - +0.047 (base), +0.042 (drop), fast
     - 0
     - 0 (main rules, release runs of both)
     - 1.265 (base), 1.379 (drop), sign-off
   * - Run 21: useful skew on run 20's drop (experiment, not in the flow's default)
     - routed ECO passes on a copy, flow's final timing and clock report only
     - +0.006 (flow, func slow)
     - not recorded
     - +0.042 (flow, fast, both modes)
     - 0
     - not run
     - not recorded
   * - Run 22: useful skew with one delay cell on run 20's drop (experiment)
     - routed ECO passes on a copy, flow's final timing and clock report only
     - +0.010 (flow, func slow); clock report FAIL (insertion 3.137 ns, skew 0.443 ns)
     - not recorded
     - +0.050 (flow, fast, both modes)
     - 0
     - not run
     - not recorded
   * - Run 23: make signoff from an empty folder at 879a454, the drop's detector counting ahead; stopped in its own checks
     - base: GDS, SIGNOFF PASS (--release, 29 checks); drop: GDS, flow only
     - base +0.202 (sign-off); drop -0.06 (flow: three grader clock-gate enables after the second trim; the detector's paths met)
     - not recorded
     - +0.047 (base, sign-off); drop not recorded
     - 0
     - 0 (base, main rules, release run)
     - 1.265 (base, sign-off); drop not recorded
   * - Run 24: make signoff at 73e6c99 from run 23's stages, the drop's second trim capped by setup slack
     - both: GDS and own checks; drop's clock report FAIL (insertion 3.051 ns); sign-off step did not run (SIGNOFF_ARGS split)
     - base equal to run 23 (same databases); drop -0.056 (flow, 1 endpoint: lane 1's grader clock-gate enable)
     - not recorded
     - drop +0.02 (flow, fast)
     - 0
     - not run
     - not recorded
   * - Run 25: the drop's ECO again at 51bfc7c on run 23's stages (clock-gate enables buffered, trims at measured delays)
     - drop: GDS, own clock report PASS, final timing; sign-off --record (all but drc) and --release on it: SIGNOFF PASS (30 checks)
     - drop +0.053 (flow and sign-off equal; grader gate enables +0.39 and more)
     - not recorded
     - +0.056 func / +0.016 shift (fast, flow and sign-off equal)
     - 0
     - 0 (main rules, release run)
     - 1.382 (sign-off)
   * - Run 26: make signoff from an empty folder at 51bfc7c (sign-off step at b07fc3c)
     - both: GDS, every own check PASS, sign-off of every check but drc with no failure; base --release SIGNOFF PASS (29 checks); drop databases byte for byte run 25's
     - base +0.202 / drop +0.053 (sign-off)
     - 0
     - base +0.047, drop +0.016 (sign-off)
     - 0
     - base 0 (main rules, release run); drop in run 25's release run
     - base 1.265, drop 1.382 (sign-off)
   * - Run 27: make signoff in full at 8d5a49c on run 26's stages
     - both: every own check PASS; sign-off in full, drc with the extra rules, SIGNOFF PASS (base 28, drop 29 checks); make views views-check; release runs SIGNOFF PASS
     - base +0.202 / drop +0.053 (sign-off)
     - 0
     - base +0.047, drop +0.016 (sign-off)
     - 0
     - 0 (main and extra rules, both)
     - base 1.265, drop 1.382 (sign-off)
   * - Run 28: release 1.0 rebuilt from an empty folder at dd74a8c (base to GDS, the drop stopped in routing); slew distribution
     - base: GDS
     - not judged (measurement run)
     - not recorded
     - not judged
     - 0
     - not run
     - base 1.193 (placed, floorplan check)
   * - Run 29: release 1.1 from an empty folder at 38fbc3f (spares, 1.0 ns slew limit, 0.10 ns setup margin)
     - base: GDS, release 1.2 change in metal on it; drop: ECO, stopped; sign-off of all but drc on the base: 3 checks fail
     - base +0.172 (flow, func slow)
     - 0 (setup)
     - base -0.007 (shift, fast)
     - 0
     - not run
     - base 1.201, drop 1.308 (placed, without spares)
   * - Run 30: release 1.2's TAP_HOLD change on the RTL of both revisions
     - RTL: fails on release 1.1's RTL, bench, coverage and mutants pass on both patched copies
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not judged
   * - Run 31: run 29's base with the last ECO pass (843adac)
     - base: ECO and final timing
     - +0.228 (flow, func slow)
     - 0 (setup)
     - +0.050 (shift, fast)
     - 0
     - not run
     - not recorded
   * - Run 32: release 1.1 of the base (renamed ties, last pass), its change in metal, sign-off of all but drc, lvs, coverage, mutants (bc65d77)
     - base 1.1 and 1.2: GDS; 23 and 24 checks run, all PASS (frozen: 0 cells added or moved); scan shift, four-state and views check on 1.2 PASS
     - +0.224 (sign-off, func slow, both)
     - 0
     - +0.050 (1.1), +0.047 (1.2)
     - 0
     - not run
     - 1.306 (sign-off, both)
   * - Run 33: make signoff from an empty folder (bc65d77, again at 32123ad after the drop's change file was generated); release run of the base's release 1.1
     - both 1.1 and 1.2: GDS; own checks PASS but dropout_clock_tree (clk_sample skew 0.386 ns, budget 0.30); base 1.1 and 1.2 sign-off in full SIGNOFF PASS (29 and 30 checks; frozen 0 cells added or moved) and --release SIGNOFF PASS (30 and 31); make signoff exit 2; drop's sign-off runs stopped by the OOM killer, drop 1.2 again without drc: 25 PASS; make views views-check PASS (1.2, both)
     - base +0.224, drop +0.165 (sign-off, func slow)
     - 0
     - base +0.050, drop +0.046
     - 0
     - base 1.1: no marker (main rules, release run); base 1.2: no marker (extra rules included)
     - base 1.306, drop 1.422 (sign-off)
   * - Run 34: the drop's second trim tried again on run 33's late setup database (trials A to F; F is 1861a37); the drop rebuilt with it from run 33's routed database; trials G and H (clock repeaters, 4 and 1) by hand
     - drop 1.1 and 1.2 GDS; own clock report PASS (clk_sample 0.281 ns); sign-off record runs 12 PASS each, release runs FAIL electrical (slew 1.001 ns at clk_sample_gate_7_0/A)
     - drop +0.170 (sign-off, func slow)
     - 0
     - drop +0.008 (shift, fast)
     - 0
     - drop 1.1: not finished (release run's drc still running when this was written)
     - drop 1.422 (sign-off)
   * - Run 35: make signoff from an empty folder at 1861a37, run again at 635dead and d6b3caa in the same folder (the drop's ECO stage alone again)
     - base 1.1 and 1.2 GDS at 1861a37; the drop's ECO stopped at d6b3caa (four repeaters, trial G); sign-off step not started; its build folder did not outlast the session, and work on releases 1.1 and 1.2 stopped there
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not judged
   * - Run 36: the bench's checks of four design faults on the RTL before and after their mends (0fd568b, then ff4df9f), both revisions
     - function only: before, five runs fail on their new checks; after, bench 16 of 16, coverage 99.1% / 99.2% (base), mutants by the own bench 28 of 30 (base) and 27 of 30 (drop)
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not judged
   * - Run 37: make flows from an empty folder on release 2.0's sources (2e4b4d5, stage hashes equal to main's head); a late setup pass tried on the base (109bdf7, reverted)
     - both GDS; base own checks PASS, --release SIGNOFF FAIL (29 passed, slack); drop clock report FAIL (insertion 3.028, skew 0.364), record run FAIL (slack, electrical)
     - base -0.006, drop -0.629 (sign-off, func slow); base with the late setup pass -0.194
     - drop -9.062
     - base +0.050, drop +0.038
     - 0
     - base: no marker (main rules, release run); drop: not run
     - base 1.303, drop 1.428 (sign-off)
   * - Run 38: make flows from an empty folder at 9440387 (statistics carries, shared macro ties); an antenna pass on both at 0463013 (a first antenna stage, 4f4f00f, reverted)
     - both GDS; base --release SIGNOFF PASS (30 checks), own clock report FAIL (clk_sample skew 0.343 ns); drop own checks PASS, record run FAIL (slack, electrical: slew 1.301 ns), no release run
     - base +0.160, drop -0.841 (sign-off, func slow); at global route base -0.205, drop -0.067 (flow, with 0.10 ns margin)
     - base 0, drop -54.45 (sign-off)
     - base +0.040, drop +0.050
     - 0
     - base: no marker (main rules, release run); drop: not run
     - base 1.296, drop 1.412 (sign-off)
   * - Run 39: make flows from an empty folder at 3382c38 (statistics window, four carry blocks a lane), the base's late passes from 5e61a1c, the last setup pass at 30eba04
     - both GDS; both --release SIGNOFF PASS (base 30 checks, drop 31) and runs in full SIGNOFF PASS (base 29, drop 30), own checks PASS and views-check PASS on both; base setup under the 0.10 ns metal-change margin (pending)
     - base +0.042, drop +0.163 (sign-off, func slow); at global route base -0.394, drop -0.235 (flow, with 0.10 ns margin)
     - base 0, drop 0 (sign-off)
     - base +0.051, drop +0.050
     - 0
     - no marker on either (main and extra rules, runs in full)
     - base 1.301, drop 1.416 (sign-off)
   * - Run 40: both revisions from an empty folder with a diode of its own at every SRAM input and every gate an SRAM output drives (clock tree at ff7ca3c, global route on at b3c81f0, the last setup pass and after at d6f5219)
     - both GDS; strict antenna check PASS on both (base no marker, drop two gates at 200.1 standing); both --release SIGNOFF PASS after record runs (base 30 checks, drop 31); base own checks PASS; drop clock report FAIL (clk_sample skew 0.312 ns, pending); base setup under the metal-change margin (pending)
     - base +0.023, drop +0.201 (sign-off, func slow); at global route base -0.42, drop -0.28 (flow, with 0.10 ns margin)
     - base 0, drop 0 (sign-off)
     - base +0.050, drop +0.050
     - 0
     - no marker on either (main rules, release runs); extra rules not run
     - base 1.313, drop 1.427 (sign-off)
   * - Run 41: the late clock stage (trim once more, useful skew under 0.12 ns, hold passes), the antenna pass and finish on run 40's last setup pass results, at 02e042d
     - both GDS; own checks PASS on both (clock report, strict antenna, reset margin among them); runs in full SIGNOFF PASS (base 29 checks, drop 30); --release SIGNOFF PASS on both (base 30 checks, drop 31); views-check PASS on both
     - base +0.120, drop +0.201 (sign-off, func slow)
     - base 0, drop 0 (sign-off)
     - base +0.050, drop +0.050
     - 0
     - no marker on either (main and extra rules, runs in full)
     - base 1.313, drop 1.427 (sign-off)
