Run 39: release 2.0 with the statistics window, both revisions laid out and signed off
======================================================================================

Run 39 is ``make flows`` from an empty build folder at ``3382c38`` in a clone with its own
build folder, the base on 8 threads and the final drop on 6, side by side, started at 03:08.
The base was stopped in its floorplan and started again at ``5e61a1c`` with the late ECO
passes (its stages up to synthesis were kept). The last setup pass (``flow/final_setup.tcl``)
came in after both ECOs had ended and ran as a stage of its own on their results; its
final version is ``30eba04``.

The statistics window
---------------------

A window closed and opened again by back-to-back AHB writes read changing counts. The
register file had cleared its flags-seen-low bits at the opening write, saw the old window's
flag still low at the next edge and took it as seen, and then believed the old window's
frozen flag when it arrived while the sample side cleared and restarted the counts. The
window's phase is now a 3-bit Gray count of openings and closings (``stats_phase_q``), one
sample-side block (``stats_window``) steps its own copy through every phase and reports the
phase reached with the frozen flag, and the register file believes the flag only for the
phase that it closed last. The lanes and the valid-cycle counter take the block's controls
one edge later; the per-lane frozen flags and their synchronizers are gone.

The bench's ``workload`` run closes and opens a window by back-to-back writes, and again with
one idle cycle between them, and reads ``STATS_STATUS`` and the counts in the 16 cycles after
the opening write; once the new window has closed its counts must add up and fit its length.
On the RTL before the change (``ba12d4c``) the run stops in the register file's assertion:

.. code-block:: text

   [15805000] %Error: register_file.sv:456: Assertion failed in
   ambriza_raw_tb.dut.u_registers.valid_cycles_held: 'assert' failed.

With the change the bench passes 16 of 16 on both revisions. ``stats_carry`` moved to a file of
its own, and the taken and skipped counts take carry blocks too, with the counting enable at
each bit's last gates (run 38's drop missed setup on ``run_q`` to ``skipped``). The crossings
check passed on both revisions' floorplan netlists before layout.

.. list-table:: Function checks (signoff ``--only lock,design,bench,coverage,mutants``)
   :header-rows: 1

   * - Revision
     - Bench
     - Lines / branches
     - Mutants (all / control), by the own bench alone
   * - Base
     - 16 of 16
     - 99.1% / 99.0% (98.9% / 98.8% alone)
     - 28 of 30 / 18 of 20
   * - Final drop
     - 16 of 16
     - 99.2% / 99.1% (99.0% / 98.9% alone)
     - 27 of 30 / 18 of 20

The control survivors are lane 4's ``accept_hit`` stuck at 1 (as in run 38) and lane 3's
``u_alive_sync/stage2_q`` left without its reset. The second shows at no port: after a sample
reset the lane's alive bit reads 1 for one edge, 0 for one, then 1, while its enable
synchronizer, reset as well, keeps the lane stopped, and the aligner drops nothing that it
holds. The bench may not reach inside the design, so no test of the project kills it, and no
proof that it is equivalent was run.

Placement and global route
--------------------------

.. code-block:: text

   base  PASS utilization: 50.68% without spares (1197150 um2 of cells in 2362352 um2), base limit 51.0%
   drop  PASS utilization: 55.25% without spares (1305245 um2 of cells in 2362352 um2), dropout limit 55.5%

Run 38 placed 50.43% and 55.06%. The repair at global route ended (``final`` line, with the
0.10 ns setup margin) at -0.394 ns on 19 endpoints on the base (lane 4's aligner ``locked``)
and -0.235 ns on 8 on the drop, with no overflow.

Final drop
----------

The drop's ECO ended with +0.16 ns of setup in the flow's own timing. Its last repair put no
buffer that needed sizing on placement estimates, and the last setup pass found no endpoint
below its margin:

.. code-block:: text

   [INFO FLW-0936] 0 endpoints below the setup margin of 0.05 ns
   [INFO FLW-0926] 0 nets over the antenna rule before the diodes

That pass ran with an earlier version of ``flow/final_setup.tcl``, which differs only in what it
does on a failing path; with none it changes nothing. Its stamps, and the antenna and finish
stamps after it, were renamed to the final script's hashes rather than run a third time.

Own checks all pass (floorplan, routes, clock report, scan shift, four-state):

.. code-block:: text

   clock      corner registers      min     mean      max     skew  lead min  lead max
   clk_sample slow       5271    2.668    2.746    2.923    0.255     0.808     0.839
   clk_fabric slow       4209    2.437    2.512    2.638    0.201     0.798     0.866

The record run, then ``signoff run signoff/ambriza_raw_dropout.toml --release -j 8`` with the
lock compared:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ambriza_raw_dropout: 31 passed; not applicable: rebuilt, levels, faults

Setup +0.163 ns (``func``, slow corner), hold +0.050 ns (fast corner), power 79.64 mW,
IR drop 0.156%, cell area 1.416 mm2, 0 router violations.

Base
----

The base's first trim saw ``clk_sample`` from 2.111 to 2.696 ns; after the ECO's first
passes and the late setup pass it spread from 2.316 to 2.682 ns, and the second trim put
buffers on three early groups. The own clock report on the final database:

.. code-block:: text

   clock      corner registers      min     mean      max     skew  lead min  lead max
   clk_sample slow       4911    2.441    2.520    2.682    0.241     0.829     0.864
   clk_fabric slow       4029    2.069    2.165    2.316    0.247     0.794     0.826

The sign-off record run on the GDS after the ECO and the antenna pass failed setup alone:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.10497 ns (at least 0),
   g_lane[4].u_lane/u_sample/u_sync_detector/slices_q[1]$_DFFE_PN0P_/Q to
   g_lane[4].u_lane/u_sample/u_aligner/locked$_DFFE_PN0P_/D; 2 of 18189 endpoints miss

The late setup pass had left that path at +0.11 ns in the flow's timing; the three hold passes
after it moved it. The path holds seven ``rebuffer`` cells in series (``sg13g2_buf_1``, one
load each, 0.75 ns in all), which the repair at global routing had put there. The last setup
pass (``flow/final_setup.tcl``) resizes cells on the worst failing path with ``replace_cell``,
one at a time, keeping a size only where the path gains, and would then take rebuffer chains
off paths still failing where hold allows. Its first versions called ``repair_timing`` and
crashed in the global router's callbacks (``SIGSEGV`` in ``GlobalRouter::addDirtyNet`` after
``remove_buffers``, and again in ``dbInst::swapMaster`` from its size moves without it), while
``replace_cell`` alone on the same database does not; one version read each endpoint's first
path group and not its worst path, and was stopped before its routing ended. The final
version:

.. code-block:: text

   _390_: sg13g2_a21oi_1 to sg13g2_a21oi_2, endpoint slack -0.105 to -0.065 ns
   _391_: sg13g2_nand2_1 to sg13g2_nand2_2, endpoint slack -0.065 to -0.040 ns
   late_repeater30671: sg13g2_buf_8 to sg13g2_buf_16, endpoint slack -0.040 to 0.004 ns
   late_repeater30672: sg13g2_buf_8 to sg13g2_buf_16, endpoint slack 0.004 to 0.035 ns
   _389_: sg13g2_nor2_1 to sg13g2_nor2_2, endpoint slack 0.035 to 0.041 ns
   [INFO FLW-0942] 5 cells resized on failing paths
   [INFO FLW-0936] 0 endpoints still below 0 ns after resizing

The antenna pass then found no net over the rule. The record run on the new GDS passes every
check that it ran (setup +0.042 ns, hold +0.051 ns, power 73.58 mW); the own checks all pass
(floorplan, routes, clock report as above, scan shift, four-state and every bad input). Then
``signoff run signoff/ambriza_raw.toml --release -j 8``, the lock compared:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ambriza_raw: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup of +0.042 ns is under the 0.10 ns that the specification keeps for a change in metal.
A third attempt ran in a copy of the base's flow folder from the ECO's result: the last setup
pass at a margin of 0.15 ns, resizing as above and then taking the path's seven rebuffer cells
off (hold slack 1.44 ns at the chain, 0.75 ns of chain delay). Sign-off's slack check on its
routed database read +0.031 ns, on the path from ``slices_q[0]`` of the same sync detector to
the same register, which carries no chain; the script went back to its earlier version and the
miss stands in ``signoff/pending`` (``setup_margin``).

While the views were made, ``make views`` called ``make dropout-flow`` with that trial version
of the script in the tree, and the drop's last setup pass, antenna pass and finishing ran
again: the pass resized and removed nothing, the antenna pass changed no net, and the stamps
were renamed to the committed script's hashes once the finishing had ended.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38 base
     - Run 39 base
     - Run 38 drop
     - Run 39 drop
   * - Setup, ``func``, slow (sign-off)
     - +0.160 ns
     - +0.042 ns
     - -0.841 ns
     - +0.163 ns
   * - Hold, fast (sign-off)
     - +0.040 ns
     - +0.051 ns
     - +0.050 ns
     - +0.050 ns
   * - ``clk_sample`` skew, slow (own clock report)
     - 0.343 ns
     - 0.241 ns
     - 0.260 ns
     - 0.255 ns
   * - Worst slew
     - within 1.0 ns
     - within 1.0 ns
     - 1.301 ns
     - within 1.0 ns
   * - Power (workload)
     - 73.50 mW
     - 73.58 mW
     - 79.79 mW
     - 79.64 mW
   * - ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - not run
     - SIGNOFF PASS

Sign-off in full and views
--------------------------

Run 39's final databases were then taken as they were (``make -n flows`` found every
stage up to date by content) and ran ``signoff run CONFIG --record -j 6`` in full on both,
side by side, at ``79f5bc4``. The base gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10652 s
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 3938 s
   PASS  mutants      2 of 2 items passed, 4091 s
   SIGNOFF PASS ambriza_raw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every marker database of the deck, its extra rules in six tiles among them, holds no marker
(``doc/reports/drc.txt``). Its figures equal the release run's, so ``runs/signoff.csv`` did not
change. Two release runs started beside the two runs in full took the machine's memory: the
kernel stopped the drop's run in full (9.1 GB, after 28 checks had passed and with four of its
six extra-rule tiles still running) and the drop's release run. The base's release run, which
was further on, ended with SIGNOFF PASS (30 checks; setup +0.042 ns, hold +0.051 ns, power
73.58 mW), as in the run before. The drop's run in full was started again on its own and its
release run once the base's run in full had ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8058 s
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 2003 s
   SIGNOFF PASS ambriza_raw_dropout: 30 passed; not applicable: rebuilt, levels, faults, record

   SIGNOFF PASS ambriza_raw_dropout: 31 passed; not applicable: rebuilt, levels, faults   (--release -j 3)

No marker in any of the drop's marker databases either (``doc/reports/dropout/drc.txt``). The
release run read the same figures as before (setup +0.163 ns, hold +0.050 ns, power 79.64 mW).
The base's run in full was at ``79f5bc4`` and the drop's at ``78925db``; the commits between
them change only documents and ``flow/views.mk``, which sign-off does not read.

``make -j3 views`` wrote every view of both revisions again from these databases, and
``make views-check`` passed on both: each stand-alone SDC times within 0.0 ps of the project's
constraints in every mode and corner (base setup +0.042 ns and drop +0.163 ns at the slow
corner in ``func``), and each Liberty reads back with 241 pins as in the abstract. The fast
views carry the fast corner's delays (``gr_valid`` clock-to-output 1.16 to 1.70 ns, against
2.68 to 3.99 ns in the slow view), since each corner's Liberty is written in an OpenROAD
session of its own. ``flow/views.mk`` set the list of corner SPEFs below the SDC rule that
needs it, so that rule had no SPEF prerequisite and ``make -j3`` started an SDC session beside
the extraction; the list now comes first.

The fabric reset's least length
-------------------------------

The interface now asks that ``rst_fabric_n`` be low at two rising edges of ``clk_fabric`` at
least. A shorter reset, with a statistics window open or closed before it, read
``STATS_STATUS`` 1, 0, 0, 1 in the first window after it, because the sample side keeps its
window state through a fabric reset and a stale report of phase 2 can reach ``u_window_sync``
at fabric edge 4. A simulation of the RTL alone (Icarus, 38,976 trials of the reset's fall
against both clocks, not part of the repository) read the stale report's end at 6 sample
cycles after the fall at most (41.66 ns):

.. list-table::
   :header-rows: 1

   * - Reset low at
     - First window open
     - First window closed
   * - no fabric edge
     - 1,296 of 2,262 failed
     - 966 of 2,262 failed
   * - one fabric edge
     - 183 of 8,613 failed
     - none of 8,613
   * - two fabric edges
     - none of 8,613 (least margin 8.44 ns)
     - none of 8,613 (15.38 ns)

OpenSTA on the run in full's slow-corner extraction gives the layout's share of the margin:

.. list-table::
   :header-rows: 1

   * - Path (slow corner)
     - Base
     - Drop
   * - ``rst_fabric_n`` through ``stats_phase`` to the sample side's first synchronizer stage
     - 2.891 ns
     - 2.500 ns
   * - ``report_out_q`` to ``u_window_sync`` (clock to output included)
     - 1.132 ns
     - 1.013 ns
   * - ``clk_fabric`` at ``u_window_sync`` after its pin
     - 2.274 ns
     - 2.615 ns
   * - Margin left, setup times of about 0.35 ns at each end taken off
     - 5.9 ns
     - 6.7 ns

No gate-level simulation of the short reset was run.
