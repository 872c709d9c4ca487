Grid study on run 9's database: feed points and Metal5 over the logic
=====================================================================

Run 9's sign-off fed each supply net at its 47 TopMetal1 pin shapes, every one a whole stripe
held at the ideal voltage, and read 0.16% on VDD and 0.14% on VSS. That says nothing about the
chip grid above. We gave sign-off the TopVia2 crossings of the chip's TopMetal2 straps as its
sources instead (the specification's power grid section), and tried Metal5 straps over the
logic area, which the statement of work's layer list allows and run 9's grid leaves out.

Method
------

Every IR figure is ``signoff run signoff/ambriza_raw.toml --only ir -j 3`` in a copy of the
repository whose ``build/flow`` holds run 9's results, at run 9's workload power (101.1 mW).
For the trial grid, run 9's ``6_final.odb`` and ``4_cts.odb`` were loaded in OpenROAD, the grid
was removed with ``pdngen -ripup`` and built again with ``pdngen`` from a copy of
``flow/pdn.tcl``. Built from the unchanged script, it gave run 9's shape and via counts and
TopMetal1 stripes. The trial adds these lines to the core grid:

.. code-block:: tcl

   add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 24.46 -pitch 60.48 -offset 3.78 -starts_with POWER
   add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 7.68 Metal3 7.68 Metal4 7.68 Metal5 7.68}
   add_pdn_connect -grid core -layers {Metal5 TopMetal1}

Routing cost was read from ``pin_access`` and ``global_route -congestion_iterations 30`` on the
clock-tree database with the flow's layer settings (``flow/fastroute.tcl``), 3 threads. With
run 9's grid this gave 22.07% of Metal5 used, against run 9's own 22.08%.

Results
-------

.. code-block:: text

   drop/VDD  0.16433 % (at most 3), 1.97 mV at clock_balance_31727250 (683.716, 510.615)
   drop/VSS  0.15217 % (at most 3), 1.83 mV at clkbuf_0_clk_sample_rib_1_regs (660.72, 506.909)
   note: static, with ideal supplies: VSS at the 188 points of power.sources; VDD at the 185 points of power.sources

.. list-table::
   :header-rows: 1

   * - Grid and sources
     - VDD
     - VSS
     - Metal5 resource, usage
     - Metal2 resource
     - Overflow
   * - Run 9's grid, 47 pin shapes a net (run 9's sign-off)
     - 1.90 mV
     - 1.67 mV
     - 656,477, 22.07%
     - 214,868
     - 0
   * - Run 9's grid, 4 straps a net at 220 um, short VDD stripe fed
     - 1.97 mV
     - 1.83 mV
     -
     -
     -
   * - Run 9's grid, the committed feed points (184 and 188)
     - 3.48 mV
     - 1.83 mV
     -
     -
     -
   * - Run 9's grid, 2 straps a net at 440 um
     - 3.68 mV
     - 2.28 mV
     -
     -
     -
   * - Metal5 straps over the logic, 4 straps a net at 220 um, short VDD stripe fed
     - 1.98 mV
     - 1.83 mV
     - 613,786, 23.74%
     - 207,357
     - 0

With the committed feed points VDD peaks at ``u_log/gr_valid`` (23.1, 419.1) west of the log,
whose rails reach only a short TopMetal1 stripe that the grid generator added there and that no
strap crosses. The present floorplan puts the log against the west edge and has no such stripe,
so the committed points were taken from its placed grid, where they match run 9's stripes
without the short one.

The Metal5 straps leave the worst drop where it was, since the clock buffers at the peak sit on
rails that no strap covers, and lower the average drop from 0.519 to 0.485 mV on VDD. They cost
6.5% of the Metal5 resource and 3.5% of Metal2's. We kept run 9's grid (no Metal5 over the
logic) and committed the feed points.

What failed or went unchecked
-----------------------------

The first trial gave each net its own ``add_pdn_stripe -nets`` line. The generator then found
the rails next to every strap cut off and stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (9.6000, 33.8000) - (356.1600, 49.3600) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

One stripe command for both nets builds. Without ``-split_cuts`` the generator joined each strap
to the rail under it with one via array 3,504 um long (8,546 cuts on each of Via1 to Via4), which
walls off Metal2 to Metal4 across the rail, and ``-max_columns 5`` left one array of 5 cuts for the
whole rail. Neither is a usable grid.

The trial grid was not routed in detail, its pads were not checked against the DRC deck, and
nothing here was run on the present floorplan, which has no routed database yet.
