Run 3: placement after the AHB and repair fixes
===============================================

Same RTL and floorplan as run 2 but for the register read wait state, with setup repair on the
legal placement (flow/detail_place.tcl).

Result
------

.. code-block:: text

   clk_sample    setup slow -0.065
   clk_sample    hold  fast -0.09
   clk_fabric    setup slow 0.465
   clk_fabric    hold  fast -0.252
   asynchronous  setup slow 1.703
   path delay    setup slow 0.561
   tns max -0.317
   [INFO RSZ-0094] Found 225 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 17 buffers.
   [INFO RSZ-0051] Resized 26 instances: 26 up, 0 up match, 0 down, 0 VT
   PASS utilization: 48.35% (1180583 um2 of cells in 2441656 um2), limit 51.0%, 0 cells unplaced
   PASS die_aspect: 4.0000 (3568.32 x 892.08 um)
   PASS chains: 24 chains, longest 360 flops, one domain each

The worst clk_sample path is now the interpolator's adder tree, from the sample window to the
scaled sum (6.45 ns of 6.36 ns available), 65 ps short. Both clocks are inside the trial
netlist's window (-0.35 ns on clk_sample, -0.5 ns on clk_fabric). Hold is not repaired before
the clock tree; the figures above are with ideal clocks.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - clk_sample setup (ns)
     - -0.388
     - -0.065
   * - clk_fabric setup (ns)
     - -1.415
     - +0.465
   * - TNS (ns)
     - -55.7
     - -0.317

Size: 74,931 cells after synthesis (3,679 of them buffers), 81,362 placed cells with 8,565
buffers and 8,448 flops, 1.181 mm2 of placed cell area. The plan had 30,600 cells at eight
lanes, so the design is about 2.7 times its planned size at six lanes.

Not run: clock tree, routing and everything after; the scan shift simulation.
