Run 32: release 1.1 of the base with the last ECO pass, its change in metal, and sign-off of both
===================================================================================================

Run 32 built the base from the spare stage on with the renamed tie cells (``af8458d``) and, from
its ECO on, the last pass that sizes up slow drivers (``58bf48c``). The session stop of
2026-12-25 ended it inside the ECO; the next session pulled ``bc65d77`` (documents only since
``58bf48c``) into the same clone and build folder, and ``make finish`` reran the ECO stage whole
(make keeps no state inside a stage) and wrote the final database and GDS at 14:48.

Its stages are the same as run 33's, which started from an empty folder at ``bc65d77`` in
another clone: the synthesized netlists and placed databases of the two runs are equal byte
for byte (``md5sum`` of ``1_2_yosys.v`` and ``3_place.odb``), and every stage stamp of run 32
names the hash that run 33 computes.

Last ECO pass
-------------

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0035] Found 3 fanout violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
   [INFO FLW-0995] 2 buffers and inverters sized up for slew
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   after the last repair, before routing   worst slack max 2.33   min 0.05

Release 1.2 on it
-----------------

``make metal-layout`` at ``bc65d77`` applied the change file written against run 29's final
database unchanged: the cells and nets that it names (the hold delay ``hold31175`` behind the
register, ``place22285`` on the bit's net) carry the same names in run 32.

.. code-block:: text

   [INFO FLW-0982] 2 spares used, 2 nets made, 8 pins disconnected, 10 connected, 4 connections
   checked; 6 nets rerouted: eco_tap_hold_1, eco_tap_hold_1_d, spare_b1_03_low_0, tap_hold\[1\],
   u_registers/_0061_, u_registers/_0172_; 175 clock nets with a non-default rule routed again whole
   PASS routes: 0 open nets

``make metal-change-bad`` on run 32's release 1.1 refused all four bad change files, each with
its message. ``flow/tap_hold_changes.tcl`` (``make metal-changes``), new in this session, wrote
the base's change file again from run 32's release 1.1 database: the same edits in another
order, and one more expected connection (the scan link stays on the register's output).

Sign-off, all but drc, lvs, coverage and mutants
-------------------------------------------------

``signoff run`` with ``--only`` (23 checks on release 1.1, 24 with ``frozen`` on release 1.2),
``-j 3``, at ``bc65d77``:

.. code-block:: text

   ambriza_raw        SIGNOFF PARTIAL: 23 passed; not run: lock, coverage, mutants, frozen, drc, lvs, ...
   ambriza_raw_metal  SIGNOFF PARTIAL: 24 passed; not run: lock, coverage, mutants, drc, lvs, ...
   PASS  frozen       5 of 5 items passed       base_layers, ports, pins, pin_order, outline: 0 changes

==========================================  ===============  ===============
Figure (sign-off)                           Release 1.1      Release 1.2
==========================================  ===============  ===============
Setup, worst (``func``, slow corner)        +0.224 ns        +0.224 ns
Hold, worst (fast corner)                   +0.050 ns        +0.047 ns
Worst data slew, slow corner                0.527 ns         0.527 ns
Pins over a slew limit                      0                0
Placed cells                                86,905           86,905
Wire length                                 3,735,528 um     3,735,883 um
Power (workload, typical corner)            73.44 mW         73.44 mW
Static IR drop                              0.112%           0.112%
Synthesized reference netlist               75,174 cells     75,224 cells
Equivalence                                 proved           proved (8,785 registers, 68 outputs)
Frozen: cells added / removed / moved       (none frozen)    0 / 0 / 0
Frozen: nets rerouted                       (none frozen)    13
==========================================  ===============  ===============

Both margins of release 1.1 hold on the base: setup +0.224 ns against 0.10 ns, and no slew
over 1.0 ns (the worst data pin is an SRAM input at 0.527 ns). The change in metal costs
3 ps of hold in ``shift`` and ``func`` at the fast corner, from the clock nets routed again,
and nothing in setup. Run 29's three sign-off faults (slew, shift hold, spare tie names) are
gone. The stage routed 181 nets again (the 6 that the change touched and the 175 clock nets);
the frozen check counts 13 nets whose wires differ from release 1.1, so the rest came back as
they were.

Not run here: drc and lvs (run 33's ``make signoff`` runs them), coverage and mutants (the
bench's RTL checks, run 30), and ``--release``.
