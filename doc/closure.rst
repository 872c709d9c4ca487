==============================
Ambriza-RAW closure summary
==============================

This summary follows each class of violation from the first full sign-off of the base revision
(run 9) to run 40, with its cause, the fix and the figures before and after. The run
records in ``runs/`` hold the tool lines behind each figure.

Base revision
=============

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Class
     - Cause
     - Fix
     - Figures
   * - Setup (``func``, slow corner)
     - The grade log stood in the middle of the band at the west end, so wires from lanes 0
       and 1 and the control logic went round it (lane 1's ``record_valid``, 4.6 ns of slew,
       -1.121 ns). The clock trees had 34 stages and 4.4 to 5.6 ns of insertion, and delay
       chains below the spine put 0.59 ns of skew into the worst path. The ECO timed the slow
       corner with nominal capacitance, 0.54 ns kinder than sign-off.
     - The log moved into the north row's west end (run 10). The trees were rebuilt to 3.0 ns
       of insertion and 0.30 ns of skew (run 11). The ECO now works on parasitics scaled as
       sign-off scales them, with margins.
     - Run 9: -1.121 ns on 46 of 18,154 endpoints (TNS -28.21 ns). Run 12 (commit c39354e): met in both modes at every corner. Run 15 (commit ac25761): +0.202 ns. Closed.
   * - Hold (``shift``, fast corner)
     - ``scan_in[0]`` to a synchronizer's scan input, 7 ps short, after a shift pass with
       a 0.05 ns margin on estimated parasitics.
     - A shift-mode hold pass on the routed parasitics with a margin, as the last ECO pass.
     - Run 9: -0.007 ns on 1 endpoint. Run 12: -0.030 ns on 28 endpoints, the Gray write pointers into the sample domain, which have a hold relation in shift only; no shift pass ran after routing. Run 15: +0.047 ns. Closed.
   * - Slew and capacitance
     - The same wires round the log, and placement buffers that drive long wires at the slow
       corner with 1.12 times the capacitance.
     - The floorplan removes the detours. The ECO repairs slew and capacitance on sign-off's
       scaling with margins, and SRAM outputs that drive long wires get a buffer at the pin.
     - Run 9: 38 slews up to 4.638 ns and 22 loads up to 364 fF at the slow corner. Run 12: 4 SRAM input slews up to 0.603 ns (limit 0.5952) and 7 loads (a flop at 322.6 fF, SRAM outputs up to 86.5 fF against 64). Run 15: none over (worst 0.550 ns and 269.3 fF; SRAM outputs at most 22.9 fF). Closed.
   * - Clock-pin slew (typical corner)
     - Leaf buffers on the far side of the log from their registers, judged on placement
       estimates.
     - No leaf net crosses a macro in the new floorplan, and the slew bar is judged on
       global-route parasitics.
     - Run 9: 25 of 8,778 clock pins over 150 ps, worst 309 ps. Run 12: none over. Run 15: worst 64.2 ps. Closed.
   * - Static IR drop
     - Run 9 fed the grid at every supply pin shape as an ideal source.
     - Sign-off is given the chip's TopMetal2 feed points (specification, Power grid).
     - 0.29% VDD and 0.15% VSS on run 9's database with the feed points; run 12: 0.11% VDD (1.32 mV) and 0.13% VSS (1.53 mV) with the feed points; run 15: 0.113% VDD and 0.114% VSS. Closed.
   * - Clock insertion and skew (own clock report)
     - Run 9's tree had 34 stages, delay chains below the spine and repeaters that made single
       registers late. In run 12 routing moved whole branches after the balancing on
       global-route parasitics: lane 4's datapath gate, with 410 registers over 1.4 mm, had its
       far branch 0.25 ns after its near ones.
     - Trunk and spine of ``buf_16`` stages on Metal4 and Metal5 with a double-width rule,
       fanout-8 subtrees, balancing on global-route parasitics (run 11), and a first routed ECO
       pass that buffers early subgroups and branches to within 0.22 ns of the latest register
       on the extracted wires and resets the SRAM leads (fa9def6).
     - Run 9: 4.44 to 5.56 ns, skew 0.76 and 0.89 ns. Run 12: skew 0.362 ns on clk_sample,
       SRAM lead up to 0.914 ns. Run 15: clk_sample 2.41 to 2.65 ns, skew 0.239 ns, SRAM lead
       0.703 to 0.813 ns; clk_fabric skew 0.181 ns. Closed.
   * - Opens on clock nets (routing, parasitics, LVS)
     - The detailed router's incremental pass in the routed ECO dropped the middle of long
       double-width segments on 16 trunk and spine nets, and reported no violation.
     - Every ECO pass routes the 152 to 180 nets with a non-default rule again whole, and
       ``flow/check_routes.py`` fails the stage on an open clock net (fa9def6).
     - Run 12: 16 nets open, 26 Min_Area markers on their pieces. Run 12a (a copy of run 12)
       and run 15: 0 nets open, 0 router violations, LVS clean, no DRC marker (main rules,
       release run). Closed.

Run 15's base database gave SIGNOFF PASS in ``signoff run --release`` (29 checks), after a
recording run of every check but drc. Run 16 (``make signoff`` from an empty build folder at
5e30f98) built the base again with the same figures in every sign-off item, every own check
passed on it, and ``signoff run --release`` gave SIGNOFF PASS again (29 checks). The full
run of ``make signoff``, with the deck's extra rules (2.8 hours of DRC), gave SIGNOFF PASS
(28 checks) and recorded the same figures. Run 20 built the base again from an empty folder on
another machine (commit 2d1ed62, its ECO again at 70669bb with the same database), and its
release run gave SIGNOFF PASS (29 checks) with the same figures. Run 27 (``make signoff`` in
full at ``8d5a49c``, on run 26's databases, which equal run 16's) passed DRC with the extra
rules again and gave SIGNOFF PASS (28 checks). The base has no open class.

Final drop
==========

The final drop (dropout qualifier) is an ECO on the frozen base: ``eco/dropout.patch`` changes
the RTL, the reference model, the bench and the cases, and ``make dropout-source`` applies it
to a copy. Run 16 took it to GDS beside the base, in the base's outline, pins and macro places
(the frozen check passes). Run 20 built it again with late ECO passes: every own check passes
on it, and its release run passed every check but slack and record. Run 26 (``make signoff``
from an empty build folder at ``51bfc7c``) closed the last two classes, the clock-gate enables
and the clock insertion: every own check passes, sign-off passes every check, and the release
run gave SIGNOFF PASS (30 checks). Run 27 (``make signoff`` in full at ``8d5a49c`` on run
26's databases) ran DRC with the deck's extra rules as well, with no marker, and gave SIGNOFF
PASS (29 checks). The drop has no open class.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Class
     - Cause
     - Fix
     - Figures
   * - Setup in the block sums and the aligner's result (``func``, slow)
     - The block sums' restart choice followed the aligner's late grade decision ahead of the
       adders, and the mark window's weighted length came through three subtractors.
     - The sums choose after the adders, and the window length has a register of its own
       (b385fc0).
     - Run 13: -0.960 ns at global route (89 endpoints). Run 15: -0.589 ns (48). Run 16:
       -0.148 ns after the repair at global route (7 endpoints, lane 5's aligner lock), and
       none of the block sums' paths misses once routed. Closed.
   * - Setup in lane 4's sync detector (``func``, slow)
     - The placer puts every lane's sync detector at the west end by the register file, since
       it hangs on the broadcast settings buses (run 20: x = 345 to 490 um in the drop), and
       lane 4's aligner stands at x = 3,224 um. The path runs from lane 4's settings, on the
       latest branch of clk_sample (2.945 ns), through 4.6 ns of register and detector logic and
       the 2.7 mm match net (1.09 ns, mostly capacitance) to the aligner on an early branch
       (2.706 ns). Run 16's routed ECO read the path as met on nets it timed without wire.
     - Run 18: a ``buf_16`` halfway on the net (on a copy). Run 20: placement trials (the
       detectors moved to their aligners after global placement, or fenced before it) made
       placement worse or stopped the placer, and were dropped; a late setup pass on a new
       extraction put four repeaters on the net (0.99 ns) and repaired with the registers
       held; the trim after it took the skew against the path from 0.345 to 0.239 ns. Runs 21
       and 22 (on copies): useful skew on the two registers met setup (+0.006 and +0.010 ns)
       but moved them past the clock budgets (3.238 and 3.137 ns against 3.0); it runs only
       with ``ECO_LATE_SKEW`` set.
     - Run 16: -0.226 ns on 2 endpoints. Run 18: -0.102 ns (flow, a copy). Run 20: -0.205 ns
       on 2 endpoints, the flow's final slack equal to sign-off's. Runs 21 and 22: +0.006 and
       +0.010 ns with the clock report failing. Run 23 (fourth attempt, at the cause): the
       drop's detector counts the distance of the kept slices one cycle ahead
       (``kept_distance_q``, ``73505d9``); its paths meet with 0.17 ns to spare on run 24's
       final database in the flow's timing (sign-off did not run on it). Closed for the
       detector in the flow.
   * - Setup into the grader's clock-gate enables (``func``, slow)
     - The gates (``u_grader_gate``) are clocked about 1.1 to 1.3 ns earlier in the tree than
       the aligner registers that launch their enables, and each enable's last gate is an
       ``sg13g2_nand3_1`` driving 24 to 73 fF of wire (up to 1.0 ns of slew). The repair takes
       no clock gating check as an endpoint, so these paths were never repaired (lane 4's stood
       at +0.003 ns through a repair with a 0.05 ns margin), and the drop's second trim delays
       the registers that launch them.
     - The second trim delays a group by no more than the worst setup slack of its launched
       paths less 0.05 ns (``73e6c99``). The late setup pass puts an ``sg13g2_buf_8`` beside
       the driver of every clock-gate enable with less than 0.30 ns of slack (``51bfc7c``).
     - Run 23: -0.06 ns (lanes 2, 1, 4: -0.055, -0.041, -0.024), from +0.05 before the trim.
       Run 24: -0.056 ns on 1 endpoint (lane 1). Run 25 (``51bfc7c``): every enable 0.39 ns
       or more; the drop's worst setup +0.053 ns (AHB read data), sign-off equal. Closed.
   * - Clock insertion after the trims (own clock report)
     - The trims counted a ``buf_2`` at 0.07 ns and a ``buf_4`` at 0.11 ns, where run 24's
       routed database gave 0.10 to 0.16 and 0.13 to 0.14 ns (a ``buf_2``+``buf_4`` chain
       0.256 ns for 0.18), so every trimmed group came out later than planned: the first trim
       took lane 3's settings registers to 3.038 ns, past the latest register before it
       (2.902 ns).
     - The drop's trims count 0.13 ns a ``buf_4`` and 0.12 ns a ``buf_2``, and delay no group
       past 2.90 ns (``51bfc7c``); ``make trim-arrivals`` and ``flow/trim_shift.py`` measure
       what a trim gave.
     - Run 20: 2.913 ns. Run 24: 3.051 ns against 3.0. Run 25: 2.691 to 2.865 ns (skew
       0.174 ns). Closed.
   * - Clock skew (own clock report)
     - Every ECO pass routes the clock nets with a non-default rule again, and the passes
       after the trim moved untrimmed groups up to 0.104 ns earlier (run 16). One such reroute
       alone moved the base's clk_sample skew from 0.228 to 0.262 ns (run 20).
     - The drop's ECO trims the tree again after its setup pass, both trims in a 0.18 ns
       window, and only hold passes follow; a pass that changes no net keeps every wire; the
       clock report reads the per-corner scaled extraction as the trim and sign-off do
       (70669bb).
     - Run 16: clk_sample 0.312 ns (0.348 ns on the scaled extraction), clk_fabric 0.265 ns.
       Run 20: 0.329 and 0.297 ns before the second trim, 0.232 and 0.183 ns after it, 0.216
       and 0.207 ns on the final database; SRAM lead 0.792 to 0.841 ns. Closed.
   * - Clock skew of the drop's release 1.1 (own clock report)
     - The second trim's buffers ahead of five loads of lane 4's datapath gate net, which runs
       2.36 mm to the lane's sync detector at the die's west edge, made the router take that
       net again; its 92 far registers came out 0.20 ns earlier than counted. Release 1.1's
       0.15 ns trim margin held back two branches, each by its ``run_q``.
     - The second trim puts its buffers after the roots it trims, goes on below a subgroup
       still early and trims a leaf's early registers on their own (``1861a37``). That left
       the gate net as routed, at 1.001 ns of slew at sign-off (limit 1.0); the late setup
       pass puts a repeater on such clock nets, one for each 1.25 mm, before the trim.
     - Run 33: clk_sample 0.386 ns. Run 34 (``1861a37``, drop rebuilt from run 33's routed
       database): 0.281 ns (2.599 to 2.880 ns), sign-off electrical FAIL at 1.001 ns of slew.
       Trials on run 33's database after the trim: four repeaters 0.403 ns, one 0.261 ns
       (2.503 to 2.765 ns at the end of the ECO). No full run or sign-off with it yet. Open.
   * - Crossings (sign-off)
     - The entry for the dropout level named the RTL's ``dropout_q``, which the netlist
       calls ``dropout``.
     - Entry renamed in ``signoff/ambriza_raw_dropout.toml``.
     - Run 16: 24 of 26 items, then 26 of 26 in a crossings run. Closed.
   * - Routed ECO stop (RSZ-3006)
     - ``repair_design`` wanted a buffer ahead of a buffer held dont_touch.
     - ``repair_design`` runs before the hold (e63b13e).
     - Run 15: stopped. Run 16: the three passes ran through. Closed.
   * - Surviving mutant
     - No case put a measured block at its threshold.
     - Directed run ``qualifier_threshold`` (run 17).
     - Run 14: 29 of 30. Run 17: 30 of 30 and 20 of 20. Closed. At a release only the
       twelve own runs count: 25 of 30 in run 16, 26 of 30 in run 19 with the fade folded
       into ``qualifier_codeword``, and run 20's release run passes it (26 of 30).

The drop's stand-alone SDC differed from the project's constraints by up to 5.7 ps at the fast
corner in run 16's ``make views-check`` (limit 5 ps): one file served all three corners with one
reference register. The views now hold an SDC for each mode at each corner, and on run 20's
final drop, run 23's base and run 25's final drop, and on both revisions in run 27, every mode
and corner agreed to 0.0 ps.

Final sign-off figures (run 27, ``make signoff`` in full at ``8d5a49c`` on the databases that
run 26 built from an empty build folder at ``51bfc7c``; release runs at ``8d5a49c``):

=====================================  ======================  ======================
Figure                                 Base                    Final drop
=====================================  ======================  ======================
Setup, ``func``, slow (ns)             +0.202                  +0.053
Hold, fast (ns)                        +0.047                  +0.016 (``shift``)
Clock insertion, slow (ns)             2.496 to 2.740          2.691 to 2.865
                                       (``clk_sample``)        (``clk_sample``)
Skew, slow (ns)                        0.244 / 0.187           0.174 / 0.241
Synthesized cells (sign-off)           75,174                  83,244
Power, workload, typical (mW)          71.67                   78.02
Verdict, full run (drc extra rules)    SIGNOFF PASS, 28        SIGNOFF PASS, 29
Verdict, ``--release``                 SIGNOFF PASS, 30        SIGNOFF PASS, 31
=====================================  ======================  ======================

Open: nothing in either revision. Sign-off's DRC leaves layer density out, and the block
carries no fill, which the chip's fill provides.

Release 1.1: spare cells and margins
====================================

Release 1.1 adds the spare islands and holds setup to 0.10 ns and slews to 1.0 ns. Its first
build (run 29) found these, each now fixed in the flow:

=====================================  ====================================  ======================================
Violation (run 29)                     Cause                                 Fix
=====================================  ====================================  ======================================
Clock tree stopped (ODB-0370)          spare flops ``dont_touch`` where the  the tree script lifts the mark
                                       tree moves their clock pins
Slew 1.494 ns on 10 pins, limit 1.0    a ``buf_1`` that the ECO's repair     a last pass repairs slew on the
                                       built, timed without wire             extraction of every other pass
Hold -0.007 ns, ``shift``, fast        a Gray pointer bit into its           the same last pass repairs hold in
                                       synchronizer, after the last reroute  ``shift``
No parasitics on 432 nets              spare tie nets named as their tie     tie cells named ``tielo_N`` and
                                       cells                                 ``tiehi_0``
Utilization 50.83% (base) and          the slew limit's buffers              none: within 51.0% and 55.5%
55.37% (drop)
=====================================  ====================================  ======================================

Setup in ``func`` at the slow corner on run 29's base was +0.172 ns (flow's final timing), against
the 0.10 ns that release 1.1 needs. With the last pass (run 31) the hold miss became +0.050 ns
and setup +0.228 ns, while ``repair_design`` left the slew net as it was, which the pass now
sizes up.

Run 32 built the base's release 1.1 with all of these and then its change in metal. Sign-off
of all but drc, lvs, coverage and mutants passed on both:

=====================================  ================  ================
Figure (sign-off, run 32)              Release 1.1       Release 1.2
=====================================  ================  ================
Setup, ``func``, slow corner           +0.224 ns         +0.224 ns
Hold, fast corner                      +0.050 ns         +0.047 ns
Worst data slew (limit 1.0 ns)         0.527 ns          0.527 ns
Cells added, removed, moved            (release 1.1)     0, 0, 0
Nets rerouted (frozen check)           (release 1.1)     13
=====================================  ================  ================

The last pass found one slew violation and three fanout violations on the extraction of all
the other passes, sized up two drivers and added one hold buffer in ``shift``. The change in
metal moved hold by 3 ps through the clock nets that it routes again. The drop's release 1.1
and 1.2 are in run 33.

Release 2.0
===========

Release 2.0's first layout (run 37) carries the mends of four design faults. Its result data
and statistics counts have no reset, and their flops first took a tie cell each, which put
the placed base at 51.07% by the utilization rule; one tie cell for up to eight bits of a
register brought it to 50.83%. Run 38 is its second layout, and run 39, with the fifth fault's
mend (the statistics window), its third.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Class
     - Cause
     - Fix
     - Figures
   * - Setup of both revisions (``func``, slow corner)
     - Each lane's statistics counters lie at the die's west edge, beside the register file
       that reads their counts, up to 2.8 mm from the aligner whose ``graded_next`` they add
       (1.2 ns of wire), and synthesis had put ``graded_next`` at the head of the counters'
       carry chain (the last 2.3 ns of the path).
     - A fence per lane made the placer diverge (it counted the die's keep-outs into each
       region), and moving the counters to the aligners lengthened the count wires by 0.9 m.
       The graded and ungraded counts now take their carries from a block that synthesis
       keeps whole (``stats_carry``), so ``graded_next`` meets each bit at its last gates; one
       tie cell per eight macro pins pays for its area.
     - Run 37: base -0.006 ns, drop -0.629 ns. Run 38: ``graded_next`` to the counters 2.99
       against 4.44 ns on the netlist; base +0.160 ns at sign-off. The drop reads -0.841 ns
       (126 endpoints) on the counts whose carry chains still start with the counting enable
       (``run_q`` to ``skipped``), where the flow read +0.04 ns; see the next rows.
   * - Antenna (base)
     - The ECO's last pass left lane 0's scan-enable net over the rule after its one round
       of antenna repair (ratio 245.76 on Metal3 at sign-off).
     - An antenna pass after the ECO puts a diode beside each gate pin that the router's check
       names, and routes the nets as every ECO pass does. A first version that only called
       the detailed router again left 21 clock nets open.
     - Run 38: 8 diodes on the one net; sign-off's antenna check passes on the base.
   * - ``clk_sample`` skew of the base
     - Lane 4's sync detector, the far branch of its datapath clock gate, arrives 2.73 to
       2.77 ns after the ECO's passes; the trim (window 0.22 ns) had met the spread before them.
     - The base takes the drop's late passes: a setup pass, a second trim in a window of
       0.18 ns with measured buffer delays, and hold passes alone after it.
     - Run 38: 0.343 ns against the specification's 0.30 ns (own clock report). Run 39: the
       second trim saw 0.366 ns and the final database reads 0.241 ns.
   * - Setup and slew of the drop (``func``, slow corner)
     - The last repair split lane 5's ``run_q`` net for fanout (two antenna diodes counted as
       loads) with a ``buf_1`` timed without wire, which drove 208 fF of routed wire at
       1.30 ns; the taken and skipped counts still started their carry chains with the
       counting enable.
     - Buffers that the last repair adds are sized again on placement estimates, and all four
       counts take carry blocks with the counting enable at each bit's last gates.
     - Run 38: -0.841 ns on 126 endpoints, 1.301 ns of slew. Run 39: +0.163 ns, no slew over
       the limit, release run SIGNOFF PASS.
   * - Setup of the base after the hold passes
     - The three hold passes after the late setup pass moved lane 4's sync detector to
       aligner path from +0.11 ns (flow) to -0.105 ns at sign-off; it holds seven rebuffer
       cells in series from the repair at global routing.
     - A last setup pass in the functional mode (``flow/final_setup.tcl``) resizes cells on the
       worst failing paths and takes rebuffer chains off paths still below its margin.
     - Run 39: -0.105 ns on 2 endpoints before it, +0.042 ns after (5 cells resized), under
       the 0.10 ns margin for a change in metal; with the chain taken off as well, +0.031 ns
       (trial). Run 40: +0.023 ns (six cells resized, seven rebuffer cells taken off); see the
       next rows.
   * - Setup margin of the base for a change in metal (``func``, slow corner)
     - Lane 4's sync detector lies on the far branch of the lane's datapath gate, 0.30 ns
       after the aligner's ``locked`` on its free rib, with a 2.4 mm net between them; the
       legalization around the SRAM-edge diodes (run 40) took the path to +0.023 ns.
     - The late clock stage after the last setup pass gives each register under 0.12 ns of
       setup slack one buffer at its clock pin, where its launched paths and the hold into it
       allow (``flow/late_skew.tcl``): ``locked`` and ``window_open_q``, whose launched paths
       have over 5 ns to spare; hold passes in both modes follow.
     - Run 40: +0.023 ns. Run 41: +0.120 ns at sign-off (``locked``'s clock 0.102 ns later).
       Closed.
   * - ``clk_sample`` skew of the drop after the SRAM-edge diodes
     - The second trim held lane 3's six registers below ``clk_sample_gate_11_7_0`` back on
       ``y[0]``'s path to ``lower_step_q[7]`` (0.236 ns against its 0.15 ns margin and a
       0.13 ns buffer), judged before the buffer that the same trim put on
       ``lower_step_q[7]``'s group (+0.116 ns); they stayed at 2.562 ns, 0.06 ns below every
       other group.
     - The late clock stage runs the trim once more, under the same rules, on the extraction
       after the second trim and the passes after it: one ``sg13g2_buf_4`` above the six.
     - Run 40: 0.312 ns against 0.30 ns (own clock report). Run 41: 0.251 ns (2.623 to
       2.874 ns). Closed.
   * - Antenna at the SRAM edges (both revisions)
     - Each SRAM is its abstract in the routed database, so the router's check and repair,
       and sign-off's antenna check, count neither the SRAM's own metal and gates nor where a
       driver joins a net; the kit's rule, counted on the GDS with a driver or diode joined
       only from its own layer, broke on three address inputs of run 39's base.
     - A diode of its own beside every SRAM input and every gate that an SRAM output drives,
       on free sites with the placed cells legalized around it, before global routing; the
       antenna pass after the ECO adds one where a repair made a new such pin. The project's
       strict antenna check on the GDS stands in for sign-off's check there.
     - Run 39: 255, 238 and 235 against 200. Run 40: base no marker; drop two gates of a
       scan-enable pin (no SRAM on the net) at 200.1, standing under the check's 220, a listed
       miss.
