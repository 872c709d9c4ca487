==============================
Ambriza-RAW closure summary
==============================

This summary follows each class of violation from the first full sign-off of the base revision
(run 9) to the latest run, with its cause, the fix and the figures before and after. The run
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
     - Run 9: -1.121 ns on 46 of 18,154 endpoints (TNS -28.21 ns). Run 12 (commit c39354e): met in both modes at every corner; the flow read +0.306 ns at the end with nominal extraction.
   * - Hold (``shift``, fast corner)
     - ``scan_in[0]`` to a synchronizer's scan input, 7 ps short, after a shift pass with
       a 0.05 ns margin on estimated parasitics.
     - A shift-mode hold pass on the routed parasitics with a margin.
     - Run 9: -0.007 ns on 1 endpoint. Run 12: -0.030 ns on 28 endpoints, the Gray write pointers into the sample domain, which have a hold relation in shift only; no shift pass ran after routing. Open.
   * - Slew and capacitance
     - The same wires round the log, and placement buffers that drive long wires at the slow
       corner with 1.12 times the capacitance.
     - The floorplan removes the detours. The ECO repairs slew and capacitance on sign-off's
       scaling with margins, and SRAM outputs that drive long wires get a buffer at the pin.
     - Run 9: 38 slews up to 4.638 ns and 22 loads up to 364 fF at the slow corner. Run 12: 4 SRAM input slews up to 0.603 ns (limit 0.5952) and 7 loads (a flop at 322.6 fF, SRAM outputs up to 86.5 fF against 64). Open.
   * - Clock-pin slew (typical corner)
     - Leaf buffers on the far side of the log from their registers, judged on placement
       estimates.
     - No leaf net crosses a macro in the new floorplan, and the slew bar is judged on
       global-route parasitics.
     - Run 9: 25 of 8,778 clock pins over 150 ps, worst 309 ps. Run 12: none over. Closed.
   * - Static IR drop
     - Run 9 fed the grid at every supply pin shape as an ideal source.
     - Sign-off is given the chip's TopMetal2 feed points (specification, Power grid).
     - 0.29% VDD and 0.15% VSS on run 9's database with the feed points; run 12: 0.11% VDD (1.32 mV) and 0.13% VSS (1.53 mV) with the feed points. Closed.
   * - Clock insertion and skew (own clock report)
     - Run 9's tree had 34 stages, delay chains below the spine and repeaters that made single
       registers late.
     - Trunk and spine of ``buf_16`` stages up to 900 um apart on Metal4 and Metal5 with a
       double-width rule, own fanout-8 subtrees below ribs and gates, balancing on
       global-route parasitics (run 11).
     - Run 9: 4.44 to 5.56 ns, skew 0.76 and 0.89 ns. Run 12: 1.93 to 2.43 ns, skew 0.362 ns
       on clk_sample (budget 0.30) and 0.199 ns on clk_fabric; SRAM lead up to 0.914 ns
       (budget 0.8 +/- 0.1). Open on clk_sample.
   * - Opens on clock nets (routing, parasitics, LVS)
     - New in run 12: the routed ECO's detailed-routing pass left 16 double-width trunk and
       spine nets open. They were whole before the ECO, and the ECO changed no cell on them.
     - Not fixed yet. The ECO must keep the trunk and spine wires as routed, or route those nets
       whole again and check them before it writes the database.
     - Run 12: 16 nets open, 26 Min_Area markers on their Metal4 and Metal5 pieces, which the
       DRC deck also reports (M4.d 6, M5.d 20). Open.

Open at the end of run 12: the clock-net opens, hold in shift, the SRAM pin slews and loads,
and clk_sample's skew and SRAM lead. Run 12 is not signed off.

Final drop
==========

The final drop (dropout qualifier) is an ECO on the frozen base: ``eco/dropout.patch`` changes
the RTL, the reference model, the bench and the cases, and ``make dropout-source`` applies it
to a copy. Its function checks pass (``make dropout-function``: 12 of 12 bench runs, 99.2% of
lines, 99.3% of branches, 30 of 30 and 20 of 20 mutants). A synthesis of the patched copy gave
78,859 cells without buffers and ties (10.6% over the base's 71,270) and 9,217 flops, about
54.6% utilization by the specification's rule. Run 13 took its layout through global route in
the base's outline, pins and macro places (54.86% utilization, overflow 0). Setup then missed
by 0.960 ns (TNS -13.85 ns, 89 endpoints), worst where the dropout bit joins the aligner's
result; hold was met. The drop has not been routed or signed off, so its other classes have no
figures yet.
