Run 27: make signoff in full on both revisions, drc with the deck's extra rules included
========================================================================================

Run 26 left drc out of its sign-off step, because the deck's extra rules take close to three
hours a revision, so no single ``make signoff`` had yet passed every check on both revisions.
Run 27 is ``make signoff`` with no ``SIGNOFF_ONLY`` at ``8d5a49c``, in run 26's clone and
build folder. The clone was clean, and commits after ``51bfc7c`` change documents and
``signoff/pending`` only, so make found every stage of both flows current (``make -n finish``
and ``make -n dropout-flow`` printed nothing to do) and went on to the own checks and the two
sign-off runs. The databases are therefore run 26's, which run 26 built from an empty folder
at ``51bfc7c`` and which equal runs 20 to 25 (base) and run 25 (drop) byte for byte.

Started at 20:41, ended at 23:41 with exit 0. The own checks took 17 minutes, and the two
sign-off runs went side by side at 7 threads each.

Result
------

.. code-block:: text

   floorplan            PASS      dropout_floorplan    PASS
   floorplan_bad        PASS      dropout_routes       PASS
   routes               PASS      dropout_clock_tree   PASS
   routes_bad           PASS      dropout_scan_shift   PASS
   clock_tree           PASS      dropout_four_state   PASS
   clock_tree_bad       PASS
   scan_shift           PASS
   scan_shift_bad       PASS
   four_state           PASS
   four_state_bad       PASS

   PASS  drc          3 of 3 items passed, 9822 s      (base; deck: ran 862 KLayout rules)
   SIGNOFF PASS ambriza_raw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 9615 s      (drop; deck: ran 862 KLayout rules)
   SIGNOFF PASS ambriza_raw_dropout: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   make signoff: no failure outside signoff/pending

Every marker database of the deck, the six of the extra rules included, holds no marker on
either revision (``doc/reports/drc.txt`` and ``doc/reports/dropout/drc.txt``, written by
``make excerpts`` from this run). Both runs recorded their figures, and ``runs/signoff.csv``
came out unchanged, since the figures equal run 26's.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run 27)
     - Base
     - Final drop
   * - Setup slack, func slow
     - +0.202 ns
     - +0.053 ns
   * - Hold slack, fast
     - +0.047 ns
     - +0.016 ns (shift)
   * - Cell area
     - 1.265 mm2
     - 1.382 mm2
   * - Power
     - 71.67 mW
     - 78.02 mW
   * - DRC markers, main and extra rules
     - 0
     - 0

The sign-off runs of ``make signoff`` found no lock beside the clone, so their lock check was
not applicable. The release runs below compared it.

Views and release runs at the same commit
-----------------------------------------

``make views views-check`` in the same folder (21:25 to 22:42, exit 0) wrote every view of
both revisions and compared them. Standalone SDC against the project's constraints: 0.0 ps
in every mode and corner on both. Each Liberty view loads with 241 pins as in the abstract
and 270 timing arc sets.

``signoff run --release`` on both configurations followed, each with its own ``--out`` so
that run 27's sign-off folders stayed as they were (23:59 to 00:25):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 963 s     (note: the kit's extra rules were not run)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ambriza_raw: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1506 s    (note: the kit's extra rules were not run)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ambriza_raw_dropout: 31 passed; not applicable: rebuilt, levels, faults

A release run leaves the extra rules out at this size; run 27's full runs above ran them on the
same GDS.

Not done
--------

- Sign-off's DRC notes that layer density was not checked. The block carries no metal or
  active fill, which is left to the chip's fill.
- The flows were not run again from an empty folder at ``8d5a49c``; run 26 did that at
  ``51bfc7c`` with the same stage inputs.
