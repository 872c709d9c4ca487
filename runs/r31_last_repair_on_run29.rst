Run 31: the last ECO pass on run 29's base
==========================================

Run 29's base missed the slew limit on one net and hold in ``shift`` by 0.007 ns, both after
the ECO's passes. Run 31 ran the ECO again on run 29's routed base (the stages before it copied,
so make reran the ECO alone) at ``843adac``, whose ECO ends with ``flow/last_repair.tcl``: slew
and capacitance on the extraction of all the other passes, then hold in ``shift``.

.. code-block:: text

   before the last repair            worst slack max 2.33 (shift)   min -0.01
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   after the last repair             worst slack max 2.33           min 0.05

``make final-timing`` on the result:

.. code-block:: text

   func   slow  setup   0.228 ns    0 ends  hold   0.106 ns    0 ends  slew  10  cap   0
   func   fast  setup   2.754 ns    0 ends  hold   0.050 ns    0 ends  slew   0  cap   0
   shift  slow  setup   2.317 ns    0 ends  hold   0.106 ns    0 ends  slew  10  cap   0
   shift  fast  setup   5.109 ns    0 ends  hold   0.050 ns    0 ends  slew   0  cap   0

=================================  ============  ============
Figure                             Run 29        Run 31
=================================  ============  ============
Setup, ``func``, slow              +0.172 ns     +0.228 ns
Hold, ``shift``, fast              -0.007 ns     +0.050 ns
Pins over the 1.0 ns slew limit    10            10
=================================  ============  ============

The hold miss is repaired. The slew is not: ``repair_design`` reported the violation and left
the ``buf_1`` (``fanout30920``, on ``scan_mode``'s branch to five clock gates of lanes 3 to 5,
with 1,000 um between its loads) at 1.49 ns. In a session of its own on the same database and
extraction, that cell as a ``buf_4`` brought every load of the net under the limit. The last
pass now sizes up every buffer or inverter whose loads still see more than 0.9 ns
(``58bf48c``); on this database it took two size steps and left no pin over the limit before
the reroute.
The reroute and a sign-off run of that version have not run yet.

Not run: sign-off on this database, whose spare tie nets still carry run 29's names.
