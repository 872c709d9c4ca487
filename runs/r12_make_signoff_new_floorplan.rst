Run 12: make signoff on the new floorplan and clock trees
=========================================================

``make signoff`` from an empty build folder at commit c39354e (8 threads, sign-off with
``-j 8 --record``): the grade log in the north row (run 10), the clock trees built to their
budgets (run 11), the chip's feed points for the IR check, and the base RTL with the
statistics fix of commit 1d85a2e. The ECO stage was still the old one, on nominal
parasitics. The flow took 1 hour 20 minutes to GDS (detailed routing 27 minutes).

Flow
----

.. code-block:: text

   global route: overflow 0 (28.36% of the resources), wirelength 5,064,228 um
   after the repair at global route: setup -0.184 ns, TNS -1.08 ns, 37 endpoints; hold +0.055 ns
   detailed route: 15,777 violations at the first pass, none at the end; antenna rounds of 20 and 2 nets
   before the ECO (extracted, nominal): setup +0.43 ns, hold +0.05 ns, TNS 0
   ECO: 16 buffers on 10 nets for fanout and capacitance, no hold or setup repair needed;
        26 cells changed, 38 nets routed again
   final report (flow extraction, nominal): setup +0.306 ns, hold +0.033 ns

Clock report on the routed design (make signoff):

.. code-block:: text

   clock      corner registers      min     mean      max     skew  lead min  lead max  ports  port min  port max
   clk_sample slow       4818    2.066    2.204    2.427    0.362     0.836     0.914    153    -0.074     0.096
   clk_sample fast       4818    0.939    1.014    1.222    0.283     0.368     0.415    153    -0.042     0.048
   clk_fabric slow       3967    1.929    2.030    2.128    0.199     0.797     0.813    345    -0.026      0.06
   clk_fabric fast       3967    0.809    0.863    0.923    0.113      0.34     0.364    345    -0.016     0.028

Insertion fell from run 9's 4.4 to 5.6 ns to 1.9 to 2.4 ns. clk_sample misses its skew
budget by 62 ps and three lane buffers' clock lead by up to 14 ps, so the own check
clock_tree failed; clk_fabric meets both.

Own checks
----------

floorplan, floorplan_bad, clock_tree_bad, scan_shift (24 chains), scan_shift_bad, four_state
and four_state_bad passed. clock_tree failed as above.

Sign-off
--------

.. code-block:: text

   slack        setup met in func and shift at every corner
                hold/shift/fast_1p32V_m40C: -0.029594 ns, write_word_gray[2] to u_write_pointer_sync/stage1_q[2]; 28 of 26975 endpoints
   electrical   slew/func/slow: 4 pins over; worst lane 0 buffer A_BM[4] 0.603 ns (at most 0.5952)
                capacitance/func/slow: 7 pins over; match_len[10] flop 322.6 fF (at most 300), lane 1 buffer B_DOUT[30] 86.5 fF (at most 64)
   parasitics   16 of 84149 loaded nets have no or partial parasitics: clk_sample_spine_1_1_1_net, clk_sample_rib_1, ...
   routing      opens: 16 of 84168 signal nets open; Min_Area on Metal4 (6) and Metal5 (20), all on spine nets
   lvs          16 opens: clk_sample_spine_2_3_1_net is in 5 pieces, ...
   clocks       every clock pin within 150 ps; failed only on its stale pending row
   ir           0.11% on VDD (1.32 mV) and 0.13% on VSS (1.53 mV) at the 184 and 188 feed points: passed
   drc          26 markers, M4.d (6) and M5.d (20), on the clock nets' short pieces; no other marker in
                the parts that had finished when this record was written (two parts were still running)

The setup misses of run 9 are gone, at every corner and with sign-off's 1.12 times the
capacitance. The clock-pin slew misses are gone too. The 16 open nets are double-width trunk
and spine nets of the new tree (clk_sample's spine and one rib among them). They were whole in
the database before the ECO: their extracted networks from ``5_2_route_drt.odb`` connect every
pin, and afterwards the same nets extract in two to five pieces. The ECO changed no cell on
any of them (10 cells moved or resized, none on a net with the double-width rule). A second
ECO on a copy of run 12's routed database, with every buffer on those nets locked and their
nets kept out of the repair and out of the rip-up, gave the same 16 opens. The detailed
router's pass over the routed design, which every ECO round runs, therefore breaks these
nets by itself, presumably while it repairs the spacing markers around them (281 at its first
iteration).

Hold in shift misses on the Gray pointers into the sample domain: those paths have a hold
relation only in shift mode, and after the tree's 0.05 ns shift pass routing took 80 ps from
them.

Flow against sign-off: ``make views-check`` on run 12 timed the project's constraints with an
extraction that matches sign-off's (slow and fast scaled by 1.12 and 0.88):

.. code-block:: text

   mode   corner   setup   hold
   func   slow     0.246   0.113
   func   typ      2.023   0.099
   func   fast     2.711   0.050
   shift  slow     2.042   0.113
   shift  fast     5.076  -0.030

The flow's final report (nominal extraction, flow mode) read setup +0.306 ns at the slow corner
and hold +0.033 ns at the fast corner, 60 ps and 17 ps from those figures; the 50 ps goal is
missed at the slow corner, as the old ECO still times nominal parasitics. The flow does not
time shift mode after routing at all.

Next
----

* Keep the router's ECO pass off the trunk and spine: route only the changed nets in a session
  where the clock nets are fixed shapes, or route the clock nets whole again after the pass
  and check every double-width net for opens before the database is written.
* Repair hold in shift mode on the routed parasitics, with a margin.
* Buffer SRAM outputs and inputs at the pin where they drive long wires, and repair slew and
  capacitance on sign-off's scaled parasitics with margins.
* Bring clk_sample's skew and the SRAM lead within budget (the spread comes from the gated
  groups that are spread over more than 1 mm).
