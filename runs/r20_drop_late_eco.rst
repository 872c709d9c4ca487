Run 20: both revisions rebuilt on a new machine, and the final drop's late ECO passes
=====================================================================================

The build folder was empty at the start of this run: the machine had been replaced. The base
was built from a clean clone of ``2d1ed62`` (``make finish``, 8 threads), the final drop from
another clone (``make dropout-flow``, 6 threads) up to routing at ``2d1ed62`` and from its
ECO on at ``70669bb``, whose changes touch no stage before the ECO. The base's ECO and
finish ran again at ``70669bb`` (its ECO inputs had changed) and gave byte-identical
``5_2_route.odb`` and ``6_final.odb``. At ``2843f41`` both builds are what make would
build: ``make -n dropout-flow`` has nothing to do. This is not one ``make signoff`` from an
empty folder: the stages came from two clones and two commits whose stage inputs are equal.

Base on the new machine
-----------------------

``make finish`` from an empty folder took 1 h 24 min. ``signoff run signoff/ambriza_raw.toml
--release -j 6`` on that database (21 min):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=71.668 period_ns=6.944 setup_slack_ns=0.20215 hold_slack_ns=0.047328 ...
   SIGNOFF PASS ambriza_raw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure equals run 15's and run 16's, so the base rebuilds to the same result on this
machine.

The drop's sync detectors in placement
--------------------------------------

Run 16's setup miss (-0.226 ns) lay on lane 4's match net from its sync detector to its
aligner, 2.7 mm. Run 20's placements show where all the detectors stand (cell centroids after
global placement, x in um):

.. list-table::
   :header-rows: 1

   * - Lane
     - Base: detector
     - Base: aligner
     - Drop: detector
     - Drop: aligner
   * - 0
     - 521
     - 782
     - 366
     - 861
   * - 1
     - 542
     - 445
     - 345
     - 616
   * - 2
     - 722
     - 2,447
     - 475
     - 2,470
   * - 3
     - 708
     - 2,424
     - 488
     - 2,582
   * - 4
     - 620
     - 2,924
     - 416
     - 3,224
   * - 5
     - 712
     - 2,978
     - 414
     - 3,053

Each lane captures the fabric's settings from one broadcast bus (``cfg_sync_pattern`` and
the rest), and along a bus that spans the strip a capture register costs the same wire
wherever it stands. The detector takes 29 of the captured bits and only a few nets of its
lane, so the placer gathers all six detectors by the register file at the west end, in both
revisions. The capture registers of lane 4 spread from x = 528 to 2,323 um (10th to 90th
percentile) in the base.

Five trials tried to keep the detectors at their aligners in the drop. None is kept in the
flow; their scripts are not committed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial (on the drop's global placement)
     - Result
   * - A. After global placement, each detector moved whole to the centroid of its aligner
       and interpolator, and each capture register to the centroid of its loads
     - Placement's setup repair ended at -0.159 ns (without the move: +0.006 ns). Lanes 0 and
       1 got worse: their aligners stand far west of their interpolators, and lane 1's path
       from its capture registers to its aligner read -1.094 ns.
   * - B. As A, to the aligner alone
     - -0.128 ns. The repair strung ten ``sg13g2_buf_1`` in series on lane 3's detector path
       (-0.788 ns at the report).
   * - C. As B, moving only the cells farther than 300 um from the aligner
     - -0.096 ns. Lane 5's detector path -0.251 ns and lane 0's -0.178 ns against -0.018 and
       +0.786 ns without the move; the timing-driven placement's buffers on the detectors'
       match nets (up to three ``sg13g2_buf_16``) were split between old and new places.
   * - D. As C, the placement's buffers in the detectors taken out first
     - ``remove_buffers`` given the cells' names stripped 28,020 buffers of the design (the
       names did not match); given the cells themselves it took the 139 listed in a session
       of its own, but 20,068 in the flow's hook. Stopped.
   * - E. Before global placement, a first quick placement to find each aligner, then a
       fence (``EXCLUSIVE`` region) for each detector around it, at 50% and at 25% of the
       detector's cell area
     - The placer set each region's target density to -0.08 and -0.09 and stopped
       (GPL-0305, RePlAce diverged), with either size and with the region type left at its
       default.

So the drop's placement stays as the placer leaves it, and the long nets are repaired after
routing (below). The specification's floorplan section lists the detectors' places as a
weakness.

Clock arrivals moved by a reroute
---------------------------------

Every ECO pass routes the clock nets with a non-default rule (180 on the base) again whole.
On the base's ``5_2_eco`` database, one pass that changed no other net, then its detailed
route and extraction, moved the clock report's figures (slow corner, the flow's per-corner
extraction):

.. code-block:: text

                     registers    min    mean     max    skew
   before            clk_sample  2.532   2.623   2.760   0.228
   after one reroute clk_sample  2.497   2.605   2.759   0.262
   before            clk_fabric  2.462   2.564   2.674   0.212
   after one reroute clk_fabric  2.423   2.515   2.610   0.187

Setup slack at the slow corner went from +0.217 to +0.183 ns with it. That is the mechanism
behind run 16's drop skew (untrimmed groups up to 0.104 ns earlier after two passes).

The drop's late ECO passes (``70669bb``)
----------------------------------------

With ``ECO_LATE = 1`` (the drop's setting) the ECO runs, after the base's three passes:

1. ``flow/late_setup.tcl`` on a new extraction, in the ``func`` mode: on every path below
   +0.05 ns, each net whose load lies more than 600 um from its driver gets
   ``sg13g2_buf_8`` repeaters evenly on the line between them, each new net carrying its
   share of the extracted wire as a load; then ``repair_timing -setup`` with the registers
   held.
2. ``flow/clock_trim.tcl`` again. Both of the drop's trims keep a window of 0.18 ns
   (``CLOCK_TRIM_WINDOW_NS``, which make passes to every pass; the base's one trim keeps
   0.22 ns): the drop's first trim buffered 77 subgroups and branches (128 buffers with the
   SRAM clock pins), where run 16's at 0.22 ns buffered 66 (90).
3. ``flow/late_hold.tcl`` in ``func``, then in ``shift``: hold repair alone.

A pass that changes no net now keeps every wire (``flow/eco_route.tcl``), and
``make clock-report-final`` reads the flow's per-corner scaled extraction of the final
database.

Pass by pass on the drop (the flow's slack and the clock report on the flow's per-corner scaled
extraction, slow corner):

.. list-table::
   :header-rows: 1

   * - After
     - Setup, ``func`` (ns)
     - clk_sample skew (ns)
     - clk_fabric skew (ns)
   * - First trim (0.474 ns of clk_sample spread before it), repair, shift-mode hold
     - -0.22 (the repair read +0.01 before its reroute)
     - 0.329
     - 0.297
   * - Late setup pass: 4 repeaters on lane 4's match net (2,714 um, 0.654 pF), repair
     - -0.31 (read -0.13 before its reroute)
     - 0.336
     - 0.305
   * - Trim again (72 subgroups and branches, 77 buffers)
     - -0.19
     - 0.232
     - 0.183
   * - Hold in ``func``, then in ``shift`` (the final database)
     - -0.205
     - 0.216
     - 0.207

The repeaters took the match net from 1.09 ns (``place21866`` driving 2.7 mm) to 0.99 ns
(``place21866`` and four ``sg13g2_buf_8``, about 0.2 ns each): the net is mostly capacitance,
which every stage has to drive, so splitting it gains little. The reroute of the clock nets in
the same pass moved the path's clocks apart by more than that. On the final database the path
launches at 2.945 ns (lane 4's settings, on the gated settings branch, the latest of
clk_sample) and captures at 2.706 ns (the aligner), so 0.239 ns of the 0.30 ns budget runs
against it:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.20455 ns (at least 0), g_lane[4].u_lane/u_sample/
   u_settings/sync_pattern[1]$_DFF_PN0_/Q to g_lane[4].u_lane/u_sample/u_aligner/
   locked$_DFFE_PN0P_/D; 2 of 19200 endpoints miss, by 0.3839 ns in all

``make dropout-flow DROPOUT_FLOW_STAGE=final-timing`` after the last reroute:

.. code-block:: text

   func   slow  setup  -0.205 ns    2 ends  hold   0.091 ns    0 ends  slew   0  cap   0  fanout   3
   func   fast  setup   2.734 ns    0 ends  hold   0.042 ns    0 ends  slew   0  cap   0  fanout   3
   shift  slow  setup   1.845 ns    0 ends  hold   0.091 ns    0 ends  slew   0  cap   0  fanout   3
   shift  fast  setup   4.997 ns    0 ends  hold   0.042 ns    0 ends  slew   0  cap   0  fanout   3

The drop's own checks on the final database, each with its make target as ``make signoff``
runs it: clock tree (``clock-report-final``) PASS, routes PASS (0 open nets), floorplan PASS,
scan shift PASS, four-state PASS. The clock report:

.. code-block:: text

   clock      corner registers      min     mean      max     skew  lead min  lead max
   clk_sample slow       5154    2.697    2.777    2.913    0.216     0.792     0.841
   clk_fabric slow       4147    2.508    2.615    2.716    0.207     0.802     0.839

The base's clock report on the same kind of extraction (its database at ``70669bb``):
clk_sample 2.496 to 2.740 ns (0.244 ns), clk_fabric 2.423 to 2.610 ns (0.187 ns), SRAM lead
0.73 to 0.84 ns; its final timing equals run 16's (+0.202 / +0.047 ns).

``signoff run signoff/ambriza_raw_dropout.toml --release -j 8`` on the drop's database:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 293 s
   PASS  mutants      2 of 2 items passed, 1015 s
         note: survivor 0 (all): ... write_count_q ... bit 23 ... stuck at 0
         note: survivor 5 (all): ... lane_bit_feeder.sv:76: 'active_q & ~fetched_all_q' stuck at 1
         note: survivor 11 (all): ... head_length_weighted[3] stuck at 0
         note: survivor 27 (all): ... step_sum ... bit 16 ... stuck at 0
   PASS  drc          3 of 3 items passed, 1050 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for ambriza_raw_dropout: run once with --record, and commit it
   figures: ... synth_cells=83343 ... cell_area_um2=1.3794e+06 wire_length_um=4.123e+06 power_mw=77.619
   period_ns=6.944 setup_slack_ns=-0.20455 hold_slack_ns=0.04193 ...
   SIGNOFF FAIL ambriza_raw_dropout (not signed off): 28 passed; failed: slack, record; not applicable: lock, rebuilt, levels, faults

Sign-off's slack equals the flow's final slack (-0.20455 against -0.205 ns). The mutants
check passes at a release: 26 of 30 by the drop's twelve own runs, as run 19 found. The drop
was not recorded, because it does not pass.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (final drop)
     - Run 16
     - Run 20
   * - Setup, ``func``, slow
     - -0.226 ns, 2 endpoints
     - -0.205 ns, 2 endpoints
   * - Hold, fast
     - +0.045 ns
     - +0.042 ns
   * - clk_sample skew (own report)
     - 0.312 ns (0.348 on the scaled extraction)
     - 0.216 ns (scaled extraction)
   * - clk_fabric skew
     - 0.265 ns
     - 0.207 ns
   * - Sign-off at a release
     - fail: slack, mutants (25 of 30), record
     - fail: slack, record

The skew class is closed: the trim after the last repair holds both clocks within their
budget with 0.08 ns to spare, after two passes that route the clock nets again. Setup is not:
three attempts (run 16's routed repair, run 18's repeater, run 20's placement trials and late
setup pass) left it at -0.226, -0.102 (flow only, a copy) and -0.205 ns.

Run 21: useful skew on run 20's database
----------------------------------------

An experiment, with the commands of an ECO pass, on run 20's final routed database (not the
flow's; its scripts are in ``2843f41``, where the passes run only with ``ECO_LATE_SKEW`` set):
``flow/late_skew.tcl`` gave each register below the margin whose launched paths keep it a
later clock, three ``sg13g2_buf_4`` at the clock pin for the 0.255 ns wanted (it counts
0.11 ns a buffer), since ``locked`` and ``window_open_q`` launch paths with 5.34 and 5.18 ns to
spare and take paths with 0.26 ns of hold at the fast corner. Its detailed route ran at 4
threads, the flow's at 6.

.. code-block:: text

   after the skew pass          func slow setup +0.007   func fast hold +0.050   shift fast hold -0.055 (1 endpoint)
   after a shift-mode hold pass func slow setup +0.006   func fast hold +0.042   shift fast hold +0.042

Setup and hold then meet in both modes, but the clock report fails: the buffers delayed the
two registers by 0.54 ns (0.18 ns a buffer into a single clock pin), to 3.238 ns, past the
insertion budget (3.0 ns) and the skew budget (0.542 ns against 0.30). Sized to the need
(0.21 to 0.29 ns), both budgets would hold by arithmetic (2.706 + 0.29 = 2.996 ns, and a
spread of 0.29 ns). Run 21's database was not finished or signed off.

Run 22: one delay cell sized to the need
----------------------------------------

The same two passes on run 20's database, at the flow's 6 threads, with ``flow/late_skew.tcl``
choosing one cell from delays measured at lane 4's ``locked`` clock pin on run 20's database
in a session of its own, with the new net not yet routed (late arrival at the slow corner):
``sg13g2_buf_2`` +0.11, ``sg13g2_buf_1`` +0.10, ``sg13g2_dlygate4sd1_1`` +0.21,
``sg13g2_dlygate4sd2_1`` +0.29, ``sg13g2_dlygate4sd3_1`` +0.59 ns. Both registers wanted more
than 0.21 ns and took one ``sg13g2_dlygate4sd2_1``:

.. code-block:: text

   func   slow  setup   0.010 ns    0 ends  hold   0.088 ns    0 ends
   func   fast  setup   2.733 ns    0 ends  hold   0.050 ns    0 ends
   shift  slow  setup   1.845 ns    0 ends  hold   0.088 ns    0 ends
   shift  fast  setup   4.997 ns    0 ends  hold   0.050 ns    0 ends

   clk_sample slow       5154    2.694    2.776    3.137    0.443     0.792     0.841
   FAIL insertion: clk_sample slow: latest register at 3.137 ns, budget 3.000 ns
   FAIL skew: clk_sample slow: registers spread over 0.443 ns, budget 0.300 ns

Timing meets in both modes at both corners, and the clock report fails again: once routed,
the cell delays the two registers by about 0.43 ns in the report's measure (the mean of early
and late arrival), where the unrouted measure gave 0.29 ns, while setup gains 0.215 ns. Any
delay that closes the path therefore puts the two registers past the 3.0 ns insertion and
0.30 ns skew budgets, which the specification sets for every register of a clock. So the
passes stay off (``ECO_LATE_SKEW`` unset), and run 22's database was not finished or signed
off. What is left is a choice for the next round: a stated useful-skew offset for listed
registers in the specification's clock budgets, as the SRAM lead has, and the clock report
with it; or a register on the detector's match output in the drop's RTL, which takes a cycle
of the aligner's decision; or the settings' paths, which do not change while a lane runs,
timed as such with a bench assertion in both revisions.

