=========================
Ambriza-RAW specification
=========================

Ambriza-RAW is the read-after-write verify slice of a linear tape drive
controller. The read head trails the write head, so every codeword comes back
from the tape a few thousand bit times after it was written. For each of its
six lanes the block interpolates the ADC samples to the bit instants, predicts
each sample from the bits that were written, and grades every codeword by the
residual between the two. Grade records go to the drive's rewrite controller
and into a log that firmware reads over AHB-Lite.

The block is one flat level, ``ambriza_raw``, in IHP SG13G2. It runs at
144 MHz on the sample clock and 100 MHz on the fabric clock, and it sits as a
4:1 strip between the write formatter (north) and the head front end (south).

This document derives from *Ambriza-RAW: statement of work*. The review
findings that shaped it are kept in *Ambriza-RAW design review*, and what is
seen at the ports and registers is specified in *Ambriza-RAW interface*.
Where the design has changed since its first plan, the section "Changes from
the first plan" says so.

Lane count
==========

The parameter ``LANES`` is 6. *Ambriza-RAW: statement of work* (section
"Function") plans eight lanes, accepts six to eight once trial synthesis gives
the area, and puts the slice at about 30,000 cells as an estimate. The plan's
original estimate split that into 3,600 cells and 875 flops a lane and
1,800 cells and 350 flops of shared logic, 30,600 cells and 7,350 flops at
eight lanes (about 0.70 mm^2). The first synthesis at eight lanes (run 1) gave
124,332 cells, about 7,000 of them buffers, with 12,226 flops and 1.60 mm^2 of
logic. Every permitted count therefore lies far above the estimate, and we
took the smallest. No function was cut and no logic was added to reach a size,
and a lane is the same at every count.

The planned size is therefore corrected to the first synthesis at six lanes,
about 75,000 synthesized cells and about 86,000 placed (that synthesis's exact
count is not kept in the run records). Run 9 measures the following.

==================================================  ==============================
Figure                                              Run 9
==================================================  ==============================
Synthesized cells                                   75,175
Synthesized cells without buffers and ties          71,212
Flops                                               8,778
Placed, without fill and antenna cells              86,011 (86,004 standard cells
                                                    and the seven SRAMs)
==================================================  ==============================

The specification's limits set the cell count at 60,000, twice the statement
of work's estimate. Sign-off's size check allows a synthesized netlist of
1.5 times that, 90,000 cells with buffers and ties aside, and run 9's 71,212
passes it. Note that the synthesized and the placed counts both lie above
60,000 itself, which no check judges. The placed count is higher than the
synthesized one mainly because of the clock trees (3,508 buffers and
438 inverters) and the buffers of timing repair (9,151), as run 9's final
report counts them.

Buses, buffer macros, scan chains and throughput follow the lane count.
Throughput is one sample per lane per sample-clock cycle, 0.864 GS/s for the
slice. A slice now verifies six write channels, so the head's 32 channels need
six slices instead of four.

Size by unit
------------

The table compares every unit with the original estimate. ``make size-table``
printed it from run 9's synthesized netlist, which Yosys wrote hierarchically,
so every module keeps its name. Cells leave out the SRAMs, and the buffers
and ties, which are counted apart as in sign-off's size check. Per-lane
figures are the mean of the six lanes, which hold 11,889 to 11,940 cells each
with buffers and ties.

====================================  ==============  ==============  =========  =============  =====
Unit (per lane unless stated)         Estimate cells  Estimate flops  Cells      Buffers, ties  Flops
====================================  ==============  ==============  =========  =============  =====
Interpolator and coefficients         1,100           140             1,472      59             70
Timing loop                           450             80              1,796      116            95
Expected sample and LMS               600             140             2,614      206            183
Alignment                             450             110             963        37             110
Buffer sides, start queue, crossings  400             210             2,988      151            666
Grader and collection stage           450             115             884        27             61
Lane configuration                    150             80              126        1              94
Slot statistics                       none            none            465        10             82
Lane total                            3,600           875             11,308     607            1,361
Shared                                1,800           350             3,362      321            612
Total at 6 lanes                      23,400          5,600           71,212     3,963          8,778
Total at 8 lanes                      30,600          7,350           not built
====================================  ==============  ==============  =========  =============  =====

Each cell counts with the unit of the RTL module that holds it. A clock gate
counts with the logic it clocks, and the lane's synchronizers count with the
buffer sides.

====================================  ==================================================
Unit                                  RTL modules
====================================  ==================================================
Interpolator and coefficients         ``lane_interpolator``, ``lane_coefficients``
Timing loop                           ``lane_timing_loop``
Expected sample and LMS               ``lane_expected`` and the taps' clock gate
Alignment                             ``lane_sync_detector``, ``lane_aligner``
Buffer sides, start queue, crossings  ``lane_writer``, ``lane_bit_feeder``,
                                      ``start_queue`` with its clock gates,
                                      ``lane_buffer_ram`` (its ties, not the macro),
                                      every ``sync_bits`` inside ``lane``
Grader and collection stage           ``lane_grader``, ``collection_stage`` and the
                                      grader's clock gate
Lane configuration                    ``lane_settings``, the settings and datapath
                                      clock gates, and the cells placed directly in
                                      ``lane_sample`` and ``lane`` (run registers and
                                      the bit window)
Slot statistics                       ``lane_stats`` with its ``stats_carry`` blocks
Shared                                ``wb_distributor``, ``log_controller``,
                                      ``log_ram``, ``register_file``, ``ahb_slave``,
                                      ``sample_cycle_counter``, ``stats_window``,
                                      ``reset_sync``, ``scan_out_gate`` and the
                                      top level's own
                                      synchronizers, timestamp and alive registers
====================================  ==================================================

The estimate was lowest for the arithmetic and the start queue. The expected
sample and LMS unit forms two expected samples every cycle and updates five
16-bit taps with saturation, 2,614 cells against 600. The timing loop holds
the 11 by 8 bit gradient product and the 20-bit loop filter, 1,796 against
450. The start queue keeps 10 entries with a 15-bit time stamp each and
compares their ages for matching and expiry, which puts 666 flops in the
buffer unit against 210. The statistics counters came with the throughput
figure and have no estimate.

Function
========

Each lane takes one 6-bit ADC sample per sample-clock cycle. The ADC runs
about 3% faster than the bit rate (144 MHz against 139.8 Mb/s), so a
numerically controlled oscillator (NCO) steers a four-tap interpolator and
drops one output slot in about every 34 cycles. Every output slot that is not
dropped stands for exactly one written bit.

The written bits of a lane are kept in its buffer macro across the head gap.
A five-tap partial-response target turns them into an expected sample for
every slot, and the residual ``e`` is the interpolated sample minus the
expected one. The residual drives two loops. A data-aided timing loop steers
the NCO, and an LMS loop adapts the target's taps.

An alignment unit finds the sync mark at the start of each codeword in the
interpolated samples and asks the fabric side which written codeword it
belongs to. Every sync mark looks alike, so the codeword is chosen by its age
in time, not by its order. The grader then sums ``e`` squared and counts large
residuals over the codeword. Every codeword start that the write formatter
sends to an enabled lane yields exactly one grade record, in order, whether
or not it could be graded.

Lane pipeline
=============

The sample side of a lane is a pipeline in the sample domain that accepts a
sample every cycle. The table names the work of each stage. Stages 6 and 7
close the timing loop back to stage 1.

======  =====================================  ================
Stage   Work                                   Loop
======  =====================================  ================
0       sample window ``w0..w3``               timing
1       scaled sum of the four products        timing
2       interpolated ``y``, expected samples   timing, LMS
3       residual ``e``, slope ``d``, slicer,   timing, LMS
        grade decision
4       LMS tap update, timing gradient,       timing, LMS
        grader
5       loop filter, NCO step                  timing
6       NCO phase ``mu`` and drop flag         timing
7       coefficient register ``c``             timing
======  =====================================  ================

The timing loop closes in 8 cycles, from the sample window to the
coefficients that the next interpolation uses. The LMS loop closes in
2 cycles, from ``e`` to the expected sample that uses the new taps. No stage
may be added to either loop.

Fixed-point formats
-------------------

All values are two's complement unless the table says unsigned. ``LSB`` is
one ADC step.

==========================  =====  ========  ===========================
Value                       Bits   Signed    Unit
==========================  =====  ========  ===========================
``w0..w3``                  6      yes       LSB
``c0..c3``                  8      yes       1/64
``s``, ``y``                10     yes       LSB/4
``tap0..tap4``              16     yes       LSB/256
``tint_j``                  10     yes       LSB/4 (``tap_j[15:6]``)
``yh``, ``yhn``, ``yhp``    13     yes       LSB/4
``e``                       11     yes       LSB/4
``d``                       8      yes       LSB
``tg``                      19     yes       LSB^2/4
``integ``                   20     yes       2^-16 sample
``step``                    13     no        2^-16 sample
``acc``                     16     no        2^-16 sample
``mu``                      5      no        1/32 sample
energy accumulator          20     no        LSB^2/16
error count                 8      no        residuals
==========================  =====  ========  ===========================

Arithmetic of each stage
------------------------

We write ``>>>`` for an arithmetic shift right (rounding toward minus
infinity) and ``satN(v)`` for ``v`` clamped to the N-bit signed range.
``rshift(v, s)`` rounds half up, ``(v + 2^(s-1)) >>> s`` for s > 0 and ``v``
for s = 0. ``a(b)`` is +1 when written bit ``b`` is 1 and -1 when it is 0.
Every register updates on the rising edge of ``clk_sample`` and takes the
values from before the edge, and the names below ending in ``_q`` are
registers.

A sample is taken when ``smp_valid`` is high and the lane runs (``take``).
Stages 6 and 7 advance only when stage 0 holds a taken sample
(``adv = s0_v_q``).

Stage 0
  ``s0_v_q <= take``. When ``take`` is high the window shifts,
  ``w3 <= w2``, ``w2 <= w1``, ``w1 <= w0``, ``w0 <= x``.

Stage 1
  ``s_q <= (w0*c0 + w1*c1 + w2*c2 + w3*c3) >>> 4``. The slot is valid
  (``p_v_q <= adv & ~cskip_q``) unless the NCO drops it
  (``k_skip_q <= adv & cskip_q``). With 6-bit samples and the coefficients
  below, ``|s|`` never exceeds 160, so no saturation is needed and none is
  built.

Stage 2
  ``y_q <= s_q`` and ``y_v_q <= p_v_q``, and a dropped slot's flag moves
  along beside ``y_q``. For the slot whose sum is in ``s_q``, standing for
  codeword bit ``i``, the expected samples are computed with the taps as they
  are in that cycle, ``yh_q <= sum_j tint_j * a(bit[i+2-j])`` and
  ``yhn_q <= sum_j tint_j * a(bit[i+3-j])`` for j = 0 to 4. When ``y_v_q`` is
  high, ``yhp_q <= yh_q``, so that ``yhp`` holds the expected sample of the
  previous valid slot. The five bits used for ``yh_q`` travel with the slot
  to stage 4.

Stage 3
  ``e_q <= sat11(y_q - yh_q)``, ``d_q <= sat8((yhp_q - yhn_q) >>> 2)`` and
  ``g3_q`` is set when the slot is graded (see "Grading region").

Stage 4
  When ``g3_q`` is high, every tap whose ``TAP_HOLD`` bit is 0 updates,
  ``tap_j <= sat16(tap_j + rshift((a(bit[i+2-j]) * e_q) << 6, lms_shift))``,
  with the bits that travelled with the slot of ``e_q``. The timing gradient
  is ``tg_q <= e_q * d_q`` when ``g3_q`` is high and 0 otherwise, with
  ``tg_v_q <= g3_q``. The grader adds ``e_q * e_q`` to its energy
  accumulator, saturating at 2^20 - 1, and adds one to its error count,
  saturating at 255, when ``|e_q|`` exceeds ``ERROR_THRESHOLD``.

Stage 5
  When ``tg_v_q`` is high,
  ``integ_q <= sat20(integ_q + rshift(tg_q, ki_shift))`` and
  ``step_q <= clamp(nco_step + integ_new + (tg_q >>> kp_shift), 0, 8191)``,
  where ``integ_new`` is the value just computed for ``integ_q``. Otherwise
  both hold.

Stages 6 and 7
  When ``adv`` is high, ``c_q <= TABLE[mu_q]`` and ``cskip_q <= skip_q``. If
  ``pend_q`` is set, ``skip_q <= 1`` and ``pend_q <= 0``, and ``mu`` and
  ``acc`` hold. Otherwise ``skip_q <= 0``, ``mu_q <= acc_q[15:11]``, and
  ``s = acc_q + step_q`` (17 bits) gives ``acc_q <= s[15:0]`` and
  ``pend_q <= s[16]``.

The gradient keeps the sign written above, since with the opposite sign the
reference model never locks. The LMS update and the integrator round half up
because a plain floor leaves a standing bias, with which the integrator runs
away and the taps drift. The proportional term keeps the floor. The energy
has no shift before it is summed, so that a clean codeword reads about 40 in
the record's energy field rather than 2 to 4.

``LOOP_GAINS`` resets to 0x0A80 (``kp_shift`` 0, ``ki_shift`` 8,
``lms_shift`` 10), and ``TAP_HOLD`` resets to 0x04, which holds only the
centre tap g2. With a ``kp_shift`` of 6 the loop locks slowly and its
integrator hunts.

The NCO step is the phase advance per sample in units of 2^-16 sample. The
reset value of ``NCO_STEP``, 1966, is 0.030 of a sample, so the accumulator
carries once in about 33 advances and one slot in about 34 is dropped. That
matches an ADC 3% faster than the bit rate.

Start and stop
--------------

The lane's settings registers take the register file's values at every
sample edge while the lane's synchronized enable is low, and hold them while
it is high. The lane starts one cycle after the synchronized enable rises. At
that edge every datapath register takes its start value, ``step`` loads the
captured ``NCO_STEP``, and every tap loads its ``TAP_INIT`` value shifted
left by 6, read straight from the register file rather than from a captured
copy. Samples are taken from the next edge on.

When the synchronized enable falls, the lane stops. Its datapath clock runs
for two more edges, the second of which clears every datapath register to its
start value, and then stays off until the next start. The start values are 0
for the window, ``s``, ``y``, the expected samples, ``e``, ``d``, ``acc``,
``pend``, ``mu``, ``skip`` and ``integ``, ``TABLE[0]`` for ``c_q``, -1 for
every ``a`` in the bit window, a cleared grader and an unlocked aligner that
holds no codeword. A stopped lane still closes its match and result
handshakes, and it asks for no match until they have closed (section "Start
queue"). The taps keep their values until the next start loads them again.

Interpolation coefficients
--------------------------

``TABLE[m]`` for m = 0 to 31 holds the cubic Lagrange coefficients at
``mu = m/32`` for window nodes ``w3`` at t = -1, ``w2`` at t = 0, ``w1`` at
t = 1 and ``w0`` at t = 2, each rounded from 64 times its value to an 8-bit
signed integer. ``c_k`` multiplies ``w_k``.

* ``L3 = -mu (mu - 1) (mu - 2) / 6``
* ``L2 = (mu + 1) (mu - 1) (mu - 2) / 2``
* ``L1 = -(mu + 1) mu (mu - 2) / 2``
* ``L0 = (mu + 1) mu (mu - 1) / 6``

The interpolated point therefore lies between ``w2`` and ``w1``. At m = 8 and
m = 24 all four products fall exactly on a half. Those round away from zero,
so that ``TABLE[32 - m]`` is ``TABLE[m]`` reversed. Each coefficient is
rounded on its own, so rows 3, 14, 18 and 29 sum to 63, rows 12 and 20 to 65,
and the others to 64. The table lists ``(c0, c1, c2, c3)``.

====  ==================  ====  ==================  ====  ==================  ====  ==================
m     c                   m     c                   m     c                   m     c
====  ==================  ====  ==================  ====  ==================  ====  ==================
0     0, 0, 64, 0         8     -3, 18, 53, -4      16    -4, 36, 36, -4      24    -4, 53, 18, -3
1     0, 2, 63, -1        9     -3, 20, 51, -4      17    -4, 38, 34, -4      25    -3, 54, 15, -2
2     -1, 4, 62, -1       10    -3, 22, 49, -4      18    -4, 40, 31, -4      26    -3, 56, 13, -2
3     -1, 6, 60, -2       11    -3, 24, 47, -4      19    -4, 43, 29, -4      27    -3, 58, 11, -2
4     -1, 8, 59, -2       12    -3, 27, 45, -4      20    -4, 45, 27, -3      28    -2, 59, 8, -1
5     -2, 11, 58, -3      13    -4, 29, 43, -4      21    -4, 47, 24, -3      29    -2, 60, 6, -1
6     -2, 13, 56, -3      14    -4, 31, 40, -4      22    -4, 49, 22, -3      30    -1, 62, 4, -1
7     -2, 15, 54, -3      15    -4, 34, 38, -4      23    -4, 51, 20, -3      31    -1, 63, 2, 0
====  ==================  ====  ==================  ====  ==================  ====  ==================

Sync detection and alignment
============================

The first 24 bits of every codeword are its sync mark. For every valid slot
the slicer shifts the sign of ``y`` into a 24-bit register,
``sl_q <= {sl_q[22:0], y_q >= 0}``, and one cycle later the detector fires
when ``sl_q`` differs from ``SYNC_PATTERN`` in at most ``SYNC_MISMATCH``
bits. A detection marks that slot as codeword bit 23, and each later valid
slot is the next bit. Dropped slots are not counted. ``SYNC_PATTERN`` holds
the noise-free slices of the mark, bit 23 for codeword bit 0. They can differ
from the written bits where the target's intersymbol interference flips a
sign. The cases' mark, 111100110011110000110000, slices to itself, so they
set ``SYNC_PATTERN`` to 0xF33C30.

A detection raises a match request to the fabric side at the next edge when
the aligner is idle, that is, when it holds no hit, has no request
outstanding and the previous handshake has fully closed. A result formed at
the same edge does not make the aligner idle for that detection. Detections
at any other time are ignored. The fabric side answers with ``hit``, a 4-bit
tag, the codeword's start bit address and its length in bits.

Matching by age
---------------

Each start in the fabric side's queue carries the low 15 bits of the fabric
timestamp at which the writer took its transfer. Its age is the present time
minus that stamp, modulo 2^15 fabric cycles. On a request the fabric side
takes the oldest queued start whose age is within ``GAP_TOLERANCE`` of
``HEAD_GAP``, marks the queued starts older than it as not verified, and
answers a hit with that entry. With no such start it answers a miss.

``HEAD_GAP`` is the head gap in fabric cycles plus the constant latency from
the sync mark passing the read head to the fabric side seeing the request
(detection, pipeline and request synchronizer, a few cycles).
``GAP_TOLERANCE`` covers tape speed variation and the synchronizers' cycle of
uncertainty. The formatter must hand each transfer over at a fixed delay after
its bits go to the head, so that time at the write side stands for tape
position.

For example, with the head gap at 4,096 bits the read head sees a sync mark
29.3 us after it was written, so ``HEAD_GAP`` is about 2,930 fabric cycles
plus the latency. If a lane is enabled in the middle of a stream, the first
sync mark it detects belongs to a codeword written 29.3 us earlier, and the
queued start with that age is chosen even though several newer starts are
waiting behind it.

Grading region
--------------

After a hit the lane grades codeword bits 64 to ``len - 4`` inclusive. The
end leaves room for ``yhn`` of the last slot, which needs bit ``i + 3``. The
start leaves time for the answer and the first buffer reads.

The bit window holds ``a(bit)`` for bits ``i - 2`` to ``i + 3`` of the slot
``i`` whose sum is in ``s_q``. It starts with every ``a`` at -1 and shifts
when a valid slot enters stage 1, taking in bit ``index + 3`` of the entering
slot. That bit comes from the lane buffer at bit address
``(start + index + 3) mod 8192`` when a hit is held, the answer came in time
and ``61 <= index + 3 <= len - 1``. Otherwise it is 0 (``a`` = -1), and
nothing computed from it is graded. The first bit fetched is therefore
``start + 61``, which ``yhp`` of slot 64 needs through tap g4.

A hit is in time when the bit feeder holds the first word and the word behind
it as slot 58, the one that takes in bit 61, enters stage 1. With the words
already written, the feeder needs 8 cycles for its two reads, so a hit is in
time when slot 58 enters stage 1 at least 8 cycles after the edge at which the
answer was taken. The cases answer by about slot 40, so the records do not
depend on a few cycles of latency. A late hit grades nothing, and its result
comes at the usual time with count 0, energy 0 and ``complete`` = 0.

A slot is graded (``g3_q``) when it is valid, a hit is held and was in time,
grading has not stopped, and its index lies in the region. Grading stops early
in any cycle in which the error count exceeds ``ERROR_LIMIT``. The slot
already in ``g3_q`` is still counted and nothing after it. An early stop gives
``complete`` = 0 and drops lock. A count above ``ERROR_LIMIT`` gives
``complete`` = 0 also when the last graded slot takes it there, with nothing
left to stop. Grading also stops with ``complete`` = 0 when the feeder runs
dry (a bit is needed before its word is read) or reports an overrun.

The region ends when slot ``len - 4`` is in ``y_q``. The result is formed at
the first edge after the region has ended or grading has stopped at which no
slot is in stage 4 as graded (``g3_q`` is 0) and none is being graded, so the
last graded slot is always counted. It takes the count and bits 19 to 8 of
the energy accumulator. ``complete`` is 1 when the hit was in time, grading
did not stop early and there was no overrun. Count and energy clear at that
edge, the result request rises, and the aligner is idle again. Every hit is
answered by exactly one result unless a reset of either domain comes first,
also a hit that a stopped lane can no longer grade (section "Start queue").

Lock status
-----------

Matching does not depend on lock, which is a status for firmware. A lane is
locked once a result with ``complete`` = 1 is formed. It unlocks at every
result with ``complete`` = 0 (an early stop, an overrun, a late hit or a dry
feeder), when no detection fires by the slot of index
``len - 1 + SYNC_WINDOW``, counted from the previous codeword's detection, on
a miss, and on a reset or disable.

Statistics
----------

Each lane counts at the edge at which a slot leaves ``y_q``, so the grade
decision of stage 3 is known. Every valid or dropped slot counts as taken, a
dropped one as skipped, a graded one as graded, and the rest as ungraded, so
the four always add up. A stopped lane counts nothing. A shared counter
counts the cycles with ``smp_valid`` high at the same pipeline depth. The
counts are 20 bits wide and have no reset. Until the first window after
power-up they hold no defined value, and the register file returns 0 for
them.

The register file keeps the window's phase (``stats_phase_q``), a 3-bit Gray
count that moves one step at each write that opens or closes the window and
is odd while the window is open. So each write changes one bit, and the
phase crosses through an ordinary synchronizer. One block on the sample side
(``stats_window``) follows it. It steps its own copy of the phase one step a
cycle until the two match, so it passes through every phase in turn, even
when a window was closed and opened again before it could see the gap.
Stepping into an open phase clears the counts, which then count while the
phase holds, and stepping into a closed phase freezes them. The lanes and the
valid-cycle counter take these controls one edge later, at the same depth.

The block reports the phase that it has reached, with a frozen flag, back to
the fabric side, two edges after each step, so that the report shows a
closed phase only once the last count has changed. The register file
believes the flag only while its own phase is closed and equal to the phase
reported. A flag left over from an earlier window carries an earlier phase,
so it is never believed, however soon a window is closed and opened again.
For example, a window closed at fabric edge N and opened again at N + 1 moves
the phase from 1 to 2 to 3 (in count order). The sample side may still
report 1 with the flag low, or 2 with it high, for a few cycles, and the
counts then clear and start again, but the register file waits for a report
of 4, its next closed phase, which comes only after it has closed the new
window. To reach the same phase again, the fabric side would have to move
eight steps ahead of the report, one write a cycle, within the round trip of
about five fabric cycles.

A sample reset clears the flag and the block's copy of the phase. For the
first three edges after the reset the block takes the synchronized phase as it
comes, one step short of it when it is open, and acts on nothing. A window
open across the reset therefore clears and counts from the release, and one
that closed before or during the reset is never frozen and reads 0 until the
next window closes. The counts stay as they were for at least four edges
after the release, so the fabric side, which may still see the flag for two
of its edges, never reads a count that changes under it.

A fabric reset restarts the register file's phase at 0, while the sample side
keeps its counts, its flag and its own phase, and then walks to 0. The
register file therefore believes no flag until a window has been opened
since the reset (``window_opened_q``, set by a write of 1 to
``STATS_CONTROL``). The first window after the reset closes at phase 2 at the
earliest, at fabric edge 5, so the first report that the register file can
believe is the one that ``u_window_sync`` takes at edge 4. A stale report of
phase 2, from before the reset or from a walk that starts at phase 1, is gone
by the sixth sample edge after the reset asserts: the first edge sees phase
0, the synchronizer's second stage holds it at the next, and then come the
step to phase 3 (or to 2 and 3) and the report's two edges. This is why
``rst_fabric_n`` must be low at two fabric edges at least (*Ambriza-RAW
interface*, section "Resets"). Edge 4 then comes five fabric cycles (50 ns)
or more after the reset asserts, against 41.7 ns for six sample cycles at the
rated clocks, a margin of 8.34 ns in the RTL. The layout takes from it the
reset's delay from its pin through a phase register's clear to the sample
side's first synchronizer stage, with that stage's setup time, less the
earliest ``clk_sample`` arrival there; and the latest ``clk_sample`` arrival at
``report_out_q``, its clock to output and its path to ``u_window_sync``, with
that stage's setup time, less the earliest ``clk_fabric`` arrival there
(``make reset-margin``, at the slow corner on the views' extraction). On the
delivered layout of release 2.0 (run 41) these take 0.92 and 2.01 ns on the
base and 0.28 and 1.86 ns on the drop, and 5.41 ns (base) and 6.20 ns (drop)
remain. A reset that is low at one fabric edge
or none leaves 30 to 40 ns, and ``STATS_STATUS`` can then read 1 for a window
that has not stopped.

Fabric side of a lane
=====================

Write side and packing
----------------------

The distributor registers every accepted transfer and hands each lane its two
bits and start flag. The lane's writer packs 16 transfers into a 32-bit word
and writes it to port A of its buffer when the word is full. Bit address
``{word[7:0], t[3:0], b}`` is bit ``2t + b`` of the word, so bit 0 of a word
is the earliest. The word pointer is published to the sample side in Gray
code. Writes never stop, because the buffer is a delay line. The oldest word
is simply overwritten, and a reader that falls behind finds out by its own
distance check (see "Read side").

Idle flush
----------

When ``wb_valid`` has been low for ``IDLE_LIMIT`` fabric cycles, every lane
ends its newest codeword at its present bit address, the flush point. It does
so also when no word is partly filled, so that a session ending on a word
boundary still closes its last codeword. A lane with a partly filled word
writes it with ``A_BM`` masking the unwritten bits and moves to the next
word, and the masked bits are the codeword's padding.

If the next transfer for that lane carries no start flag, the flush has cut
the codeword. A cut codeword is never graded. Its match misses, and it
expires as a not-verified record with count and energy 0. The cut is seen
only at that next transfer, so this holds when writing resumes before the
codeword's sync mark is matched. After a longer pause the codeword may
already be graded, and it is then marked not verified only if its record has
not yet retired. The formatter must not pause for ``IDLE_LIMIT`` cycles or
more inside a codeword.

Start queue
-----------

Each lane keeps a ring of 10 entries. An entry holds the start's bit address
(13 bits), its time stamp (15 bits), the padding that a flush left after its
codeword, a cut flag and its state (queued, grading or done). The lane holds
the count and energy of one graded entry until that entry retires, and a
later result waits in its handshake meanwhile. The queue takes starts only
while the lane's ``LANE_ENABLE`` bit is set, which the fabric side reads
directly. A lane enabled in mid-stream therefore numbers its codewords from
the first start after the enable, and a disabled lane makes no records.

A start that arrives while all 10 entries are in use is dropped and sets the
lane's sticky overflow bit. That codeword has no record, and the codeword
before it, whose end is lost with the start, is not verified.

The length of an entry is the next start's address minus the padding minus
its own address, modulo 8,192. For an entry closed by an idle flush it is
always the flush point minus its address, also when the codeword was cut and
the next start comes later. Bits between two starts belong to the earlier
codeword. A match on an entry whose end is not yet known misses, so the
longest codeword's time in fabric cycles plus ``IDLE_LIMIT`` must be less than
``HEAD_GAP - GAP_TOLERANCE`` (*Ambriza-RAW interface*, section "Written
bits").

Expiry
  A queued entry is done and not verified when the next entry's age exceeds
  ``HEAD_GAP + GAP_TOLERANCE``. The newest entry expires when its own age
  exceeds ``HEAD_GAP + GAP_TOLERANCE + CODEWORD_TIME``, so the last codeword
  of a session also yields its record. While a match request waits, the oldest
  queued entry, unless it is also the newest, is also done and not verified as
  soon as its own age exceeds ``HEAD_GAP + GAP_TOLERANCE``, because no later
  request can choose it. Records and their order are the same either way; only
  the record comes earlier.

Result
  The grading entry with the result's tag becomes done with the count and
  energy. It is not verified when ``complete`` is 0, when it was cut, or when
  the result reports an overrun.

Retirement
  Entries retire in queue order, one per cycle, when the oldest entry is done
  and the lane's collection stage can take a record. Each record gets the
  lane's 6-bit sequence number, which restarts at 0 after a fabric reset and
  counts every record.

While the sample side is in reset, requests and results are ignored. While
the sample side is in reset or the lane's ``LANE_ENABLE`` bit is 0, its
grading entries become done and not verified, and a result that comes later
for such an entry is acknowledged and dropped. A reset drops the sample
side's hit with no result, so without this rule its grading entry would hold
back the queue for good. An 8-bit saturating counter per lane counts results
with an overrun.

The lane enable needs more than that rule, because the sample side stops on
its own synchronized copy of the bit, a few sample cycles after the queue,
and firmware may clear the bit for a single fabric cycle. The queue can then
make an entry grading in the last cycle in which it reads the bit as 0, or
just after it while the abandoned request is still crossing, and no later
cycle closes it. The aligner therefore closes its handshakes after a stop.
It keeps a raised match request up until its answer. For a hit in that
answer, taken while the lane is stopped or after it has started again, and
for the codeword that it was grading at the stop, it sends a result of that
tag with ``complete``, count, energy and overrun 0 as soon as its result
port is free. It raises no new match request until both handshakes have
closed. Every grading entry is thus closed by its result or by a cycle that
reads the bit as 0, whichever comes first, and the result of an entry closed
already is dropped. A tag is not used again before such a result has
crossed, because only a new match request makes an entry grading.

Read side
---------

The sample side reads its buffer on port B. Word ``w`` may be read only when
``1 <= (wr_word - w) mod 256 <= 247``, where ``wr_word`` is the write
pointer synchronized into the sample domain. A distance of 0 means the word
is not written yet, and the read waits.

From the hit until the codeword's last word has been read, the bit feeder
compares the distance to the next word that it must read in every sample
cycle, also while both of its word registers are full and it reads nothing.
A distance of 248 or more is an overrun. The check cannot wait for the next
read, because while ``smp_valid`` is low the writer moves on and the
distance can pass 255 and wrap. For example, a lane 238 words behind that
sees ``smp_valid`` low for 2,040 sample cycles (about 62 words of writing)
would find a distance of 44 when it reads again. The write pointer moves
once in two fabric cycles at the most, around an idle flush with
``IDLE_LIMIT`` 1, so the synchronized distance grows by at most one a sample
cycle and the check sees 248 before any wrap. Once the last word has been
read, the rest of the codeword is in the feeder and later distances do not
matter.

The macro's ``B_CLK`` to ``B_DOUT`` delay is 5.15 to 5.57 ns at the slow
corner, which leaves too little of a 6.944 ns cycle. The read data register
therefore loads on exactly the second cycle after each read, and reads are at
least three cycles apart, so the address holds from the read to the load.
That path carries a 2-cycle multicycle exception (setup 2, hold 1), backed by
assertions in the bit feeder. One word per three cycles is more than 10 bits
per cycle, far above the 0.97 bits per cycle that a lane consumes.

Records
=======

A record is one 32-bit word. It carries the lane, a 6-bit sequence number per
lane, the not-verified and lost flags, a flag reserved for the final drop,
the saturating error count and the energy. The same word goes to
``gr_data`` and into the log's low word, except that the lost flag is only
ever set on ``gr_data``. The bit layout is in *Ambriza-RAW interface*,
section "Grade records".

Collection chain, log and grade port
====================================

Records travel west along a collection chain of one stage per lane, lane 5 at
the east end and lane 0 at the west end. Each stage holds one record and
takes it from its east neighbour first, else from its own lane, with a
valid and ready handshake. Records of one lane stay in order. Between lanes
the order depends on timing.

At the west end every record is written to the grade log with the 32-bit
fabric timestamp, record in the low word and timestamp in the high word.
The log is a ring of 256 entries and also serves as the output queue. The
grade port reads entries in order at its own pointer into the registered
``gr_data``. When a log write would overwrite the entry at the grade port's
pointer before that entry has been read out, the pointer advances past it,
``LOST_COUNT`` counts it, and the first record read after the lost ones has
the lost bit set.

Log writes, grade-port reads and AHB reads share the macro's one port. The
priority in each cycle is AHB read first, then log write, then grade-port
read. *Ambriza-RAW interface* gives the wait states that follow.

Memories
========

=============  ===================================  =====  =======================
Instance       Macro                                Count  Clocks
=============  ===================================  =====  =======================
lane buffer    ``RM_IHPSG13_2P_256x32_c2_bm_bist``  6      A ``clk_fabric`` write,
               702.83 x 136.97 um                          B ``clk_sample`` read
grade log      ``RM_IHPSG13_1P_256x64_c2_bm_bist``  1      ``clk_fabric``
               784.48 x 118.78 um
=============  ===================================  =====  =======================

Each macro sits behind a wrapper that ties its BIST inputs off and its
``A_DLY`` and ``B_DLY`` to 1. The log's ``A_DOUT`` comes 5.15 to 5.46 ns after
the clock at the slow corner and is registered before any use, so it never
drives ``hrdata`` or ``gr_data`` directly.

Every SRAM input, tied or driven, has an antenna diode (``sg13g2_antennanp``)
of its own beside its pin, and every gate that an SRAM output drives has one
beside it (2,130 inputs and 256 gates on each revision of run 40 when they are
placed, before global routing). A macro's abstract carries none of its own
metal, while the kit's antenna rule counts the metal inside the SRAM with the
top's wire, layer by layer, and counts a driver or a diode only from the metal
that joins it at that layer. The rule must hold on the final GDS of each
revision with the SRAMs' own metal and gates counted that way: no cumulative
metal ratio above 200, and no via ratio above 20. The project's own check of
it (``make antenna-strict``) fails on any marker but a cumulative metal ratio
of up to 220, which it lists as standing.

Clock domains and crossings
===========================

``clk_sample`` (144 MHz, 6.944 ns, from the head ADCs) clocks the lane
pipelines and the buffers' read ports. ``clk_fabric`` (100 MHz) clocks the
written-bit input, the buffers' write ports, the start queues, the collection
chain, the log, the registers and AHB. The two clocks are asynchronous. Every
crossing goes through a two-flop synchronizer wrapper or is qualified by one,
and each is bounded by ``set_max_delay`` of at most 6.9 ns.

============================  ======  ======  ==================================
Signal                        From    To      Scheme
============================  ======  ======  ==================================
``rst_sample_n``              port    sample  reset synchronizer
``rst_fabric_n``              port    fabric  reset synchronizer
``sample_alive``              sample  fabric  synchronizer
``fabric_alive``              fabric  sample  synchronizer
lane enable                   fabric  sample  synchronizer, also read directly by
                                              the start queue, both handshakes
                                              closed after a stop
lane settings                 fabric  sample  captured only while the
                                              synchronized enable is low
``TAP_INIT`` values           fabric  sample  loaded once, at the edge at which
                                              the lane starts
``wr_word_gray`` (8 bits)     fabric  sample  synchronizer, Gray code
buffer words (macro)          fabric  sample  qualified by the synchronized
                                              write pointer
``match_req``                 sample  fabric  synchronizer, 4-phase
``match_ack``                 fabric  sample  synchronizer, 4-phase
hit, tag, start, length       fabric  sample  qualified by ``match_ack``
``result_req``                sample  fabric  synchronizer, 4-phase
``result_ack``                fabric  sample  synchronizer, 4-phase
result tag, count, energy     sample  fabric  qualified by ``result_req``, no
                                              reset
result complete, overrun      sample  fabric  qualified by ``result_req``, no
                                              reset
``locked``                    sample  fabric  synchronizer, status
``stats_phase_q``             fabric  sample  synchronizer, Gray
window report (flag, phase)   sample  fabric  synchronizer, Gray phase
statistics counters           sample  fabric  qualified by the report of the
                                              phase closed last, no reset
============================  ======  ======  ==================================

The settings and ``TAP_INIT`` are static by rule while they are taken.
Firmware writes them before it sets the lane's enable bit. The last sample
edge that takes them is at most the fourth after the enable bit is written,
so a write three fabric cycles or more after the enable never reaches the
lane before its next start.

The 4-phase handshakes run as follows. The requester raises its request with
its data held. The responder acts once on the synchronized rising request and
raises its acknowledge with its own data held. The requester takes that data
on the synchronized acknowledge and drops its request. The responder drops
the acknowledge on the synchronized low request, and the requester waits for
the synchronized low acknowledge before its next request. A match round trip
with the first buffer reads takes well under 100 ns, against the 35 slots
(about 250 ns) between a detection at bit 23 and the deadline at slot 58.

Resets
======

Each domain has its own active-low reset port, asserted asynchronously and
released through a two-flop reset synchronizer. The internal reset of a
domain ends at the second rising edge of its clock after its port rises. A
reset of one domain alone leaves the other domain working. Each domain tells
the other that it is out of reset through ``sample_alive`` and
``fabric_alive``, and no port accepts a transfer while the logic behind it is
in reset.

Sample reset alone
  The lanes' sample sides clear, and the samples that arrive meanwhile are
  dropped. The fabric side keeps writing with ``wb_ready`` high, and grading
  entries become not verified. Starts keep queuing, and those whose sync
  marks pass before the lanes restart expire as not verified. After the
  release the lanes capture their settings again, since their enables pass
  through a cleared synchronizer, and they lock again by age.

  A result whose handshake is under way when the reset asserts is either taken
  with its data or lost with the reset, and its entry then closes as not
  verified like any grading entry. The result registers have no reset and
  load only when a result is formed, which the reset rules out until the lane
  has been matched again. A result taken in the edges after the reset asserts
  therefore carries its own tag, count and energy.

  The window's frozen flag clears, so ``STATS_STATUS`` and the counts read 0
  once the fabric side has seen that. A window open across the reset counts
  again from the release (section "Statistics").

Fabric reset alone
  The start queues, buffer write pointers, sequence numbers, log pointers,
  timestamp, fabric counters and registers clear, so every lane is disabled.
  ``wb_ready`` stays low during the reset and for 4 cycles after the
  internal reset ends, and AHB transfers in the two cycles while the reset
  synchronizer still holds the logic are ignored (*Ambriza-RAW interface*,
  section "Resets"). The sample side sees ``fabric_alive`` fall, drops any
  request and its grading, and sends no result. Firmware then programs the
  settings again. The log macro keeps its contents, which are stale until
  written again. The sample side keeps its statistics, and ``STATS_STATUS``
  and every count read 0 until a window opened after the reset has closed
  (section "Statistics").

Both buffer pointers restart from zero once both sides are out of reset.

Every flip-flop has an asynchronous reset except the result data of each
lane's aligner (tag, count, energy, ``complete``, overrun, and the final
drop's dropout bit) and the statistics counts (each lane's four counts and
``STATS_VALID_CYCLES``). The fabric side may still sample these for two of
its edges after a sample reset has cleared their qualifier, so that reset
must not touch them. The result data load only when a result is formed, and
the counts clear synchronously as a window opens. The library's
flip-flops all have a reset pin, so these take reset flip-flops with
``RESET_B`` tied high, and one ``tiehi`` holds the ``RESET_B`` of up to eight
bits of one register. In the same way one tie cell holds up to eight
neighbouring tied pins of one macro at one level (the lane buffers' unused
port and test pins, and the log's), where the floorplan's tie repair had
given each pin a tie cell of its own.

The graded and ungraded counts add an increment that depends on the
aligner's ``graded_next``, which arrives late in the sample cycle. Their
carries come from ``stats_carry`` blocks that synthesis keeps whole, so that
the increment meets each bit at its last gates; the sums are
count + increment as before.

Both buffer pointers restart from zero once both sides are out of reset.

Modes
=====

``func``
  ``scan_mode`` = 0 and ``scan_en`` = 0 by case analysis.

``shift``
  ``scan_mode`` = 1 by case analysis, ``scan_en`` free and timed, both clocks
  at 25 MHz (40 ns). The reset synchronizers pass their ports straight
  through, so a shifted 0 never fires a reset, and the clock gates are held
  open. The tester drives both clock ports from one source in this mode, so
  the constraints make ``clk_fabric`` a copy of ``clk_sample`` and time the
  paths between the domains as synchronous. With two free-running shift
  clocks, ``scan_en``'s 10 ns budget could not meet the 6.9 ns bound on the
  crossings.

The functional port budgets hold in both modes. Each ``scan_out`` is gated by
``scan_mode`` and is constant in ``func``.

Clock gating
============

Every clock gate is an explicit instance of a wrapper around
``sg13g2_slgcp_1``, with its test enable driven by ``scan_mode``. Each lane
has four gates on its sample side and 13 in its start queue, 17 in all, and
the register file has four, so the block has 106.

======================  ================================================
Gated group             Enabled while
======================  ================================================
lane sample datapath    the lane's synchronized enable is high, and for
                        two cycles after it falls
lane LMS taps           a graded slot, or the edge at which the lane
                        starts
lane grader             a graded slot, the clear after a result, or the
                        edge at which the lane starts
lane settings capture   the lane's synchronized enable is low
queue oldest start      a hit or discard of the oldest start, or a start
                        queued into an empty queue
queue later entry (9)   a start written into that entry while an older
                        start is queued
queue flush point       the first idle flush after a start
queue match answer      a hit
queue held result       a result taken for a grading entry
register file bank      a write to that bank (control, alignment,
                        detection, loop)
======================  ================================================

The sample-side gates are also open while the sample domain is in reset,
and the register file's gates until the first edge after the fabric reset. A
simulation that starts with a reset already low sees no falling edge, and a
register behind a closed gate would otherwise keep its power-up value.

Scan
====

Every flip-flop but the 144 spares (section "Spare cells") is scanned. There
are 24 scan ports (``scan_in[23:0]`` and ``scan_out[23:0]``). A chain holds at
most 400 flops, and we aim at 360 or fewer. A chain never mixes clock domains
and never ends on a synchronizer's first stage. Chains are split between the
domains in proportion to their flops and are stitched after placement.

The 24 chains hold at most 9,600 flops. The eight-lane synthesis had more
flops than that, so 24 ports would not have been enough there. At six lanes
each domain's flops must fit its share of the 24 chains at 400 a chain, or
the number of scan ports grows.

Floorplan
=========

The core is a 4:1 strip. The six lane buffers stand in two rows of three
along the long edges, with their pin edges facing the central band. The
macro's pins lie on its bottom edge, so lanes 0, 2 and 4 use the north row in
orientation R0 and lanes 1, 3 and 5 the south row in orientation MX. Lane
pair p (lanes 2p and 2p + 1) stands in column p, one buffer above the other.

The grade log stands at the west end of the north row, flush with the core's
west edge and as close to its north edge as the row grid allows (2.18 um), in
orientation R0, so its pins on the bottom edge also
face the band. The lane columns stand east of it. The band between the rows
then runs unbroken from the west pins to the east end, and no wire between the
west pins, the control logic and the lanes has to go round a macro. The
collection chain ends at the log's pins, and the AHB slave, register file and
log controller lie in the band under the log and in the south row's west end,
which holds no buffer.

The floorplan script places the log first. It then finds the buffers by the
lane number in their instance names and spaces the three columns evenly
between the log and the core's east edge, with one channel width between the
log and column 0, between columns and at the east end. It stops with an error
when that channel would be narrower than 20 um. The log and a row of three
need a core at least 784.48 + 3 x 702.83 + 4 x 20 = 2,972.97 um wide. The core
of 3,504.00 um leaves channels of 152.76 um, and the south row's west end is
an open area of about 930 by 137 um.

The band between the rows is 588.79 um high (y 144.53 to 733.32 um, the core
height less two buffer heights and the north row's snap to the row grid), and
19 um more under the log. It is shared by area, not by buffer pitch. The
region west of column 0 holds about 31% of the free area (708,000 of
2,306,000 um^2 outside macros and keep-outs) but only the control logic,
about 6% of the cells. The placer fills the band evenly and pulls the lanes
west along the collection chain, so each lane pair's logic lies west of its
column: in the first placement of this floorplan the cell centroids of lanes
0 and 1 stood about 465 um, of lanes 2 and 3 about 150 um and of lanes 4 and
5 about 640 um west of their buffers' centres. Only the buffer ports cross
that offset, on the 10 ns write side and the 2-cycle read.

The sync detectors do not follow their lanes. Each lane captures the fabric's
settings from one broadcast bus, and the detector takes 29 of the captured
bits and only a few nets of its lane, so the placer gathers all six detectors
at the west end by the register file: in run 20 at x = 345 to 490 um in the
final drop and 520 to 720 um in the base, while the aligners that take their
match outputs stand at x = 445 to 3,224 um. Lane 4's match net is
2.3 mm long in the base and 2.7 mm in the drop (0.93 ns at the slow corner).
Run 20 tried to keep the detectors at their aligners: moved after global
placement they left the placer's buffers behind and the placement's setup
slack fell from +0.006 to between -0.096 and -0.159 ns, and fences before
global placement made the placer diverge (its region target density came out
negative, GPL-0305). The placement stays as the placer leaves it, and the
final drop's routed ECO puts repeaters on such nets (see "Clocking"). The
match net is mostly capacitance, so in run 20 four repeaters took it only
from 1.09 to 0.99 ns. The final drop therefore counts most of the Hamming
distance one cycle ahead (section "Size, scan and timing" of the final
drop), so that only a 5-bit sum and the comparison lie before that net.

The floorplan check reports the cell density of twelve equal slices of the
strip and fails any slice above 65%, five points over the placer's target
density. The first placement of this floorplan read 58.5% at most, in the
slice west of the log's east end, and 29.8% at the east end.

The script places hard keep-outs where cells would only block the wires that
run through. A channel narrower than 60 um takes no cells at all. A wider
channel keeps a 10 um strip clear along each macro side and takes cells in
its middle. A strip two rows high along every macro's pin edge leaves room
for pin access.

=========  ====================================================
Edge       Pins
=========  ====================================================
north      ``wb_valid``, ``wb_ready`` and every lane's
           ``wb_start`` and ``wb_data`` bits, on Metal2, spread
           over the north row's channel between the buffers of
           lanes 0 and 2
south      samples on Metal2, each lane pair's 12 pins in the
           south row's channel east of its pair (pair 2 at the
           row's east end), with ``smp_valid`` first in pair 0's
           channel
west       on Metal3 within the band's height, from north to
           south: AHB-Lite, clocks and resets, grade records,
           scan, with one free slot between groups
east       none
=========  ====================================================

The order within each group is kept in the pin order file
(``flow/pin_order.txt``), which the pin script reads. The script stops when a
port is missing from the file or named twice, and the final drop uses the same
file, so both revisions have the same pins in the same places.

Signals use Metal1 to Metal5. The macros block Metal1 to Metal3 and carry
their supply stripes on Metal4, and no signal needs to cross a macro, since
the wiring that runs the length of the strip (collection chain, settings bus,
scan) stays in the band. The power grid has its own section below.

Power grid
==========

The block has one supply pair, ``VDD`` and ``VSS``. Its grid is built from
the cells' Metal1 rails, Metal5 straps over the SRAMs and TopMetal1 stripes,
and the TopMetal1 stripes are also the block's supply pins. TopMetal2 belongs
to the chip grid, which feeds the block from above.

==========  ===========  ========  ================  ===============================
Layer       Direction    Width     Pitch per net     Extent
==========  ===========  ========  ================  ===============================
Metal1      horizontal   0.44 um   7.56 um           every row boundary, nets
                                                     alternating
Metal5      horizontal   2.0 um    30 um             over each SRAM, across its
                                                     Metal4 supply pins
TopMetal1   vertical     2.2 um    75.6 um           full core height, VSS centred
                                                     at x = 23.2 + 75.6k um and VDD
                                                     at x = 61.0 + 75.6k um
==========  ===========  ========  ================  ===============================

That gives 47 VSS and 46 VDD stripes, 37.8 um apart. Each rail meets every
stripe of its net through a via stack (Via1 to Via4 with five cuts each and
TopVia1 with two), so each rail reaches TopMetal1 every 75.6 um. The SRAM straps land
on the macro's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes on Metal4 and meet
the TopMetal1 stripes above. Where rails reach no stripe of their own net, the
grid generator adds a short TopMetal1 stripe over them. Run 9 had one of these,
for VDD west of the log (x = 33.4 um). The present floorplan has none.

Feed points
-----------

The chip grid must cross the block with horizontal TopMetal2 straps, at least
10 um wide, centred at these heights in block coordinates.

=====  =================================  ===========
Net    Strap centres, y (um)              Feed points
=====  =================================  ===========
VDD    55, 275, 495, 715                  184
VSS    165, 385, 605, 825                 188
=====  =================================  ===========

The straps alternate every 110 um, so each net repeats every 220 um. The chip
places TopVia2 at every crossing of a strap with a TopMetal1 stripe of the
same net, and these crossings are the sources of sign-off's IR check. A
10 um strap holds five TopVia2 cuts on a 2.2 um stripe, about 0.44 ohm. Wider
straps or more of them are fine, but the ones listed must be there.

The block's share of the IR budget is 3% per rail, counted from the
TopMetal1 under each TopVia2 to the supply pin of any cell or macro. The
drop in the chip's pads, TopMetal2 and TopVia2 is the chip's share and adds to
ours. At the average feed current (84 mA over 184 crossings, 0.46 mA each)
TopVia2 alone costs about 0.2 mV.

Measured drop
-------------

These figures come from the grid study on run 9's routed database. Each row
is ``signoff run --only ir`` at run 9's workload power (101.1 mW), and the
routing figures are a global route of run 9's clock-tree database with the
grid rebuilt, with the flow's layer settings.

==================================  =======  =======  ==========  ========  ========
Grid and sources                    VDD      VSS      Metal5      Metal5    Overflow
                                                      resource    usage
==================================  =======  =======  ==========  ========  ========
Run 9's grid, every pin shape as    1.90 mV  1.67 mV  656,477     22.07%    0
a whole source                      0.16%    0.14%
Run 9's grid, the feed points       1.97 mV  1.83 mV
above and the VDD stripe at         0.16%    0.15%
x = 33.4 um
Run 9's grid, the feed points       3.48 mV  1.83 mV
above only                          0.29%    0.15%
Run 9's grid, straps 440 um apart   3.68 mV  2.28 mV
per net (VDD at 110 and 550 um,     0.31%    0.19%
VSS at 330 and 770 um)
Metal5 straps over the logic too,   1.98 mV  1.83 mV  613,786     23.74%    0
feed points as in the second row    0.16%    0.15%
==================================  =======  =======  ==========  ========  ========

In every case the worst drop is a small part of the 3%. With every stripe
fed, it peaks where clock root and balance buffers stand together (north of
the log in run 9, at about x = 684, y = 511 um). There the rail and the via
stacks to the two nearest stripes carry the current. By sign-off's
resistances a stack is about 18 ohm, while 220 um of stripe between two feed
points is about 2 ohm, so feeding the stripes at four points instead of along
their whole length adds only 0.07 mV on VDD and 0.16 mV on VSS. On VDD the
third and fourth rows peak west of run 9's log instead, because its short VDD
stripe got no feed of its own there. The present floorplan has no such stripe.

Metal5 in the logic area
------------------------

In SG13G2 Metal5 runs horizontally, like the Metal1 rails, so a Metal5 strap
over the logic can feed only the rail directly beneath it. The last row of the
table tried this, with 2.0 um straps, VDD at y = 11.34 + 60.48k um and VSS at
y = 37.80 + 60.48k um (each on a rail of its own net, one strap per 30 um on
average), and a single-cut stack every 7.68 um along each covered rail. The
worst drop did not move, because the worst cells sit on rails that no strap
covers, and the average drop fell by only 7% (0.52 to 0.49 mV on VDD). The
straps took 6.5% of the Metal5 resource and, with the stack pads, 3.5% of
Metal2's. Note that the grid generator joins a strap to the rail under it
with one via array along their whole overlap unless the cuts are split, and
such an array would wall off Metal2 to Metal4 across that rail.

We therefore keep Metal5 for the SRAM straps and for signals. The trial grid
was global-routed only. It was not routed in detail or checked against the
DRC deck, and no figure here comes from the present floorplan, whose drop the
next full sign-off measures with the same feed points.

Clocking
========

Both clocks enter on the west edge. Each runs from its pin along a clear row to the middle of
the strip as a trunk, and from there through a balanced binary spine to eight ribs at the
middles of the eight equal slices of the core. Trunk and spine are sg13g2_buf_16 stages at most
900 um apart, and every branch of a spine level has the same length and the same number of
repeaters. They route on Metal4 and Metal5 at twice the minimum width and spacing. The other clock
nets from buffer to buffer also route on Metal4 and Metal5, where the resistance is a quarter
of Metal2's.

Below each rib, the free registers of the slice hang on one subtree and its clock gates on
another, and every gate drives its registers through a subtree of its own. A gate is a weak
cell, so its subtree starts with an sg13g2_buf_16 right beside it. A subtree splits its sinks
into at most 8 groups at every stage, which is IHP's fanout limit, and puts a buffer at the
middle of each group. The cuts fall into the widest gaps, so that registers on either side of
a macro or a channel end up in different groups. Every free register of a clock therefore sits
the same number of stages below its rib, and so does every gated one. We build the whole tree
with our own script and leave the tree builder nothing to do.

==============================  ======  ==============  ========================================
Part of the path                Stages  Delay (ns)      Rule
==============================  ======  ==============  ========================================
Trunk, pin to the middle        3       0.5             one buffer at the pin, then 2 x 870 um
Spine, middle to a rib          3       0.45            branches of 876, 438 and 219 um
Rib to a clock gate             2       0.25            up to 64 gates a rib
Clock gate                      1       0.2             sg13g2_slgcp_1 into one buffer
Gate to its registers           3       0.5 to 0.7      up to 512 registers a gate
Rib to a free register          3 or 4  0.45 to 0.6     up to 512 or 4,096 registers a rib
==============================  ======  ==============  ========================================

The delays are midway between early and late at the slow corner on global-route parasitics.
They were measured on the clock stage built from the placement of the floorplan of commit
``687ac42``, before the repairs. A gated register thus sees 12 stages and 2.0 to 2.3 ns from
its pin. A free register arrives about 0.6 ns earlier, and a delay chain ahead of each rib's
free subtree makes up the difference. The balancing measures
the mean arrival of every group of registers (the registers of one gate, or the free registers
of one rib) and delays the early groups until each lies within 0.08 ns of the latest. A last
pass trims the early subgroups below each group's first stage. Each delay cell adds about
0.6 ns and each sg13g2_buf_4 about 0.13 ns, so a group lands within half a buffer of its
target.

Insertion and skew budget
-------------------------

The farthest register lies about 3.3 mm of wire from its pin, 1.75 mm of trunk and 1.53 mm of
spine, so six repeater stages are the least that reach every rib. The table above then gives
2.0 to 2.3 ns for a gated register. The two trees are brought to one mean arrival for
``shift`` mode (see below), which costs the earlier one up to 0.3 ns at its root. Sign-off
times the slow corner with about 12% more wire capacitance than the flow's own extraction,
which adds less than 0.1 ns along the trunk, spine and subtrees. That leaves about 0.3 ns of
the budget below for detours in the detailed routes. Every clock is held to these budgets at
the slow corner, with the arrival midway between early and late as sign-off takes it.

==============================================  ==============  ==============
Budget at the slow corner                       ``clk_sample``  ``clk_fabric``
==============================================  ==============  ==============
Insertion delay of the latest register          3.0 ns          3.0 ns
Skew across all registers of the clock          0.30 ns         0.30 ns
SRAM clock pin ahead of the register mean       0.80 +/- 0.10   0.80 +/- 0.10
==============================================  ==============  ==============

The skew budget is the balancing tolerance of 0.08 ns, half a buffer step (0.07 ns), and about
0.15 ns of spread inside a group, from the different wire lengths of a subtree's stages. With
5% OCV, two registers at opposite ends of the strip share only the trunk (0.5 ns), and their
unshared 1.7 ns costs about 0.17 ns of a setup or hold check. Run 9's tree shared more of its
length but had 3.5 ns unshared, which cost about 0.35 ns. ``make clock-report`` checks the
budgets on the tree and ``make clock-report-final`` on the routed design, and both fail on any
register or SRAM outside them. ``make clock-report-bad`` shows the report failing on a known
bad tree, in which three delay cells sit ahead of one clock gate and one ahead of the log's
clock buffer.

The balancing works on global-route parasitics, and routing moves whole branches. In run 12
the routed ``clk_sample`` registers spread over 0.362 ns: lane 4's datapath gate serves 410
registers over 1.4 mm, and its far branch arrived 0.25 ns after its near ones. The first pass
of the routed ECO therefore trims the tree on the extracted wires at the slow corner. A branch
cannot be made faster, so each subgroup, or each branch below it, whose earliest register lies
more than 0.18 ns below the latest register of its clock gets one or two buffers at its root
(sg13g2_buf_2 or sg13g2_buf_4, at the delays given below). Each SRAM clock pin then gets buffers
where the register mean, counted with the trim's delays, leaves it more than 0.06 ns over its
lead. The repair and the shift-mode hold pass follow on the trimmed tree.

Every ECO pass routes the clock nets with a non-default rule again, whole, and each such
reroute moves the arrivals below them: on run 20's base one reroute of those nets alone took
``clk_sample`` from 0.228 to 0.262 ns of skew. The final drop's tree is wider, and in run 16
the two passes after its trim moved untrimmed groups up to 0.104 ns earlier (0.348 ns of
skew), and in run 38 the base's, with one trim, ended at 0.343 ns. The ECO of both revisions
therefore adds late passes after the shift-mode hold pass: a setup pass
on a new extraction, which puts repeaters on the nets of failing paths whose load lies more
than 600 um from the driver and repairs setup with the registers held; the trim again; and a
hold pass in each mode, which adds buffers on data pins and resizes nothing. Both trims keep
a window of 0.18 ns, so that 0.12 ns of the budget is left for the passes that follow them. The second trim comes after the last setup repair, so it
delays no group by more than the worst setup slack of the paths that the
group's registers launch, less 0.15 ns (0.05 ns up to release 1.0; the margins of
release 1.1 below): in run 23 the uncapped trim delayed
aligner registers by 0.125 ns and took their paths to the grader's clock gate,
which is clocked 1.3 ns earlier in the tree, from +0.07 to -0.06 ns. A group
held back in whole is trimmed branch by branch below it under the same rule.
The two trims count each buffer at the delay that run 24 measured on the drop's routed and
extracted database, 0.13 ns for an sg13g2_buf_4 and 0.12 ns for an sg13g2_buf_2 (0.11 and
0.07 ns had been taken, and every trimmed group came out later than planned, the latest
``clk_sample`` register at 3.051 ns), and they delay no group past 2.90 ns, the latest
register before the first trim, counted from the group's latest register. The repair does not take the clock gating checks on the gates'
enables as endpoints, and a gate is clocked about 1.1 ns ahead of the registers that launch
its enable; so the late setup pass puts an sg13g2_buf_8 beside the driver of each
clock-gate enable whose path has less than 0.30 ns of slack, more than the second trim's
window.
The late setup pass also puts repeaters (``sg13g2_buf_16``, one for each 1.25 mm) on every
clock net without a non-default rule whose load sees more than 0.75 ns of slew at the slow
corner and lies more than 600 um from its driver: the drop places each lane's sync detector
and statistics at the die's west edge, and lane 4's datapath gate drives the first buffer of
that subtree over 2.4 mm (1.001 ns at sign-off in run 34 against the design's limit of
1.0 ns). The second trim then balances the tree on the new wires. One repeater on that net
took the latest register from 2.880 to 2.764 ns, and the second trim left ``clk_sample`` at
0.261 ns (run 34, trial H); four, one for each 600 um, made the registers below it 0.12 ns
later (trial G, 0.403 ns after the trim).
The second trim puts its buffers after the root buffer that it trims, not ahead of it, so
that the net feeding the root keeps its pins and so its wires: in run 33's drop the net from
lane 4's datapath gate to the first buffer of its sync detector crossed 2.36 mm of the die,
the second trim's buffers ahead of five other loads of that net made the router take it
again, and the 92 registers at its far end came out 0.20 ns earlier than counted
(``clk_sample`` 0.386 ns of skew). After a root that drives one buffer the trim's cells go in
as they are; after a root that drives a net of several loads a copy of the root goes first,
takes the net over and counts 0.11 ns (0.085 to 0.12 ns measured on that database, 0.17 ns
on one 1 mm net). Where a trimmed subgroup is still below the window, the second trim goes
on below it, counting the delay above; and at a buffer that it cannot trim whole, the
registers that the buffer clocks directly and that lie below the window get a chain of their
own (a leaf that clocks two cycle counter registers and six spare flip-flops of islands 0.2 to
0.3 mm away), unless the launched paths of one of them do not leave the delay: moving the
others off the buffer's net makes the one left on it earlier (lane 4's ``run_q`` by 0.019 ns in
a trial).
The second trim judges a group's launched paths on the timing from before its own buffers, so
it can hold a group back on a path whose capturing register it delays in the same pass. So a
late clock stage after the last setup pass runs the trim once more, under the same rules, on
the extraction that follows the second trim's buffers and the hold passes after them. In run
40's drop the second trim held lane 3's six registers below ``clk_sample_gate_11_7_0`` at
2.562 ns on the path from the interpolator's ``y[0]`` to the expected-sample step's
``lower_step_q[7]`` (0.236 ns of slack against 0.15 ns and a buffer of 0.13 ns), while it
delayed the group of ``lower_step_q[7]`` by 0.116 ns, and ``clk_sample`` spread over
0.312 ns; the third trim on that database put one ``sg13g2_buf_4`` above the six and found
no group held back (run 41). The same stage then gives each register whose setup slack in
``func`` at the slow corner is below 0.12 ns (the 0.10 ns for a change in metal and 0.02 ns
for the reroute) one buffer or delay cell at its clock pin, where the paths that it launches
keep that margin and the paths into it the hold margin, and repairs hold in each mode after
it. On the base this takes lane 4's aligner ``locked`` and ``window_open_q``, at the end of
the path from the sync detector, whose registers lie on the far branch of the lane's
datapath gate 0.30 ns after the aligner's and 2.4 mm away; their launched paths have over
5 ns to spare.
A pass that changes no net keeps every wire. ``make clock-report-final`` reads the
flow's extraction of the final database for each corner, scaled as the trim and sign-off
scale it.

For comparison, run 9's tree had 31 to 39 stages between pin and register: a buffer every
250 um along trunk and spine, two more that the tree builder added at each branch point, a
delay chain ahead of most groups (a delay cell and three buffers), and seven to nine levels of
the tree builder's clustered tree below each rib or gate. It gave 4.44 to 5.20 ns of insertion
delay on ``clk_sample`` and 4.67 to 5.56 ns on ``clk_fabric``, with skews of 0.76 and 0.89 ns,
on the routed design.

SRAM clock pins
---------------

Each SRAM clock pin hangs through one sg13g2_buf_8, just outside the macro, on the spine net
that feeds its slice's rib, and the balancing delays it until it leads the register mean of its
clock by 0.8 ns. The SRAM data inputs need about 0.9 ns of hold at the slow corner, and the
lead covers most of it. The lead cannot be larger, because the log's address comes straight
from the AHB address phase and loses setup by the same amount.

Clock pin slew
--------------

Sign-off limits the slew at every register clock pin to 150 ps at the typical corner. We judge
it on global-route parasitics at the slow corner, where a slew set by the driver is about 1.5
times the typical one. A leaf net whose slowest register clock pin has more than 0.15 ns there
gets its far sinks a buffer of their own, which hangs on the leaf buffer's input net, so that
those registers keep their number of stages. Run 9 judged the same bar on placement estimates,
which draw a leaf net straight across an SRAM, and 25 clock pins behind the log reached up to
309 ps once routed.

Shift mode
----------

In ``shift`` mode both clock ports come from one source, so the paths between the domains
(synchronizer first stages, Gray pointers, handshakes) have a hold relation there and none in
``func``. The two trees are therefore brought to the same mean arrival by a delay chain at the
root of the earlier trunk, and a hold repair in ``shift`` mode alone follows the functional
one. The reset ports are timed through the reset synchronizers' shift bypass as well: the flow
leaves ``scan_mode`` free, so that the bypass and the ``scan_mode`` net are buffered and timed
like the synchronizers' own outputs.

Sizes and margins
=================

Die
---

The die is sized from the placed standard cells after scan insertion and
placement repair, without tap, fill, decap and antenna cells. That area is
50% of the core minus the macro footprints, so the core area is twice the
cell area plus the macros. Six buffers at 0.0963 mm^2 and the log at
0.0932 mm^2 make 0.671 mm^2 of macros. The plan's 0.70 mm^2 of cells at eight
lanes no longer applies, since the eight-lane synthesis gave more than twice
that in logic alone, and the six-lane core is sized from its first
placement. The
outline is fixed at base RTL freeze. Sign-off's utilization counts the
macros, so our own floorplan check measures utilization by the rule above.

The base RTL froze with the LMS step and timing-loop changes of run 6. Its
outline, from run 3's placed cell area of 1,180,583 um^2, is a die of
3,523.20 x 880.74 um (3.1030 mm^2, aspect 4.0003) around a core of
3,504.00 x 865.62 um. Run 9 placed 1,190,359 um^2 of cells in it, 50.39% by
the rule (at most 51%).

The final drop keeps this die, so its utilization is not a sizing target but
a bound on what the drop's logic may take. Run 12 placed 1,191,819 um^2 of
the base's cells, 50.45% by the rule. The drop adds about 8% of logic
(*Ambriza-RAW: statement of work*, section "Final drop"), which gives a target
of 54.5%. The margin stays at one point. It now covers only the spread between
placement runs and the buffers of placement repair, because the die is not
snapped again. The floorplan check therefore fails the drop above 55.5%, that
is above 1,311,100 um^2 of cells, 10.0% more than run 12's base. Run 13
placed 1,296,104 um^2 of the drop's cells, 54.86%. That is 8.75% more than
run 12, close to the 8.8% by which the synthesized cell area grew (section
"Final drop: dropout qualifier").

For the drop the same check compares the name, master, location, orientation
and placement status of every macro with those in the base's placed database,
and fails on any difference and on a missing or added macro
(``make dropout-check-floorplan``). It also fails when it is given no base
database for the drop. For the base the comparison is left out and the check
says so.

Buffer and head gap
-------------------

A buffer holds 256 words of 32 bits, 8,192 bits. The largest head gap is
7,680 bits and the tolerance about 64 bits, so the reader trails the writer
by at most 7,744 bits, 242 words. The read limit of 247 words leaves 5 words
(160 bits) for speed variation and the pointer synchronizer. The 8 words
above the limit are a guard band that keeps a reader from reading a word the
writer is about to replace.

Start queue depth
-----------------

An entry lives from its start's arrival until its record retires, which is
its codeword's age at the end of grading, about ``G`` plus one codeword
length. With ``G`` at 7,680 bits and the shortest codeword of 1,024 bits
that is 8,704 bits, so 9 starts can be live at once. The tenth entry covers
the tolerance and the result's crossing. In time units the longest age that
the queue compares is ``HEAD_GAP + GAP_TOLERANCE + CODEWORD_TIME``, at most
8,191 + 511 + 8,191 = 16,893 fabric cycles, below the 32,768 that a 15-bit
stamp tells apart.

Written-bit bandwidth
---------------------

Each transfer carries two bits per lane, so the port moves 200 Mb/s per lane
at 100 MHz against a bit rate of 139.8 Mb/s (144 MHz / 1.03). ``wb_valid``
is high about 70% of the time, and the 43% of headroom lets the formatter
catch up after the few cycles that ``wb_ready`` is low following a fabric
reset.

Loop budgets
------------

The timing loop must close from a sample to the next interpolator phase in at
most 8 cycles, and it uses all 8. The LMS loop may take 4 and uses 2, and the
two spare cycles are kept for the dropout hold-off of the final drop. The
stage arithmetic must fit 6.944 ns less 0.21 ns of uncertainty, 6.73 ns, at
the slow corner with 5% OCV. The widest stages are stage 1, which sums four
6 by 8 bit products in one carry-save tree and registers only the bits that
survive the scaling, and stage 4, whose 11 by 8 bit product ``e * d`` and tap
update both end in registers. The variable shifts by ``lms_shift``, ``ki_shift``
and ``kp_shift`` are made a stage early and registered, the LMS steps from the
next error in stage 3 and the loop filter's terms from the product in stage 4,
so that the tap adders and the loop filter start from registers. This changes
no cycle of the loops.

Port timing
-----------

=================  ======  =======  ======================================
Interface          Input   Output   Left inside the block (setup)
=================  ======  =======  ======================================
samples            2.8 ns           3.93 ns of 6.944 ns
written bits       4.5 ns  4.5 ns   5.2 ns of 10 ns
grade records      5.5 ns  5.5 ns   4.2 ns of 10 ns
AHB-Lite           5.0 ns  5.0 ns   4.7 ns of 10 ns
=================  ======  =======  ======================================

Every output comes straight from a register, and every input meets its first
register after little logic, so these margins are spent mostly on wire from
the pins.

IR drop
-------

The static drop is held to 3% per rail, which is 36 mV on VDD and on VSS at
the typical 1.2 V corner where sign-off measures it. Run 9's workload draws
101.1 mW there, 53.7 mW of it in the clock network, so about 84 mA flows
through each rail. "Power grid" gives the feed points that the 3% is counted
from and the drop that was measured.

Changes from the first plan
===========================

These are deliberate, and each follows a review finding, the first
synthesis or a later decision.

* ``LANES`` is 6, not 8, because the first synthesis came out far above the
  planned size (see "Lane count"). Each row holds three buffers, and no
  buffer lies in the band.
* The age of a queued start is measured in fabric-clock time from a 15-bit
  time stamp, not in written bits. A write pause stops the bit count but not
  the tape, so a bit-count age would be wrong for every codeword after a
  pause.
* The start queue has 10 entries, not 8. At a head gap of 7,680 bits with
  1,024-bit codewords, 9 entries can be live at once.
* A queued start expires when the next start's age passes
  ``HEAD_GAP + GAP_TOLERANCE``, not ``G``. The newest start expires on its
  own age plus ``CODEWORD_TIME``, and the idle flush ends the newest codeword,
  so that the last codeword of a session yields its record.
* Every detected sync mark is matched by age. Lock is a status only.
* The buffer is not trimmed word by word. The writer never stops and
  overwrites the oldest word, and the reader checks its own distance to the
  writer and reports an overrun. ``wb_ready`` falls only during and just
  after a fabric reset.
* Buffer reads are at least three cycles apart, not two, so that the address
  holds from each read to its load.
* Settings reach the lanes as a static bus from the register file, captured
  in the sample domain while the lane's synchronized enable is low, instead of
  a pipelined write chain. ``TAP_INIT`` is not captured but loaded into the
  taps at the edge at which the lane starts. A setting changed while a lane
  runs takes effect at its next enable. The capture has a fourth clock gate
  per lane.
* The LMS holds any subset of the five taps, chosen by ``TAP_HOLD``, whose
  reset value holds only g2. Holding only the centre tap was expected to let
  the timing loop and the LMS drift together, which the model run of review
  case S6 does not show (*Ambriza-RAW design review*). In that run, holding
  g1 as well at a ``TAP_INIT`` unlike the channel skews the target, puts the
  sampling phase about 0.4 bit off and leaves 595 of 2,000 codewords not
  complete on the bench's channel, while holding only g2 finds the channel
  and keeps the phase within 0.1 bit.
* Per-lane statistics counters and a valid-cycle counter exist for the
  throughput figure.

Final drop: dropout qualifier
=============================

The final RTL drop adds a dropout qualifier to every lane. A dropout is a
stretch of tape on which the read signal fades, usually because of a media
defect. The qualifier compares the envelope of the interpolated samples with
the envelope that the LMS target predicts from the written bits. While the
signal is missing it holds the LMS taps, and it sets the dropout bit (bit 20,
reserved in the base) in the records of the codewords that the dropout
touched. The drop closes in the base's outline, pin positions and macro
placement, and it is signed off as ``ambriza_raw_dropout`` with the same
limits. The registers and the record bit are given in *Ambriza-RAW
interface*, section "Final drop".

The drop is an ECO on the frozen base. The base's RTL, model, cases and
scripts stay as they are, so that make still rebuilds the base. Every change
that the drop makes to the RTL, the reference model, the bench and
``design.json`` is one patch in ``eco/``, which ``make dropout-source``
applies to a copy of the base's sources in ``build/dropout/src``. The patched
model then writes the drop's cases into that copy, from which the drop is
simulated and synthesized, and from which its flow will lay it out.

Each lane's qualifier has its own enable, which is off after reset. With it
off the qualifier's registers stay at 0, the taps update exactly as in the
base and bit 20 of every record is 0, so the lane's records and timing are
those of the base. At the ports only reads of the two new registers tell the
two revisions apart.

Envelope measure
----------------

The qualifier looks at the slots that move from stage 2 into stage 3 (the
edge at which ``e_q`` takes them) and groups the valid ones into blocks.
Dropped slots do not count. For each block it sums the magnitude of the
interpolated sample and of the expected sample.

==================  =====  ========  ======  =====================================
Register            Bits   Signed    Unit    Value at the end of a block
==================  =====  ========  ======  =====================================
``sum_y_q``         12     no        LSB/4   A, the sum of ``|y_q|`` over the block
``sum_yh_q``        16     no        LSB/4   B, the sum of ``|yh_q|`` over the block
``block_count_q``   4      no        slots   0 once the block has ended
==================  =====  ========  ======  =====================================

``|y_q|`` is at most 160 (see "Arithmetic of each stage") and ``|yh_q|`` at
most 5 x 512 = 2,560. A block holds at most 23 slots, so A is at most 3,680
and B at most 58,880, and neither sum can overflow. B is only a prediction
where the slot's five bits came from the buffer, which is the case for graded
slots. A block whose slots were all graded is a measured block, and any other
block is a blind block, whose B is not used.

Blocks follow each other without gaps and hold 16 slots, with two exceptions.
A graded slot whose previous valid slot was not graded starts a new block,
and the slots counted before it are dropped without a decision. The last
graded slot of the grading region (slot ``len - 4``) ends its block, and when
fewer than 8 graded slots would be left after a block of 16, they join it. The
measured blocks of a codeword therefore cover slots 64 to 79, 80 to 95 and so
on up to slot ``len - 4``, and the last of them holds 8 to 23 slots. A
codeword of 1,024 bits has 59 blocks of 16 slots and one of 13 (slots 1,008
to 1,020). The 67 slots from ``len - 3`` to slot 63 of the next codeword are
never measured, and we call them the blind stretch. Its blocks start at slot
``len - 3``, so every blind block that is decided holds 16 slots.

In RTL terms, at every edge at which a valid slot enters stage 3, with ``g``
its grade decision (the value that ``g3_q`` takes), ``first = g &
~last_graded_q``, ``last`` set when the slot's index is at least ``len - 4``
and ``join`` set when it is at least ``len - 11``:

* ``restart = (block_count_q == 0) | first``
* ``sum_y_q <= (restart ? 0 : sum_y_q) + |y_q|``
* ``sum_yh_q <= (restart ? 0 : sum_yh_q) + |yh_q|``
* ``block_graded_q <= (restart ? 1 : block_graded_q) & g``
* ``end = (g & last) | (~first & (block_count_q == 15) & ~(g & join))``
* ``block_end_q <= end``
* ``block_count_q <= end ? 0 : first ? 1 : min(block_count_q + 1, 15)``
* ``last_graded_q <= g``

At an edge without a valid slot ``block_end_q <= 0`` and the rest hold. So
``block_end_q`` is only the strobe of the decision, and the next block starts
on ``block_count_q``, which keeps its 0 across dropped slots. The aligner
makes ``last`` and ``join`` from the slot index one stage early and passes
them down with the slot, as it does for the grading region. The magnitudes
enter the adders in ones' complement with the sign as the carry in, as the
expected sample does with its taps.

Decision and thresholds
-----------------------

The state ``dropout_q`` is decided at the edge after a block's last slot
entered stage 3, which is that slot's stage 4. Three settings, captured per
lane, drive it: ``ENTER`` and ``LEAVE`` in sixteenths, and ``BLIND`` in whole
ADC steps per slot.

Measured block
  With ``L = LEAVE`` when ``dropout_q`` is set and ``L = ENTER`` when it is
  clear, the block is low when ``16 A < L B``, and ``dropout_q`` takes that
  result. The lane therefore enters a dropout when the interpolated envelope
  falls below ENTER/16 of the expected one and leaves it when a block reaches
  LEAVE/16. ``blind_low_q`` and ``blind_set_q`` clear.

Blind block
  The block is low when ``A < 64 BLIND``, that is, when its mean ``|y|``
  lies below BLIND ADC steps. When it is low and ``blind_low_q`` is set (the
  previous decided block was a low blind block), ``dropout_q`` and
  ``blind_set_q`` are set. When it is not low and ``blind_set_q`` is set,
  both clear, so a state that the blind rule set ends with the first blind
  block that has signal again. Otherwise ``dropout_q`` holds. ``blind_low_q``
  takes the block's result.

A dropout block is a measured block that is low, or a low blind block that
follows a low blind block. The reset values are ENTER 8 and LEAVE 12, so the
signal must fall by 6 dB over a whole block to enter and come back to within
2.5 dB to leave, and BLIND 2.

We set these from the reference model's cases, with the target of taps 7, 21,
28, 21 and 7 and 1 LSB of noise. ``model/gen_cases.py --qualifier`` in the
drop's copy prints the figures. In the ``qualifier_workload`` case 3,600
measured blocks read 16 A / B between 13.9 and 21.9, so LEAVE lies 1.9
sixteenths below the lowest. In the ``qualifier_dropout`` case, where lane 4
keeps 8% of its signal, the first two measured blocks inside the dropout read
2.6 and 1.0. Blind blocks read a mean ``|y|`` of 0.27 to 1.31 ADC steps on
blank tape and 0.50 to 1.58 inside that dropout, against 4.16 to 16.95
(median 9.41) for the 234 blind blocks between codewords in the
``qualifier_workload`` case. BLIND 2 lies between them, and a blind block must
be low twice in a row so that one block of quiet data cannot set the state.

A block of data close to 1010 has a small B and a ``|y|`` that is mostly
noise. It does not enter, but inside a dropout it can read above LEAVE and
clear the state for one block. We accepted that rather than spend flops on a
floor for B (see "Size, scan and timing").

A deep dropout covers a whole block of 16 slots by 30 slots after it begins,
so it is decided by then (15 slots in the ``qualifier_dropout`` case below),
and the region's last block is decided at the stage 4 of slot ``len - 4``,
before the result. A dropout that begins in the last 16 slots of the region
is seen when it brings that last block below ENTER. The early stop needs
``ERROR_LIMIT + 1`` errors, so with ``ERROR_LIMIT`` at 30 or more the decision
comes no later than the result, and the codeword in which the dropout begins
gets the bit. With a lower limit the early stop can release that codeword
first, and only the codewords after it are flagged.

Hold-off of the LMS update
--------------------------

A graded slot updates the taps at its stage 4 only when the hold is off. The
hold is ``dropout_q`` while ``hold_requests_q`` is below 3. That 2-bit
counter counts the match requests raised while ``dropout_q`` is set, stops
at 3 and clears while ``dropout_q`` is clear. A lane that stays in the state
through three sync marks that it detects therefore adapts again and keeps
setting bit 20. This ends a hold that the held taps would otherwise keep up
for good, for example when the channel lies more than 6 dB below the taps
that ``TAP_INIT`` loads. A deep dropout hides the sync marks and raises no
requests, so it stays held to its end. A shallow dropout that is detected at
three sync marks is adapted to, and the state ends once B has come down far
enough.

The term enters as one more input of the taps' clock gate, whose enable
becomes ``(graded & ~hold) | lane start``. Nothing is added between ``e_q``
and the tap adders. The state changes only at the stage 4 of a block's last
slot, so the hold starts and ends at the first slot of a block, or ends at
the edge that raises the third request, when no slot is graded.

==================  =================================================  ======  =====
Loop                Registers in the loop                              Cycles  Limit
==================  =================================================  ======  =====
LMS                 ``e_q`` (stage 3), taps (stage 4), ``yh_q``        2       4
                    (stage 2)
Hold-off term       taps, ``yh_q`` (stage 2), ``sum_yh_q`` (stage 3),  4       none
                    ``dropout_q`` (stage 4)
==================  =================================================  ======  =====

The LMS loop thus still closes in 2 of its 4 cycles. The two spare cycles of
"Loop budgets" are not needed, because the term is decided from earlier
slots and only gates the update. The hold-off term is registered in stage 4,
and from a tap change to the first update that the resulting state can hold
it takes 4 edges.

Until the first dropout block is decided, about 30 graded slots in a deep
dropout can still update the taps. With ``lms_shift`` 10 each update moves an
adapted tap by ``a e / 1024`` in ``tint`` units, and inside a deep dropout
``e`` is about ``-0.92 yh``, so on random data each update takes about 0.09%
off every adapted tap, and those 30 updates about 2.7%. Without the hold, a
deep dropout of 300 graded slots at ``ERROR_LIMIT`` 255 would take off about
a quarter.

The timing loop, the grader, matching, lock and the statistics are
unchanged. Graded slots inside a dropout still feed the timing gradient, and
they still count and add energy.

Dropout bit in the records
--------------------------

*Ambriza-RAW interface*, section "Final drop", gives which records carry
bit 20. Two mechanisms set it. On the sample side, ``dropout_seen_q`` sets at
every edge that decides a dropout block, and clears at the edge at which a
match request is raised unless that same edge decides a dropout block. The
result takes ``dropout_seen_q``, or the decision of its own edge, into a
dropout bit that travels with its count and energy. On the fabric side, each
start queue entry holds a mark for the codewords that are never matched.

The dropout level is ``dropout_q`` through a two-flop synchronizer into the
fabric domain. In the cycles in which the queue evaluates matching and expiry,
and while the sample side is alive, it sets the mark of its oldest queued
start when the level is high and the start's age lies in its mark window. The
window opens once the age passes ``HEAD_GAP + GAP_TOLERANCE``, when the start
can no longer be matched, and closes once the age passes
``HEAD_GAP - GAP_TOLERANCE + L - L/4 - L/32``. L is the codeword's length in
bits, the quotients are rounded down, and the weighted length, 23/32 of L made
with two subtractors, is close to the 0.715 fabric cycles that a bit takes at
139.8 Mb/s. For any tape offset within ``GAP_TOLERANCE`` the window lies in
the part of the codeword after its sync mark. Both ends use
registered age flags, as matching does. The closing end compares the age with
a weighted length that has a register of its own, because the length comes
through the read multiplexer of the later starts and three subtractors, which
missed the fabric cycle in run 13. That register still holds the previous
length in the cycle after a push, pop or flush, so the window counts as closed
in that cycle. A new start begins unmarked, the
result's dropout bit replaces the mark, and a discard or expiry keeps it. A
marked start can no longer be matched, so a hit never meets a mark.

The window keeps blank tape from marking codewords that no dropout touched.
Blank tape before a session or a pause sets the state by the blind rule, and
the first blind block with signal clears it, well before the window of the
first codeword opens, so that codeword is not marked when its sync mark is
missed at full signal. The window of a session's last codeword closes about
``GAP_TOLERANCE`` less 26 fabric cycles before its end passes the head (20
cycles in the cases), so the blank tape after it does not mark it either.
Note that the window is empty when twice ``GAP_TOLERANCE`` reaches the
weighted length, so ``GAP_TOLERANCE`` must stay below 368 fabric cycles for
codewords of 1,024 bits.

The dropout bit does not change the other fields. Bit 22 still follows its
own rules, the count and energy include the slots graded inside the dropout,
and bit 21 is set only on ``gr_data`` as before. The log holds bit 20 as it
is sent. A record can carry bit 20 with bit 22 clear, for example when
``ERROR_LIMIT`` is 255 and a codeword is graded in full through a dropout.

Starts, stops, resets and settings
----------------------------------

The qualifier's registers use the lane's datapath clock and clear with the
other datapath registers, and its settings are captured with the lane's
settings. The drop adds no clock gate.

==================================  ===============================================================
Event                               Outcome
==================================  ===============================================================
lane start                          every qualifier register starts at 0, and the first block
                                    begins with the first valid slot. The lane captures its
                                    ``DROPOUT_ENABLE`` bit and ``DROPOUT_LEVELS`` with its other
                                    settings.
lane stop (``LANE_ENABLE`` bit      the qualifier clears with the datapath. The codeword being
cleared)                            graded is dropped as in the base, and its record is not
                                    verified with bit 20 clear. Marks already set on queued
                                    starts stay.
sample reset alone                  the qualifier clears and the level falls at the fabric side
                                    within three fabric cycles. Grading entries become not
                                    verified with bit 20 clear, and starts that expire during
                                    the reset keep any mark set before it. After the release the
                                    lane captures its dropout settings again.
fabric reset alone                  the registers clear, so every lane stops and its qualifier
                                    is off until firmware writes ``DROPOUT_ENABLE`` again. The
                                    queues, their marks and the level synchronizer clear.
``DROPOUT_ENABLE`` or               nothing changes on a running lane until its next start. A
``DROPOUT_LEVELS`` written while    dropout in progress keeps being held and flagged when the
the lane runs                       enable bit is cleared, and a lane whose bit is set during a
                                    dropout sees none. To apply a change at once, firmware
                                    disables and enables the lane, which drops the codeword
                                    being graded.
==================================  ===============================================================

Dropouts across sync marks and codeword boundaries
--------------------------------------------------

The ``qualifier_dropout`` case shows the usual sequence. Lane 4 keeps 8% of
its signal from bit 800 of codeword 3 to bit 200 of codeword 5, with
1,024-bit codewords, ``ERROR_LIMIT`` 32 and the reset levels. Edges are
sample cycles from the case's start, as the reference model counts them.

=========  =====================================================  ======================
Codeword   What the lane does                                     Record
=========  =====================================================  ======================
3          Matched. The block of slots 800 to 815 reads           not verified, dropout,
           16 A / B = 2.6 and sets the state at edge 8,231, so    count 34
           slots from 816 on are graded without a tap update.
           Grading stops on the error limit, and the result at
           edge 8,255 carries the bit.
4          Its sync mark lies in the dropout and is not           not verified, dropout,
           detected. Its mark window opens while the level is     count and energy 0
           high, so it is marked. It is discarded once codeword
           5's age passes ``HEAD_GAP + GAP_TOLERANCE``.
5          The same. The signal returns at its bit 200, and the   not verified, dropout,
           next blind block reads a mean ``|y|`` of 3.3 ADC       count and energy 0
           steps. The blind rule had set the state, so that
           block clears it at edge 9,715, while codeword 5's
           window is still open.
6          Its sync mark is detected and matched with the state   verified, no dropout
           clear, and it is graded as in the base, with the taps
           that the hold kept.
=========  =====================================================  ======================

Lock behaves as in the base. The lane unlocks at codeword 3's early stop,
stays unlocked through the missed sync marks and locks again at codeword 6's
complete result. The qualifier changes neither matching nor lock.

When a dropout begins in a blind stretch, only the blind rule can see it. A
deep one sets the state after two low blind blocks, at most 47 slots after it
begins. The codeword before it has sent its result by then, so it keeps bit 20
clear even if its last bits faded, and the codewords whose sync marks the
dropout swallowed are flagged when it lasts into their mark windows. Lane 1 of
the ``qualifier_dropout`` case fades from bit 1,000 of codeword 6 to bit 160
of codeword 7. Its last block sets the state before codeword 6's result, and
codeword 7 is marked. A shallow dropout (mean ``|y|`` above BLIND), or a deep
one that ends before the window of the codeword whose sync mark it swallowed,
is not seen at all. Its codewords are not verified when their sync marks were
lost, but they carry no dropout bit.

Blank tape reads as a dropout under the blind rule, since only noise is left.
At the start of a session and after every pause the state is set, and the
first blind block with signal clears it. In the ``qualifier_workload`` case
every lane leaves the state at edge 4,238, about 14 edges before it raises
the match request for codeword 0, so no graded slot is held. BLIND 0 turns the blind rule off,
and then blank tape and blind stretches never set the state.

Size, scan and timing
---------------------

Scan sets the budget. Run 9's synthesized netlist holds 4,821 sample-domain
flops in 13 chains and 3,957 fabric-domain flops in 11. The base has gained
12 sample flops (two a lane that close the handshakes after a stop), and
the statistics window of release 2.0 (section "Statistics") took 11 fabric
flops out and added 9 sample flops (17 and 5 on the drop). At 400 flops a chain
the sample chains can take 358 more flops, 59 a lane. Moving a chain to the
sample domain does not help, because 10 fabric chains hold only 4,000 flops
against the drop's 4,128. The 24 scan ports are pins, which the drop keeps. This is why the
qualifier has no floor on B and no running reference level for the blind
rule, and why it keeps to the flops in the table.

================================================  ====================  =====
Flops of the drop                                 Domain                Count
================================================  ====================  =====
captured settings (enable, ENTER, LEAVE, BLIND)   sample, per lane      13
block sums, count and flags                       sample, per lane      35
``dropout_q``, ``blind_low_q``, ``blind_set_q``,  sample, per lane      7
``dropout_seen_q``, result bit,
``hold_requests_q``
aligner flag for the region's last block          sample, per lane      1
start queue marks, level synchronizer, the age    fabric, per lane      27
flag of the mark window, its weighted length
and the flag that the length is settled
``DROPOUT_ENABLE`` and ``DROPOUT_LEVELS``         fabric, shared        18
sync detector: distance counted ahead (5), less   sample, per lane      4
the slice register's oldest bit (1)
================================================  ====================  =====

That is 360 sample flops, so 5,198 in 13 chains of at most 400 with the
statistics window, and 180 fabric flops, so 4,128 in 11 chains of at most 376. A synthesis of the drop's
copy had exactly the flops of the table without the last row (9,301 in all,
run 14), and with it 9,325 (run 23; see below for the last row).

We synthesized the drop's copy and the base's RTL (which has not changed
since commit ``ebd3d07``) with the flow's own Yosys step and settings, outside
the flow's build folder, and counted the netlists as ``make size-table``
does. The plan's estimate came from a trial synthesis of the planned logic,
made outside the repository with Yosys and ABC at 6,944 ps and not kept,
scaled by 1.3 to the flow's synthesis.

=========================================  ==============  ==============  ==============
Figure                                     Plan            Base synthesis  Drop synthesis
=========================================  ==============  ==============  ==============
cells without buffers and ties             77,400          71,270          78,859
cells added                                6,200 (8.7%)                    7,589 (10.6%)
buffers and ties                                           3,904           4,241
flops                                                      8,785           9,217
synthesized cell area                                      1,033,581 um^2  1,124,878 um^2
=========================================  ==============  ==============  ==============

The flow's own syntheses give exactly these counts of cells, buffers and
flops, run 12's for the base and run 13's for the drop.
``make dropout-size-table`` prints the drop's size table (section "Size by
unit") from run 13's netlist, with the qualifier in a row of its own. Per lane
and in total, the units that changed compare as follows, in cells without
buffers and ties. The interpolator, timing loop, grader and statistics are the
same in both.

====================================  ============  ============  ============  ============
Unit (per lane unless stated)         Base cells    Base flops    Drop cells    Drop flops
                                      (run 12)      (run 12)      (run 13)      (run 13)
====================================  ============  ============  ============  ============
Expected sample and LMS               2,614         183           2,591         183
Alignment                             970           110           1,061         112
Buffer sides, start queue, crossings  2,985         666           3,352         679
Lane configuration                    126           94            139           107
Dropout qualifier                                                 796           41
Lane total                            11,312        1,361         12,556        1,430
Shared                                3,400         619           3,520         637
Total at 6 lanes                      71,270        8,785         78,859        9,217
====================================  ============  ============  ============  ============

A lane adds 796 cells and 41 flops in ``lane_dropout``, 91 cells in the
aligner (the region flag and the result bit), 13 flops of captured settings,
about 370 cells and 11 flops in the start queue and 2 flops of level
synchronizer, and the register file adds 120 cells and 18 flops. The plan's
trial had 622 and 159 cells for a lane's sample side and marks before its
scale. The review's fixes account for most of the difference: the region
flags, ``blind_set_q`` and the request counter on the sample side, and the
weighted length and comparison of the mark window in the queue. The 78,859
cells stay below the size bar of 90,000. With the new flops counted as scan
flops, and grown as run 9's placement grew over its synthesis (1.1%), the
drop places about 1,290,000 um^2 of cells, about 54.6% by the floorplan rule
against 50.39% for run 9 and the plan's 53.9%. That is an estimate, and timing
repair will add buffers on top, as it did in the base.

All new sample-side paths start and end in registers of one lane, and the
budget is 6.73 ns per stage at the slow corner. ``lane_dropout`` synthesized
alone with the slow-corner Liberty and ABC at 6,944 ps, with its register
names kept and its inputs arriving 0.35 ns after the clock as from registers,
gives these logic delays without wires or clock tree. The plan's trial is
beside them.

====================================================  =====  =========  ================
Path                                                  Stage  Trial      ``lane_dropout``
====================================================  =====  =========  ================
``y_q`` to ``sum_y_q``                                3      4.14 ns    4.50 ns
``yh_q`` to ``sum_yh_q``                              3      4.74 ns    4.80 ns
``dropout_q`` and the sums to ``dropout_q``           4      5.19 ns    5.54 ns
the sums to the result's dropout bit                  4      5.27 ns    5.50 ns
``dropout_q`` to the taps' clock gate enable          4      0.38 ns    0.61 ns
for comparison, stage 1 of the interpolator           1      5.93 ns
for comparison, the LMS steps                         3      6.28 ns
for comparison, the LMS tap update                    4      5.85 ns
====================================================  =====  =========  ================

The result's dropout bit then passes the aligner's result multiplexer into its
register. The decision path is the threshold multiplexer, four masked copies
of B summed with ``-16 A`` and a sign test, and the multiplexer takes about
0.5 ns of it. Stage 1, which the same trial puts 0.4 ns higher, missed by
0.058 ns in run 9's sign-off, and the LMS stages are not among the worst
paths that it reports. If placement shows the decision too slow, a register
takes ``dropout_q ? LEAVE : ENTER`` one edge after each decision, which is
early enough because decisions lie at least 8 edges apart. That takes the
multiplexer out of the path for 4 flops a lane, but those 24 flops would take
the sample chains past 400 flops. The fabric-side marks use the 10 ns clock.

Run 13 timed these paths with wires at global route. The decision and the
result's dropout bit met, but the sums missed by up to 0.62 ns. Their restart
follows the aligner's grade decision, which arrives about 2.9 ns into the
cycle, and it cleared the adders' input. The sums now form a new and a
continued sum side by side and choose after the adders, so that the restart
enters at the last gate (run 14).

The sync detector's match output ``detect_next`` is the last long path of
the drop. In run 20 the placer put all six detectors at the west end (section
"Floorplan"), and lane 4's path from its captured pattern through the 24-bit
Hamming count (4.6 ns of logic), the 2.7 mm match net and the aligner's lock
and window registers missed by 0.205 ns at the slow corner; from the slice
register alone it missed by 0.095 ns. Three attempts in the layout (a repair
after routing, repeaters on the net, placement trials) did not close it, so
the drop counts ahead: when the slices shift, the 23 that are kept move up one
place, so their distance to the pattern's upper 23 bits is counted one cycle
earlier from the slices before the shift and held in ``kept_distance_q``
(5 flops a lane), and in the cycle of the decision only the new slice is
compared and added. The oldest slice is then read by nothing, and synthesis
drops its flop. Run 23's synthesis of the drop has 79,026 cells without
buffers and ties (95 fewer than run 20's) and 9,325 flops. ``kept_distance_q`` loads at every edge, which is right
whenever a detection can be raised: ``slices_valid`` is high only in the cycle
after a shift, and ``detect_next`` is low in every other cycle. The pattern
and the mismatch limit are captured settings, which change only while ``run``
is low, so the pattern is the same at the load and at the decision. The
detector's assertion ``distance_ahead`` checks in every bench run that, while
the lane runs and ``slices_valid`` is high, the distance equals the full count
over the 24 slices; with the load taken from the wrong slices it failed in 11
of the 12 bench runs (run 23; only the AHB run, which runs no lane,
passed). The detector's outputs are cycle for cycle those of the base's
detector, so the model and the cases do not change.

Crossings
---------

=====================================  ======  ======  =====================================
Signal                                 From    To      Scheme
=====================================  ======  ======  =====================================
``DROPOUT_ENABLE`` bit,                fabric  sample  captured only while the synchronized
``DROPOUT_LEVELS``                                     enable is low, as the lane settings
result dropout bit                     sample  fabric  qualified by ``result_req``, no
                                                       reset
dropout level (``dropout_q``)          sample  fabric  synchronizer, status and queue marks
=====================================  ======  ======  =====================================

The level is used in logic as well as read, so a mark can come a fabric cycle
earlier or later than the level's change. The reference model treats marks
within that margin as it treats other crossings.

Reference model and tests
-------------------------

The drop's model gains the qualifier in ``lane_model.py`` as registers of the
lane's ``step``, with the block sums at stage 3, the decision at stage 4 and
the hold on the tap update. Its results carry the dropout bit. In
``system_model.py`` the start queue entries that are never matched get their
marks from the lane's level through the crossing, and a case is rejected as
fragile when a mark would change within the crossing margin. The record word
gains bit 20, and the register map and the lane settings gain the two
registers.

Every base case keeps the qualifier off, and ``make dropout-source`` checks
that the drop's model writes each of them exactly as the base's model does.
The drop's bench runs the cases below, in place of the base's ``workload``,
``dropout``, ``sample_reset``, ``fabric_reset`` and ``log_reads`` runs, whose
work the new cases take over with the qualifier on. The other runs are the
base's, with the qualifier off. Every qualifier case also reads
``LANE_STATUS`` bit 10 where the state is steady.

======================  ================================================================
Run                     What it shows
======================  ================================================================
qualifier_workload      the workload with every qualifier on: the same records as the
                        base's ``workload`` case, none with bit 20, and
                        ``FIGURE samples_per_lane_cycle``. The log is read while records
                        arrive, as in the base's ``log_reads`` run.
qualifier_dropout       lane 4 across two sync marks, lane 1 from the end of a grading
                        region across the next sync mark, lane 0 over the last slots of
                        a region only, and lane 4's enable bit cleared during its dropout
qualifier_codeword      dropouts inside codewords with ``ERROR_LIMIT`` 255 (deep on
                        lanes 0 and 1, 30% on lane 3), a dropped slot right after a
                        block's end (lane 0), the last codeword's sync mark lost before
                        blank tape (lane 2), a first sync mark missed at full signal
                        after blank tape (lane 4), half the signal from codeword 5 on,
                        which keeps lane 5 in the state until the hold ends, and in
                        every lane a fade to its threshold as in
                        ``qualifier_threshold``, in a codeword that is clean otherwise
qualifier_sample_reset  the ``sample_reset`` case (one long reset and five short ones on
                        result handshakes) with lane 2 in a dropout from before the long
                        reset until after it, and a transfer in the first cycle after
                        each reset
qualifier_fabric_reset  the ``fabric_reset`` case with lane 3 in a dropout when the reset
                        comes, and AHB address phases at edges 1 to 3 after it
======================  ================================================================

Coverage and mutants also take six runs that no release counts: the base's
``late_overrun``, ``step_clamp``, ``write_count`` and ``tap_hold_reset``,
``qualifier_window`` and ``qualifier_threshold``. In ``qualifier_window``
codeword 4 is 1,036 bits long, so its weighted length is 745, and
``GAP_TOLERANCE`` is 370, so its
mark window holds five ages (371 to 375 above ``HEAD_GAP``). Every lane loses
its signal over the whole codeword, and its record carries bit 20 only while
the window's end is exact to a few cycles. The other cases cannot show such an
error, because the model places a mark only to within the crossing margin.

``qualifier_threshold`` aims at the decision itself. At the reset levels and
with ``ERROR_LIMIT`` 255, every lane fades over 48 bits of codeword 2, each at
its own place. The generator finds for each lane, by bisection in the model,
the smallest fraction of the signal at which that codeword's record still has
no bit 20, and it fails unless the lowest measured block of the fade then
reads exactly ``16 A = ENTER B`` and starts on a non-negative expected sample.
A B that is 1 too large, as a fault in the restarted sum ``sum_yh_started``
gives, then makes that block low and sets bit 20 in the codeword's record.
In run 17 the lanes keep 47.6% to 49.8% of their signal, and their blocks on
the threshold read A = 235 to 456 with B = 2 A. In the other cases no block
that close made a record differ, so that fault survived them in run 14.

Since a release counts only the twelve runs, ``qualifier_codeword`` carries
the same fade in every lane, 48 bits long in codeword 2, or codeword 3 on
lane 0, whose codeword 2 holds a deep dropout. The places (bit 528 of
codeword 3 on lane 0, and bits 316, 220, 184, 444 and 344 of codeword 2 on
lanes 1 to 5) were searched in the model for that case's seed. Its generator
bisects each fade and fails in the same way when a lane has no block on its
threshold. In run 19 the lanes keep 46.6% to 54.6% of their signal there, and
their blocks read A = 232 to 321 with B = 2 A. The fades leave the flags of
every record as they were. ``qualifier_threshold`` stays an extra run, with
its own data.

The hold shows in the records only through the taps, so a case counts for it
only when the model gives a different record with the hold removed.
``--qualifier`` also reports that. In run 19, 8 records of lanes 0 and 4 in
``qualifier_dropout`` and 21 records of lanes 0, 1, 3 and 5 in
``qualifier_codeword`` differ. Each of the fixes in *Ambriza-RAW design
review*, section "Final drop", changes some record of these cases in the
model, as that section lists.

``make dropout-function`` ran on the patch as committed, on the base as of
commit ``ee81b97``. Every check passes, and the figures are these.

==========================================  ===============================================
Check                                       Result
==========================================  ===============================================
bench, twelve runs                          pass; ``FIGURE samples_per_lane_cycle 1.0000``
                                            (57,594 samples taken by six lanes over 9,599
                                            valid cycles in ``qualifier_workload``)
coverage, with the four extra runs          99.2% of lines, 99.3% of branches (97.8% and
                                            97.8% by the twelve runs alone)
mutants, with the four extra runs           30 of 30 over all modules (26 by the twelve
                                            runs alone), 20 of 20 in control logic, with
                                            3 drawn mutants proved equivalent and replaced
==========================================  ===============================================

The draw puts 5 of its 50 mutants into the drop's own logic. The one that
survived the first draw, bit 3 of the mark window's weighted length stuck at
0, is what ``qualifier_window`` was written for, and it now fails that run. A
second draw (``--seed 2``) also passes, with 27 of 30 and 18 of 20. Four of
its five survivors lie in the base's logic (the NCO's pending skip, the AHB
capture read, bit 26 of ``LOST_COUNT`` and a start queue slot decode). The
fifth, ``DROPOUT_LEVELS``'s write enable stuck at 1, can only act at the first
edge after a fabric reset, when the register bank's clock runs without a
write, and the write address is then 0, so no input reaches it.

The patch of run 14 left one survivor in the first draw, ``expected[12]``
stuck at 1 in lane 5's ``sum_yh_started``, and ``qualifier_threshold`` was
written for it. Run 17 (function checks only, the checks of ``make
dropout-function`` with two threads on run 14's patch with that case added)
catches it with that run. Its figures are 16 of 16 bench items, 99.2% of
lines and branches (97.8% and 97.7% by the twelve runs alone), and 30 of 30
and 20 of 20 mutants (25 of 30 by the twelve runs alone), with 3 drawn
mutants proved equivalent and replaced.

Gate-level simulation, equivalence, crossings, timing and layout of the drop
have not been checked, since its flow has not run. The synthesis above served
only to count its cells and flops.

Spare cells
===========

A late change to the function, made after the base layers are ordered, can
only rewire what is already on the die. From release 1.1 every layout of
both revisions therefore carries islands of unused cells spread over the
whole strip, with which such a change is made in metal alone (section
"Metal-only change"). The outline, pins, pin order, macro places and grid
are those of release 1.0.

Mix
---

The mix follows the logic that a fix would touch. The synthesized base is
mostly two-input NAND and NOR gates, inverters, AOI21 and OAI21 carry and
select logic, XOR and XNOR for the adders, and reset flip-flops (run 28:
17,942 ``nand2``, 7,791 ``inv``, 6,375 ``nor2``, 5,189 ``o21ai``, 4,618
``xnor2``, 4,454 ``a21oi``, 2,583 ``xor2`` and 8,785 flip-flops of 75,174
cells). Each island holds the following.

========================  =====  ==========  ===========================================
Cell                      Count  Area, um^2  Typical use
========================  =====  ==========  ===========================================
``sg13g2_inv_1``          2      10.89       polarity, a reset value stored inverted
``sg13g2_inv_4``          1      10.89       driving a long or heavy net
``sg13g2_buf_4``          1      14.52       a repeater
``sg13g2_dlygate4sd3_1``  1      16.33       hold delay, as on the scan links
``sg13g2_nand2_1``        2      14.52       enables, decodes
``sg13g2_nor2_1``         2      14.52       enables, decodes
``sg13g2_a21oi_1``        1      9.07        a gated term, a carry
``sg13g2_o21ai_1``        1      9.07        a gated term, a carry
``sg13g2_mux2_1``         1      18.14       a select, a hold loop for an enable
``sg13g2_xor2_1``         1      14.52       a sum bit, a compare
``sg13g2_xnor2_1``        1      14.52       a sum bit, a compare
``sg13g2_sdfrbpq_1``      2      127.01      one state bit in each clock domain
``sg13g2_antennanp``      1      5.44        an antenna diode for a rerouted net
``sg13g2_tielo``          5      36.29       ties every input but resets and clocks
``sg13g2_tiehi``          1      7.26        holds the flip-flops' resets inactive
island                    23     322.99
========================  =====  ==========  ===========================================

The spare flip-flops are the scan twin with an active-low reset that every
register of the design uses. No clock gate is spare. A change to the gating
of a register group is made in the logic of the gate's enable, and a new
gated register is made with a spare multiplexer that holds its value, which
equivalence proves as an enable. A new gated branch would need a balanced
branch of the tree, which is not a metal change.

Islands
-------

The islands are placed on a grid after the power grid and before the
logic's global placement, as fixed cells, so the placer works around them.
Their instances are named ``spare_<row>_<column>_<cell>_<index>`` (for
example ``spare_b1_07_nand2_1`` or ``spare_s_09_flop_fabric``), and the tie
nets ``spare_<row>_<column>_low_<index>`` and ``spare_<row>_<column>_high``,
so that every spare can be found by the pattern ``spare_*``. Rows are
``b0`` to ``b2`` in the band from south to north, ``s`` and ``n`` in the
macro rows, and the column is the nearest of the band's columns. An island
is three rows high and 28.8 um wide.

The band between the macro rows (y 144.53 to 733.32 um) gets three rows of
20 islands at x = 97.2 + 175.2 k um. The outer rows stand at the band's
sixths (y = 242.66 and 635.19 um). The middle row stands 21 um above the
band's centre (y = 459.93 um), because the clock trunks and the spine run
between y = 424 and 441 um and the clock script keeps its buffers 10 um
clear of every spare. The south row's open west end (x 9.6 to 937.04 um)
gets five islands spaced evenly, 185.5 um apart, and each channel between
macros, and at the east end of each row, one at its centre. That makes
60 + 5 + 7 = 72 islands. Each island is placed at the legal site nearest its
grid point that is clear of macros and keep-outs.

With that grid every register, in the band, the open area or a channel, lies
within 150 um of an island's centre. In the band the worst case lies between
the lower two rows, half of their 217.3 um apart and half a column off,
sqrt(87.6^2 + 108.6^2) = 139.5 um. Under the log it is 140.2 um, and in the
open area 115 um. That covers each lane's logic, the collection chain, the
register file, the AHB slave and the log's interface, wherever the placer
puts them. The floorplan check measures the distance for every flip-flop on
the placed database and fails above 150 um.

The islands take 72 x 322.99 = 23,253 um^2 and 1,656 cells, 1.95% of the
1,190,359 um^2 of cells that the base placed in run 9. Utilization by the
rule of "Die" counts the design's cells without the spares, and the
floorplan check holds that figure to the limit of each revision. It prints
the spares' area beside it (22,861 um^2, since the rule leaves antenna cells
out) and the utilization with the spares.

Ties and pins
-------------

Every spare input but the flip-flops' clocks is tied through the island's
tie cells, never straight to a rail, so that a metal change can lift one
input from its tie wire. The flip-flops' ``RESET_B`` go to the ``tiehi``
output, so a spare flip-flop holds 0 with its reset released, and every
other input to a ``tielo`` output. Sign-off holds every net of this kit to
eight loads, so the island has five ``tielo`` cells, one for each group: the
inverters, buffer and NAND gates (8 inputs), the NOR and AOI gates (7), the
OAI gate and the multiplexer (6), the XOR and XNOR gates, the delay cell and
the diode (6), and the two flip-flops' ``D``, ``SCD`` and ``SCE`` (6).
Outputs stay open. The spares and their tie nets are ``dont_touch``, so no
repair resizes, buffers or removes them, and a metal change clears that mark
on what it uses. The flip-flops lose the mark at the clock tree, whose
scripts move and buffer register clock pins; with no timed path through
them, no later repair changes them.

The flip-flop ``flop_sample`` of each island is clocked from
``clk_sample`` and ``flop_fabric`` from ``clk_fabric``. Both are connected
to their clock port before placement, so each clock tree takes them as
sinks and balances them like any register. A flip-flop with its clock tied
off is an unclocked register, which the constraints check of the flow and
of sign-off fails. The 144 spare sinks are 1.6% of the trees' registers.

A spare flip-flop that a change puts to use keeps its clock leaf, so that
no leaf of the tree, most of which already drive the eight loads that
sign-off allows, gains a load. A register behind a clock gate is made with
the spare multiplexer as a hold loop. Its ``RESET_B`` moves from the tie to
the nearest net of its domain's reset tree that drives fewer than eight
loads. The spare flip-flops are in no scan chain. One that is put to use
joins the chain of its clock domain: the link from the nearest chained
register's ``Q`` to its successor's ``SCD`` is cut and the new flip-flop
put between them, through the island's delay cell where that link's hold
needs it, and its ``SCE`` moves to a ``scan_en`` net with fewer than eight
loads. The chain grows by one, within its 400, and the scan shift
simulation then covers it.

Reach of a change
-----------------

A change uses the spares within reach of the logic it fixes. The four
islands nearest any register lie within about 260 um and hold four
flip-flops of each domain, so a change of a few bits is a metal change and a
register of a whole word is not. A stage added to a lane's pipeline must
also lie outside the timing and LMS loops, which may not gain a cycle
(section "Loop budgets"). A register on the samples ahead of stage 0 takes
7 flip-flops in the sample domain (6 bits and the valid), one from each of
the seven nearest islands.

Margins for a metal-only change
-------------------------------

A metal change cannot resize a cell or add one, so the margins that a fix
needs must be left by release 1.1. Setup slack must be at least 0.10 ns at
the slow corner in ``func`` on both revisions at sign-off (release 1.0 left
+0.053 ns on the drop, from ``u_ahb/read_address[2]`` to
``u_ahb/hrdata[1]``). Every repair of the flow from the clock tree on keeps
0.10 ns, and the repairs on the routed database 0.15 ns for the reroute that
follows them. That margin covers paths that a change does not touch but
whose wires its reroute moves. A path that a change does touch carries the
detour to its spares, which costs more.

=====================================  ===========================================
Detour of 150 um to a spare and back   Added delay at the slow corner
=====================================  ===========================================
leg from an ``o21ai_1`` (26 fF)        0.30 ns
then a spare ``inv_4``                 0.47 ns in all
then a spare ``inv_1``                 0.69 ns in all
=====================================  ===========================================

A fix therefore goes on a path whose slack exceeds its detour, or moves a
weak driver's load onto a spare ``buf_4`` or ``inv_4`` first. The
``TAP_HOLD`` change of release 1.2 had more than 4 ns to spare on every path
that it touched.

Slews are held to a design limit well under Liberty's 2.507 ns, because a
slow edge is what a fix in metal cannot cure. In release 1.0 an
``sg13g2_o21ai_1`` in the drop drove 116 fF at 1.75 ns of slew on that worst
path, and the base's datapath clock-gate enable of lane 0, an
``sg13g2_nand3_1`` driving 139 fF, had 1.88 ns at the gate's ``GATE`` pin at
the slow corner in ``shift``. The constraints set ``set_max_transition`` on
the design at the limit that "Slew limit" derives, and the flow repairs to it
with its usual 10% margin. The limit applies to every net, data nets and
clock-gate enables among them. The clock pins stay under their own 0.15 ns
bar and the SRAM inputs under their Liberty's 0.595 ns.

Slew limit
----------

The limit is 1.0 ns at every corner, 40% of Liberty's. Run 28 rebuilt
release 1.0 and measured the worst slew at the loads of every net of the
base at the slow corner, on its global-route parasitics after the clock tree
and on the extracted final database.

==============  =================  =================
Slew above      Global route       Final
==============  =================  =================
0.5 ns          1,153              1,410
0.8 ns          204                457
1.0 ns          52                 213
1.2 ns          16                 95
1.5 ns          0                  25
2.0 ns          0                  1
==============  =================  =================

Half of the 84,264 nets of the final database are under 0.122 ns and 99.9%
under 1.25 ns. A limit of 1.0 ns therefore takes only the tail, 0.25% of the
nets, and the repair buffers or resizes a few hundred drivers rather than
thousands. The tail grows from global route to the final database, because
routing stretches the long nets: the worst is a ``nor4_1`` in the register
file at 2.05 ns, and lane 0's datapath gate enable reads 1.88 ns in both
modes.

Metal-only change
=================

Once the base layers of a revision are ordered, a change to its function can
only rewire the cells that are already on the die. No cell is added,
removed, moved or resized. The change takes spare cells from the islands
within its reach (section "Spare cells") and moves pins of existing cells,
and only the nets that it touches are routed again.

RTL and reference
-----------------

The change is written as an RTL change first. The revision's sources stay
as they are, and the change is a patch in ``eco/`` on a copy of them, applied
after the drop's own patch for the drop. The patch changes the RTL, the
reference model and the bench together, and adds a case that fails without
it. The patched copy passes the function checks and is synthesized as the
revision is, and that netlist is the reference for equivalence.

Change file and stage
---------------------

The netlist edits are a change file for each revision in ``eco/``, one
directive a line: which spares are used, which nets are made, which pins are
disconnected and connected, and which connections must hold afterwards. The
flow's repairs name the cells and nets around any register differently in
each revision and build (a hold delay after a flop, buffers on its net), so
each file is written against its revision's final database, best by a
script that finds those cells on it, and written again whenever that
database changes.

Note that every register of the design resets to 0, so a bit with a reset
value of 1 is a flip-flop that stores it inverted, followed by an inverter.
A change of such a reset value to 0 stores the bit true through a spare
inverter at ``D``, and the hold term of the register's next-state logic must
still see the stored value inverted. With the bit true on it, the register
would toggle at every edge of its gated clock.

A stage of the flow applies the file to a copy of the revision's final
database. It clears ``dont_touch`` on the spares and tie nets that it uses,
checks that every pin it names exists and ends on the net it should, and
refuses a file that leaves a pin open or a net without a driver. It then
removes the wires of the touched nets and of the clock nets with a
non-default rule, and of no other net, and routes them again. The clock nets
are routed again whole because the flow's incremental detailed route
otherwise leaves them in pieces, as in every ECO pass. Antennas are repaired
with layer jumpers only, since a diode would be a new cell. The stage writes
the changed database, DEF, netlist and GDS.

Sign-off of a change
--------------------

Each revision's change has its own sign-off configuration with that
revision's limits and a ``[frozen]`` table whose start is the revision's
final database before the change, and which keeps ``base_layers``,
``ports``, ``pins``, ``pin_order`` and ``outline``. Equivalence is proved
against the netlist synthesized from the changed RTL. After the change,
timing may be repaired only in metal, with spare buffers and rerouting. A
miss that would need the base layers stays listed with its figure and the
fix in all layers that it needs.

The ``TAP_HOLD`` reset change
-----------------------------

The reset value of ``TAP_HOLD`` went from 0x06 to 0x04 in this way first,
as release 1.2 on release 1.1 of both revisions, and is now in the sources
of both, so every layout built from them carries it. The patches, change
files, flow scripts and sign-off configurations that made release 1.2 stay
in the tree outside the build, and they run at commit ``dbff8c6``, where
``make signoff`` builds releases 1.1 and 1.2 of both revisions.

Verification plan
=================

The reference model in ``model/`` is bit- and cycle-exact for the lane's
sample side and transaction-level for the rest. It writes the bench's cases
to ``tests/cases/``, with the samples, written bits, register writes, resets
and the expected records of each lane. The model rejects a case whose records
would depend on crossing timing that it does not reproduce, and the cases
hold ``smp_valid`` low around every lane start that rests on a crossing.

The self-checking testbench instantiates the whole block once. Both reset
ports start high, fall at 1 ns, so that every simulator sees an edge, and
rise at 200 ns. The bench replays each case cycle by cycle, compares every
lane's records in order under the case's mask, checks that no record has an
unknown bit, and checks that no port accepts a transfer during its domain's
reset.

================  ===============================================  =========
Run               What it shows                                    Review
================  ===============================================  =========
workload          All six lanes graded on a continuous stream,     R6, S6
                  records exact. Prints
                  ``FIGURE samples_per_lane_cycle``, which must
                  be at least 0.999, and checks that graded,
                  dropped and ungraded slots add up to the
                  samples taken. Gives the activity for power.
                  Before the measured window, eight short
                  windows each open while the last one reads
                  frozen, with reads of a count,
                  ``STATS_VALID_CYCLES`` and ``STATS_STATUS``
                  at cycle 1 to 8 after the opening write. All
                  must read 0. Then two windows of 100 cycles
                  are closed and opened again by back-to-back
                  writes and with one idle cycle between them.
                  ``STATS_STATUS`` and the counts read in the 16
                  cycles after the opening write must be 0, and
                  once the new window has closed its counts must
                  add up and fit its own length.
sample_reset      ``rst_sample_n`` alone for 20 us in              R1, R2,
                  mid-traffic. ``wb_ready`` stays high, later      R4, S4
                  records are exact, and a transfer comes in the
                  first cycle after the reset. Then five resets
                  of 8 sample cycles meet result handshakes 1 to
                  19 cycles after a lane forms its result, so
                  every phase of the handshake is met (the lanes'
                  head gaps lie 3 bits apart). Every start still
                  yields one record in order. A record whose
                  result crossed as a reset came must be its
                  graded record or a not-verified one with count
                  and energy 0. Every reset also comes while a
                  closed statistics window reads frozen.
fabric_reset      ``rst_fabric_n`` alone for 2 us in mid-traffic.  R1, R4
                  Sequence numbers restart at 0, ``wb_ready``
                  returns on its cycle, AHB address phases at
                  edges 1 and 2 are ignored and the one at edge 3
                  is taken. With a statistics window closed
                  before the reset, ``STATS_STATUS`` and every
                  count read 0 from the first cycles after it to
                  the end of the run.
enable_midstream  Lane 2 enabled in mid-stream records the right   R1, R3
                  codewords. ``LANE_ENABLE`` pulses of 1 to 6
                  fabric cycles across lane 0's match requests
                  and lane 3's results leave one record for every
                  start, in order. The pulsed codeword's record
                  is graded or not verified with count and energy
                  0, and from the third codeword after a pulse
                  the records' flags are those of a run without
                  it. A statistics window opens while
                  ``smp_valid`` is low and closes after lanes 1,
                  2, 4 and 5 are stopped by their enable bits as
                  they grade. Their stopped codewords are not
                  verified, and their SKIPPED and UNGRADED counts
                  are exact, so a stopped lane counts nothing.
dropout           A dropout over two sync marks on lane 4 gives    R1, R3
                  not-verified records, none missing, and the
                  lane locks again to the right codeword.
starved           Lane 3 reads no signal for longer than its       R2
                  buffer holds. ``wb_ready`` stays high and the
                  other lanes are exact.
partial_word      A burst ends on a partial word and writing       R5, S2
                  pauses. The last codeword's record arrives and
                  is exact. A fade in every lane stops a codeword
                  on the error limit. A third session is graded
                  after a restart with step_clamp's settings and
                  an integral shift of 4, which drives the sum of
                  the nominal step, the integral and its new term
                  below zero while the whole sum stays in range.
write_pauses      Head gap of 7,680 bits with 1,024-bit            S1, S2,
                  codewords, a pause of 1,024 bit times while      S3, S5
                  lane 1 misses a sync mark, a real gap 40 bits
                  above ``HEAD_GAP`` on lane 5, and the write
                  ending on a word boundary after the last
                  codeword. ``smp_valid`` then stalls once as the
                  lanes read a codeword's last word, until the
                  next words lie 248 or more behind the writer,
                  and that codeword is still complete. A later
                  stall of 2,040 sample cycles in mid-codeword
                  takes every lane from about 238 to about 300
                  words behind the writer, and that codeword must
                  be not verified with its overrun counted.
lost              288 records with ``gr_ready`` held low until     R13
                  the log overwrites unsent ones. ``LOST_COUNT``
                  equals the missing records, and the lost bit
                  marks the first record after the lost ones.
log_reads         Log entries read while records arrive match      R12
                  ``gr_data``, with ordered timestamps and
                  ``WRITE_COUNT``.
ahb               Reset values, reads and writes of every          R4, R11
                  register, wait states, errors, sizes, each
                  reset alone, and accesses in the first cycles
                  after a fabric reset. A statistics window over
                  samples, closed or still open when a fabric
                  reset comes, reads 0 just after it and 2,000
                  cycles later. Ends in ``shift`` mode
                  with both clocks on one source and random
                  ``scan_in``, where each ``scan_out`` must
                  repeat its ``scan_in`` after a fixed count of
                  at most 400 edges (0 in the RTL and the
                  synthesized netlist, the chain length less 1
                  in the final one).
buffer_limits     A head gap near the buffer's limit, so that one  R2, S5
                  lane overruns while writing goes on; sync marks
                  one slot inside and one slot outside a lane's
                  lock window; an early stop on the error limit;
                  a missed sync mark; a start queue that wraps
                  with a cut codeword; statistics over a long
                  silent stretch at the largest NCO step.
================  ===============================================  =========

Every run also checks each record against an earliest and a latest arrival
that the case gives from the expiry rule, reads STATUS through the run (the
lock bits where they are steady, the sample-reset bit during a sample reset),
and reads LANE_STATUS and STATUS at the end. The ``starved`` run also lets
every lane's bit feeder run dry on a slowly filled word, and ends with a
codeword that expires on its own age.

All twelve runs pass on the RTL at six lanes. The workload's figure is
1.0000 (57,594 samples taken by six lanes over 9,599 valid cycles).

Four more runs of the same testbench are listed as an extra bench in the
sign-off configuration, so that only the coverage and mutant checks take
them. They aim at logic or settings that the twelve runs leave untested, and
none adds anything at gate level, where ``write_count`` would take hours.

================  ===================================================
Run               What it shows
================  ===================================================
late_overrun      Readers trail the writer by about 240 words. As
                  they fetch the last word of codeword 2, the
                  formatter sends a transfer every second cycle with
                  ``IDLE_LIMIT`` at 1, so the write pointer moves a
                  word every two cycles and the next word falls 248
                  or more words behind. A feeder must stop at its
                  codeword's last word, so codeword 2 is complete
                  and codeword 3 overruns.
step_clamp        ``TAP_INIT`` far from the channel with every tap
                  held drives ``e`` and ``d`` to full scale, so the
                  loop filter's sum leaves the 13 bits of ``step``
                  by up to eight times its range and the step clamps
                  at 0 and 8191. Records and STATUS are exact.
write_count       2^24 fabric cycles with a start on every lane in
                  every third cycle and the sample side held in
                  reset, so a record reaches the log every second
                  cycle. ``WRITE_COUNT`` and ``LOST_COUNT`` pass
                  2^23, and ``WRITE_COUNT`` equals the records sent
                  plus ``LOST_COUNT``.
tap_hold_reset    The lanes run on the bench's channel with every
                  setting written but ``TAP_HOLD``, so they adapt
                  with its reset value, and every setting left at
                  its reset value is read back at fabric cycle 1.
                  Records are exact.
================  ===================================================

With the first three the mutant check catches 30 of 30 mutants and 20 of
20 in control logic, and the twelve runs alone 27 of 30. The runs reach
99.1% of the lines and 99.2% of the branches, the twelve alone 97.6% and
97.5%. These figures come from the sign-off function checks
(``make function``) run on the RTL with those three runs added.

The bit feeder carries two assertions. The read data register loads only on
the second cycle after a read, with the buffer address unchanged from the
read to the load, and no two reads come in consecutive cycles. They back the
2-cycle multicycle exception from ``B_CLK`` through ``B_DOUT`` and are
checked in every run that grades. Each start queue checks that a result's
data hold still while its synchronized request is high, and the register
file that a count it takes as frozen holds still. These two hold the
crossings that rest on registers without a reset, and the sample resets of
``sample_reset`` meet both.

Besides the bench, sign-off runs coverage, mutants, equivalence, crossings,
timing in both modes and the layout checks. Our own scripts add a scan shift
simulation through every chain with a 0011 pattern, a short four-state
simulation in Icarus in which no control output is unknown after either
reset, and the floorplan check in CI. *Ambriza-RAW design review* lists each
review finding with the run that covers it and says which runs have not been
run yet.
