Run 2: six lanes through placement
==================================

The first six-lane run took synthesis, the designed floorplan, the grid, scan replacement
and stitching, global and detailed placement. The die came from the utilization rule with the
cell area measured on an earlier six-lane placement (1.223 mm2), which gives a die of
3,568.32 by 892.08 um.

Result
------

.. code-block:: text

   clk_sample    setup slow -0.388
   clk_fabric    setup slow -1.415
   Startpoint: haddr[6] (input port clocked by clk_fabric)
   Endpoint: u_ahb/hrdata[1]$_DFFE_PN0P_
      5.000    5.000 v input external delay
     10.779   data arrival time    -1.415   slack (VIOLATED)
   Startpoint: g_lane[4].u_lane/u_sample/run_q$_DFF_PN0_
   Endpoint: g_lane[4].u_lane/u_sample/u_interpolator/window_q[18]$_DFFE_PN0P_
     -0.388   slack (VIOLATED)

Diagnosis
---------

On clk_fabric the register read was decoded in the AHB address phase, from an address that
arrives 5.0 ns into a 10 ns cycle, through a mux over every register and the six lanes' status
and statistics words, which lie up to 3 mm away. On clk_sample the worst paths started at each
lane's run register, which clears the datapath while a lane is stopped and fans out to about a
thousand flops through a tree of sg13g2_buf_1 that repair_design had built for slew alone.

Fix
---

Register reads now register their address and answer with one wait state (the interface
document gives the wait states). The flow sizes the placed netlist for setup after detailed
placement, before the tree. Both went into run 3. Global routing on the placed database had
no overflow (Metal2 54%, Metal3 50%).
