Run 36: the mends of four design faults on the RTL of both revisions
======================================================================

Four faults of both revisions were mended in the RTL (*Ambriza-RAW specification*, sections
"Start queue", "Read side", "Statistics", "Sample reset alone" and "Fabric reset alone"), and
each got a check in an existing run of the bench, so that the bench keeps its twelve runs. The
bench was first run with the new checks on the RTL before the mends (commit `0fd568b`, which
already holds `TAP_HOLD`'s reset of 0x04), then on the mended RTL.

Before the mends
----------------

Base bench (``signoff run --only lock,design,bench``), five runs failing, each on its new
check; the drop's bench failed the same five (``qualifier_sample_reset`` and
``qualifier_fabric_reset`` are its names of the two reset runs):

.. code-block:: text

   fail run/test=sample_reset: %Error: register_file.sv:447: Assertion failed in
        ambriza_raw_tb.dut.u_registers.valid_cycles_held: 'assert' failed.
   fail run/test=fabric_reset: BENCH FAIL 57380.000 ns: fabric cycle 5531: read 0x074 gave
        0x00000001, expected 0x00000000 under mask 0xffffffff
   fail run/test=enable_midstream: BENCH FAIL 299020.000 ns: lane 0 record 23 arrived at
        fabric cycle 22443, outside 20234 to 21301
   fail run/test=write_pauses: BENCH FAIL 172030.000 ns: fabric cycle 17000: read 0x06c gave
        0x0000003f, expected 0x00000000 under mask 0x00000320
   fail run/test=ahb: BENCH FAIL 13030.000 ns: after the fabric reset: register 0x078 reads
        0x000001b2, reset value is 0x00000000

More lines of the same runs:

.. code-block:: text

   enable_midstream   lane 0: 29 of 35 records arrived
                      end of the run: read 0x080 gave 0x00000100, expected 0x00000000
   sample_reset       (error limit raised) counts_held fails for all six lanes at 48.5 us,
                      result_held for lanes 2, 4 and 5 at 119.4 us and 170.7 us
   write_pauses       lane 0 record 13: got 0x06c2219e, expected 0x06c00012
                      end of the run: read 0x080 gave 0x00000000, expected 0x00000001
   fabric_reset       fabric cycle 5531: read 0x078 gave 0x0000059f, expected 0x00000000

Three of lane 0's six enable pulses stopped its records for good on the old RTL; the pulses
across lane 3's results did not fail there, and stay in the run as checks of the result side.
In ``sample_reset`` the records themselves met the rule in RTL simulation, which clears every
register at one instant, so the assertions are what fails: they hold the result's data still
while the synchronized request is high, and a count still while the register file takes it as
frozen.

After the mends
---------------

The model needed one change beyond the rule of the feeder: an overrun found during a pause may
be seen by the feeder from the first cycle at which its distance was uncertain, so the record's
arrival window opens there (the first merge had lane 0's record in ``write_pauses`` 12 fabric
cycles before its window).

.. list-table::
   :header-rows: 1

   * - Check (``-j 4``)
     - Base
     - Final drop
   * - Bench
     - 16 of 16 items
     - 16 of 16 items
   * - Coverage, lines / branches (own bench alone), mends' tests only
     - 97.6% / 97.6%
     - 97.9% / 97.8%
   * - Mutants by the own bench alone, all / control, mends' tests only (release bars 85% / 70%)
     - 25 of 30 (83.3%) / 18 of 20
     - 24 of 30 (80.0%) / 19 of 20
   * - Coverage, lines / branches (own bench alone), with the survivors' tests
     - 99.1% / 99.2%
     - 99.2% / 99.3%
   * - Mutants by the own bench alone, all / control, with the survivors' tests
     - 28 of 30 (93.3%) / 19 of 20
     - 27 of 30 (90.0%) / 19 of 20
   * - Mutants with the extra bench
     - 29 of 30
     - 29 of 30

The new draw put survivors on code that the mends touched or moved. Four got tests in the own
bench's runs (the bench keeps its twelve runs, 5.2 s of simulation on the base and 6.7 s on the
drop):

- ``lane_stats.sv`` ``run`` stuck at 1 in ``count_now``: ``enable_midstream`` opens a statistics
  window and stops lanes 1, 2, 4 and 5 by their enable bits as they grade, and checks their
  SKIPPED and UNGRADED counts exactly (the mutant counts one more slot as ungraded as the lane
  stops). The model closes a codeword stopped by its enable bit as not verified.
- ``lane_bit_feeder.sv`` ``active_q & ~fetched_all_q`` stuck at 1 in ``wanted``:
  ``write_pauses`` pauses ``smp_valid`` for 1,516 cycles while the lanes read a codeword's last
  word, until the next words lie about 251 words behind the writer; the codeword must still be
  complete, where the mutant reads on and reports an overrun.
- ``lane_aligner.sv`` ``fetch_ok_now & (count > error_limit)`` stuck at 0 in ``stop_now``:
  ``partial_word`` fades every lane in mid-codeword so that the error count passes
  ``ERROR_LIMIT``, and the record must show the early stop (not verified, count 34).
- the timing loop's step sum bit 16 stuck at 0 (caught before only by the extra run
  ``step_clamp``): ``partial_word`` restarts the lanes with ``step_clamp``'s settings and an
  integral shift of 4, so the sum goes below zero while the proportional term keeps the step in
  range.

Two survivors stay, and no run can catch them: in ``lane_aligner.sv`` ``take && match_hit``
stuck at 1 in the load of ``tag_q``, and ``accept_hit`` stuck at 1 in the load of ``length``.
Both values come from the start queue, which changes them only on its next hit; that needs a
new match request, which the aligner raises only once its codeword's result has taken the tag
and its lock window no longer needs the length. A fabric reset clears the start queue's copy a
few sample cycles before the lane sees ``alive`` fall, and whatever the lane forms in those
cycles is dropped with the reset.

Not run: the gate-level simulations and the crossings check, which need the layout (run 37).
