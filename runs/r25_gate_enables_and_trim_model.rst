Runs 25 and 26: the drop's clock-gate enables buffered and its trims counted at measured delays
===============================================================================================

Run 25 reran the final drop's ECO and finish at ``51bfc7c`` in run 23's build folder
(``make dropout-flow``, 6 threads): make took every stage up to detailed routing from run 23,
whose inputs had not changed, and ran the ECO passes and the finish again. It was a preview of
run 26. Run 26 is ``make signoff`` from an empty build folder in a clean clone of ``51bfc7c``,
at the pinned thread counts (base 8, drop 6), started at 15:15. While its drop flow ran,
``b07fc3c`` (``signoff/pending`` emptied, and the specification) was pulled into the clone;
it changes no input of any stage, and the own checks and sign-off runs of ``make signoff``
read that commit. Its sign-off step names every check but drc
(``SIGNOFF_ONLY``), whose extra rules take about three hours; drc with the main rules ran in
the release runs.

What run 24 left, and its causes
--------------------------------

Run 24's drop missed setup by 0.056 ns on lane 1's grader clock-gate enable and the
``clk_sample`` insertion budget (3.0 ns) by 0.051 ns. Reading its ECO databases pass by pass:

- **The repair does not see clock gating checks.** Lane 4's grader gate enable stood at
  +0.003 ns before and after the late setup pass, whose repair has a margin of 0.05 ns. Each
  grader gate is clocked about 1.1 ns ahead of the aligner registers that launch its enable,
  and the enable's last gate is an ``sg13g2_nand3_1`` driving 24 to 72 fF of wire (lane 1:
  0.752 ns, 0.78 ns of slew). Lane 1's enable read +0.165 ns before the second trim and
  -0.041 ns after it: the trim delayed ``slot_index_q[4]`` by 0.138 ns, where its cap
  (0.165 - 0.05 ns) allowed one ``buf_4`` counted at 0.11 ns.
- **The trims counted their buffers short.** Every register's arrival on the databases before
  and after each trim, by the script that is now ``make trim-arrivals``, compared as
  ``flow/trim_shift.py`` compares them (run 24's drop, slow corner):

  .. code-block:: text

     first trim              registers  planned  measured mean (min to max)
     buf_2 fed by a buf_16        246    0.070    0.159 (0.110 to 0.238)
     buf_4 fed by a buf_16        682    0.110    0.140 (0.061 to 0.265)
     buf_2+buf_4                 1144    0.180    0.256 (0.181 to 0.373)
     buf_4+buf_4                 1315    0.220    0.257 (0.216 to 0.398)
     no new trim cell            4194    0        0.035 (0.027 to 0.057)
     second trim
     buf_2 fed by a buf_16       1509    0.070    0.115
     buf_4 fed by a buf_16       1438    0.110    0.138

  So every trimmed group came out later than planned. The first trim took lane 3's settings
  registers from below 2.902 ns (the latest register before it) to 3.038 ns, and the second
  lane 5's detector to about 3.05 ns.

The fixes (``51bfc7c``), drop only
----------------------------------

- The late setup pass buffers every clock-gate enable whose path has less than 0.30 ns of
  slack (``LATE_GATE_MARGIN``, more than the second trim's 0.18 ns window): an
  ``sg13g2_buf_8`` beside the enable's driver, whose net carries the old net's extracted
  wire capacitance as a load until it is routed (``flow/late_setup.tcl``, ``FLW-0976``).
- Both of the drop's trims count a ``buf_4`` at 0.13 ns and a ``buf_2`` at 0.12 ns
  (``CLOCK_TRIM_CELL_NS``), and delay no group past 2.90 ns counted from its latest
  register (``CLOCK_TRIM_CEILING_NS``, ``FLW-0983``). The base's trim is given neither and
  keeps its first estimates; its ECO gave the same databases as before (below).
- ``flow/signoff_all.sh`` passes ``SIGNOFF_ONLY`` to ``signoff run`` as one argument (run 24's
  list inside ``SIGNOFF_ARGS`` had stopped both runs with exit 2).

Run 25: the drop's ECO again on run 23's stages
-----------------------------------------------

The first trim placed 137 buffers (run 24: 188), and the registers it trimmed came out at most
2.885 ns (run 24: 3.038):

.. code-block:: text

   new trim cells           fed by           registers    mean     min     max  latest
   buf_2                    buf_16                 352   0.126   0.031   0.235   2.885
   buf_2+buf_4              buf_16                 591   0.260   0.230   0.330   2.865
   buf_4                    buf_16                1865   0.130   0.065   0.263   2.884
   buf_4+buf_4              buf_16                 973   0.258   0.215   0.285   2.774
   none                     -                     4332   0.031  -0.150   0.054   2.956

The late setup pass put one repeater on a 645 um net of lane 1 and buffered six enables
(grader gates of lanes 4, 1, 2 and 5, lane 4's taps gate, lane 1's datapath gate). On lane 1's
datapath gate the enable's driver was the repeater that the same pass had just put on that
net, so the new buffer stands beside a ``buf_8``: one stage more on a path that ends with
0.4 ns or more to spare. The second trim started from ``clk_sample`` 2.572 to 2.946 ns,
placed 34 buffers, and held 9 subgroups back by setup slack and none by the ceiling; after
its reroute ``clk_sample`` spread from 2.691 to 2.865 ns.

The flow's setup (``func``, slow), pass by pass:

.. list-table::
   :header-rows: 1

   * - Step
     - Run 24
     - Run 25
   * - First trim, repair (start / before its reroute)
     - -0.58 / +0.02 ns
     - -0.35 / +0.02 ns
   * - Late setup pass (start / before its reroute)
     - +0.05 / +0.08 ns
     - +0.01 / +0.06 ns
   * - After the second trim (hold pass in ``func``, start)
     - -0.04 ns
     - +0.05 ns
   * - Final (``make final-timing``)
     - -0.056 ns
     - +0.053 ns (``u_ahb/hrdata[1]``, clk_fabric)

``make final-timing`` and the clock report on run 25's final drop:

.. code-block:: text

   func   slow  setup   0.053 ns    0 ends  hold   0.110 ns    0 ends  slew   0  cap   0  fanout   2
   func   fast  setup   2.749 ns    0 ends  hold   0.056 ns    0 ends  slew   0  cap   0  fanout   2
   shift  slow  setup   2.122 ns    0 ends  hold   0.110 ns    0 ends  slew   0  cap   0  fanout   2
   shift  fast  setup   5.121 ns    0 ends  hold   0.016 ns    0 ends  slew   0  cap   0  fanout   2

   clock      corner registers      min     mean      max     skew  lead min  lead max
   clk_sample slow       5178    2.691    2.757    2.865    0.174     0.766     0.871
   clk_fabric slow       4147    2.352    2.452    2.594    0.241     0.784     0.836

The grader gates' enables now have 0.39 ns and more; the worst endpoints are the AHB read data
(+0.053 ns, clk_fabric) and lane 5's detector count (+0.071 ns). Sign-off's slack check on
run 25's database (``--only`` with slack, clocks, electrical and the others that read the
routed design) gave the same slacks to the picosecond: setup +0.053 ns (``func``, slow),
hold +0.056 ns (``func``, fast) and +0.016 ns (``shift``, fast, lane 3's write-pointer Gray
code into its synchronizer). Its only failure was the pending row
``ambriza_raw_dropout:slack``, under which nothing failed any more (``remove the row``); so
``b07fc3c`` empties ``signoff/pending``.

Run 26: ``make signoff`` from an empty folder at ``51bfc7c``
------------------------------------------------------------

Both flows ran side by side from 15:15: the base reached its GDS at 17:10, the drop at 18:47
(the base's ECO, run 25's drop ECO and two sign-off runs shared the 15 cores for part of that
time). The base's ``5_2_route.odb`` and ``6_final.odb`` are byte for byte those of runs 20, 23
and 24, and the drop's ``5_2_route.odb`` and ``6_final.odb`` byte for byte run 25's (``cmp``);
the drop's late setup pass logged the same lines as run 25's. The base's routed picture equals
the one committed since run 16; the drop's is ``doc/images/routed_dropout.png``
(``make dropout-flow DROPOUT_FLOW_STAGE=routed-png`` on run 25's identical GDS).

The own checks of ``make signoff`` (``build/own/summary.txt``):

.. code-block:: text

   floorplan            PASS     scan_shift           PASS     dropout_floorplan    PASS
   floorplan_bad        PASS     scan_shift_bad       PASS     dropout_routes       PASS
   routes               PASS     four_state           PASS     dropout_clock_tree   PASS
   routes_bad           PASS     four_state_bad       PASS     dropout_scan_shift   PASS
   clock_tree           PASS                                   dropout_four_state   PASS
   clock_tree_bad       PASS

From the drop's floorplan and scan checks:

.. code-block:: text

   PASS utilization: 54.91% (1297236 um2 of cells in 2362352 um2), dropout limit 55.5%, 0 cells unplaced
   PASS macros: 7 macros as in .../base/3_place.odb
   PASS density: densest of 12 slices 58.4%, limit 65%
   PASS chains: 24 chains, longest 399 flops, one domain each
   SCAN SHIFT PASS: 24 chains, 2393 cycles at 40 ns

The sign-off step, with ``SIGNOFF_ONLY`` naming every check but drc and ``--record``, both
configurations side by side (``-j 7`` each), ended at 19:33:

.. code-block:: text

   signoff              SIGNOFF PARTIAL ambriza_raw (not signed off): 27 passed; not applicable:
                        lock, frozen, rebuilt, levels, faults, record; not run: drc
   signoff_dropout      SIGNOFF PARTIAL ambriza_raw_dropout (not signed off): 28 passed; not
                        applicable: lock, rebuilt, levels, faults, record; not run: drc
   make signoff: no failure outside signoff/pending

   ambriza_raw          figures: synth_cells=75174 cell_area_um2=1.2652e+06 power_mw=71.668
                        setup_slack_ns=0.20215 hold_slack_ns=0.047328 (as runs 16 to 24)
   ambriza_raw_dropout  figures: synth_cells=83244 cell_area_um2=1.382e+06 wire_length_um=4.1173e+06
                        power_mw=78.016 setup_slack_ns=0.053365 hold_slack_ns=0.016062

No check failed in either run. ``runs/signoff.csv`` is this step's record (the base's rows
unchanged, the drop's new).

Release runs
------------

``signoff run signoff/ambriza_raw.toml --release -j 5`` on run 26's base, in run 26's clone
at ``b07fc3c`` (the record check compares with the base's rows of ``runs/signoff.csv``, which
runs 23 and 26 recorded with the same figures):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1362 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ambriza_raw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run signoff/ambriza_raw_dropout.toml --release -j 6`` on run 25's drop (byte for byte
run 26's), in run 23's clone at ``b07fc3c``, after a ``--record`` run there with every check
but drc had written the drop's rows (the same figures as run 26's record):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 206 s
   PASS  mutants      2 of 2 items passed, 1204 s
   PASS  drc          3 of 3 items passed, 1260 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_samples_per_lane_cycle=1 synth_cells=83244 ... cell_area_um2=1.382e+06
   wire_length_um=4.1173e+06 power_mw=78.016 period_ns=6.944 setup_slack_ns=0.053365
   hold_slack_ns=0.016062 ...
   SIGNOFF PASS ambriza_raw_dropout: 30 passed; not applicable: lock, rebuilt, levels, faults

``signoff run signoff/ambriza_raw_dropout.toml --release -j 8`` then ran on run 26's own drop,
in run 26's clone, once its sign-off step had recorded the drop's rows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 864 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ambriza_raw_dropout: 30 passed; not applicable: lock, rebuilt, levels, faults

What was not run: drc with the deck's extra rules on the drop (about three hours; the base
passed them in run 16 on the same database it has now); ``make views`` for the base at this
commit (run 23 wrote and checked them on the same database).
