==============================
Ambriza-RAW closure summary
==============================

This summary follows each class of violation from the first full sign-off of the base revision
(run 9) to run 15, with its cause, the fix and the figures before and after. The run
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
recording run of every check but drc, and every own check passes on it. Open: the deck's extra
rules, which a release of this size leaves out, and a ``make signoff`` that runs to its end at
one commit.

Final drop
==========

The final drop (dropout qualifier) is an ECO on the frozen base: ``eco/dropout.patch`` changes
the RTL, the reference model, the bench and the cases, and ``make dropout-source`` applies it
to a copy. Its function checks passed on the first patch (``make dropout-function``: 12 of 12 bench runs, 99.2% of
lines, 99.3% of branches, 30 of 30 and 20 of 20 mutants). A synthesis of the patched copy gave
78,859 cells without buffers and ties (10.6% over the base's 71,270) and 9,217 flops, about
54.6% utilization by the specification's rule. Run 13 took its layout through global route in
the base's outline, pins and macro places (54.86% utilization, overflow 0). Setup then missed
by 0.960 ns (TNS -13.85 ns, 89 endpoints), worst into the aligner's ``result_complete``
through a chain of 29 repair buffers; hold was met. Run 15 built the drop with that patch next to the base: 0.589 ns short at global route on 48
endpoints, worst in the block sums of ``lane_dropout``, whose restart choice followed the
aligner's late grade decision ahead of the adders. Its routed ECO then stopped (RSZ-3006, a
dont_touch load in ``repair_design``, fixed at e63b13e). Commit b385fc0 moves the choice after
the adders and gives the mark window's weighted length a register of its own (run 14, at
placement: -0.648 to -0.100 ns). Taken to global route at b385fc0, the drop missed by 0.148 ns
on 7 endpoints (flow estimate). The drop has not been routed or signed off, so its other
classes have no figures yet.
