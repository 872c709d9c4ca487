Run 5: first full pass to GDS
=============================

The RTL of run 3 went from synthesis to GDS with the fishbone clock tree, and sign-off ran on
the result. The outline was sized again from run 3's placed cell area (1,180,583 um2), so the
die is now 3,523.20 x 880.74 um and the placement measures 49.90% by the utilization rule.

Clock tree
----------

Each clock runs from its west pin along a clear row to the middle of the strip (eight
sg13g2_buf_16). From there a spine fans out as a binary tree of sg13g2_buf_16 with equal
branches at each level, one buffer every 250 um at most, to eight ribs at the middles of the
eight equal slices of the core. Each rib drives the registers and clock gates of its slice,
and the tree builder clusters them (8 a cluster). The tool balances the subtrees of one root
only, so below the ribs we measure the mean arrival of every register group (the registers of
each clock gate, and the free registers below each rib buffer) and add delay cells at the roots
of the early groups (flow/balance_clock.tcl). Each clock gate is placed at the middle of its
registers before the tree is built, which ended the 1.56 ns slews of run 4. The SRAM clock pins
come off before the tree builder and hang on their slice's rib through one sg13g2_buf_8.

.. code-block:: text

   clock      corner registers      min     mean      max     skew  ports  port min  port max sram max
   clk_sample slow       4488    5.084    5.281    5.452    0.368    153    -0.087     0.126    3.129
   clk_sample fast       4488    2.393    2.514    2.681    0.287    153    -0.068     0.135    1.575
   clk_fabric slow       3960    4.221    4.426    4.538    0.317    338    -0.098     0.066    2.839
   clk_fabric fast       3960    2.008    2.110    2.190    0.182    338    -0.053     0.029     1.44
   after the tree: setup -0.335 (slow), hold +0.050 (fast); 335 hold buffers, 767 balancing cells

Routing
-------

Global route had no overflow (Metal2 to Metal5, 30.7% of the resources) and repaired 106
antenna violations with 941 diodes. Detailed routing ended with no violation after 8
iterations in 20 minutes on 8 threads, and 12 more diodes. The final report, with parasitics
extracted by OpenRCX, read setup -2.227 ns and hold -0.453 ns.

Diagnosis
---------

* The LMS tap update missed by 1.15 ns at global route: the 351 worst endpoints run from
  ``u_expected/error`` through the negation and the variable shift by ``lms_shift`` into the
  tap adders (``error[1] -> tap_q[34]``, -1.154 ns). The timing loop's gain shifts ahead of
  the loop filter missed by 0.83 ns (``ki_shift[1] -> step_q[1]``). Both shifts now come a
  stage earlier in the RTL, from the next error and the product, with the same cycle
  behaviour (run 6).
* With the SRAMs 2.2 ns ahead of the registers, the AHB address phase to the log's address
  (``htrans[1] -> A_ADDR[5]``) missed by 1.02 ns. The SRAM clocks are now brought to 0.8 ns
  ahead of the registers.
* scan_mode is held by case analysis in every mode, so no repair buffered its net to the 106
  clock gates: 14.6 ns of slew, the worst of 997 electrical misses. Repair at global route
  was off, so the SRAM outputs' 0.064 pF limit and some placement buffers' fanout were never
  repaired either. The ECO stage on the routed database now frees scan_mode for repair_design
  and repairs hold and setup with extracted parasitics.
* The clock buffers and their nets shared names, which a Verilog netlist cannot hold, so
  sign-off's netlist checks could not read the final netlist. Nets now take a suffix.

Not done in this run: the ECO stage, and sign-off's netlist checks (rtl, equiv, structure,
crossings, gatesim on the final netlist, power, ir), which stopped on the names above.
