Run 10: the grade log in the north row, judged at placement, global and detailed route
=====================================================================================

Built from the files of commit 687ac42 with 6 threads, from synthesis to detailed routing. The
grade log stands at the west end of the north row and the lane columns east of it, so the band
runs unbroken from the west pins to the east end. Everything else is run 9's: the clock tree
scripts, the repair at global route and the constraints of today (scan_out timed in the flow
mode too). The run decided the floorplan. It was not taken through the ECO or sign-off, since
the clock tree was being rebuilt to its budgets at the same time (run 11).

Placement
---------

The floorplan check passed every rule on the placed database:

.. code-block:: text

   PASS utilization: 50.44% (1191576 um2 of cells in 2362352 um2), limit 51.0%, 0 cells unplaced
   PASS orientation: 6 lane buffers and the log face the band, log at the north row's west end
   PASS channels: narrowest 152.53 um, at least 20 um
   PASS keep_outs: 20 keep-outs blocked and empty
   PASS density: densest of 12 slices 58.5%, limit 65%
   NOTE lane 0: 12455 cells, centroid x 833 um, buffer centre x 1298 um, offset -466 um
   NOTE lane 4: 12517 cells, centroid x 2354 um, buffer centre x 3010 um, offset -655 um

The slices hold 43.5% at the west end, 54.7 to 58.5% along the band and 29.8% at the east end.
The lanes sit west of their buffers (offsets -126 to -655 um), as the floorplan review's F1
predicted: the region west of column 0 has 31% of the free area and only the control logic.
The placed picture shows the band filled evenly from the west pins to the last column.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 (log in the band)
     - Run 10 (log in the north row)
   * - Overflow
     - 0 (30.87% of the resources)
     - 0 (29.82%)
   * - Wirelength
     - 5,420,152 um
     - 5,284,929 um
   * - Setup after the repair (slow, flow estimate)
     - -0.184 ns, TNS -3.44 ns, 118 endpoints
     - -0.789 ns, TNS -7.74 ns, 99 endpoints
   * - Electrical misses after the repair
     - 1 capacitance
     - none

Metal2 is 59.8% used and Metal3 54.6%, with no overflow on any layer. The worst setup path is
inside lane 5 (``u_settings/sync_pattern[0]`` to ``u_aligner/locked``) and is a clock path, not
a wire: its capture clock runs through nine balancing cells (three ``dlygate4sd3_1`` and six
``buf_4``, 2.6 ns) below the spine, with 5.2 ns of insertion in all, so OCV and skew between the
launch and capture groups decide it. The worst
recovery path after the tree (-1.13 ns, the sample reset from the west edge to lane 5) also
rides on that tree; at global route it was met by 1.72 ns.

Detailed route
--------------

Detailed routing on 6 threads started at 17,948 violations (run 9: 18,595) and reached none
after four iterations. Two antenna rounds followed (5 and then 1 net), each routed again to no
violation, and the stage took 59 minutes in all (run 9: 32 minutes on 8 threads). The new
floorplan therefore routes as easily as the old one.

Decision
--------

The floorplan is kept. Its remaining setup misses come from the clock tree, which run 11
rebuilds to the specification's insertion and skew budgets.
