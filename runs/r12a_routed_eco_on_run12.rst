Run 12a: the routed ECO of fa9def6 on a copy of run 12's routed database
========================================================================

Run 12 ended with 16 double-width clock trunk and spine nets open after its routed ECO, 26
minimum-area markers on their pieces, hold in shift mode at -0.030 ns and 11 pin limits over.
This study took run 12's database as detailed routing left it (``5_2_route_drt.odb``, built from
c39354e) and ran the ECO passes of the new flow on it, in a scratch folder, on 8 threads: the
repair on per-corner extraction (f10be12) with the nets that have a non-default rule routed
again whole in each pass, and the shift-mode hold pass. It decided that the clock-net opens come
from the detailed router's incremental pass and that routing those nets afresh cures them.

Cause of the opens
------------------

The nets were whole before the ECO and the ECO changed no cell on them. Read from the DEF, the
router's incremental pass had kept the ends of a long double-width Metal5 segment and dropped
its middle, for example on ``clk_sample_rib_1``:

.. code-block:: text

   before:  NEW Metal5 ( 587420 439740 200 ) ( 662400 * 200 )
   after:   NEW Metal5 ( 596540 439740 200 )

The router reported no violation. The new ``flow/check_routes.py`` reads every clock net and
every net with a non-default rule shape by shape and names the same 16 nets that sign-off's
routing check named on run 12. It passes on the database before the ECO.

Fix and result
--------------

Each ECO pass now destroys the wires of all 152 nets with a non-default rule and gives them new
guides with the changed nets, so that the detailed router routes them from scratch as in the
first routing. After each pass the flow runs the connectivity check and fails on any open.

.. code-block:: text

   [INFO FLW-0972] 459 nets get new guides: 152 with a non-default rule, the rest changed
   PASS routes: 0 open nets
   [INFO FLW-0972] 178 nets get new guides: 152 with a non-default rule, the rest changed
   PASS routes: 0 open nets

Each pass took about 12 minutes on 8 threads. Sign-off (``--only
routing,parasitics,slack,electrical,clocks,lvs``) on the finished copy:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 12 (old ECO)
     - Run 12a (new ECO)
   * - routing opens
     - 16 nets open
     - 0 of 84,318
   * - routing rules
     - 26 (M4.d, M5.d)
     - 0
   * - lvs
     - 16 opens
     - 0 opens, 0 shorts
   * - parasitics
     - 16 nets partial
     - 0 nets partial
   * - setup, func slow
     - met
     - +0.234 ns
   * - hold, shift fast
     - -0.030 ns, 28 endpoints
     - +0.046 ns
   * - hold, func fast
     - met
     - +0.052 ns
   * - slew, slow
     - 4 SRAM inputs over (0.603 ns)
     - 0 over, worst 0.561 ns (log A_DIN[56], limit 0.5952)
   * - capacitance, slow
     - 7 pins over (322.6 fF)
     - 0 over, worst 268.2 fF (limit 300)
   * - SRAM output load, fast
     - up to 86.5 fF
     - worst 19.1 fF (limit 64)
   * - clock-pin slew, typical
     - met
     - 68.8 ps (limit 150)

The ECO put 123 buffers at SRAM outputs whose loads lie over 100 um away and 13 at drivers
within 10% of a limit. Every check above passed. They failed in the run only on the pending
rows of run 12, which fa9def6 removes. DRC, antenna and the rest of sign-off were not
run on this copy, and the own clock report was not rerun: the tree is run 12's, whose
``clk_sample`` skew of 0.362 ns the ECO does not change.

Clock skew trim
---------------

A second copy tried the first version of ``flow/clock_trim.tcl`` (window 0.26 ns below the
latest register) ahead of the repair. On the per-corner extraction at the slow corner, the
routed ``clk_sample`` registers spread from 2.240 to 2.638 ns (0.398 ns). The trim buffered 24
early subgroups and the six lane buffers' clock pins (leads 0.93 ns after the trim). Routed and
extracted again, the own clock report on the slow corner's extraction read 0.320 ns of skew (budget 0.30) and SRAM leads of
0.822 to 0.834 ns. The latest register moved by 0.027 ns in the reroute. Nearly all subgroups
already lay within 0.26 ns of the latest register, whose branch (lane 4's datapath gate, 26
registers 1.4 mm from the gate's nearest ones) is 0.23 ns after the mean. The window was
narrowed to 0.22 ns for the full run, which trims more subgroups and keeps 0.08 ns for the
reroute. That setting was not tried on this copy.
