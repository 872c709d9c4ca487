Run 38: release 2.0's statistics carries, shared macro ties and an antenna pass
===============================================================================

Run 38 is ``make flows`` from an empty build folder at ``9440387``, in a clone with its own
build folder, the base on 8 threads and the final drop on 6, side by side, started at 21:12.
The antenna pass (``0463013``) came in after the base's first GDS and ran, with finishing, on
the base's ECO result; it changes no earlier stage's hash.

The cause in run 37
-------------------

Run 37 missed setup on both revisions on the path from a lane's aligner to its ``graded``
statistics counter (base -0.006 ns, drop -0.629 ns on 36 endpoints). On the base's path
the aligner's logic took 2.45 ns, the wire to the statistics at the die's west edge 1.19 ns
(four ``sg13g2_buf_16`` and three repeaters), and the counter 2.31 ns: synthesis had built the
20-bit sum ``graded + graded_next`` with ``graded_next`` at the head of the carry chain
(``nand4``/``nor3`` stages down to bit 19).

Two placements were tried first, on run 37's base:

* A fence per lane (an exclusive region of 160 x 130 um in front of each lane buffer, with the
  lane's statistics as its group). The placer counted the die's keep-outs into every region
  and diverged:

  .. code-block:: text

     [INFO GPL-0015] Region area:                 20800.000 um^2
     [INFO GPL-0017] Fixed instances area:        64592.640 um^2
     [INFO GPL-0019] Utilization:                   -19.154 %
     [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

  An inclusive region and regions on the row grid gave the same fixed area.

* A second global placement with each lane's statistics moved onto its aligner and held
  there: the counts' 80 bits a lane then crossed the die to the register file, and the
  placed wire length rose from 2.78 to 3.68 m (18 minutes). The buffers for that wire would
  not fit the utilization rule (run 37: 50.83% of 51.0% on the base, 55.40% of 55.5% on the
  drop).

The change
----------

``rtl/lane_stats.sv`` takes the carries of the graded and ungraded counts from a block of
their own (``stats_carry``, bit i set when every lower bit of the count is set), which
synthesis keeps whole, and adds ``graded_next`` (or the ungraded increment) at each bit's
last gates: ``graded ^ (graded_carry & {20{graded_next}})``, the same sum. Timed on the
synthesized netlist alone (slow corner, no wires), a lane's ``graded_next`` reaches its
counters in 2.99 ns instead of 4.44 ns. Two other forms were tried first: the increments as
register enables (ABC folded ``graded_next`` back into the chain, 4.11 ns) and a ``keep``
attribute on the carry nets (ignored by the mapping, 4.37 ns). The blocks add 5,280 um2 of
synthesized area (1,706,138 to 1,711,418 um2 on the base). The bench passes 16 of 16, and the
function checks of both revisions pass (mutants by the own bench 28 of 30 on the base and
27 of 30 on the drop, with the same survivors as run 36; coverage 98.9% / 99.0% and 99.0% /
99.1% of lines and branches).

``flow/scan.tcl`` also shares tie cells on macro pins: the floorplan's tie repair had given
each tied pin of a macro a tie cell of its own (220 pins of each lane buffer and 141 of the
log), and one tie cell now holds up to eight neighbouring pins of one macro at one level:

.. code-block:: text

   base  [INFO FLW-0925] 1337 macro tie cells removed, 14 macro tie levels share the rest
   drop  [INFO FLW-0925] 1337 macro tie cells removed, 14 macro tie levels share the rest

   base  PASS utilization: 50.43% without spares (1191393 um2 of cells in 2362352 um2), base limit 51.0%
   drop  PASS utilization: 55.06% without spares (1300654 um2 of cells in 2362352 um2), dropout limit 55.5%

Before the tie sharing, a trial placement with the carry blocks came to 50.82% (base) and
55.53% (drop, over its bound).

Global route
------------

The flow's repair at global route ends (``final`` line, with the 0.10 ns setup margin):

.. code-block:: text

   run 37 base   -0.259 ns, 30 endpoints (lane 5's statistics)
   run 38 base   -0.205 ns,  6 endpoints (g_lane[2] u_interpolator/sum_q[9])
   run 37 drop   -0.282 ns, 42 endpoints
   run 38 drop   -0.067 ns, 17 endpoints (g_lane[0] u_interpolator/sum_q[7])

No layer overflows on either revision.

Base
----

The base reached its GDS in 1 hour 52 minutes. The ECO's first repair ended at +0.16 ns of
setup and +0.05 ns of hold. ``signoff run signoff/ambriza_raw.toml --release`` (``-j 6``, the
lock compared) on that GDS passed 27 checks; setup now passes (+0.160 ns, ``func``, slow
corner) and the base's pending row for it is stale, and two checks failed:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: g_lane[0].u_lane/net29629 on Metal3 at
         g_lane[0].u_lane/u_sample/u_settings_gate/u_cell/SCE (ratio 245.76, at most 200.00)
   FAIL  record       16 of 18 items passed
         fail setup_slack_ns: 0.15972, recorded as -0.005621 (within 0.139)

The ECO's last pass had found that net, inserted a diode, routed again, and its check still
found the net over the rule; the flow went on. A first antenna stage (``4f4f00f``) loaded the
ECO's result, repaired with a margin of 20 on the ratio and called the detailed router again
in a session of its own. Its second round found no net over the rule, but the route check
after it failed the stage:

.. code-block:: text

   FAIL open: clk_fabric_rib_0: 2 pins apart from the first pin (clk_fabric_rib_0_gates/A,
   clk_fabric_spine_3_0_1/X), 37 wire shapes apart
   FAIL routes: 21 open nets

The clock nets' non-default rule needs the guides that an ECO pass gives them
(``flow/eco_route.tcl``), so that stage was reverted (``65963a6``), and the antenna step is now
an ECO pass of its own after the ECO (``flow/antenna_diodes.tcl``, ``0463013``): a diode beside
every gate pin that the router's check names on a net over the rule, legalized around the
rest, new guides, and the pass's own detailed routing with its antenna repair. The first
stage had written its result over ``5_2_route.odb``; that database was routed again from the
last repair's database before the pass (``make`` alone would not have needed this). On the
base:

.. code-block:: text

   [INFO FLW-0926] 1 nets over the antenna rule before the diodes
   [INFO FLW-0929] 8 antenna diodes beside the gate pins of 1 nets
   [INFO ANT-0002] Found 0 net violations.
   PASS routes: 0 open nets

Own checks, on the first GDS and again after the antenna pass (the same figures): floorplan,
routes, scan shift, four-state and every bad input pass; the clock report fails
``clk_sample``'s skew budget:

.. code-block:: text

   clock      corner registers      min     mean      max     skew  lead min  lead max
   clk_sample slow       4902    2.426    2.561    2.769    0.343     0.822     0.844
   FAIL skew: clk_sample slow: registers spread over 0.343 ns, budget 0.300 ns
   clk_fabric slow       4040    2.232    2.353    2.495    0.264      0.76     0.867

The trim on the routed database saw ``clk_sample`` from 2.219 to 2.726 ns and delayed the early
groups to its window of 0.22 ns; the passes after it moved the groups again. The latest
registers are lane 4's sync detector, below its datapath clock gate (leaves
``clk_sample_gate_7_0_0`` to ``_3``, 2.73 to 2.77 ns), the far branch of that gate; the earliest
are lane 3's settings (``clk_sample_gate_9_0_*``) and lane 5's sync detector
(``clk_sample_gate_3_0_*``), 2.43 to 2.45 ns (``make trim-arrivals`` on the final database).

The base's release run on the GDS after the antenna pass (the record run first, whose figures
are in ``runs/signoff.csv``, then ``--release -j 8`` with the lock compared):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ambriza_raw: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.160 ns (``func``, slow corner), hold +0.040 ns (fast corner), power 73.50 mW, cell
area 1.296 mm2. The ``clock_tree`` row in ``signoff/pending`` keeps the own clock report's
skew miss open.

Final drop
----------

The drop's ECO ended with +0.04 ns of setup in the flow's own timing and its second trim saw
``clk_sample`` from 2.508 to 2.780 ns (run 37: 0.375 ns of spread, registers up to 3.026 ns).
The antenna pass found no net over the rule. Its own checks all pass (floorplan, routes, scan
shift, four-state, and the clock report):

.. code-block:: text

   clock      corner registers      min     mean      max     skew  lead min  lead max
   clk_sample slow       5262    2.521    2.636    2.781    0.260     0.741     0.871
   clk_fabric slow       4220    2.376    2.479    2.579    0.204     0.808     0.841

The sign-off record run (``--record --only bench,size,placement,goals,routing,power,slack,
constrained,exceptions,sdc,clocks,corners,electrical``) fails setup and slew:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 10 pins over; worst g_lane[5].u_lane/u_sample/place28907/A
   1.301 ns (at most 1), ANTENNA_102/A 1.301 ns (at most 1)
   fail setup/func/slow_1p08V_125C: -0.8405 ns (at least 0),
   g_lane[5].u_lane/u_sample/run_q$_DFF_PN0_/Q to
   g_lane[5].u_lane/u_sample/u_stats/skipped[19]$_SDFFE_PP0P_/D; 126 of 19274 endpoints miss,
   by 54.45 ns in all

The worst path ends on the ``skipped`` count, whose carry chain still starts with the
counting enable (``count_now``, from ``run_q``); the carry blocks cover only the graded and
ungraded counts. The flow's last pass read +0.04 ns in its functional mode where sign-off
reads -0.84 ns; why the two differ on these paths was not found in this run. Hold is
+0.050 ns, power 79.79 mW. No release run or run in full was made on the drop.

Not done
--------

The sign-off runs in full (DRC with the deck's extra rules) on either revision, the drop's
release run, and ``make views views-check``. ``5_2_route.odb`` of the base in this run's
folder was routed again by hand from the last repair's database after the reverted antenna
stage had written over it; ``make`` from an empty folder does not need that step.
