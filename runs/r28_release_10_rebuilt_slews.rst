Run 28: release 1.0 rebuilt, and the slews that set the design limit
=====================================================================

The build folder did not survive the last session, so release 1.0 was built again from an
empty folder with ``make flows`` in a clean clone of ``dd74a8c``. The base ran to GDS in 1 hour
26 minutes at 8 threads. The drop's flow was stopped in detailed routing to free its cores for
run 29; it was last built from an empty folder in run 26 with the same inputs. The base's
synthesized netlist is byte for byte the netlist that run 29 synthesizes for release 1.1, whose
constraints differ only in the slew limit and whose flow settings differ only in margins.

The run served two measurements for release 1.1. The first is the cell mix of the synthesized
base, which the spare mix follows (*Ambriza-RAW specification*, section "Spare cells"):

.. code-block:: text

   17942 nand2   8785 dfrbpq   7791 inv   6375 nor2   5189 o21ai   4743 nand3
    4618 xnor2   4454 a21oi    3862 buf   2583 xor2    ...          75174 cells

The second is the worst slew at the loads of every net of the base at the slow corner, in
``func`` and ``shift``, once on the global-route parasitics after the clock tree (5_1_grt) and
once on the final database's own extraction (``flow/extract.tcl``, 6_final). The script read
``slew_max`` at every input pin; it is not committed, since the figures below are all it gave.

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

.. code-block:: text

   final, func, slow corner: 84264 nets, median 0.122 ns, 99.9% under 1.252 ns, worst 2.055 ns
     2.0547 sg13g2_nor4_1   u_registers/place20854/A
     1.9408 sg13g2_o21ai_1  g_lane[1].u_lane/u_queue/_1790_/B
     1.8846 sg13g2_nand3_1  g_lane[0].u_lane/u_sample/u_datapath_gate/u_cell/GATE
     1.7609 sg13g2_buf_1    g_lane[5].u_lane/u_sample/u_settings_gate/u_cell/SCE

``shift`` gave the same figures. The limit of 1.0 ns takes 213 nets (0.25%) of the final base
and leaves the bulk alone, so release 1.1's constraints set it. The drop was not measured,
because its flow was stopped; its worst edge of release 1.0 (1.75 ns on the ``o21ai_1`` of its
worst path) is in run 27's reports.

Not run: the drop's flow past detailed routing, the own checks and sign-off on either
revision. Release 1.0 itself stays as run 27 signed it off.
