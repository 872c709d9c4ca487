Run 17: a directed case on the dropout threshold, function checks only
=======================================================================

Run 14's ``make dropout-function`` left one mutant alive in the drop's logic:

.. code-block:: text

   survivor 2 (all): ../build/dropout/src/rtl/lane_dropout.sv:82:
   g_lane[5].u_lane.u_sample.u_dropout.expected[12] stuck at 1 in
   '16'(expected_ones) + 16'(expected[12])', in the logic of
   g_lane[5].u_lane.u_sample.u_dropout.sum_yh_started

The fault adds 1 to B whenever a block restarts on a non-negative expected sample. Only
measured blocks use B, and the threshold ``L B`` then grows by L, so the decision changes
only when ``L B <= 16 A < L (B + 1)``. At ENTER 8 that means ``B = 2 A`` exactly. The
workload's measured blocks read 16 A / B of 13.9 or more, and in the dropout cases no block
that close changed a record.

The new run ``qualifier_threshold`` puts such a block in every lane. The case has six
codewords (seed 31), the reset levels and ``ERROR_LIMIT`` 255, and each lane fades over
48 bits of codeword 2 from its own bit (140, 176, 312, 208, 224 and 240). The generator
bisects each lane's remaining signal in 16 steps to the smallest fraction at which
codeword 2's record still has no bit 20. It then runs the model once more with the block
decisions kept and fails unless that codeword, with bits 22 and 20 of its record clear, holds a
measured block that starts on a non-negative expected sample and meets
``L B <= 16 A < L (B + 1)``. With the fault, that block is low, so bit 20 is set in the
record. The lane model now keeps each block's first expected sample and its state with the
decisions. That changes no output, and every other case comes out byte for byte as before.
The run is listed in ``signoff/ambriza_raw_dropout.toml`` with the other runs that only
coverage and mutants take, because the bench already has its twelve runs. The RTL part of
``eco/dropout.patch`` is unchanged.

.. code-block:: text

   qualifier_threshold: lane 0 depth 0.4979 edge 6517 A 315 B 630, lane 1 depth 0.4761
   edge 6534 A 456 B 912, lane 2 depth 0.4759 edge 6699 A 235 B 470, lane 3 depth 0.4846
   edge 6601 A 322 B 644, lane 4 depth 0.4856 edge 6600 A 333 B 666, lane 5 depth 0.4958
   edge 6616 A 250 B 500

With ``THRESHOLD_STEPS`` cut to 4, the generator stops as it should:

.. code-block:: text

   system_model.FragileCase: qualifier_threshold: lane 1 has no measured block on its
   threshold at depth 0.500000

The function checks ran as ``make dropout-function`` does, but with ``-j 2``, on a copy of
the repository (``signoff run signoff/ambriza_raw_dropout.toml --only
lock,design,bench,coverage,mutants -j 2``). Lock had nothing to compare in that copy and
reported N/A, and design, bench, coverage and mutants passed. The draw is the same as run
14's, and mutant 2 is now caught (the mutant check took 952 s):

.. code-block:: text

   2,all,caught,ambriza_raw_tb.test=qualifier_threshold,"../build/dropout/src/rtl/
   lane_dropout.sv:82: g_lane[5].u_lane.u_sample.u_dropout.expected[12] stuck at 1 ..."

.. list-table::
   :header-rows: 1

   * - make dropout-function
     - Run 14 (b385fc0)
     - Run 17
   * - Bench items
     - 16 of 16
     - 16 of 16
   * - Coverage, lines / branches
     - 99.2% / 99.2%
     - 99.2% / 99.2% (97.8% / 97.7% by the twelve runs alone)
   * - Mutants, all
     - 29 of 30
     - 30 of 30 (25 of 30 by the twelve runs alone)
   * - Mutants, control
     - 20 of 20
     - 20 of 20
   * - Runs that only coverage and mutants take
     - 4
     - 5

The bisection adds about 35 s to ``make dropout-source``, which took 3.0 min before the
case and 3.7 to 4.0 min with it on this machine, beside two layout flows.

The same fault was also put in by hand, in lane 5 alone, in a scratch copy of the patched
RTL. A Verilator build of the bench with the kit's SRAM models and plain models of the
three kit cells that the RTL instantiates (``sg13g2_slgcp_1``, ``sg13g2_and2_1``,
``sg13g2_mux2_1``) ran ``+test=qualifier_threshold`` on both copies. The unchanged RTL
printed ``BENCH PASS``, and the mutant failed on lane 5's record of codeword 2:

.. code-block:: text

   BENCH FAIL 82450.000 ns: lane 5 record 2: got 0xa1116069, expected 0xa1016069 under
   mask 0xffffffff, at 53575.0 ns

Gate-level simulation, equivalence and the layout checks were not run. The case rests on
an ADC rounding edge at the depth that the bisection finds, so a change to the channel or
the model can move it. The generator then searches again, and it fails if no lane block
meets the threshold.
