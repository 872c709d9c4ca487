Run 1: first synthesis at eight lanes
=====================================

The first synthesis took the full RTL at its planned eight lanes through the flow's Yosys step
(slang front end, hierarchical, the delay-oriented ABC script) and a trial global placement on a
die sized from an estimate of 1.79 mm2 of cells.

Result
------

.. code-block:: text

   Chip area for top module '\ambriza_raw': 2465671.562400
     of which used for sequential elements: 598937.068800 (24.29%)
   124332 2.47E+06 cells
   12226 5.99E+05   sg13g2_dfrbpq_1

The plan budgeted 30,600 cells and 7,350 flops at eight lanes. Per lane the synthesis gave
about 15,000 cells, with the expected sample and LMS (3,610), the start queue (2,963), the
interpolator (1,969) and the timing loop (1,825) as the largest units. About 7,000 of the
cells are buffers that the flow removes before placement.

Decision
--------

The plan's rule takes the lane count (6, 7 or 8) whose placed cell count comes nearest
30,000, so the design moved to six lanes, the smallest permitted count. Even then it stays far
above the planned size, and no function was cut to reach it. The start queue was rewritten
as a ring with clock-gated entries before the next run (about 2,080 cells a lane instead of
2,910 in the same synthesis).

Not measured in this run: timing, which was not judged on the trial die.
