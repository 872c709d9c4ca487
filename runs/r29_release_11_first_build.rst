Run 29: release 1.1, the first build with spare cells and the new margins
==========================================================================

Run 29 built both revisions with the spare islands, the slew limit of 1.0 ns and the setup
margins of release 1.1 (*Ambriza-RAW specification*, section "Spare cells"), with ``make
flows`` in a clean clone of ``38fbc3f``, from an empty build folder. It decided four fixes, and
its databases are not release 1.1.

Clock tree stopped on the spares
--------------------------------

Both revisions stopped at the clock tree after 45 minutes of it:

.. code-block:: text

   [INFO FLW-0947] moved 106 clock gates to the middle of their registers
   [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance spare_s_00_flop_sample

The tree script moves every register's clock pin onto its subtree, and OpenDB refuses that on a
``dont_touch`` cell. The spare flops now lose the mark in the tree script (``a31ce10``), which
is a stage input of the clock tree only, so both revisions went on from their placed databases.
The trunks came out where release 1.0's did (y = 424.62 and 430.50 um), clear of the islands'
middle row, and with the 144 spare flops as sinks the tree met its budgets at the clock tree
stage (base: ``clk_sample`` 2.092 to 2.314 ns, skew 0.222 ns; ``clk_fabric`` 2.075 to
2.243 ns, skew 0.168 ns).

Placement
---------

.. code-block:: text

   base  utilization 50.83% without spares (limit 51.0%), 51.80% with them; spares 22,861 um2
         72 islands of 23 cells; 8,785 registers within 137.7 um of an island; densest slice 58.0%
   drop  utilization 55.37% without spares (limit 55.5%), 56.34% with them
         9,325 registers within 140.0 um of an island; densest slice 60.1%; macros as the base's

Release 1.0 placed 50.51% on the base (run 28) and 54.91% on the drop (run 26). The slew limit's
repairs take most of the point that each revision had left: the drop now stands 0.13 points
under its limit.

The base to GDS
---------------

The base reached GDS at 10:57. Its flow's final timing (``make final-timing``):

.. code-block:: text

   func   slow  setup   0.172 ns    0 ends  hold   0.106 ns    0 ends  slew  10  cap   0  fanout   3
   func   fast  setup   2.755 ns    0 ends  hold   0.050 ns    0 ends  slew   0  cap   0  fanout   3
   shift  slow  setup   2.325 ns    0 ends  hold   0.106 ns    0 ends  slew  10  cap   0  fanout   3
   shift  fast  setup   5.112 ns    0 ends  hold  -0.007 ns    1 ends  slew   0  cap   0  fanout   3

Setup in ``func`` met the new margin (+0.172 ns against 0.10 ns; release 1.0: +0.202 ns). A
sign-off run of every check but DRC on this database failed three:

.. code-block:: text

   FAIL  electrical   slew/func/slow_1p08V_125C: 10 pins over; worst
                      g_lane[5].u_lane/u_sample/u_datapath_gate/u_cell/SCE 1.494 ns (at most 1)
   FAIL  parasitics   432 of 85931 loaded nets have no or partial parasitics: spare_b2_07_high,
                      spare_b2_06_low_4, ...
   FAIL  slack        hold/shift/fast_1p32V_m40C: -0.006622 ns,
                      g_lane[1].u_lane/u_writer/ram_address[7] to u_write_pointer_sync/stage1_q[7]

and passed design, size, placement, antenna, coverage, corners, grid, bench, clocks,
constrained, exceptions, sdc, routing and macros. The run was stopped before the rest.

- The slew is one net, from a ``buf_1`` (``fanout30920``) that the ECO's repair put on
  ``scan_mode``'s branch to five clock gates of lanes 3 to 5. The repair times a net that it
  builds without wire, and no pass after it looked at slew again. The ``fanout`` count of the
  flow's report is antenna diodes, which sign-off does not count as fanout.
- The hold miss is a Gray pointer bit into its synchronizer, in ``shift`` only, after the
  shift-mode hold pass's own reroute.
- The parasitics are the spare tie nets. Each was named as its tie cell
  (``spare_b2_06_low_4``), and a Verilog netlist cannot hold a cell and a net of one name: the
  netlist that sign-off writes for its equivalence, structure, frozen and gate-level checks
  failed to load at the first one (``Cannot add cell `\spare_b0_00_high' because a signal with
  the same name was already created``).

The fixes: a last ECO pass on every revision (``flow/last_repair.tcl``, ``843adac``) repairs
slew and capacitance on the extraction of all the other passes and then hold in ``shift``, and
the tie cells are named ``tielo_N`` and ``tiehi_0`` (``af8458d``), which changes the spare stage
and so every stage after it.

Release 1.2 on this base
------------------------

``make metal-layout`` applied the change file to this database. The first change file moved
the flop's output, which the final database no longer allowed: the ECO's hold repair had put a
delay cell (``hold31175``) between the flop and its output inverter, and the stage stopped on
the net left without loads:

.. code-block:: text

   [ERROR FLW-0981] the change leaves 1 faults: u_registers/net31174 has 1 drivers and 0 loads

The change file now keeps that path and its hold delay: a spare inverter at ``D``, the hold term
moved to the output inverter, and a spare ``inv_4`` after that inverter for the bit's loads.
The first metal route then left 19 clock nets with a non-default rule in pieces (``FAIL
routes: 19 open nets``), though the change touched none of them; the stage now routes those
nets again whole, as every ECO pass of the flow does, and the next try passed:

.. code-block:: text

   [INFO FLW-0982] 2 spares used, 2 nets made, 8 pins disconnected, 10 connected, 4 connections
   checked; 6 nets rerouted: eco_tap_hold_1, eco_tap_hold_1_d, spare_b1_03_low_0, tap_hold\[1\],
   u_registers/_0061_, u_registers/_0172_; 175 clock nets with a non-default rule routed again whole
   PASS routes: 0 open nets

A sign-off run of the release 1.2 configuration on it showed the same three failures, with the
hold miss at -0.024 ns after the clock nets' reroute, and could not build its netlist for the
frozen, structure and equivalence checks, for the naming fault above.

Not run: the drop past its first ECO passes (stopped at 11:25 for the fixes), DRC, and the
own checks on either revision.
