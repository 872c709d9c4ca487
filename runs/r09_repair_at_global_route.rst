Run 9: repair at global route, the first run through make signoff
==================================================================

Run 8's clock tree (the same inputs; its tree stage was taken over unchanged) with setup and
hold repaired again with global-route parasitics before detailed routing (flow/route.mk), and
the ECO reading the project's constraints alone. This is the run that ``make signoff`` built
and signed off; the sign-off figures were recorded in runs/signoff.csv.

Flow
----

.. code-block:: text

   global route: overflow 0 (30.87% of the resources); repair: 28 buffers for electrical
     limits, 339 buffers and 439 resized cells for setup, 115 hold buffers; 112 diodes
   after global route: setup -0.18 ns, TNS -3.44 ns (run 8: -1.71 ns, TNS -227.5 ns)
   detailed route: 31.7 minutes on 8 threads, two antenna rounds, no violation left
   before the ECO (extracted): setup -1.48 ns, hold -0.05 ns, TNS -32.6 ns
   ECO: 40 hold buffers, 32 resized cells; 189 cells changed, 394 nets routed again, 7 diodes
   final report (flow extraction, nominal): setup -0.58 ns slow, hold +0.019 ns fast

Clock report on the routed design (make signoff, 6_final.spef):

.. code-block:: text

   clock      corner registers      min     mean      max     skew  ports  port min  port max sram max
   clk_sample slow       4818    4.440    4.759    5.198    0.758    153    -0.175     0.232    4.166
   clk_sample fast       4818    1.991    2.125    2.393    0.402    153    -0.065     0.136    1.919
   clk_fabric slow       3960    4.674    4.933    5.562    0.887    338    -0.105      0.14    4.268
   clk_fabric fast       3960    2.072    2.192    2.510    0.437    338    -0.061     0.075    1.938

Every port register lies within 0.5 ns of its clock's mean arrival. The skew among all
registers grew from run 5's 0.37 ns to 0.76 and 0.89 ns: the repeaters put a few registers of a
group later than its mean, and the routed leaf wires that cross the log SRAM are slow.

Own checks (make signoff)
-------------------------

floorplan (50.39% utilization, 4.0003 aspect, pins north 20 / south 37 / west 182 / east 0,
24 chains of at most 371 flops), clock_tree, scan_shift (24 chains, 2,225 cycles at 40 ns, no
mismatch) and four_state (226 reads and 42 records, no unknown control output) passed, and
each one's bad input failed as it must.

Sign-off
--------

``signoff run signoff/ambriza_raw.toml -j 8 --record`` took 86 minutes, most of it the DRC
deck. Passed: lock, design, size, bench, structure, antenna, parasitics, corners, equiv,
placement, crossings, grid, coverage, exceptions, constrained, sdc, power, routing, gatesim,
macros, ir, mutants, lvs, rtl, drc, goals. Failed, and now in signoff/pending:

.. code-block:: text

   slack       setup func slow_1p08V_125C -1.1214 ns, 46 of 18154 endpoints, 28.21 ns in all
               hold shift fast_1p32V_m40C -0.00747 ns, 1 of 26954 endpoints (scan_in[0] to a synchronizer's SCD)
   electrical  slew over 2.507 ns on 38 pins at the slow corner, worst 4.638 ns
               capacitance over 300 fF on 22 pins, worst 364 fF
               fast corner: one SRAM input at 0.3948 ns (0.38), one SRAM output at 64.99 fF (64)
   clocks      25 of 8778 clock pins over 150 ps at the typical corner, worst 309.17 ps

The verdict was SIGNOFF FAIL, since the pending rows were written while the run went on; the
three checks run again alone with them read OPEN. Mutant survivors: the log's
``write_count_q`` bit 23, the bit feeder's ``wanted`` stuck at 1, scan-out gate 12 inverted,
and the timing loop's ``step_sum`` bit 16 stuck at 0. The IR drop was 0.16% on VDD and 0.14% on
VSS, fed from every supply pin shape as an ideal source; power 101.1 mW. The setup
misses are two wires across the log SRAM: lane 1's ``record_valid`` from ``u_queue`` into
``u_collection`` (-1.121 ns, 4.64 ns of slew at the slow corner) and lane 0's grader clock gate
enable (-0.976 ns). Sign-off reads 0.54 ns more setup miss than the flow's final report, since
it times the slow corner with 1.12 times the nominal capacitance.

Next
----

* Keep each lane's queue, collection and clock-gate enable logic on one side of the log SRAM
  (a placement region or a keep-out), or buffer the crossing wires on the ECO with repeaters
  over the macro on Metal5.
* Extract in the flow with sign-off's RC scaling at each corner, so that the ECO repairs what
  sign-off sees.
* Judge the clock repeaters on the distance between a leaf buffer and its sinks around
  macros, not on the placement estimate alone.
