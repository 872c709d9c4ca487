=====================
Ambriza-RAW interface
=====================

This document gives what is seen at the ports and registers of
``ambriza_raw``, and the outcome wherever two requests meet on one address or
resource. The design behind it is in *Ambriza-RAW specification*. The block
has six lanes (``LANES`` = 6), numbered 0 to 5.

Ports
=====

An input budget is the latest arrival of the input after the clock edge, and
an output budget is the time before the next edge that the outside needs
after the output settles. Both count from the clock's mean arrival at the
block's registers. Minimum
delays are 0 ns. Data inputs are driven by ``sg13g2_buf_2`` and clocks by
``sg13g2_buf_4``. Outputs drive 10 fF, and the grade-record outputs 20 fF.

=================  =====  =====  ==========  ==========  ===========================================
Name               Dir    Width  Clock       Budget      Description
=================  =====  =====  ==========  ==========  ===========================================
``clk_sample``     in     1                              sample clock, 144 MHz, from the head ADCs
``clk_fabric``     in     1                              fabric clock, 100 MHz, asynchronous to
                                                         ``clk_sample``
``rst_sample_n``   in     1      async                   sample-domain reset, active low
``rst_fabric_n``   in     1      async                   fabric-domain reset, active low
``smp_valid``      in     1      sample      in 2.8 ns   samples on ``smp_data`` are valid
``smp_data``       in     36     sample      in 2.8 ns   lane i at bits 6i+5 to 6i, two's complement
``wb_valid``       in     1      fabric      in 4.5 ns   a written-bit transfer is offered
``wb_ready``       out    1      fabric      out 4.5 ns  the block can take a transfer, registered
``wb_data``        in     12     fabric      in 4.5 ns   lane i at bits 2i+1 and 2i, bit 2i written
                                                         first
``wb_start``       in     6      fabric      in 4.5 ns   lane i, bit 2i of this transfer is codeword
                                                         bit 0
``gr_valid``       out    1      fabric      out 5.5 ns  a grade record is offered, registered
``gr_ready``       in     1      fabric      in 5.5 ns   the rewrite controller takes the record
``gr_data``        out    32     fabric      out 5.5 ns  grade record, registered
``hsel``           in     1      fabric      in 5.0 ns   AHB-Lite slave select
``haddr``          in     12     fabric      in 5.0 ns   byte address
``htrans``         in     2      fabric      in 5.0 ns   transfer type
``hwrite``         in     1      fabric      in 5.0 ns   write when high
``hsize``          in     3      fabric      in 5.0 ns   transfer size
``hburst``         in     3      fabric      in 5.0 ns   ignored
``hprot``          in     4      fabric      in 5.0 ns   ignored
``hmastlock``      in     1      fabric      in 5.0 ns   ignored
``hready``         in     1      fabric      in 5.0 ns   the previous transfer on the bus has ended
``hwdata``         in     32     fabric      in 5.0 ns   write data
``hreadyout``      out    1      fabric      out 5.0 ns  this slave's transfer has ended, registered
``hresp``          out    1      fabric      out 5.0 ns  ERROR when high, registered
``hrdata``         out    32     fabric      out 5.0 ns  read data, registered
``scan_mode``      in     1      static                  1 in shift mode, 0 in functional mode
``scan_en``        in     1      both        in 10 ns    shift enable, ``shift`` mode only
``scan_in``        in     24     both        in 10 ns    chain inputs, ``shift`` mode only
``scan_out``       out    24     both        out 10 ns   chain outputs, 0 while ``scan_mode`` is 0
=================  =====  =====  ==========  ==========  ===========================================

The resets are asynchronous inputs, bounded by ``set_max_delay`` of at most
6.9 ns to their synchronizers. The functional budgets hold in ``shift`` mode
too, where both clocks run at 25 MHz.

Samples
=======

The samples have no handshake and no backpressure. A lane takes the sample
on ``smp_data`` at every rising edge of ``clk_sample`` where ``smp_valid`` is
high and the lane runs. A lane starts one sample cycle after its enable has
passed its two-flop synchronizer and takes samples from the edge after that.
Samples that arrive while a lane is disabled, while its enable is still
crossing, or while the sample domain is in reset are dropped.

A cycle with ``smp_valid`` low stands for no sample time, because the lane's
timing loop, NCO and slot count hold in it. Inside a codeword ``smp_valid``
must therefore be low only where the ADC made no sample. A gap in which the
ADC did make samples shifts the later samples against the written bits. The
written bits keep coming meanwhile, so a long gap can leave a lane so far
behind the writer that its codeword ends in an overrun (see "Grade records").

Written bits
============

A transfer takes place at a rising edge of ``clk_fabric`` where ``wb_valid``
and ``wb_ready`` are both high. ``wb_ready`` comes from a register and does
not depend on ``wb_valid``. It is high at all times except during a fabric
reset and the restart after it (see "Resets"). One lane never stalls the
others, and a lane that is disabled, unlocked or in a sample reset still
takes its bits. A lane queues a start only while its ``LANE_ENABLE`` bit is
set, so codewords that start while it is clear have no record. A start taken
at the edge at which a write to ``LANE_ENABLE`` ends sees the new bit.

Once ``wb_valid`` has been low for ``IDLE_LIMIT`` cycles, every lane's newest
codeword ends at the lane's present bit address, whether or not a buffer word
is partly filled. The last codeword of a session therefore yields its record
without a start after it.

The formatter must keep to these rules.

* A codeword begins at a transfer that has the lane's ``wb_start`` bit set,
  and ends where the lane's next start begins. Bits between two starts belong
  to the earlier codeword.
* Codewords are 1,024 to 8,190 bits long and begin with a 24-bit sync mark.
* Each transfer is handed over at a fixed delay after its first bit goes to
  the write head, within a cycle.
* ``wb_valid`` is never low for ``IDLE_LIMIT`` cycles or more inside a
  codeword. Such a pause ends the codeword at the idle flush, and when the
  lane's next transfer has no start flag the codeword is cut (see "Requests
  that meet").
* The longest codeword's time in fabric cycles (0.715 cycles a bit at
  139.8 Mb/s) plus ``IDLE_LIMIT`` is less than ``HEAD_GAP - GAP_TOLERANCE``,
  because a match needs the codeword's end and can come that early. At the
  largest head gap of 7,680 bits (``HEAD_GAP`` about 5,516 and
  ``GAP_TOLERANCE`` 46 for 64 bits) and ``IDLE_LIMIT`` 32, codewords of up to
  about 7,600 bits can be verified. A longer codeword misses its match and is
  not verified.

Grade records
=============

A record is sent at a rising edge of ``clk_fabric`` where ``gr_valid`` and
``gr_ready`` are both high. Once ``gr_valid`` is high it stays high, with
``gr_data`` unchanged, until the record is taken, except that a fabric reset
withdraws it. ``gr_valid`` does not wait for ``gr_ready``, and it can be low
between records.

Every codeword start taken while its lane is enabled yields exactly one
record, unless the lane's start queue was full when the start arrived or the
record was lost as described below. The records of one lane arrive in order,
with sequence numbers that count up by one modulo 64 from 0 after a fabric
reset. The order between lanes is free. While the collection chain and the
grade port are free and no AHB log read intervenes, a record of lane i is
offered at most 10 + i fabric cycles after the lane forms its codeword's
result or the start expires, once the lane's earlier records have been
sent. Otherwise the latency is free.

======  ===============  =====================================================
Bits    Field            Meaning
======  ===============  =====================================================
31:29   lane             lane number, 0 to 5
28:23   sequence         per-lane record count, modulo 64
22      not verified     the codeword was not graded in full under a match
21      lost             records were lost just before this one (``gr_data``
                         only, always 0 in the log)
20      dropout          reserved for the final drop, 0
19:12   error count      residuals above ``ERROR_THRESHOLD``, saturating at
                         255
11:0    energy           sum of squared residuals over the graded slots, in
                         units of 16 LSB^2, saturating at 4,095
======  ===============  =====================================================

A codeword is not verified when no sync mark matched it by age, when it was
cut by the idle flush, when its end was lost with a dropped start, when it was
graded only in part (early stop at ``ERROR_LIMIT``, an overrun, bits that came
too late), or when its lane was disabled or its sample side reset before
grading ended. A record that was not graded at all has count and energy 0.
One that was graded in part carries what was counted.

A codeword has an overrun when, at any time between its match and the read
of its last buffer word, the next word that its lane must read lies 248 or
more words (7,936 bits) behind the word being written, also while
``smp_valid`` is low. Such a codeword is not verified and counts in
``LANE_STATUS`` bits 7:0.

The residual ``e`` is an integer in quarter ADC steps. The energy field is
the sum of ``e`` squared over the graded slots divided by 256 and rounded
down, and the count compares ``|e|`` with ``ERROR_THRESHOLD`` in the same
quarter steps. A codeword of 1,024 bits grades slots 64 to 1,020, and in the
model's cases, with about one ADC step of noise, a clean codeword reads about
40 in the energy field.

Log and lost records
--------------------

Every record is also written to the grade log, a ring of 256 entries, with
the 32-bit ``TIMESTAMP`` at the time of the write. The grade port reads the
log in order. When the log must write over an entry that the grade port has
not yet read out, because ``gr_ready`` has stayed low, that entry is lost.
``LOST_COUNT`` counts it, and the grade port skips to the next entry. The
first record read out after one or more lost entries has bit 21 set. Records
that were read out before the loss, including the one waiting on ``gr_data``,
are sent unchanged and without the flag. The records that a lane receives are
therefore an in-order subsequence of the records it made, and the number
missing over all lanes equals ``LOST_COUNT``.

AHB-Lite
========

The slave takes a transfer at a rising edge of ``clk_fabric`` where
``hsel``, ``hready`` and ``htrans[1]`` are high. IDLE and BUSY transfers get
an OKAY response with no wait states and do nothing. SEQ is handled like
NONSEQ, and ``hburst``, ``hprot`` and ``hmastlock`` are ignored. The word is
selected by ``haddr[11:2]``. The register file takes the lower 2 KB and the
log the upper 2 KB.

=========================  ===========  ==========================================
Access                     Wait states  Response
=========================  ===========  ==========================================
register read              1            OKAY, the whole word
register write, word       0            OKAY, written at the end of the data phase
log low-word read          2            OKAY, the record of entry n, and the whole
                                        entry is captured
log high-word read         0            OKAY, the timestamp from the capture
write with ``hsize`` /= 2  1            ERROR, nothing is written
any write to the log       1            ERROR, nothing is written
=========================  ===========  ==========================================

A register read registers its address at the end of the address phase and
takes one wait state, because the address arrives 5.0 ns into the cycle and
the read mux spans every register and the lanes' status and statistics words.
A read right after a write to the same register returns the new value.

The ERROR response takes two cycles. ``hresp`` is high in both,
``hreadyout`` is low in the first and high in the second. A read of any size
returns the whole 32-bit word, whatever ``haddr[1:0]`` holds. Reads of
unmapped register addresses return 0, and word writes to them and to
read-only registers are ignored with OKAY. ``hrdata`` is defined only in the
last cycle of a read's data phase.

The log's capture register holds
the entry of the most recent low-word read, whatever entry a high-word read
names, and it reads 0 after a fabric reset.

Registers
=========

Settings take their reset values on a fabric reset. The sample side of a lane
captures its settings only while the lane is disabled and loads ``TAP_INIT``
as it starts, so a change to those settings while a lane runs takes effect at
the lane's next enable. Register reads show the new value at once. The
settings marked "fabric" act on every lane within a few cycles of the write.
Bits outside a register's field read 0. The per-lane registers exist for
lanes 0 to 5, and the words where lanes 6 and 7 would stand read 0 like any
unmapped address.

============  ==================  ======  ===========  ==========  =================================================
Offset        Name                Access  Bits         Reset       Description
============  ==================  ======  ===========  ==========  =================================================
0x000         ID                  RO      31:0         0x52415701  block identifier
0x004         LANE_ENABLE         RW      5:0          0           bit i enables lane i, and its start queue
0x008         HEAD_GAP            RW      12:0         0           fabric, head gap in fabric cycles plus the
                                                                   detection and crossing latency
0x00C         GAP_TOLERANCE       RW      8:0          0           fabric, accepted distance of a start's age from
                                                                   ``HEAD_GAP``, in fabric cycles
0x010         CODEWORD_TIME       RW      12:0         0           fabric, longest codeword time in fabric cycles,
                                                                   for the newest start's expiry
0x014         IDLE_LIMIT          RW      7:0          32          fabric, cycles of ``wb_valid`` low before the
                                                                   idle flush, 0 turns the flush off
0x018         SYNC_PATTERN        RW      23:0         0           expected slices of the sync mark, bit 23 is
                                                                   codeword bit 0
0x01C         SYNC_MISMATCH       RW      4:0          0           slices that may differ at a detection
0x020         SYNC_WINDOW         RW      7:0          64          slots after a codeword's end within which the
                                                                   next sync mark keeps lock
0x024         ERROR_THRESHOLD     RW      9:0          1023        residual magnitude in LSB/4 above which a slot
                                                                   counts as an error
0x028         ERROR_LIMIT         RW      7:0          255         errors in a codeword beyond which grading stops
0x02C         NCO_STEP            RW      12:0         1966        nominal NCO step in 2^-16 sample
0x030         LOOP_GAINS          RW      11:0         0x0A80      ``kp_shift`` 3:0, ``ki_shift`` 7:4,
                                                                   ``lms_shift`` 11:8
0x034         TAP_HOLD            RW      4:0          0x04        bit j holds LMS tap j at its start value; the
                                                                   reset value holds only tap 2
0x038         TAP_INIT0           RW      9:0          0           start value of tap 0 in LSB/4, signed
0x03C         TAP_INIT1           RW      9:0          0           start value of tap 1
0x040         TAP_INIT2           RW      9:0          0           start value of tap 2
0x044         TAP_INIT3           RW      9:0          0           start value of tap 3
0x048         TAP_INIT4           RW      9:0          0           start value of tap 4
0x060         WRITE_COUNT         RO      31:0         0           log writes since the fabric reset
0x064         LOST_COUNT          RO      31:0         0           records lost since the fabric reset
0x068         TIMESTAMP           RO      31:0         0           fabric cycles since the fabric reset
0x06C         STATUS              RO      9:0          0           5:0 lane locked, 8 sample side in reset, 9 a
                                                                   start queue has overflowed
0x070         STATS_CONTROL       RW      0            0           1 opens the statistics window, 0 closes it
0x074         STATS_STATUS        RO      0            0           the window has closed and every count is frozen
0x078         STATS_VALID_CYCLES  RO      19:0         0           cycles with ``smp_valid`` high in the window
0x080 + 4i    LANE_STATUS(i)      RO      9:0          0           7:0 overruns (saturating), 8 locked, 9 start
                                                                   queue overflow (sticky)
0x100 + 16i   LANE_TAKEN(i)       RO      19:0         0           samples the lane took in the window
0x104 + 16i   LANE_GRADED(i)      RO      19:0         0           graded slots
0x108 + 16i   LANE_SKIPPED(i)     RO      19:0         0           slots dropped by the NCO
0x10C + 16i   LANE_UNGRADED(i)    RO      19:0         0           slots neither dropped nor graded
0x800 + 8n    LOG_RECORD(n)       RO      31:0         stale       record of log entry n (2 wait states)
0x804 + 8n    LOG_TIME(n)         RO      31:0         0           timestamp of the captured entry
============  ==================  ======  ===========  ==========  =================================================

``TIMESTAMP`` counts up by one every fabric cycle, so two reads k cycles
apart differ by k. ``WRITE_COUNT`` counts completed log writes, and entry
``WRITE_COUNT - 1`` modulo 256 is the newest. Both it and ``LOST_COUNT``
wrap at 2^32.

Statistics
----------

Writing 1 to ``STATS_CONTROL`` while it reads 0 clears every statistics count
and starts the window. A 1 written while the window is open changes nothing,
so a window is restarted with 0 and then 1. ``STATS_STATUS`` and every count
read 0 from the first read after the write, whose address phase may be the
write's data phase. Writing 0 closes the window. Once every lane and the
valid-cycle counter have stopped, ``STATS_STATUS`` reads 1 and the counts hold
still until the next window opens. The counts read 0 while ``STATS_STATUS``
is 0. This holds however soon a window is closed and opened again, back to
back writes included. A window must be open for less than 2^20 sample
cycles. One of only a few fabric cycles may count nothing, since the sample
side can see it only after it has closed. For every lane, graded, skipped and
ungraded add up to taken, and a disabled lane takes nothing. The throughput
figure is the sum of ``TAKEN`` over the enabled lanes divided by the number
of enabled lanes times ``STATS_VALID_CYCLES``.

A sample reset ends the frozen state. ``STATS_STATUS`` and every count read 0
from a few fabric cycles after the reset asserts until the next window
closes, and a window open across the reset counts from the release. A window
that closes while the sample domain is in reset never freezes, so it too
reads 0 until the next window closes. After a fabric reset of the length
given in "Resets", ``STATS_STATUS`` and every count read 0 until a window
opened after the reset has closed, whatever window was open or closed before
it.

Resets
======

We number the rising edges of a clock after its reset port rises, edge 1
being the first rising edge at which the port is high. The internal reset of
that domain ends at edge 2, and its logic works from edge 3. "The first cycle
after the reset" means the cycle that ends at edge 3. ``rst_fabric_n`` must be
low at two rising edges of ``clk_fabric`` at least.

Fabric reset
------------

======================  ==========================================================
Port                    Outcome
======================  ==========================================================
written bits            ``wb_ready`` goes low as the reset asserts, so a transfer
                        offered during the reset is not taken. It stays low through
                        edge 6 and is high from edge 7, the first edge that can
                        take a transfer. Codewords started before the reset yield
                        no record. Bits taken after the reset and before a lane's
                        first start belong to no codeword.
grade records           ``gr_valid`` goes low as the reset asserts, and a record
                        offered but not taken is withdrawn. Records not yet sent
                        are dropped without counting. Afterwards every lane's
                        sequence numbers start again at 0.
AHB-Lite                While the reset is asserted ``hreadyout`` is high,
                        ``hresp`` is OKAY and ``hrdata`` is 0, and no transfer is
                        taken. A transfer in progress ends at once with OKAY, and a
                        write in its data phase is lost. Address phases at edges 1
                        and 2 are answered OKAY with no wait states and ignored, so
                        a read gives 0 and a write is lost. The address phase at
                        edge 3 is the first one taken, and it completes normally.
                        A ``STATUS`` read there returns bit 8 as 1, although the
                        sample side was not reset, and one from an address phase
                        at edge 4 on returns 0, once the sample side's state has
                        crossed again. ``STATS_STATUS`` and the statistics counts
                        read 0 from the reset on (see "Statistics").
samples                 Every register clears, so ``LANE_ENABLE`` is 0 and the
                        lanes stop taking samples once the change has crossed. A
                        lane that was grading drops its codeword, and no record is
                        made for it.
======================  ==========================================================

Sample reset
------------

======================  ==========================================================
Port                    Outcome
======================  ==========================================================
samples                 Samples are dropped while the reset is asserted and until
                        each enabled lane's enable has crossed again, a few cycles
                        after edge 2. The lanes then capture their settings and lock
                        again by age.
written bits            Unaffected. ``wb_ready`` stays high, and a transfer in the
                        first cycle after the reset is taken as any other.
grade records           Unaffected. The codewords being graded when it asserted
                        yield not-verified records. Starts that arrive during the
                        reset queue as usual, and those whose sync marks pass
                        before the lanes restart expire as not verified. A
                        codeword whose result was crossing as the reset asserted
                        yields either its graded record, with its own count and
                        energy, or a not-verified one with count and energy 0.
                        Records keep their order and sequence numbers.
AHB-Lite                Unaffected. ``STATUS`` bit 8 reads 1 during the reset, a
                        few fabric cycles late, and every lock bit reads 0.
                        ``STATS_STATUS`` and the statistics counts read 0 from a
                        few fabric cycles after the reset asserts (see
                        "Statistics").
======================  ==========================================================

Requests that meet
==================

Log macro
  The log has one port. In each cycle an AHB log read goes first, then a log
  write, then a grade-port read. A low-word read therefore always takes
  exactly 2 wait states. A log write that meets it waits one cycle in the
  collection chain and is not lost. A grade-port read waits until the port is
  free, which only delays ``gr_valid``. An AHB read and a log write of the same
  entry in the same cycle return the entry as it was before the write.

Log write over an unsent entry
  The entry is lost and counted, as given in "Log and lost records". The
  write always takes place.

Setting changed while a lane runs
  The lane keeps the values it captured, and the taps their running values,
  until it is disabled and enabled again. The fabric settings (``HEAD_GAP``,
  ``GAP_TOLERANCE``, ``CODEWORD_TIME``, ``IDLE_LIMIT``) act on every lane
  within a few cycles, and a change while starts are queued can make those
  codewords not verified. During a pause, a new ``IDLE_LIMIT`` at or below
  the idle cycles already counted (also one that replaces 0) acts only from
  the next pause, so that pause has no flush.

Setting written next to a lane's enable
  A lane takes its settings and ``TAP_INIT`` for the last time at most four
  sample cycles after its ``LANE_ENABLE`` bit is written. A setting written
  before the enable bit is taken. One written 3 or more fabric cycles after it
  waits for the next enable. One written 1 or 2 cycles after it may be taken
  in part, so firmware must not write there.

Lane disabled during grading
  A ``LANE_ENABLE`` bit cleared for any time, down to a single fabric cycle,
  stops the lane. A codeword being graded when the bit is cleared yields a
  not-verified record with count and energy 0, unless its result has been
  taken before. So does a codeword matched for a sync mark that the lane
  detected before it stopped, even when the match is made after the bit is
  set again. The lane drops its codeword and starts again as at any enable,
  and its later codewords are graded as usual. While the bit is 0 no start is
  queued, and starts already queued yield not-verified records as they
  expire, unless the lane is enabled again in time to match them.

Codeword cut by the idle flush
  When the lane's first transfer after an idle flush has no start flag, the
  codeword that the flush ended is cut. If the cut is seen before the
  codeword's sync mark is matched, the match misses and the codeword yields a
  not-verified record with count and energy 0. If the pause outlasts the
  match, the codeword may be graded, and its record is marked not verified
  only if it has not retired when the cut is seen.

Start with the start queue full
  The start is dropped and the lane's overflow bit sets (``LANE_STATUS``
  bit 9 and ``STATUS`` bit 9, sticky until a fabric reset). The dropped
  codeword has no record, and the codeword before it is not verified.

Write and read of one register
  A read whose address phase falls in the data phase of a write to the same
  register returns the value being written, masked to the register's field.

Transfer during a reset
  No port takes a transfer while the logic behind it is in reset. The
  written-bit port refuses it with ``wb_ready`` low, the AHB slave ignores
  it with OKAY, the grade port offers nothing, and samples are dropped.

Final drop
==========

The final drop, signed off as ``ambriza_raw_dropout``, has the same ports,
pin positions and timing budgets as the base. Everything above holds for it,
with the registers, record bit and outcomes of this section added. The
qualifier's rules (blocks, thresholds, the hold on the LMS taps) are in
*Ambriza-RAW specification*, section "Final drop: dropout qualifier". With
every ``DROPOUT_ENABLE`` bit clear the drop behaves as the base at every
port, except that ``DROPOUT_ENABLE`` and ``DROPOUT_LEVELS`` read their
values and not 0.

Registers
---------

============  ==============  ======  ===========  ==========  =================================================
Offset        Name            Access  Bits         Reset       Description
============  ==============  ======  ===========  ==========  =================================================
0x04C         DROPOUT_ENABLE  RW      5:0          0           bit i turns on lane i's dropout qualifier
0x050         DROPOUT_LEVELS  RW      11:0         0x2C8       ``ENTER`` 3:0 and ``LEAVE`` 7:4 in sixteenths of
                                                               the expected envelope, ``BLIND`` 11:8 in ADC
                                                               steps per slot
0x080 + 4i    LANE_STATUS(i)  RO      10:0         0           as in the base, and bit 10 set while the lane's
                                                               qualifier is in a dropout
============  ==============  ======  ===========  ==========  =================================================

``DROPOUT_ENABLE`` and ``DROPOUT_LEVELS`` are lane settings. A lane takes
them with its other settings while it is disabled, so a change reaches a
running lane only at its next enable. The rules for a setting written next
to a lane's enable (see "Requests that meet") apply to them as well.

A field value of 0 has a plain meaning. With ``ENTER`` 0 a measured block
never enters a dropout, with ``LEAVE`` 0 every measured block leaves it, and
with ``BLIND`` 0 blank tape and the stretches around sync marks never start
one. ``LEAVE`` should be above ``ENTER``. Otherwise a block between the two
levels changes the state at every block, and the records follow from the
rules as written.

``LANE_STATUS`` bit 10 is the lane's dropout state through a two-flop
synchronizer, so it follows a few fabric cycles late. It reads 1 on blank
tape too, and 0 while the qualifier is off or the lane is stopped.

Dropout bit
-----------

Bit 20 of a record, reserved in the base, is the dropout bit. It goes to
``gr_data`` and to the log alike. It does not change the other fields: bit 22
follows its own rules, the count and energy include the slots graded inside a
dropout, and bit 21 is set as before. A record can carry bit 20 with bit 22
clear.

=======================================  =====================================================
Record of a codeword that was            Bit 20 is set when
=======================================  =====================================================
matched and graded (a result came)       the qualifier decided a dropout block from the edge at
                                         which the codeword's match request was raised up to
                                         the edge at which its result was formed
never matched (no detection, a miss,     the lane was in a dropout, as seen through the
expired, cut, or older than a chosen     synchronizer of ``LANE_STATUS`` bit 10, in a cycle in
start)                                   which the start was the lane's oldest queued start and
                                         its age in fabric cycles lay above
                                         ``HEAD_GAP + GAP_TOLERANCE`` and at or below
                                         ``HEAD_GAP - GAP_TOLERANCE + L - L/4 - L/32``, with L
                                         the codeword's length in bits and each quotient
                                         rounded down. While the codeword's end is not known,
                                         the window has no upper end.
matched but stopped before its result    never
(lane disabled, sample reset)
on a lane whose qualifier is off         never
=======================================  =====================================================

The lane decides dropout blocks from the samples, the written bits and
``DROPOUT_LEVELS`` alone, so bit 20 of a matched codeword follows exactly
from the sample stream. For a codeword that was never matched, a change of
the dropout state in the first 7 fabric cycles of that window, or within
3 cycles of its upper end or of the start's discard, can fall on either
side. The window covers the part of the codeword after its sync mark for any
tape offset within ``GAP_TOLERANCE``, so blank tape before or after a
codeword does not set its bit. It is empty when twice ``GAP_TOLERANCE``
reaches ``L - L/4 - L/32``.

Resets
------

Fabric reset
  ``DROPOUT_ENABLE`` and ``DROPOUT_LEVELS`` take their reset values, so every
  lane's qualifier is off once the lane is enabled again, until firmware
  writes ``DROPOUT_ENABLE``.

Sample reset
  ``LANE_STATUS`` bit 10 reads 0 a few fabric cycles after the reset asserts.
  Codewords that were being graded yield records with bit 20 clear. Starts
  that expire during the reset keep bit 20 if it was set before it. After the
  release each enabled lane takes its dropout settings again with its other
  settings.

Requests that meet
------------------

Dropout setting changed while a lane runs
  The lane keeps the qualifier enable and levels that it took at its start. A
  dropout in progress is still held and flagged after its enable bit is
  cleared, and a lane whose bit is set during a dropout sees none, until the
  lane is disabled and enabled again.

Lane disabled during a dropout
  As for any lane disabled during grading, the codeword being graded yields a
  not-verified record with count and energy 0, and its bit 20 is clear.
  Starts already marked keep the mark.
