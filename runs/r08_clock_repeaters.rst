Run 8: clock repeaters, first routed sign-off
=============================================

Run 7's placement with one change to the tree stage: leaf nets with more than 0.13 ns of
clock slew get their buffer moved to their largest group of sinks and repeaters for the rest
(flow/clock_repeaters.tcl). Routing used run 7's settings (no repair with global-route
parasitics). The run went to GDS, and the whole sign-off ran on it as a trial; the numbers
below are from that sign-off unless a flow log is named.

Clock tree
----------

.. code-block:: text

   12 clock leaf nets over the slew bar: 12 leaf buffers moved, 50 repeaters added
   balancing 134 register groups below the ribs; round 3: widest gap 0.149 ns
   clock means: clk_sample 5.226 ns, clk_fabric 4.614 ns; clk_fabric delayed by 2 cells (0.612 ns)
   after the tree: setup +0.01 ns, hold +0.05 ns; 310 hold buffers, 542 balancing cells
   shift mode: hold -0.57 ns before its repair, +0.05 ns after (388 buffers)

Routing
-------

Global route: no overflow, setup -1.71 ns with global-route parasitics (flow report). Before
the ECO, with extracted parasitics: setup -3.26 ns, hold -0.14 ns. The ECO sized 48 cells and
added 86 hold buffers, and left setup at -0.94 ns on three endpoints (flow log 5_2_eco).

Sign-off (trial, not recorded)
------------------------------

Passed: lock, design, size, bench, structure, antenna, coverage, placement, equiv, crossings,
grid, parasitics, corners, macros, constrained, exceptions, sdc, power, routing, ir, gatesim,
lvs, mutants, rtl. Failed:

* slack: setup in ``func`` -1.77 ns, 89 of 18,154 endpoints (the grader clock gate's enable,
  behind a nand3_1 that drives 224 fF); hold in ``shift`` -0.018 ns, 5 endpoints
  (``scan_en`` to ``SCE``).
* electrical: slew up to 4.30 ns at the slow corner on 63 pins, the SRAM inputs' 0.476 ns limit
  at the typical corner on 31 pins, and the log SRAM's outputs over their 64 fF limit (242.7 fF).
* clocks: 25 register clock pins over 150 ps at the typical corner, worst 314 ps.

The scan shift simulation (24 chains, 2,225 cycles at 40 ns) and the four-state simulation
passed on the final netlist. The clock pins over the limit sit 200 um across the log SRAM from
their leaf buffers: the placement estimates put them under the 0.13 ns bar, but the routed
wires go round the macro, so the bar missed them. Run 9 repairs at global route, and keeps
this tree.
