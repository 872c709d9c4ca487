Run 16: make signoff at 5e30f98, both revisions
===============================================

``make signoff`` from an empty build folder in a clean clone of commit 5e30f98, the base on 8
threads and the final drop on 6, side by side. Both revisions reached GDS: the base in
1 hour 49 minutes, the drop in 2 hours 36 minutes. The drop's routed ECO, which stopped in run
15, ran through with the fix of e63b13e. The own checks then ran on both, and the two sign-off
runs in full with ``--record``.

The base's layout came out with the same figures as run 15's in every sign-off item (setup
+0.202152 ns, hold +0.047328 ns, 84,103 placed cells, 3,673,983 um of wire), so the ECO change
of e63b13e left the base as it was.

Own checks
----------

.. code-block:: text

   floorplan            PASS   build/own/floorplan.log (7 s)
   floorplan_bad        PASS   build/own/floorplan_bad.log (9 s)
   routes               PASS   build/own/routes.log (3 s)
   routes_bad           PASS   build/own/routes_bad.log (6 s)
   clock_tree           PASS   build/own/clock_tree.log (53 s)
   clock_tree_bad       PASS   build/own/clock_tree_bad.log (61 s)
   scan_shift           PASS   build/own/scan_shift.log (228 s)
   scan_shift_bad       PASS   build/own/scan_shift_bad.log (53 s)
   four_state           PASS   build/own/four_state.log (35 s)
   four_state_bad       PASS   build/own/four_state_bad.log (34 s)
   dropout_floorplan    PASS   build/own/dropout_floorplan.log (11 s)
   dropout_routes       PASS   build/own/dropout_routes.log (179 s)
   dropout_clock_tree   FAIL   build/own/dropout_clock_tree.log (233 s)
   dropout_scan_shift   PASS   build/own/dropout_scan_shift.log (312 s)
   dropout_four_state   PASS   build/own/dropout_four_state.log (46 s)

Clock reports on the routed designs (slow corner, the final report's extraction):

.. code-block:: text

   base
   clk_sample slow       4818    2.414    2.519    2.652    0.239     0.703     0.813
   clk_fabric slow       3967    2.355    2.442    2.536    0.181     0.773     0.807
   final drop
   clk_sample slow       5154    2.414    2.571    2.726    0.312     0.726     0.787
   FAIL skew: clk_sample slow: registers spread over 0.312 ns, budget 0.300 ns
   clk_fabric slow       4147    2.295    2.411    2.560    0.265     0.759     0.825

The drop's trim saw ``clk_sample`` from 2.353 to 2.827 ns (0.474 ns) on the slow corner's
scaled extraction and buffered 66 subgroups and branches and the six lane buffers' clock pins
(90 buffers). It lifts the early groups to within 0.22 ns of the latest register as it reads
them on that extraction, and keeps 0.08 ns of the budget for the passes that follow. Timed on
the same scaled extraction after the last pass (``5_2_route``, from ``make final-timing``),
the groups that the trim left alone had moved earlier by up to 0.104 ns, while the latest
register moved by +0.014 ns:

.. code-block:: text

   subgroup root            registers  before the trim    after the last pass   shift
   clock_balance_26230346          63  2.597 to 2.611     2.493 to 2.507        -0.104
   clk_sample_gate_3_0             26  2.658 to 2.682     2.562 to 2.584        -0.096
   clk_sample_gate_7_1             52  2.635 to 2.649     2.548 to 2.563        -0.087

The clock report on that extraction reads 0.348 ns for the drop's clk_sample (0.312 ns on the
final report's extraction, which is not scaled), and 0.244 ns for the base's (0.239 ns), so
the base meets the budget on both. Which pass moved those groups was not traced. The next
attempt runs the trim again after the last pass, and the report on the per-corner extraction
that the trim and sign-off use.

The drop's setup miss
---------------------

The flow's slack on the drop after its last ECO reroute (``make final-timing``, the flow's
extraction scaled per corner) equals sign-off's:

.. code-block:: text

   func   slow  setup  -0.226 ns    2 ends  hold   0.106 ns    0 ends  slew   0  cap   0  fanout   4
   func   fast  setup   2.785 ns    0 ends  hold   0.045 ns    0 ends  slew   0  cap   0  fanout   4
   shift  slow  setup   2.287 ns    0 ends  hold   0.106 ns    0 ends  slew   0  cap   0  fanout   4
   shift  fast  setup   5.129 ns    0 ends  hold   0.045 ns    0 ends  slew   0  cap   0  fanout   4

   fail setup/func/slow_1p08V_125C: -0.22615 ns (at least 0), g_lane[4].u_lane/u_sample/
   u_settings/sync_pattern[1]$_DFF_PN0_/Q to g_lane[4].u_lane/u_sample/u_aligner/
   window_open_q$_DFFE_PN0P_/D; 2 of 19200 endpoints miss, by 0.449 ns in all

Lane 4's settings and sync detector were placed at the west end of the strip (x = 350 to
385 um), beside the register file, while its aligner stands at x = 3,160 um. The detector's
match output runs from ``place21866`` (``sg13g2_buf_16``) on a net of 2.7 mm on Metal5 to
``_499_`` at x = 3,068 um: 0.584 pF, 961 ohm on its long segment, and 0.926 ns of delay:

.. code-block:: text

   1  659.7646    0.0773    0.1655    7.6862 ^ .../u_sync_detector/place21866/X (sg13g2_buf_16)
   2   15.7887    0.2525    0.9259    8.6120 v .../u_sync_detector/_499_/Y (sg13g2_nand2_2)

On the base, ``make final-timing`` after the last reroute read +0.202 ns setup and +0.047 ns
hold in ``func`` and +1.652 and +0.047 ns in ``shift``, within 1 ps of sign-off at both
corners in both modes.

The ECO pass saw the same path at -0.225 ns and reported +0.024 ns after its repair, by nine
upsized cells and 19 pin swaps. Nets whose pins the repair changes are timed without wire until
they are routed and extracted again, and once routed the path was back at -0.226 ns. Nothing
in the ECO looks at setup after its last reroute. In the base, the same path of lanes 4 and 5
was the worst at placement and closed with margin.

Sign-off
--------

Base, ``signoff run signoff/ambriza_raw.toml --release -j 6`` in a folder of its own, started
as soon as the base's GDS was written:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ambriza_raw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Base, the full ``--record`` run of ``make signoff`` (every group, both modes, every corner,
the deck with its extra rules):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10013 s
   SIGNOFF PASS ambriza_raw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its record of ``runs/signoff.csv`` came out byte for byte as the committed one. ``make
signoff`` itself ended with 2 failures outside ``signoff/pending`` at 5e30f98: the drop's
clock report and the drop's stopped sign-off run.

Final drop, the full ``--record`` run of ``make signoff``: crossings, slack and gatesim failed
before it was stopped in its DRC at 21:05. The crossings entry for the dropout level named the
RTL's ``dropout_q``, which the netlist calls ``dropout`` (fixed in the drop's configuration and
passed in a ``--only crossings`` run). Gate-level simulation failed because a ``make
dropout-flow DROPOUT_FLOW_STAGE=final-timing``, started beside the run, made the drop's copy
again and deleted its case files while the simulations read them (``$readmem file not
found``). The run was stopped so that its folder would not be taken for a result, and ``make
dropout-source`` now makes its copy again only when its inputs' content changes.

Final drop, ``signoff run signoff/ambriza_raw_dropout.toml --release -j 4`` on run 16's
databases, from a clone of 3a05e59 (whose drop RTL is byte for byte run 16's, with the new
directed case) with the crossings entry fixed. A first start was killed by the kernel for
memory (8.8 GB, beside the two full runs). The second took 40 minutes:

.. code-block:: text

   PASS  crossings    26 of 26 items passed, 250 s
   FAIL  slack        38 of 39 items passed, 450 s
   PASS  drc          3 of 3 items passed, 1772 s
   PASS  gatesim      24 of 24 items passed, 1964 s
   FAIL  mutants      1 of 2 items passed, 2243 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ambriza_raw_dropout: run once with --record, and commit it
   SIGNOFF FAIL ambriza_raw_dropout (not signed off): 27 passed; failed: mutants, slack, record

A release counts only the twelve runs of the drop's own bench, which leave five mutants alive:
the base's three that only the extra bench catches (``write_count_q`` bit 23, the bit
feeder's ``wanted``, ``step_sum`` bit 16), the restarted sum that the extra run
``qualifier_threshold`` catches, and ``head_length_weighted[3]`` stuck at 0 in the start queue
of lane 2, which the extra runs catch too (30 of 30 in run 17). The record check fails because
the drop's only ``--record`` run, the full run above, was stopped.

Views
-----

``make revision-views`` and ``make revision-views-check`` on both databases:

.. code-block:: text

   base
   mode   corner     setup      hold     setup      hold  ports worst port
                   project   project   diff ps   diff ps           diff ps
   func   slow       0.202     0.095       0.0       0.0    239        1.9
   func   typ        2.030     0.076      -1.4       0.0    239        1.8
   func   fast       2.716     0.047       1.8      -1.7    239        1.9
   shift  slow       1.651     0.095       0.0       0.0    239        1.9
   shift  typ        3.786     0.076       0.0       0.0    239        1.8
   shift  fast       4.966     0.047       0.0      -1.7    239        1.9
   PASS every mode and corner within 5 ps
   final drop
   func   slow      -0.226     0.106       0.0       0.0    239        0.7
   func   typ        2.150     0.077      -0.5       0.0    239        1.5
   func   fast       2.785     0.045       0.0      -5.1    239        5.7
   FAIL func fast: worst min 0.0454 against 0.0403
   FAIL 626 differences beyond 5 ps

On the drop, the stand-alone SDC's port budgets at the fast corner differ from the project's
constraints by up to 5.7 ps (291 items in ``func``, 335 in ``shift``), over the check's 5 ps,
and its worst hold reads 5.1 ps lower. The stand-alone file takes one reference register for
all three corners, and the drop's clk_sample tree spreads further than the base's. The
liberty load checks were not reached on the drop, since the comparison stopped the target.

``make integration-tables`` wrote the integration notes' tables from the base's database and
its release run.

.. list-table::
   :header-rows: 1

   * - Class
     - Base, run 15 (ac25761)
     - Base, run 16 (5e30f98)
     - Final drop, run 16
   * - Setup, func slow
     - +0.202 ns
     - +0.202 ns
     - -0.226 ns, 2 endpoints
   * - Hold, fast
     - +0.047 ns
     - +0.047 ns
     - +0.045 ns
   * - Slew, capacitance, fanout
     - none over
     - none over
     - none over
   * - clk_sample skew (own report)
     - 0.239 ns
     - 0.239 ns
     - 0.312 ns (budget 0.30)
   * - Routing, LVS, parasitics
     - pass
     - pass
     - pass
   * - Crossings
     - pass
     - pass
     - pass with the entry fixed
   * - Sign-off
     - SIGNOFF PASS (release)
     - SIGNOFF PASS (release)
     - FAIL (slack)
