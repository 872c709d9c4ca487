Run 19: the threshold fade in the drop's own bench, function checks only
========================================================================

Run 16's release run of the final drop failed mutants: a release counts only the twelve runs
of the drop's own bench, which caught 25 of 30 (83.3%, at least 85%). The surviving
restarted-sum fault was caught only by the extra run ``qualifier_threshold``. The patch's
generator now puts the same fade, bisected to the threshold, into ``qualifier_codeword`` in
every lane (bit 528 of codeword 3 on lane 0, bits 316, 220, 184, 444 and 344 of codeword 2 on
lanes 1 to 5), and fails when a lane has no measured block on its threshold:

.. code-block:: text

   FragileCase: qualifier_codeword: lane 5 has no measured block on its threshold at depth 0.505692

That stop was seen with lane 5's fade moved to bit 428. The RTL part of ``eco/dropout.patch``
is unchanged (``diff -r`` of the patched ``rtl/`` against run 16's copy shows nothing), so run
16's layout of the drop stands. Every record's flags in ``qualifier_codeword`` are as before;
lane 5 re-enters the dropout state near the end of the run at edge 14,380 instead of 14,813,
so the case has one ``LANE_STATUS`` read fewer (312).

``signoff run signoff/ambriza_raw_dropout.toml --only lock,design,bench,coverage,mutants -j 2``
on a copy (``--only`` and ``--release`` don't combine):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 197 s
           note: lines: 97.8% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 956 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Mutants
     - Run 16 (release)
     - Run 19
   * - By the twelve own runs
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - With the extra runs
     - 30 of 30 (run 17)
     - 30 of 30, 20 of 20 in control

Four faults are still caught only by extra runs: ``write_count_q`` bit 23 (needs more than
2^23 records), the bit feeder's ``wanted`` (``late_overrun``), ``head_length_weighted[3]``
(needs a 1,036-bit codeword, which would empty the mark window that the qualifier runs rely
on) and ``step_sum`` bit 16 (needs every tap held). A release run of the drop was not made
with this patch, and gate-level simulation of the new case was not run. The design review's
claim that each of its fixes changes a record of ``qualifier_codeword`` was not checked again.
