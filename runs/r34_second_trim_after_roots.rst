Run 34: the drop's second trim, tried on run 33's late setup database
=====================================================================

Run 34 looks for the cause of the drop's ``clk_sample`` skew miss in release 1.1 (run 33:
0.386 ns at the slow corner against the specification's 0.30 ns) and tries the second trim of
the drop's ECO again on the same input: run 33's ``5_2_late_setup.odb`` and its extraction,
with the drop's settings (window 0.18 ns, cells 0.13 and 0.12 ns, ceiling 2.90 ns, setup
margin 0.15 ns, 6 threads). Each trial ran ``flow/clock_trim.tcl``, the ECO's detailed route
(``flow/eco_detail_route.tcl``), the extraction and ``make trim-arrivals`` in a folder of its
own, outside the build folder, with the script of the commit named. The arrivals are each
register's clock arrival at the slow corner, midway between early and late, as the trim and
the clock report take them.

Cause
-----

``make trim-arrivals`` on run 33's databases before and after the second trim (each on its own
extraction), and the clock path of lane 4's sync detector in a timing report on each:

.. code-block:: text

                                         before the trim          after it (run 33)
   clk_sample_gate_7/X  (sg13g2_buf_16)  8 loads, 0.839 pF        8 loads, 0.688 pF
   wire to clk_sample_gate_7_0/A         slew 1.000, 0.471 ns     slew 0.715, 0.331 ns
   lane 4 sync detector slices_q[1]/CLK  2.840 ns                 2.636 ns

``clk_sample_gate_7`` is the first buffer after lane 4's datapath clock gate, at x = 2532 um;
its load ``clk_sample_gate_7_0`` stands at x = 172 um, 2.36 mm away, because the drop places
every lane's sync detector and statistics at the die's west edge (lane 4's sync detector
averages x = 185 um, the rest of the lane 1800 to 3400 um). The trim put buffers ahead of five
other loads of that net (``flow/clock_groups.tcl``'s chain ahead of a root), so the net's pins
changed, its wire was destroyed and it was routed anew (``flow/eco_route.tcl``), 150 fF
shorter. The 92 registers at its far end came out 0.20 ns earlier than the trim had counted
them, and the trim had taken them as the latest of the clock. Every lane's datapath gate
drives such a net.

Trials
------

==========  ========================================================================  ==================
Trial       Second trim                                                               clk_sample (ns)
==========  ========================================================================  ==================
run 33      chains ahead of each root (``32123ad``)                                   2.494-2.880, 0.386
A           chains after each root; goes on below a trimmed subgroup still early      2.502-3.345, 0.844
B           as A; after a root that drives several loads a copy of the root first     2.500-2.880, 0.380
C           as B; load pins taken one name at a time                                  2.582-2.880, 0.298
D           as C; a leaf's early registers get a chain of their own                   2.597-2.880, 0.283
E           as D, also where only some of the leaf's registers are held               2.579-2.880, 0.302
F           as D, the leaf left whole when one of its registers is held (1861a37)     2.597-2.880, 0.283
==========  ========================================================================  ==================

- A: a trim buffer after a first-trim buffer (which drives one buffer) came out at 0.12 to
  0.13 ns for an ``sg13g2_buf_4`` and 0.10 ns for an ``sg13g2_buf_2``, as counted; the 5,088
  registers with no new buffer above them moved by -0.006 to +0.004 ns. But an ``sg13g2_buf_4``
  after a buffer that drives a net of several loads took that net over: lane 4's settings
  (``clk_sample_gate_5_0``, an ``sg13g2_buf_16``) came out 0.76 ns later.
- B: a copy of the root (``sg13g2_buf_16`` or ``_8``) first, which takes the net over, came out
  at 0.085 to 0.12 ns (0.16 to 0.175 ns on lane 4's settings, whose registers span the die);
  counted at 0.11 ns. The chains after leaf buffers that clock registers did not go in
  (``STA-0363``: a list of pin names whose instances carry escaped brackets found none of them;
  ``RSZ-3015``).
- C: lane 0's aligner, at 2.38 ns before the trim, came to 2.61 to 2.74 ns. The earliest
  registers were then two of the cycle counter (2.582 ns) on a leaf with six spare flip-flops
  at 2.79 to 2.86 ns, which no trim of the leaf could fit.
- D: those two registers got an ``sg13g2_buf_4`` of their own (2.71 ns). The earliest register
  is lane 4's ``run_q`` with the six beside it on its leaf (2.597 ns), held by the path from
  ``run_q`` to ``u_stats/skipped[19]`` (0.242 ns, so at most 0.092 ns of trim under the 0.15 ns
  margin).
- E: taking the six others off that leaf onto an ``sg13g2_buf_2`` made ``run_q`` 0.019 ns earlier
  (2.579 ns), past the budget.
- F, the committed script (``1861a37``): the same trims as D, 104 trim buffers; 20 trims held
  back by the setup margin (lane 0's ``run_q`` branch, at 2.608 to 2.651 ns, and lane 4's
  ``run_q`` leaf). The latest registers are lane 4's sync detector (2.878 ns) and lane 5's
  settings (2.880 ns), which no trim can make earlier.

F leaves 0.017 ns of the budget for the late hold passes and the last repair after the trim,
which route the clock nets with a non-default rule again and add buffers on data pins; in
these trials that reroute moved untouched registers by 0.007 ns at most. The skew of the
drop's final database is measured by ``make signoff``'s own clock report (run 35).

The drop rebuilt at ``1861a37``
-------------------------------

Run 33's build folder, updated to ``1861a37``, took the drop again from its routed database
(``make dropout-flow dropout-metal-synth dropout-metal-layout``; the clock tree, global and
detailed route stamps of ``32123ad`` hold the same hashes at ``1861a37``, since no input of
those stages differs, and were written again by hand after a start at ``896a030`` had deleted
them). The second trim made the same choices as trial F (87 trims, 104 buffers, 20 held
back). The drop's change file applied with every expected connection holding.

.. code-block:: text

   own clock report, final database (make dropout-flow DROPOUT_FLOW_STAGE=clock-report-final)
   clock      corner registers      min     mean      max     skew  lead min  lead max
   clk_sample slow       5250    2.599    2.684    2.880    0.281     0.777     0.793
   clk_sample fast       5250    1.143    1.195    1.420    0.277     0.342     0.351
   clk_fabric slow       4219    2.230    2.330    2.485    0.255     0.806     0.843
   clk_fabric fast       4219    0.988    1.031    1.116    0.129     0.341     0.363
   setup slow 0.17, hold fast 0.051 (the flow's timing, func)

Sign-off on the two databases (``--record --only bench,size,placement,goals,routing,power,
slack,constrained,exceptions,sdc,clocks,corners``, then ``--release``, ``-j 4`` each, two at
once):

.. code-block:: text

   ambriza_raw_dropout        record run: 12 passed (PARTIAL); setup +0.170 ns, hold +0.008 ns
   ambriza_raw_dropout_metal  record run: 12 passed (PARTIAL); setup +0.168 ns, hold +0.008 ns
   both release runs:  FAIL  electrical  17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst clk_sample_gate_7_0/A 1.001 ns (at most 1)
        fail slew/shift/slow_1p08V_125C: 1 pins over; worst clk_sample_gate_7_0/A 1.001 ns (at most 1)
   every other check that had finished passed (lock, design, size, structure, grid, crossings,
   placement, equiv, antenna, frozen, macros, bench, parasitics, slack, corners)

The net that the second trim now leaves alone is the 2.36 mm gate net of the cause above; it
reached 1.000 ns of slew at its far load before the trim (the last repair reported it at
1.001 ns), and run 33's reroute had happened to take it to 0.715 ns. ``635dead`` puts
repeaters on such clock nets in the drop's late setup pass, before the second trim (four
``sg13g2_buf_16`` on that net alone, on run 33's shift-hold database); the ECO passes from there
on were run by hand on that database (trials G and H, below).

Trials G and H
--------------

Both ran the late setup pass on run 33's shift-hold database (``5_2_shift_hold.odb`` and its
extraction, the drop's settings, 6 threads), then its route, extraction, the second trim, its
route, extraction and ``make trim-arrivals``, by hand in folders of their own.

.. code-block:: text

   trial  clock repeaters                          after the late setup pass        after the second trim
   G      4 on clk_sample_gate_7 -> _7_0 (635dead)  clk_sample 2.271-2.964 (0.693)   2.561-2.964 (0.403)
   H      1 on the same net, one per 1.25 mm        clk_sample 2.344-2.764 (0.420)   2.503-2.764 (0.261)

In both the pass found that one net alone (``clk_sample_gate_7_0/A``, 2424 um from its
driver, 1.000 ns of slew). In G the four ``sg13g2_buf_16`` made the registers below it 0.12
ns later (2.964 ns, past the trim's ceiling of 2.90 ns) while the gate's other branches, with
the net's wire gone from their driver, came earlier (lane 4's expected-bits stage from 2.612
to 2.271 ns; 2.344 ns in H); the trim could not close the spread. In H one repeater took the latest registers down to 2.764 ns (lane 3's
settings), and the trim, with no trim held back, left 0.261 ns (32 trims, 41 buffers).
``d6b3caa`` is G's script with its two repeater loops in one procedure (the same database byte
for byte); ``92df29e`` takes H's spacing. H then ran the passes after the trim as the flow does
(the hold pass in each mode, the last repair, each routed and extracted): on the ECO's last
database ``clk_sample`` spans 2.503 to 2.765 ns (0.261 ns); the last repair's slew report in
shift mode lists no pin over the limit after its sizing (it had listed the scan enables of
lane 3 to 5, 1.76 ns, as in run 33's build), and its worst hold is +0.05 ns in the flow's
timing, with no endpoint under the margin. The finish stage, the change stage and sign-off
did not run on it.

Hold in shift mode at the fast corner came to +0.008 ns (run 33: +0.046 ns), on
``fabric_alive_q`` into lane 3's ``u_alive_sync/stage1_q``: the last repair found 7 endpoints
under its 0.05 ns margin and repaired none (``RSZ-0064``, flow's figure +0.010 ns).

Not done
--------

- The trials ran the second trim alone, not the passes after it, and no sign-off check ran on
  their databases.
- Neither ``run_q`` path was repaired: lane 0's (0.093 ns before the trim, under the 0.15 ns
  margin, left by the late setup pass) and lane 4's (0.242 ns) both stay as the flow leaves them.
