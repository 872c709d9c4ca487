Run 41: the late clock stage on both revisions
==============================================

Run 41 continues run 40's builds of both revisions of release 2.0. Every stage up to the last
setup pass is run 40's (their stamps' hashes are unchanged). The late clock stage
(``make late-clock``, ``flow/flow.mk``), the antenna pass and finish then ran on each
revision with the stage inputs of ``02e042d`` (``make -n`` finds nothing to do on either
revision at that commit), the base on 8 threads and the final drop on 6, side by side,
from the last setup pass's result. Before the make, ``5_2_route.odb`` of each revision, which
run 40's antenna pass had written, was set back to the last setup pass's result
(``5_2_eco_done.odb``, the copy that run 40's antenna pass had started from), which is what the
stage copies in a build from an empty folder. The stage took 28 minutes on the base and
35 on the drop; finish ended at 16:43 and 16:56.

Why the drop's registers stayed early
-------------------------------------

Run 40's drop read ``clk_sample`` from 2.562 to 2.874 ns on its final database (0.312 ns,
budget 0.30 ns). Every register's arrival (``make trim-arrivals``) on the databases before and
after the second trim shows that the earliest are six registers of lane 3 on one leaf,
``clk_sample_gate_11_7_0``: ``u_timing_loop/phase[4]`` and ``phase[0]``,
``u_bit_feeder/bit_q[2]``, ``bit_q[4]`` and ``buf_addr[0]``, and ``u_interpolator/y[0]``
(2.562 to 2.563 ns). The next group starts at 2.623 ns. The second trim's log names them:

.. code-block:: text

   [INFO FLW-0982] clock_trim_4233924: 61 registers from 2.571 to 2.601 ns, 0.133 ns held to 0.000 ns by their launched paths
   [INFO FLW-0982] clk_sample_gate_11_7: 61 registers from 2.571 to 2.601 ns, 0.133 ns held to 0.000 ns by their launched paths
   [INFO FLW-0981] clk_sample_gate_11_7_7: 8 registers from 2.573 to 2.574 ns, copy (0.110 ns)
   ...
   [INFO FLW-0982] clk_sample_gate_11_7_0: 6 registers from 2.571 to 2.572 ns, 0.133 ns held to 0.000 ns by their launched paths
   [INFO FLW-0982] g_lane\[3\].u_lane/u_sample/u_interpolator/y\[0\]$_DFF_PN0_/CLK: 0.130 ns held by its launched paths, with the 5 registers beside it

``y[0]``'s worst launched path ends at the expected-sample step's ``lower_step_q[7]`` with
0.236 ns of slack on the second trim's extraction: under the trim's setup margin of 0.15 ns
and a buffer of 0.13 ns. The same trim put an ``sg13g2_buf_2`` on the group of
``lower_step_q[7]`` (``clock_trim_5233934``), which moved that register from 2.607 to
2.723 ns. The trim had judged ``y[0]`` on the timing from before its own buffers, so it held
the six back on slack that the capturing register's buffer gave them. The other leaves of
``clk_sample_gate_11_7`` took a copy of their root (0.11 ns), and the six stayed 0.06 ns below
every other group.

The mend is a stage after the last setup pass that runs the trim once more, under the same
rules and settings, on the extraction after the second trim and the passes after it. A trial
of ``flow/clock_trim.tcl`` on run 40's drop at that point (outside the make) put one
``sg13g2_buf_4`` on ``clock_trim_4233924`` and found no group held back; on the base it found
no group to trim. In the stage:

.. code-block:: text

   drop  [INFO FLW-0985] clk_sample: registers from 2.562 to 2.874 ns (skew 0.312), mean 2.710
         [INFO FLW-0981] clock_trim_4233924: 61 registers from 2.562 to 2.685 ns, sg13g2_buf_4 (0.130 ns)
         [INFO FLW-0989] 0 trims held back by the setup slack of their launched paths (margin 0.150 ns)
   base  [INFO FLW-0985] clk_sample: registers from 2.399 to 2.645 ns (skew 0.246), mean 2.504
         [INFO FLW-0986] 0 early subgroups and branches get buffers

The second trim itself (``flow/clock_trim.tcl``) is unchanged: it is an input of the ECO
stage, and a change to it builds every ECO pass of both revisions again. It still judges a
group's launched paths without the buffers it plans at their capturing registers.

The base's setup margin
-----------------------

Run 40's base read +0.023 ns in ``func`` at the slow corner at sign-off, on lane 4's path from
the sync detector's ``slices_q[0]`` to the aligner's ``locked``: the launching register lies on
the far branch of the lane's datapath clock gate (2.748 ns, over a clock net of 2.2 mm whose
far load takes 0.617 ns), the capturing register on a free rib (2.445 ns), and the data cross
a 2.4 mm net. The paths that ``locked`` and ``window_open_q`` launch have over 5 ns to spare.
The stage's second pass gives each register whose setup slack is under 0.12 ns (the
specification's 0.10 ns for a change in metal and 0.02 ns for the reroute) one cell at its
clock pin (``flow/late_skew.tcl``, now with ``LATE_SKEW_MARGIN_NS``), where its launched paths
keep that margin and the paths into it the hold margin:

.. code-block:: text

   base  [INFO FLW-0998] g_lane[4].u_lane/u_sample/u_aligner/locked$_DFFE_PN0P_: setup 0.023 ns, sg13g2_buf_2 at its clock pin (about 0.11 ns); launched paths 5.462 ns, hold into it 0.256 ns
         [INFO FLW-0998] g_lane[4].u_lane/u_sample/u_aligner/window_open_q$_DFFE_PN0P_: setup 0.063 ns, sg13g2_buf_2 at its clock pin (about 0.11 ns); launched paths 5.204 ns, hold into it 0.253 ns
   drop  [INFO FLW-0999] 0 registers take a later clock

Each buffer moved its register's capturing clock by 0.102 ns at sign-off (``locked``: 2.445 to
2.547 ns). Midway between early and late, as the trim and the own clock report take them,
``locked`` and ``window_open_q`` arrive at 2.681 and 2.683 ns on the final database
(``flow/trim_arrivals.tcl`` on ``6_final.odb``), now the base's latest ``clk_sample``
registers (run 40's latest: 2.645 ns). The hold passes after it added one buffer in ``shift`` on the base
and six in ``func`` on the drop. The antenna pass gave 7 (base) and 16 (drop) new diodes to
SRAM-edge pins that the repairs made new, as in run 40.

Own checks
----------

``flow/signoff_all.sh`` (``make signoff`` without its flows) on both final databases: every own
check passes, each bad input fails as it must.

.. code-block:: text

   base  clk_sample slow  4911 registers  2.399  2.504  2.683  skew 0.283   lead 0.801 to 0.841
         clk_fabric slow  4029 registers  2.089  2.184  2.338  skew 0.249
         setup slow 0.12, hold fast 0.05 (flow's timing)
   drop  clk_sample slow  5271 registers  2.623  2.712  2.874  skew 0.251   lead 0.777 to 0.807
         clk_fabric slow  4209 registers  2.445  2.521  2.665  skew 0.219
         setup slow 0.201, hold fast 0.052

The strict antenna check (``make antenna-strict``): the base's GDS has no marker; the drop's
has the same two gates as run 40 at 200.1 (lane 2's match clock gate, ``SCE``), which stand
under 220 and miss the rule's 200.

The fabric reset's margin
-------------------------

``make reset-margin`` (``flow/reset_margin.tcl``, new) measures on each final database, at the
slow corner on the views' extraction, what the layout takes from the 8.34 ns that the RTL
leaves between the fabric side's first possible read of a stale statistics report (fabric
edge 4) and the end of that report. It counts the sample side's clock arrivals at the
synchronizer and at ``report_out_q``, which run 39's reading outside the flow left out:

.. code-block:: text

                                             base                  drop
   reset pin to u_phase_sync, via stats_phase  2.925 + 0.356 - 2.362  2.505 + 0.361 - 2.590
   report_out_q to u_window_sync               2.609 + 1.140 + 0.346 - 2.081
                                                                     2.862 + 1.011 + 0.346 - 2.363
   margin                                      5.405 ns              6.203 ns

(reset: path, setup, less ``clk_sample`` at the stage; report: ``clk_sample`` at
``report_out_q``, clock to output and path, setup, less ``clk_fabric`` at the stage). The
margin holds, and the interface's limit (low at two fabric edges) stands. ``make
reset-margin-bad`` runs the same check with a fabric period of 8 ns, which leaves no margin,
and it fails.

Views
-----

``make views`` and then ``make views-check`` on both final databases (2 threads, beside the
sign-off runs): every view written; each stand-alone SDC times within 0.0 ps of the project's
constraints in every mode and corner (setup, hold and all 239 ports), and each Liberty loads
with 241 pins as in the abstract, on both revisions.

Sign-off
--------

``flow/signoff_all.sh`` ran ``signoff run`` in full on both configurations (``-j 4``,
``--record``, side by side, 3 hours 8 minutes for the base and 2 hours 45 minutes for the
drop, most of it in the DRC deck's extra rules):

.. code-block:: text

   SIGNOFF PASS ambriza_raw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ambriza_raw_dropout: 30 passed; not applicable: rebuilt, levels, faults, record

=======================  ========================  ==========================
Figure                   Base                      Final drop
=======================  ========================  ==========================
setup, func, slow        +0.120 ns                 +0.201 ns
hold, fast               +0.050 ns                 +0.050 ns
power (workload, typ)    73.49 mW                  79.67 mW
cell area                1.313 mm2                 1.427 mm2
DRC, main and extra      no marker                 no marker
=======================  ========================  ==========================

The base's worst setup path is still lane 4's ``slices_q[0]`` to ``locked``. The records
renewed ``runs/signoff.csv``; the release runs then ran against it:

.. code-block:: text

   signoff run signoff/ambriza_raw.toml --release -j 4
   SIGNOFF PASS ambriza_raw: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/ambriza_raw_dropout.toml --release -j 4
   SIGNOFF PASS ambriza_raw_dropout: 31 passed; not applicable: rebuilt, levels, faults

``make excerpts`` wrote the runs in full's excerpts into ``doc/reports``. Both revisions of
release 2.0 are signed off on this layout.
