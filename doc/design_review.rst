=========================
Ambriza-RAW design review
=========================

Before design work started, the first plan of the design was reviewed by
reviewers who had no part in it and saw only the statement of work and that
plan. They worked concrete cases through it and reported only
faults they could show. Rows R1 to R13 are their findings. The changes that
followed, chiefly matching by time instead of written bits and the start
queue's rules, were reviewed the same way, and rows S1 to S6 are the cases of
that second review. The fixes are part of *Ambriza-RAW specification*.

The first review also found these sound: the loop budgets (8 of 8 and 2 of 4
cycles), the stage arithmetic against 6.73 ns, the 2-cycle buffer read, the
written-bit bandwidth (200 against 139.8 Mb/s per lane), the pin counts per
edge, the start queue depth for the plan's rules, and the static IR drop with
TopMetal1 pins.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Locking to the oldest queued start picks the wrong codeword. With a
       head gap of 5,000 bits and a lane enabled in mid-stream, the first
       start queued is codeword k while the head reads k-4, and the lane stays
       4 codewords off.
     - high
     - Each detected sync mark is matched to the queued start whose age lies
       within the tolerance of the head gap. Older starts are closed as not
       verified, and with no match there is no grading.
     - enable_midstream, dropout, sample_reset, fabric_reset
   * - R2
     - A lane that stops reading fills its buffer within 512 bits at
       G = 7,680, and the shared ``wb_ready`` then stalls every lane and the
       formatter.
     - high
     - The writer never stops and overwrites the oldest word. The reader
       checks its distance to the writer and reports an overrun.
       ``wb_ready`` falls only in and just after a fabric reset.
     - starved, sample_reset
   * - R3
     - Codewords that pass without lock make no record, so the rewrite
       controller books lane 3's grade of codeword 102 as codeword 100's and
       never rewrites the damaged ones.
     - high
     - Every queued start yields exactly one record in order, with a per-lane
       sequence number. Codewords not graded are flagged as not verified.
     - dropout, enable_midstream
   * - R4
     - ``rst_fabric_n`` alone clears the write pointer while locked lanes
       keep reading, and they grade against bits written 1,800 bits earlier.
       A Gray pointer cleared asynchronously can also be caught half-changed.
     - high
     - Each domain's reset state crosses to the other through a synchronizer.
       Lanes drop grading while the fabric side is in reset, and both pointer
       ends restart from zero. AHB transfers while the reset synchronizer
       still holds the logic are ignored with OKAY.
     - fabric_reset, sample_reset, ahb
   * - R5
     - A word is written only when 16 transfers are packed, so the last bits
       of a burst stay in the packing register and the session's last
       codeword is never graded, or is graded against the next session's
       bits.
     - high
     - After ``IDLE_LIMIT`` idle cycles the partial word is written with its
       unwritten bits masked, and the reader takes its bit address from the
       start queue.
     - partial_word, write_pauses
   * - R6
     - The throughput figure counted graded slots, which the NCO caps at
       0.971 per lane and cycle, below the required 0.999.
     - high
     - The figure counts the samples taken by the enabled lanes per lane and
       valid cycle. Statistics counters were added for it, and graded,
       dropped and ungraded slots must add up to it.
     - workload
   * - R7
     - The west slice held the log, the control logic and lane pair 0, at 76%
       local density against 43% elsewhere.
     - high
     - The band is shared by area. The log and control take its west end,
       and each lane pair's logic lies east of them.
     - first placement, whose per-region density is not yet reported
   * - R8
     - At 7 lanes and 0.64 mm^2 of cells the core is 2,861 um wide, but a row
       of four buffers with 20 um channels needs 2,871 um.
     - high
     - The floorplan script spaces the buffer columns evenly and stops when a
       channel would be narrower than 20 um. At six lanes each row holds
       three buffers.
     - floorplan script, on every floorplan
   * - R9
     - A clock trunk balanced only below its taps brings the written-bit
       registers 0.4 to 0.8 ns after the AHB registers, outside the 500 ps
       port window.
     - medium
     - Each clock runs from its west pin to the middle of the strip and fans
       out in a balanced fishbone.
     - the clock report of ``make signoff`` on run 9's routed design (port
       registers within -0.175 and +0.232 ns of the mean) and sign-off's clocks
       check, whose 14 other items pass; its two clock-pin slew items fail
       (``signoff/pending``)
   * - R10
     - A scanned reset synchronizer drives a domain's reset, so a 0 shifting
       through its last stage clears the domain and wipes the pattern.
     - medium
     - The reset synchronizers pass the reset port straight through when
       ``scan_mode`` is 1.
     - scan shift simulation on run 9's final netlist (``make signoff``):
       24 chains, 2,225 cycles, resets held and pulsed, no mismatch
   * - R11
     - In ``func`` each chain's last flop drives ``scan_out`` with no output
       delay, an unconstrained endpoint that fails CI at placement.
     - medium
     - ``scan_out`` is gated by ``scan_mode``, so it is constant in ``func``.
     - CI's unconstrained-endpoint check, passed at six lanes, the early
       sign-off run, passed at eight lanes and not yet run at six, and the
       bench, which holds ``scan_out`` at 0 in ``func`` and checks that it
       repeats ``scan_in`` in ``shift`` (ahb run)
   * - R12
     - A 64-bit log entry read as two words can tear. A write between the two
       reads pairs one record with another timestamp, about 11 times in a
       full dump.
     - medium
     - Reading the low word captures the whole entry, and the high word comes
       from the capture. ``WRITE_COUNT`` shows which entries are new.
     - log_reads
   * - R13
     - The size budget did not add up, and the shared row could not hold a
       512-flop output queue as well as the chain and distributor.
     - medium
     - The log doubles as the output queue, with the loss rule and lost flag.
       The redone budget of 30,600 cells did not hold at the first synthesis,
       so the lane count was cut to six (see the specification, section
       "Lane count").
     - lost, log_reads, first synthesis (run at eight lanes)
   * - S1
     - An age counted in written bits stops during a write pause while the
       tape moves on. After a pause of 1,024 bit times the next codeword looks
       1,024 bits younger than it is, so its sync mark matches the wrong start
       or none.
     - high
     - Each start is stamped with the fabric time at which it arrived, and its
       age is the time since then.
     - write_pauses
   * - S2
     - A start retires only once the next start's age passes G, and its
       length is known only from the next start. The last codeword of a
       session has neither, so it never yields a record.
     - high
     - The idle flush ends the newest codeword even with no partial word, and
       the newest start expires on its own age beyond
       ``HEAD_GAP + GAP_TOLERANCE + CODEWORD_TIME``.
     - write_pauses, partial_word
   * - S3
     - Retiring a start when the next start's age passes G closes a codeword
       whose real gap lies a little above G before its sync mark arrives. A
       lane whose gap is 40 bits above G, well inside a 64-bit tolerance,
       would record nothing but not-verified codewords.
     - high
     - A start expires when the next start's age passes
       ``HEAD_GAP + GAP_TOLERANCE``.
     - write_pauses (lane 5)
   * - S4
     - A sample reset during grading means no result ever comes back, so the
       grading entry never retires and holds back every later record of that
       lane until its queue overflows.
     - high
     - While the sample side is in reset, or the lane is disabled, grading
       entries close as not verified and late results are dropped.
     - sample_reset, whose five short resets also meet every phase of the
       result handshake
   * - S5
     - At G = 7,680 bits with 1,024-bit codewords, nine starts are live at
       once, eight across the gap and the one being graded. An 8-entry queue
       drops a start every codeword.
     - high
     - The queue has 10 entries, and a start dropped on a full queue sets a
       sticky status bit.
     - write_pauses
   * - S6
     - Holding only the centre tap lets the LMS move g1 against g3, which
       shifts the target's phase as the timing loop shifts the sampling phase.
       The two loops then drift together while the residual stays small.
     - medium
     - ``TAP_HOLD`` chooses the held taps, and its reset value holds g1 and
       g2.
     - ``make tap-hold`` (model), which shows no drift with only g2 held and
       a phase offset of about 0.4 bit with the reset value (below): open

Every bench run passes on the RTL at six lanes (sign-off's bench check, run 9).
The floorplan script makes its row test on every floorplan. R9 and R10 are
covered by run 9's ``make signoff``: the clock report and the scan shift
simulation on the routed design. The
floorplan check reports the cell density of twelve slices of the strip on
every placement (R7), and the early sign-off run passes on it in CI (R11).

For S6, ``make tap-hold`` runs one lane of the model over 2,000 codewords of
1,024 bits (2.1 million samples) with the target (0, 1, 2, 1, 0) in
``TAP_INIT``, 1 LSB rms of noise and a phase offset of 0.3 bit, on a channel
equal to the target and on the channel of the bench cases. The phase is the
mean offset of a codeword's graded slots from the centres of their bits,
taken over the last nine tenths of the run.

==============================  ==============  ===================  ======================  ==========
Channel                         Held taps       Phase (bit)          Taps at the end         Complete
==============================  ==============  ===================  ======================  ==========
(0, 1, 2, 1, 0)                 g2              -0.024 to +0.040     1, 30, 56, 28, 1        1,994
(0, 1, 2, 1, 0)                 g1, g2 (reset)  -0.062 to -0.019     1, 28, 56, 30, 2        1,997
(0.25, 0.75, 1, 0.75, 0.25)     g2              -0.067 to +0.115     8, 21, 28, 21, 8        1,994
(0.25, 0.75, 1, 0.75, 0.25)     g1, g2 (reset)  -0.574 to -0.339     4, 14, 28, 25, 13       1,405
==============================  ==============  ===================  ======================  ==========

The run does not show the drift. With only g2 held, the LMS finds the channel
and the phase stays within about 0.1 bit of the bit centres. The reset value
holds g1 wherever ``TAP_INIT`` put it, and on the second channel that is 14
LSB/4 against the channel's 21. The LMS then skews g3 and g4 to make up for
it, the sampling phase settles about 0.4 bit off, and 595 codewords are not
complete. The fix of S6 is therefore not backed by a run, and the reset value
of ``TAP_HOLD`` stays under question.

Floorplan of the base revision
==============================

The floorplan was changed after the first full pass: the grade log moved from
the middle of the band at the west end into the west end of the north row, and
the lane columns moved east of it. The statement of work and the new plan were
reviewed again in the same way, with cases on wire length against the data
flow, pin access, clocks, grid and area per region. The review found sound the
fit test and channel widths, the outline and utilization, the pin spans on
every edge, the sample, settings, written-bit and collection wires at the slow
corner, the log's address and read paths, the buffer read with its 2-cycle
window, the track demand in the band, the trunk length and the SRAM clock pins
by slice.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The region west of column 0 has 31% of the free area and only the
       control logic (about 6% of the cells). At the placer's even density
       the lane side would be at 70% if every pair stood beside its column,
       so the lanes spill west and the plan's "each pair beside its column"
       does not hold.
     - medium
     - The specification now derives the free area per region and states
       the spill. The floorplan check reports the density of twelve slices
       and each lane's offset from its buffer. No limit is set on the offset,
       since only the buffer ports cross it, with the 10 ns write side and
       the 2-cycle read.
     - first placement of the new floorplan (run 10): lane offsets -126 to
       -655 um, densest slice 58.5%
   * - F2
     - The plan pointed to a power grid section that did not exist, and said
       that only Metal5 is free over the macros, while the macros carry their
       supply stripes on Metal4 and block only Metal1 to Metal3.
     - medium
     - The specification has a Power grid section with layers, widths,
       pitches and the chip's feed points. The sentence on Metal5 over the
       macros is gone, since no signal crosses a macro in this floorplan.
     - the Power grid section and sign-off's IR check with those feed points
   * - F3
     - The plan quoted a band of 591.7 um and a log flush with the north
       edge. The script snaps the north row to the row grid, which gives
       588.79 um, and the log's top is 2.18 um below the core's edge.
     - low
     - The specification quotes the script's figures.
     - floorplan script and check on the placed database
   * - F4
     - The plan runs each clock trunk along a clear row, but nothing in the
       floorplan keeps that row free.
     - low
     - The Clocking section decides it (see there).
     - clock report on the placed tree

Final drop
==========

The plan of the final drop (*Ambriza-RAW specification*, section "Final drop:
dropout qualifier", and *Ambriza-RAW interface*, section "Final drop") was
reviewed before its RTL by a reviewer who had no part in it and saw only the
statement of work and that plan. The reviewer worked cases through a model of
the plan and reported the faults D1 to D4. The fixes are now part of the plan.
Each is covered by a case of the drop's bench whose records change in the
drop's reference model when that fix is taken out.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A block is not restarted when a dropped slot follows its last slot.
       ``block_end_q`` is cleared at an edge with no valid slot, so at the
       next valid slot ``restart`` is 0 and the new block adds onto the old
       one. In the workload 31 of 970 blocks are 32 slots long, and A can
       reach 5,120, which wraps the 12-bit ``sum_y_q``. A fade from slot 816
       of codeword 2 is seen 16 slots late.
     - medium
     - ``restart = (block_count_q == 0) | first``, and ``block_end_q`` is
       kept only as the strobe of the decision.
     - qualifier_codeword, lane 0 (that fade on the workload's data)
   * - D2
     - The hold has no end, and every session starts in it. Blank tape sets
       the state by the blind rule, only a measured block at or above LEAVE
       clears it, and the held taps that form B cannot follow a lower signal.
       A channel 5.2 dB below the taps, or ``TAP_INIT`` for g1 and g2 more
       than 1.8 times the channel, never leaves the state. The taps then stay
       at ``TAP_INIT`` through a whole session and every codeword gets bit 20.
     - high
     - A state that the blind rule set clears with the first blind block
       that is not low (see D3). The hold ends at the third match request
       raised while the state lasts, and the flagging goes on. Requests are
       counted rather than measured blocks, because a deep dropout at
       ``ERROR_LIMIT`` 255 makes many blocks within one codeword and would
       lose its hold.
     - qualifier_workload (no graded slot held at the start of the session),
       qualifier_codeword, lane 5 (the hold ends at the third request)
   * - D3
     - Bit 20 is set on unmatched codewords that no dropout touched: a sync
       mark missed at full signal while the state set by earlier blank tape is
       still on, since the first measured block comes after the codeword's
       discard, and the newest codeword before a pause or the end of a
       session, marked by the blank tape after it before it expires.
     - medium
     - ``blind_set_q`` records that the blind rule set the state, and a blind
       block that is not low then clears both. Marks are set only while the
       start's age lies above ``HEAD_GAP + GAP_TOLERANCE`` and at or below
       ``HEAD_GAP - GAP_TOLERANCE`` plus 23/32 of its length. With the window
       opening at ``HEAD_GAP - GAP_TOLERANCE``, or closing at
       ``HEAD_GAP + GAP_TOLERANCE`` plus 23/32 of the length, the model still marked
       both codewords, because a start becomes due while the head still reads
       the blank tape before it, and blank tape sets the state about 30 fabric
       cycles after a codeword's end.
     - qualifier_codeword, lanes 2 and 4, and qualifier_window for the end of
       the window
   * - D4
     - The tail of the grading region is never measured (80 to 82 slots for a
       1,024-bit codeword, not 67), so a dropout that starts after about slot
       998 is decided after the result and the codeword goes out clean.
     - medium
     - The region's last graded slot ends a measured block. A tail shorter
       than 8 slots joins the block before it, so a block holds at most 23
       slots and the sums still fit 12 and 16 bits.
     - qualifier_dropout, lanes 0 and 1

Every run named in the table passes on the patched RTL under ``make
dropout-function``, whose figures are in *Ambriza-RAW specification*, section
"Reference model and tests" under "Final drop: dropout qualifier". Each fix was
taken out of the model in turn, and the records of the lanes named above then
change, so the bench would fail on RTL without it. The RTL without the fixes
was not built.

Spare cells and the metal-only change
=====================================

The plan of release 1.1 (spare cells and the margins for a change in metal)
and of release 1.2 (``TAP_HOLD`` resetting to 0x04, made in metal on both
revisions) was reviewed in the same way, by a reviewer who had no part in it
and saw the statement of work, the specification and the plan. The cases
were a fix in each slice of the strip and in each clock domain, a
reset-value change, a flop added to a lane's pipeline, and the flow's steps
after the islands are placed, worked on run 28's synthesized netlist and
databases. The fixes are in *Ambriza-RAW specification*, sections "Spare
cells" and "Metal-only change".

The review found these sound: 72 islands and the tie groups of at most
eight inputs, the reach of 150 um in the band, under the log and in the
channels (132.5 um at most on run 28's placement), the scan stitching and the
floorplan check leaving the spares out, a ``dont_touch`` spare buffer kept
by the timing-driven placement's buffer removal, the slack of the
``tap_hold[1]`` paths (4.45 ns to the lanes, 5.65 ns to ``hrdata[1]``), and
the slew limit against the SRAM inputs' and the clock pins' own limits.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The planned edit of ``tap_hold[1]`` (an inverter at ``D``, a second
       one after the old output inverter) leaves the hold term of the
       next-state logic on the flip-flop's output, which now holds the bit
       true. With the write not selected, ``D`` is then the inverse of the
       stored bit, and the register toggles at every edge of its gated
       clock: at the first edge after reset and at every write to the loop
       bank.
     - high
     - One spare inverter at ``D``. The flip-flop's output takes over the
       net of the bit, and the old output inverter moves behind it to drive
       the hold term and the scan link.
     - equivalence of the release 1.2 netlist with the changed RTL, and the
       ``ahb`` run on that netlist (reset values and read-back)
   * - E2
     - ``tap_hold_reset`` stands only as an extra run, which a release and
       the gate-level runs do not count, and its lane checks would not see
       E1, since the eight toggles before the lanes start leave the bit at 0.
     - medium
     - The bench's register table gives the new reset value, so the ``ahb``
       run, one of the twelve runs, reads it on the RTL and on every
       netlist. ``tap_hold_reset`` stays an extra run for the effect on the
       lanes, because the bench holds twelve runs at most.
     - ``ahb`` and ``tap_hold_reset`` on release 1.1's RTL (fail) and on the
       patched copy (pass)
   * - E3
     - Spare flip-flops with their clock tied low are 144 unclocked
       registers, and the constraints check of the flow's CI step (and
       sign-off's) fails on them. A trial of the plan to global placement
       failed there: "There are 144 unclocked register/latch pins".
     - high
     - Each island's two flip-flops are clocked from ``clk_sample`` and
       ``clk_fabric``, so the trees take them as sinks.
     - ``make ci``, the constraints check in every mode
   * - E4
     - An ECO flip-flop moved to a new clock leaf, reset net or ``scan_en``
       net adds a load where sign-off allows eight. In run 28, 411 of 1,394
       clock leaves, 690 of 1,476 reset nets and 724 of 1,435 scan enable
       nets already drive eight, and the plan left the reset on its tie.
     - medium
     - A spare flip-flop keeps the leaf that the tree gave it and takes an
       enable through the spare multiplexer. Its reset and scan enable move
       to a net of its domain with fewer than eight loads.
     - sign-off's electrical check on each release 1.2 database
   * - E5
     - OpenDB refuses to connect or disconnect a pin of a ``dont_touch``
       instance or net (ODB-0369, ODB-0370), so the change stage cannot
       edit the spares or lift a tie.
     - medium
     - The stage clears ``dont_touch`` on the spares and tie nets that it
       uses before it edits them.
     - the change stage on each revision's release 1.1 database
   * - E6
     - The margin of 0.10 ns counts only the wire that a strong spare
       drives. The 150 um leg to the spare is driven by the original cell,
       and from an ``o21ai_1`` the detour costs 0.47 ns with a spare
       ``inv_4`` and 0.69 ns with an ``inv_1``, and slews near the 1.0 ns
       limit.
     - medium
     - The specification gives the detour's cost and places a fix only on a
       path whose slack exceeds it, or moves a weak driver's load to a spare
       ``buf_4`` or ``inv_4`` first. The 0.10 ns margin is for paths that the
       reroute moves.
     - sign-off timing of each release 1.2 database
   * - E7
     - A stage added inside a lane's loops breaks the loop budgets, and a
       12-bit register needs six islands, the sixth 226 to 271 um away.
     - medium
     - The specification bounds a metal change to a few bits near the
       change, and stages to places outside the loops.
     - no run (a rule of the plan)
   * - E8
     - On the grid x = 97.2 + 175.2 k um the open area's corner by lane 1's
       west keep-out, (936.9, 8.6) um, lies 154.4 um from the nearest island.
     - low
     - The open area's five islands are spaced evenly over its width, so
       the corner is 115 um away.
     - the floorplan check's spare rule on every placement
   * - E9
     - The mix has no delay cell, while 442 of the 8,785 scan inputs in
       run 28 are reached through a cell for hold. A new scan link in metal
       would have none.
     - low
     - One ``sg13g2_dlygate4sd3_1`` in each island.
     - no run (no release 1.2 change adds a scan link)
   * - E10
     - A rerouted net with an antenna violation cannot take a diode, which
       is a new cell and fails the frozen base layers.
     - low
     - The change stage repairs antennas with layer jumpers only, and each
       island holds a spare ``sg13g2_antennanp``.
     - sign-off's antenna check on each release 1.2 database
   * - E11
     - The middle row of islands at x = 447.6, 1,323.6, 2,199.6 and
       3,075.6 um lands on the level-2 spine buffers of both clocks (y 430 to
       449 um), which the legalizer would then push off by about 20 um, each
       by a different distance.
     - low
     - The middle row stands 21 um above the band's centre, clear of the
       trunks and the spine, and the clock script keeps its buffers 10 um
       clear of every spare.
     - the clock report and sign-off's clock checks on each release 1.1
       database
