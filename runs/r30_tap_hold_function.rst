Run 30: release 1.2's TAP_HOLD change on the RTL of both revisions
==================================================================

Release 1.2 makes ``TAP_HOLD`` reset to 0x04 (*Ambriza-RAW specification*, section
"Metal-only change"). The change is ``eco/tap_hold.patch`` on the base's sources and
``eco/dropout_tap_hold.patch`` on the drop's patched copy. Besides the reset value in the RTL
and the model, the patches give the bench's register table the new value and add the model
case ``tap_hold_reset``, in which the lanes run with every setting written except
``TAP_HOLD`` and every setting left at its reset value is read back at fabric cycle 1. The
bench holds twelve runs at most and has them, so ``tap_hold_reset`` is an extra run: it counts
for coverage and mutants, and the ``ahb`` run, which reads every register's reset value, is the
run that a release and the gate-level simulations count.

Release 1.1's RTL fails
-----------------------

The patched bench and cases were run on the RTL without the patch, built with Verilator
(``--binary --timing``) from the project's root, as sign-off builds its bench. Base:

.. code-block:: text

   +test=ahb
   BENCH FAIL 810.000 ns: after reset: register 0x034 reads 0x00000006, reset value is 0x00000004
   BENCH FAIL 9100.000 ns: after the fabric reset: register 0x034 reads 0x00000006, reset value is 0x00000004
   BENCH FAIL 10790.000 ns: after the fabric reset: register 0x034 reads 0x00000006, reset value is 0x00000004
   run ahb ended with 3 failures

   +test=tap_hold_reset
   BENCH FAIL 2040.000 ns: fabric cycle 1: read 0x034 gave 0x00000006, expected 0x00000004 under mask 0xffffffff
   BENCH FAIL 117170.000 ns: lane 1 record 0: got 0x20006050, expected 0x2000404e under mask 0xffffffff, at 38805.0 ns
   BENCH FAIL 117170.000 ns: lane 2 record 2: got 0x41000035, expected 0x41000036 under mask 0xffffffff, at 53495.0 ns
   BENCH FAIL 117170.000 ns: lane 3 record 6: got 0x63000037, expected 0x6300003b under mask 0xffffffff, at 82915.0 ns
   BENCH FAIL 117170.000 ns: lane 4 record 4: got 0x82000039, expected 0x8200003a under mask 0xffffffff, at 68225.0 ns
   BENCH FAIL 117170.000 ns: lane 5 record 0: got 0xa0000043, expected 0xa0000042 under mask 0xffffffff, at 38965.0 ns
   records: 60 expected, 60 received, 0 lost, WRITE_COUNT 60
   run tap_hold_reset ended with 6 failures

The drop's RTL without the change fails the same lines, at other times in the ``ahb`` run.
Both runs end in BENCH PASS on the patched copies of both revisions. In the model 25 of the
case's 60 records differ between the two reset values. The bench's channel has the g1 that
``TAP_INIT`` starts from, so the records differ by a few counts of energy or errors; the case
shows the reset value reaching the lanes, not the loss of lock of review case S6.

Every other case comes out of the patched models byte for byte as the revisions' own models
write it (92 files of the base, 142 of the drop), which ``make metal-source`` and
``make dropout-metal-source`` check with ``diff``.

Function checks
---------------

.. code-block:: text

   make metal-function
   PASS  bench        16 of 16 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 175 s      (99.08% lines, 99.18% branches)
   PASS  mutants      2 of 2 items passed, 652 s      (30 of 30, control 20 of 20)

   make dropout-metal-function
   PASS  bench        16 of 16 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 170 s      (99.16% lines, 99.25% branches)
   PASS  mutants      2 of 2 items passed, 726 s      (30 of 30, control 20 of 20)

With the bench's own twelve runs alone, the mutants caught are 90.0% on the base and 86.7% on
the drop, against a release bar of 85%.

Not run here: gate-level simulation, equivalence and every layout check, which need the
release 1.2 databases.
