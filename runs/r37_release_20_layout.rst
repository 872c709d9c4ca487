Run 37: release 2.0's first layout of both revisions
======================================================

Run 37 is ``make flows`` from an empty build folder on release 2.0's sources, in a clone with
its own build folder: the base on 8 threads and the final drop on 6, side by side. It started
at ``2e4b4d5``; every later commit of the session changed only the bench, the model, the cases
and the documents, so the stage hashes of both revisions are those of the last commit
(``make -n finish`` finds nothing to do). The base reached its GDS in 2 hours 6 minutes.

Utilization
-----------

The result data and the statistics counts of release 2.0 have no reset, so synthesis maps them
to reset flops whose ``RESET_B`` the floorplan's tie repair holds high through a tie cell each.
The first start placed the base at 51.07% by the specification's rule, against 51.0%:

.. code-block:: text

   FAIL utilization: 51.07% without spares (1206483 um2 of cells in 2362352 um2), base limit 51.0%

``flow/scan.tcl`` now lets one tiehi hold the resets of up to eight bits of one register, as
the spare islands' tie cells do, and the run started again from the floorplan:

.. code-block:: text

   base  [INFO FLW-0922] 555 reset tie cells removed, 45 registers share the rest
   drop  [INFO FLW-0922] 560 reset tie cells removed, 46 registers share the rest

   base  PASS utilization: 50.83% without spares (1200862 um2 of cells in 2362352 um2), base limit 51.0%
   drop  PASS utilization: 55.40% without spares (1308854 um2 of cells in 2362352 um2), dropout limit 55.5%

Base
----

Every own check passes (floorplan, routes, clock report, scan shift, four-state, and each
bad input). The clock report at the slow corner:

.. code-block:: text

   clock      corner registers      min     mean      max     skew  lead min  lead max
   clk_sample slow       4902    2.407    2.529    2.697    0.290     0.741     0.767
   clk_fabric slow       4040    2.297    2.405    2.544    0.247     0.754     0.865

``signoff run signoff/ambriza_raw.toml --release`` (``-j 8``, the lock compared) passed 29
checks and failed one, setup at the slow corner in ``func``:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.005621 ns (at least 0),
         g_lane[5].u_lane/u_sample/u_aligner/slot_index_q[3]$_DFF_PN0_/Q to
         g_lane[5].u_lane/u_sample/u_stats/graded[19]$_SDFFE_PP0P_/D; 1 of 18194 endpoints miss
   SIGNOFF FAIL ambriza_raw (not signed off): 29 passed; failed: slack

Crossings (with the new declarations), equivalence, gate-level simulation of all twelve runs on
both netlists, mutants (the own bench alone meets the release bar), LVS, DRC with the main
rules, antenna and IR drop all pass. Hold is +0.050 ns at the fast corner, power 73.32 mW.

The failing path runs from lane 5's slot index through ``fetch_ok_now`` and ``graded_next`` to
the statistics counter ``graded``, whose carry chain is the last 2.2 ns of the path. Lane 5's
statistics lie far from its aligner, and four ``sg13g2_buf_16`` carry ``graded_next`` across
them (0.85 ns). The launching register's clock is the latest of ``clk_sample`` (2.696 ns) and
the capturing one among the earliest (2.366 ns), which costs 0.33 ns. Release 1.1's base had
its worst path in the same place (lane 4's ``run_q`` to ``u_stats/skipped[19]``, +0.242 ns);
the counters' synchronous clear, now that they have no reset, adds logic ahead of their
registers. The ECO's first repair brought the path to +0.09 ns and then stopped
(``RSZ-0075 makeBufferedNet failed`` on ``fetch_ok_now`` and the counters' carry), and the
passes after it took 0.10 ns.

The placer puts every lane's statistics at the die's west edge, beside the register file
that reads their counts, far from the aligners that drive their increments (mean cell
locations on the base's final database, um):

.. code-block:: text

   lane   aligner x   statistics x   register file x
   0          755          159             551
   1          436          138
   2         2383          160
   3         2382          140
   4         2863          152
   5         2927          152

A late setup pass on the base (the drop's ``flow/late_setup.tcl`` without its second trim)
made it worse. It split the three long nets of ``graded_next`` with ``sg13g2_buf_8`` repeaters,
each adding 0.16 ns to a net that a ``buf_16`` already drove, and the path came out at
-0.194 ns. That change was taken out of the flow again; the base stands as built first.

Final drop
----------

The drop reached its GDS in 3 hours 47 minutes (from the restart at the floorplan). Its
utilization and routes pass; its clock report and its sign-off figures do not:

.. code-block:: text

   clock      corner registers      min     mean      max     skew  lead min  lead max
   clk_sample slow       5262    2.664    2.845    3.028    0.364     0.764     0.812
   clk_fabric slow       4220    2.415    2.516    2.619    0.204     0.831     0.862
   FAIL insertion: clk_sample slow: latest register at 3.028 ns, budget 3.000 ns
   FAIL skew: clk_sample slow: registers spread over 0.364 ns, budget 0.300 ns

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 19 pins over; worst place26816/A 1.655 ns (at most 1)
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.62909 ns (at least 0),
         g_lane[4].u_lane/u_sample/run_q$_DFF_PN0_/Q to
         g_lane[4].u_lane/u_sample/u_stats/graded[19]$_SDFFE_PP0P_/D; 36 of 19274 endpoints miss,
         by 9.062 ns in all

That is the sign-off record run (``--record --only bench,size,placement,goals,routing,power,
slack,constrained,exceptions,sdc,clocks,corners,electrical``); no release run or run in full
was made. Hold is +0.038 ns, power 80.69 mW. Its ECO shows where it went wrong: the first
trim met ``clk_sample`` at 0.539 ns of spread, the first repair left -0.02 ns, the late setup
pass found 61 endpoints under its margin and added 13 repeaters (-0.22 ns after its repair),
and the second trim then read 0.375 ns of spread with registers up to 3.026 ns and delayed
groups by 0.12 to 0.13 ns, after which the functional mode stood at -0.71 ns and only hold
passes followed. The failing paths are the same kind as the base's, from a lane's aligner or
``run_q`` into its statistics counters.

Not done
--------

The sign-off runs in full (DRC with the deck's extra rules) did not run on either revision,
nor a release run on the drop, nor ``make views views-check``. The drop's scan shift and
four-state simulations on its final netlist pass.
