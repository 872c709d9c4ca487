Run 33: make signoff from an empty build folder, releases 1.1 and 1.2 of both revisions
=========================================================================================

Run 33 is ``make signoff`` in a clean clone with an empty build folder, started at 13:45 at
``bc65d77``. Both revisions' flows ran side by side at their pinned thread counts (base 8,
drop 6). The base reached its release 1.1 GDS at 16:00 and its release 1.2 at 16:20, with the
change file of ``bc65d77``; the drop reached its release 1.1 final database at 17:25.

The drop's change file of ``bc65d77`` had been written against its placed database, before
the ECO put a hold delay behind the register, so it would have failed the change stage. The
make was stopped in the drop's last stage (its final report), the drop's change file was
generated from that final database with ``flow/tap_hold_changes.tcl`` (``32123ad``, which also
holds the base's file as the same script writes it), and ``make signoff`` ran again at
``32123ad`` in the same clone and build folder at 17:30. Between the two commits no input of a
stage before the change stage differs (the stamps, which carry the hash of every stage input,
matched: make redid the drop's finish stage (fill, final report, GDS), which it had been
stopped in, ran the drop's release 1.2 reference synthesis, which had not run yet, and the two
change stages, whose change files differ); so every result of this run is what an empty build
folder at ``32123ad`` gives.

Determinism
-----------

The base's synthesized netlist, placed database and release 1.1 final database equal run 32's
byte for byte (``md5sum``; run 32 built the same stage inputs in another clone). The final
GDS files differ only in the date stamps of their structures (1,992 bytes of 118,769,824,
same size). The drop's final database written again after the stop took the generated change
file with every expected connection holding, so its names equal those of the database that
the file was generated from. The 1,656 spare cells stand at the same places and orientations in
both revisions' placed databases.

Release 1.2 change stages
-------------------------

.. code-block:: text

   base  [INFO FLW-0982] 2 spares used, 2 nets made, 8 pins disconnected, 10 connected, 5 connections
         checked; 6 nets rerouted: eco_tap_hold_1, eco_tap_hold_1_d, spare_b1_03_low_0, tap_hold\[1\],
         u_registers/_0061_, u_registers/_0172_; 175 clock nets with a non-default rule routed again whole
   drop  [INFO FLW-0982] 2 spares used, 2 nets made, 8 pins disconnected, 10 connected, 5 connections
         checked; 6 nets rerouted: eco_tap_hold_1, eco_tap_hold_1_d, spare_b1_02_low_0, tap_hold\[1\],
         u_registers/_0065_, u_registers/_0233_; 182 clock nets with a non-default rule routed again whole

Release runs
------------

While the flows of the two change stages and ``make signoff``'s own checks and sign-off runs
went on, each configuration's main figures were written to ``runs/signoff.csv`` by a run of
its own (``--record --only bench,size,placement,routing,power,slack,constrained,exceptions,
sdc,clocks,corners``), since a release run compares them, and then ``signoff run --release``
ran on the same database with the lock compared (``../shared`` linked beside the clone).

.. code-block:: text

   ambriza_raw (base, release 1.1)          SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults   (19 min, -j 8)

(The other three release runs and ``make signoff``'s own checks and four sign-off runs are
added below as they end.)
