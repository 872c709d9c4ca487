Run 11: clock trees built to the insertion and skew budgets
===========================================================

Clock stage and global route of the new floorplan, from run 10's placed database, with the
clock scripts of commit ff9713a on 5 threads. The run decided the tree. Earlier trials on run
9's placement (the same scripts in the making) only served to find the structure and are not
recorded.

Cause
-----

In run 9 a typical register sat 34 stages from its clock pin (31 to 39 over all registers):
two matching cells at the clk_fabric root, 8 ``buf_16`` on the trunk at a 250 um step, 7 on
the spine, two extra buffers at each of the three branch points, a delay chain of about 1.05 ns
in front of most register groups, and 7 levels of the tree builder below each rib (9 and the
gate below a clock gate). Insertion was 4.4 to 5.6 ns at the slow corner. Registers at opposite
ends shared only the trunk, so 5% OCV on the rest cost about 0.35 ns per check, and the delay
chains put 0.59 ns of skew into the worst setup path.

Fix
---

Trunk and spine stages of ``buf_16`` at most 900 um apart, on Metal4 and Metal5 with a rule of
double width and spacing; below each rib the free registers and each clock gate get their own
fanout-8 subtree, and each gate drives its registers through a ``buf_16`` beside it. Stage
counts are equal by construction, so balancing only trims early groups, on global-route
parasitics inside the clock stage. SRAM clock pins hang through a ``buf_8`` on the net that
feeds their rib, 0.8 ns ahead of the registers. The clock report fails beyond 3.0 ns of
insertion, 0.30 ns of skew or an SRAM lead outside 0.8 +/- 0.1 ns, and fails as it must on
the known bad tree (three delay cells before lane 2's datapath gate, one before the log's
clock buffer: insertion 4.053 ns, skew 1.954 ns, SRAM leads 0.222 and about 1.01 ns).

Figures
-------

Slow corner, arrival midway between early and late, global-route parasitics unless stated:

.. list-table::
   :header-rows: 1

   * - Tree
     - clk_sample
     - clk_fabric
     - SRAM lead
   * - Run 9, routed (its own clock report)
     - 4.44 to 5.20 ns, skew 0.76 ns
     - 4.67 to 5.56 ns, skew 0.89 ns
     - not judged
   * - Run 9's tree at global route, today's report
     - 4.64 to 5.34 ns, skew 0.69 ns
     - 4.84 to 5.42 ns, skew 0.58 ns
     - 0.52 to 0.88 ns (fails)
   * - Run 11 after the clock stage
     - 2.10 to 2.31 ns, skew 0.21 ns
     - 2.07 to 2.26 ns, skew 0.19 ns
     - 0.83 to 0.87 ns
   * - Run 11 after the repair at global route
     - 2.09 to 2.30 ns, skew 0.21 ns
     - 2.06 to 2.24 ns, skew 0.19 ns
     - 0.82 to 0.87 ns

The tree has 2,124 clock cells (56,272 um2) against run 9's 3,446 (138,428 um2). At the typical
corner the worst register clock pin had 80 ps of slew at global route, and none of 8,791 was
over 150 ps. The clock stage took 362 s, 288 s of it the repair after the tree.

Setup after the repair at global route was -0.22 ns (run 10 with run 9's tree: -0.79 ns). The
worst path launches from a lane 3 sync-detector register placed 1.4 mm from its clock gate;
about 0.2 ns of the miss is OCV on the unshared clock path.

Not done
--------

The tree was not detail-routed, extracted or signed off in this run, and it ran before the
power grid commit d145cf3 (a comment only, so the grid is the same). Skew has 0.09 ns of room
against its budget before routing and extraction.
