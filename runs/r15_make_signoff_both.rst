Run 15: make signoff at ac25761, both revisions side by side
=============================================================

``make signoff`` from an empty build folder in a clean clone of commit ac25761: the base on 8
threads and the final drop (with the patch of that commit, before b385fc0) on 6, side by side.
The base reached GDS in 1 hour 27 minutes, with the three routed ECO passes of fa9def6 (clock
trim, repair, shift-mode hold) taking 32 minutes. The drop's flow stopped in its ECO, so
``make signoff`` ended there (exit 2) before its own checks and sign-off runs. The base's own
checks and sign-off were then run by hand on the base's database of this run, with the
commands that ``make signoff`` uses.

The drop's stop
---------------

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'place30900/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net30913
   Error: eco.tcl, 131 RSZ-3006

The ECO holds its new and upsized buffers dont_touch through the repair, and ``repair_design``
wanted a buffer ahead of one of them. Commit e63b13e runs ``repair_design`` before the hold.
The drop had missed setup at global route by 0.589 ns (48 endpoints, worst lane 4's
``u_dropout/sum_yh_q[15]``), the path that b385fc0 takes out of the block sums.

Base: own checks
----------------

.. code-block:: text

   floorplan        PASS   utilization 50.51%, densest slice 57.5%, 24 chains of at most 371 flops
   floorplan_bad    PASS   (every expected rule failed)
   routes           PASS   checked 2213 clock and non-default-rule nets, 0 open
   routes_bad       PASS   (3 damaged nets reported open)
   clock_tree       PASS
   clock_tree_bad   PASS   (insertion, skew and lead failed)
   scan_shift       PASS
   scan_shift_bad   PASS
   four_state       PASS
   four_state_bad   PASS

Clock report on the routed design (slow corner, the final report's extraction):

.. code-block:: text

   clock      corner registers      min     mean      max     skew  lead min  lead max
   clk_sample slow       4818    2.414    2.519    2.652    0.239     0.703     0.813
   clk_fabric slow       3967    2.355    2.442    2.536    0.181     0.773     0.807

Before the trim, on the slow corner's scaled extraction, ``clk_sample`` spread from 2.336 to
2.776 ns (0.440 ns). The trim buffered 78 subgroups and branches and the six lane buffers'
clock pins (108 buffers in all).

Base: sign-off
--------------

``signoff run signoff/ambriza_raw.toml --record -j 8`` with every check but drc (the kit's
deck with its extra rules took 2.9 hours in run 12): 27 checks passed and none failed
(``SIGNOFF PARTIAL``, since drc was left out). Its figures are in ``runs/signoff.csv``. A
release run cannot record (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so the record came first. Then
``signoff run signoff/ambriza_raw.toml --release -j 9`` on the same database took 22 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1086 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ambriza_raw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check reads N/A there because the run's clone stood outside the project's usual
place. The final drop had no database, so it had no release run.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 12 (c39354e)
     - Run 15 (ac25761)
   * - Setup, func slow
     - met
     - +0.202 ns (lane 3 ``error_bits_q`` to ``tap_level``)
   * - Hold, shift fast
     - -0.030 ns, 28 endpoints
     - +0.047 ns
   * - Hold, func fast
     - met
     - +0.047 ns (``wb_data[11]``)
   * - Slew, slow
     - 4 SRAM inputs over
     - 0 over, worst 0.550 ns (log ``A_DIN[61]``, limit 0.5952)
   * - Capacitance
     - 7 pins over
     - 0 over, worst 269.3 fF (limit 300); SRAM outputs at most 22.9 fF (limit 64)
   * - Routing, LVS, parasitics
     - 16 clock nets open
     - 0 of 84,375 nets open, 0 router violations, LVS clean
   * - Clock-pin slew, typical
     - met
     - 64.2 ps (limit 150)
   * - clk_sample skew (own report)
     - 0.362 ns
     - 0.239 ns (budget 0.30)
   * - SRAM clock lead (own report)
     - 0.797 to 0.914 ns
     - 0.703 to 0.813 ns (budget 0.8 +/- 0.1)
   * - DRC (main rules)
     - 26 markers on the open clock nets
     - no marker (release run)
   * - IR drop from the feed points
     - 0.11% / 0.13%
     - 0.113% VDD, 0.114% VSS
   * - Power, workload, typical
     - not recorded here
     - 71.67 mW

The flow's last view of the ECO, on its own per-corner extraction, read +0.08 ns setup and
+0.05 ns hold in func mode before its final reroute and +0.03 ns hold in shift mode, against
sign-off's +0.202 and +0.047 ns after it. The flow's slack after the final reroute was not
extracted in this run (``make final-timing`` was not run), so the flow-against-sign-off
figure at each corner is not given.

The final drop at b385fc0 to global route
-----------------------------------------

Beside run 15, ``make dropout-flow DROPOUT_FLOW_STAGE=global-route`` ran on a clone of b385fc0
(the drop's patch with the block sums' choice after the adders) on 4 threads. After the
repair at global route:

.. code-block:: text

   final | ... | -0.148 | -143.2 | -0.5 | 7 | g_lane\[5\].u_lane/u_sample/u_aligner/locked$_DFFE_PN0P_/D

That is -0.148 ns on 7 endpoints (TNS -0.5 ns) against run 15's -0.589 ns on 48 with the
older patch, at 0 overflow. The worst endpoint is the base's aligner lock. The same clone
was then taken on toward GDS with the ECO fix of e63b13e; its result is not in this record.
