Run 4: first clock tree and global route
========================================

The placed database of run 3 went through the clock tree and global routing. Each clock has a
row of nine sg13g2_buf_16 from its west pin to the middle of the strip, placed by query below
the grade log where no macro or keep-out lies in the way, and the tree builder (clusters of 8,
buffers every 100 um) works below it. After the tree the SDC is read again with the tree built,
and setup and hold are repaired with both corners loaded. Repair at global route was off.

Result
------

.. code-block:: text

   clock      corner registers   min    mean    max    skew  ports  port min  port max
   clk_sample slow       4488   3.194  3.532  3.878  0.684   153   -0.210    0.111
   clk_fabric slow       3960   3.901  4.130  4.386  0.486   338    0.019    0.169
   after the tree:      setup -0.817 slow,  hold -0.074 fast
   after global route:  setup -1.512 slow,  hold -0.398 slow, -0.236 fast
   Metal2 57%, Metal3 54%, Metal4 12%, Metal5 20%, overflow 0

Every port register lies within 0.23 ns of its clock's mean arrival at both corners, inside
the 500 ps window. The run added 18 trunk, 768 tree, 231 balancing, 1,608 hold and about 290
setup buffers, and 364 antenna diodes at global route.

Diagnosis
---------

* Setup repair after the tree strung 26 sg13g2_buf_1 on a side path of lane 3's LMS taps
  (about 3 ns). Removing rebuffer chains of four or more and repairing again gave -0.009 ns
  before detailed placement, and the second pass then built a new chain.
* The SRAMs' data inputs need about 0.9 ns of hold at the slow corner and the macros' clock
  arrives after the registers, so most hold buffers sit in front of the macros, some on hsel
  to the log's address, which is the worst path at global route.
* sg13g2_slgcp_1 drives long wires to its gated registers (0.247 pF and 1.56 ns of slew on
  lane 0's queue gate at global route), which makes clk_fabric's skew of 1.05 ns.
* The tree below the trunk is the tool's, not the balanced fishbone the specification asks for.

Next
----

Setup repair without buffer moves in its second pass; each clock gate placed beside its
registers or buffered at its output; the SRAM clock pins taken off the macro tree and hung
on the register tree; the fishbone itself; repair at global route.

Not run: detailed routing, extraction, sign-off timing.
