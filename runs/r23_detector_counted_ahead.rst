Runs 23 and 24: the drop's sync detector counts ahead, and its second trim keeps setup
========================================================================================

Run 23 is ``make signoff`` from an empty build folder in a clean clone of ``879a454``, at the
pinned thread counts (base 8, drop 6), stopped in its own checks once the drop's flow had
shown a new setup miss. Run 24 is ``make signoff`` again in the same build folder at
``73e6c99``, which changes only the drop's second clock trim: make reran the ECO stage of both
revisions (their inputs had changed) and every stage after it, and took every earlier stage
from run 23 as it stood. Its sign-off step ran with ``SIGNOFF_ARGS='--record --only ...'``
naming every check but drc, whose extra rules take about three hours; drc with the main rules
ran in the release runs.

The detector counts the distance ahead (``73505d9``)
-----------------------------------------------------

Run 20's drop missed setup by 0.205 ns on lane 4: from the captured pattern through the
24-bit Hamming count (4.6 ns of logic) and the 2.7 mm match net into the aligner's ``locked``
and ``window_open_q``. On run 20's final database the same endpoints, timed from the slice
register alone, read -0.095 ns, so an exception on the settings' paths would not have closed
it:

.. code-block:: text

   Startpoint: g_lane[4].u_lane/u_sample/u_sync_detector/slices_q[0]$_DFFE_PN0P_
   Endpoint: g_lane[4].u_lane/u_sample/u_aligner/locked$_DFFE_PN0P_
      2.902   clock network delay (propagated)
      7.474 ^ .../u_sync_detector/_498_/Y (sg13g2_nand2_2)         end of the count
      8.464 ^ .../u_sync_detector/late_repeater32003/X (sg13g2_buf_8)   the match net
      9.268   data arrival time
     -0.095   slack (VIOLATED)

The drop's detector now counts the distance of the 23 slices that a shift keeps one cycle
ahead, into ``kept_distance_q``, and adds only the new slice in the cycle of the decision
(specification, final drop, "Size, scan and timing"). Its outputs are cycle for cycle those of
the base's detector, so the model and the cases are unchanged. The assertion
``distance_ahead`` checks the count against the full 24-bit count in every bench run while
the lane runs and ``slices_valid`` is high.

``make dropout-function`` at ``73505d9`` (17 minutes):

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  mutants      2 of 2 items passed, 796 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

The assertion's bad input: the drop's copy made by ``make dropout-source`` in another clone,
its load changed by hand to count ``slices_q[23:1]`` (the slices before the shift, not the
kept ones), then ``signoff run signoff/ambriza_raw_dropout.toml --only bench``:

.. code-block:: text

   FAIL  bench        5 of 16 items passed, 20 s
     fail run/test=qualifier_workload: %Error: lane_sync_detector.sv:65: Assertion failed in
       ambriza_raw_tb.dut.g_lane[0].u_lane.u_sample.u_sync_detector.distance_ahead: 'assert' failed.

It failed in 11 of the 12 runs (the check's 16 items count its build steps too); the one that
passed, ``ahb``, exercises the AHB port alone and runs no lane.

Run 23: ``make signoff`` from an empty folder at ``879a454``
------------------------------------------------------------

The base came out as before: ``5_2_route.odb`` and ``6_final.odb`` byte for byte run 20's
(the GDS differs only in its header's date), in 1 h 32 min to GDS beside the drop.
``signoff run signoff/ambriza_raw.toml --release -j 6`` on it, in a second clone of the same
commit that shares the build folder:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=75174 ... cell_area_um2=1.2652e+06 wire_length_um=3.674e+06
   power_mw=71.668 period_ns=6.944 setup_slack_ns=0.20215 hold_slack_ns=0.047328 ...
   SIGNOFF PASS ambriza_raw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The drop reached GDS in about 3 hours. The new detector moved its placement little (the
detectors stand at the west end still, centroids x = 111 to 314 um against 345 to 488 um in
run 20), and its count now lies between two registers of the detector. The drop's setup, pass
by pass (the flow's own reports, slow corner, ``func``):

.. list-table::
   :header-rows: 1

   * - Step
     - Run 20
     - Run 23
   * - After the tree and its repair
     - -0.46 ns
     - 0.00 ns
   * - Global route, repair start / end
     - -0.749 / -0.231 ns (649 endpoints)
     - -3.069 / -0.407 ns (833); at the start the worst were the new ``kept_distance_q``
       registers, at the end the interpolators' sums
   * - Detailed route (the ECO's first extraction)
     - -0.24 ns
     - -0.58 ns
   * - After the first trim, the repair and the shift-mode hold pass
     - -0.22 ns (the repair read +0.01)
     - +0.05 ns
   * - Late setup pass
     - 4 repeaters; -0.31 ns after its reroute
     - 1 repeater (lane 4, 710 um); +0.05 ns after its reroute
   * - Second trim, then the hold passes (final)
     - -0.205 ns (lane 4's detector path)
     - -0.06 ns (three grader clock-gate enables)

The second trim took the drop from met to -0.06 ns. It delays early register groups towards
the latest register of their clock (here by up to 0.125 ns), and it did not look at what
those registers launch. Lane 2's aligner registers moved from 2.990 to 3.115 ns, and their
path to the grader's clock gate, whose clock pin sits 1.3 ns earlier in the tree (1.770 ns),
went from +0.072 to -0.055 ns; lanes 1 and 4 alike (-0.041 and -0.024 ns). The enable's last
gate is an ``sg13g2_nand3_1`` that drives 73 fF with a 1.0 ns slew: the path had been left
above the late setup pass's margin (0.05 ns), so nothing had sized it up.

.. code-block:: text

   Startpoint: g_lane[2].u_lane/u_sample/u_aligner/slot_index_q[1]$_DFF_PN0_
      3.115   clock network delay (propagated)        (2.990 before the second trim)
      5.194 v g_lane[2].u_lane/u_sample/_38_/Y (sg13g2_nand3_1)   0.944 ns, slew 1.003 ns
      8.147 v g_lane[2].u_lane/u_sample/u_grader_gate/u_cell/GATE (sg13g2_slgcp_1)
      1.770   clock network delay at the gate's clock pin
     -0.055   slack (VIOLATED)

Run 23 was stopped in its own checks (floorplan, its bad input, routes, its bad input, the
clock report and its bad input had passed on the base), and its drop's logs were kept.

The second trim keeps setup (``73e6c99``)
-----------------------------------------

With ``CLOCK_TRIM_SETUP_MARGIN_NS`` set, which only the drop's second trim is given (0.05 ns,
the late setup pass's margin), the trim reads the worst setup slack at the outputs of each
group's registers and fits its buffers under that slack less the margin; a group held back
entirely is trimmed below its root, branch by branch, under the same rule. On run 23's
late-setup database the capped trim held back 20 subgroups and branches and still placed 82
buffers (the uncapped one 82). The base's one trim is unchanged; its ECO reran in run 24
because the script's content changed.

Run 24: ``make signoff`` at ``73e6c99`` from run 23's stages
------------------------------------------------------------

The ECO stages of both revisions and the finish ran again (about 2 hours for the drop, from
10:42; the base's ECO gave ``5_2_route.odb`` and ``6_final.odb`` byte for byte run 20's again). The
own checks:

.. code-block:: text

   floorplan            PASS     scan_shift           PASS     dropout_floorplan    PASS
   floorplan_bad        PASS     scan_shift_bad       PASS     dropout_routes       PASS
   routes               PASS     four_state           PASS     dropout_clock_tree   FAIL
   routes_bad           PASS     four_state_bad       PASS     dropout_scan_shift   PASS
   clock_tree           PASS                                   dropout_four_state   PASS
   clock_tree_bad       PASS

The drop's clock report (the flow's per-corner scaled extraction of the final database):

.. code-block:: text

   clock      corner registers      min     mean      max     skew  lead min  lead max
   clk_sample slow       5178    2.780    2.883    3.051    0.271     0.783      0.88
   FAIL insertion: clk_sample slow: latest register at 3.051 ns, budget 3.000 ns
   clk_fabric slow       4147    2.389    2.470    2.618    0.229     0.803     0.855
   setup    slow    -0.056

The capped trim held back 20 subgroups and branches (``FLW-0989``) and took lane 2's gate
enable from -0.055 to +0.08 ns, but the drop still misses setup by 0.056 ns on one endpoint,
lane 1's grader clock-gate enable (lane 4's reads 0.00 ns), and the latest ``clk_sample``
register now lies 0.051 ns over the 3.0 ns insertion budget (run 20: 2.913 ns). Setup read
-0.04 ns right after the trim's reroute and -0.056 ns on the final database, so the reroutes
and hold passes after the trim, which the cap does not foresee, moved lane 1's path by more
than the 0.05 ns margin. The worst endpoints of the final database (``func``, slow):

.. code-block:: text

   g_lane[1].u_lane/u_sample/u_grader_gate/u_cell/GATE (sg13g2_slgcp_1)   8.18  8.23  -0.06 (VIOLATED)
   g_lane[4].u_lane/u_sample/u_grader_gate/u_cell/GATE (sg13g2_slgcp_1)   8.17  8.17   0.00 (MET)
   g_lane[2].u_lane/u_sample/u_grader_gate/u_cell/GATE (sg13g2_slgcp_1)   8.08  8.00   0.08 (MET)
   g_lane[4].u_lane/u_sample/u_sync_detector/kept_distance_q[3]$_DFF_PN0_/D  9.16  8.99  0.17 (MET)

The detector's paths, the drop's miss since run 16, now meet with 0.17 ns to spare, and the
detector's match net no longer appears among the worst paths.

The sign-off step of ``make signoff`` did not run: the list given in ``SIGNOFF_ARGS`` reached
``signoff run`` split (``argument --only: expected one argument``), so both sign-off runs
stopped at once with exit 2. There was no time left in the session for them, so run 24 has no
sign-off verdict for either revision. The base's verdict is run 23's release run on the same
databases (SIGNOFF PASS, 29 checks); the drop would fail on slack.

Scan: the drop's 24 chains hold 377 to 399 flops (5,178 sample-domain registers in the clock
report), within the 400 of the statement of work; the scan shift through every chain passes on
the final netlist.

Views
-----

``make revision-views-check`` with the stand-alone constraints written for each mode at each
corner (``879a454``): on run 20's final drop every mode and corner agreed with the project's
constraints to 0.0 ps (worst slack, failing endpoints and all 239 ports), where run 16's single
file for all corners had differed by up to 5.7 ps at the fast corner; on run 23's base (the
same database as runs 16 and 20) likewise 0.0 ps, and each model read back with 241 pins as in
the abstract and 270 timing arc sets. ``make views-check-bad`` on the base failed as it must
(the shifted sample budget, and the renamed pin).

.. code-block:: text

   mode   corner     setup      hold     setup      hold  ports worst port
                   project   project   diff ps   diff ps           diff ps
   func   slow       0.202     0.095       0.0       0.0    239        0.0
   func   typ        2.030     0.076       0.0       0.0    239        0.0
   func   fast       2.716     0.047       0.0       0.0    239        0.0
   shift  slow       1.651     0.095       0.0       0.0    239        0.0
   shift  typ        3.786     0.076       0.0       0.0    239        0.0
   shift  fast       4.966     0.047       0.0       0.0    239        0.0
   PASS every mode and corner within 5 ps
