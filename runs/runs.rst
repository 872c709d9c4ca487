Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS sample / fabric (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - Run 1: first synthesis at eight lanes
     - synthesis, trial placement
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - 1.60 (synthesis)
   * - Run 2: six lanes through placement
     - detailed placement
     - -0.388 / -1.415
     - -55.7
     - -0.068 / -0.252 (ideal clocks)
     - 0
     - not run
     - 1.223
   * - Run 3: placement after the AHB and repair fixes
     - detailed placement with setup repair
     - -0.065 / +0.465
     - -0.317
     - -0.09 / -0.252 (ideal clocks)
     - 0
     - not run
     - 1.181
   * - Run 4: first clock tree and global route
     - global route
     - -1.512 (worst of both clocks, slow)
     - not recorded
     - -0.398 slow / -0.236 fast
     - 0
     - not run
     - not recorded
