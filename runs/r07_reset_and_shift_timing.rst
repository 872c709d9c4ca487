Run 7: reset and shift-mode timing, stopped at the ECO
======================================================

The frozen RTL with three flow changes: ``scan_mode`` left free in the flow's constraints, a
hold repair in ``shift`` mode after the tree, and a delay chain that brings the two clocks'
mean arrivals together. The run was stopped in its ECO stage, once the routed database had
shown what the next run needed; it has no GDS.

Reset ports and the tree
------------------------

With ``scan_mode`` free, the reset ports reach the reset trees through the synchronizers'
bypass. The first attempt missed recovery at 8,828 endpoints, by up to 1.97 ns, on a reset
tree of 3.3 ns: the ports' input delay counted from the registers' mean arrival (a reference
pin), which adds the clock tree's 5.3 ns to a bound that ignores clock latency. The reset
ports now count from the clock edge at the pin. The attempt was stopped at the tree and the
run started again from synthesis.

Clock tree
----------

.. code-block:: text

   balancing 134 register groups below the ribs
   round 1: latest clk_fabric 4.317 clk_sample 5.016, widest gap 1.638 ns, 130 groups delayed
   round 3: latest clk_fabric 4.526 clk_sample 5.251, widest gap 0.151 ns, 40 groups delayed
   clock means: clk_sample 5.226 ns, clk_fabric 4.488 ns
   clk_fabric delayed by 3 cells at its trunk's root for a gap of 0.738 ns
   after the tree: setup -0.07 ns, hold +0.05 ns (312 hold buffers)
   shift mode: hold -0.25 ns before its repair, +0.05 ns after (346 buffers)

A first shift-mode repair with a 0.15 ns margin took 2,939 buffers, most of them on paths
inside one domain that the functional repair had already brought to its 0.05 ns margin; the
margin is now the functional one. The highest clock-pin slew after the tree was 0.21 ns at the
slow corner, on four registers of lane 4's held-record bank that sat 750 um from their leaf
buffer; run 8 adds repeaters for such sinks.

Routing
-------

Global route: no overflow (30.85% of the resources), setup -1.43 ns with global-route
parasitics, 128 diodes. Detailed routing took 24 minutes and four rounds of antenna repair.
With the parasitics extracted from the routed wires, setup was -2.79 ns and hold -0.12 ns
before the ECO. The worst endpoints:

.. code-block:: text

   u_log/u_ram/u_macro/A_ADDR[1]                              -2.79  (haddr -> AHB decode -> log address)
   g_lane[0].u_lane/u_sample/u_grader_gate/u_cell/GATE        -2.41  (aligner -> grader clock gate enable)
   g_lane[1].u_lane/u_collection/west_record[22]/D            -1.88  (queue record_valid -> collection)

Each has a weak gate (nand3_1, a221oi_1, o21ai_1) that drives a 200 to 250 um wire with
0.2 to 0.28 pF once extracted: 3 to 4 ns of slew and 2.5 to 3.9 ns of delay. The estimates
after the tree showed none of these as misses, so the flow skipped the repair with
global-route parasitics. The ECO's sizing took setup to -1.50 ns. Run 9 repairs at global
route.
