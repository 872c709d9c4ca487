=============================
Ambriza-RAW integration notes
=============================

``ambriza_raw`` is a flat hard block in IHP SG13G2, a 4:1 strip that lies
between the write formatter on its north side and the head front end on its
south side. Its control, record and clock pins are on the west edge, and the
east edge has none. It takes one supply pair on TopMetal1 and leaves
TopMetal2 to the chip grid. What is seen at its ports and registers is in
*Ambriza-RAW interface*, and the design behind it in *Ambriza-RAW
specification*.

Two revisions share the outline, the pins and the macro places: the base
and the final drop, which adds the dropout qualifier. The figures here are
the base revision's from run 16 (``make signoff`` from an empty build folder
at commit ``5e30f98``), whose database passed ``signoff run --release``. Run
20 built the base again from an empty build folder on another machine and
its release run gave the same figures. The
tables of the outline, pins, supply stripes, clock insertion, scan chains and
slack are written by ``make integration-tables`` from that database, the
chains traced in its netlist and the release run's report. Both revisions
pass sign-off in full, DRC with the deck's extra rules included (run 27,
``make signoff`` at ``8d5a49c``). The final drop's own figures are under
"Final drop".

Hand-off views
==============

``make views`` writes the views of a revision into
``build/views/REVISION/`` (``base`` by default) from its final database. They
are built, not committed. For the final drop the same rules take another
results folder (``VIEWS_RESULTS``) and revision name (``VIEWS_REVISION``).

===============================  ================================================
File                             Contents
===============================  ================================================
``ambriza_raw.gds``              layout, a copy of the flow's final GDS
``ambriza_raw.lef``              abstract: outline, pins, and obstructions over
                                 every occupied layer
``ambriza_raw.v``                netlist without supply pins, and without cells
                                 that have no logic (fill, taps)
``ambriza_raw_pg.v``             netlist with supply pins and every cell, for LVS
``ambriza_raw_CORNER.spef``      parasitics at ``slow``, ``typ`` and ``fast``
``ambriza_raw_CORNER.lib``       timing model at each corner, ``func`` mode
``ambriza_raw_MODE_CORNER.sdc``  stand-alone constraints for ``func`` and
                                 ``shift`` at ``slow``, ``typ`` and ``fast``
===============================  ================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The SRAMs have no fast view at -40 C, so the fast
corner takes their -55 C view. The parasitics come from one extraction with
the kit's rules and cut resistances, as sign-off's do, with the capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast corner (the SPEF's
``C_UNIT``).

The project's constraints take the port budgets from a procedure of the
sign-off installation, which the chip team does not have. The stand-alone
SDC files hold the same constraints as evaluated on the final database, with
every delay as a plain number. A port delay names its reference with
``-reference_pin``: the clock pin of the register nearest the clock's mean
arrival at that corner, as the project's constraints pick it with that corner
alone loaded, which is how sign-off times them. There is therefore one file for
each mode at each corner; the reference register can differ between corners.
Until run 23 one file served every corner, with the register picked with all
three loaded, and on run 16's final drop that timed the ports up to 5.7 ps off
at the fast corner. A tool that does not take ``-reference_pin`` needs the
mean arrival of the clock
(see "Clocks") added to each delay, corner by corner.

Each timing model is written in an OpenROAD session of its own with that
corner's Liberty and parasitics, because a view written with several corners
loaded can take another corner's clock-to-output delays. It models the
``func`` mode. The port drivers are left out of its constraints, so that no
arc includes the delay of a driving cell, and the clock insertion delays are
in its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

``make views-check`` times each stand-alone SDC at each corner against the
project's constraints, comparing worst slack, failing endpoints, total
negative slack and the slack at all 239 ports, and reads each model back into
OpenSTA and holds its pins to the abstract's. On run 16's base every mode
and corner agreed within 1.9 ps at the ports and 1.8 ps in worst slack, and
each model has 241 pins and 270 timing arc sets. Those differences came
from the reference register of the one file for all three corners; with a
file for each corner, run 20's final drop and both revisions in run 27
agreed to 0.0 ps in every mode and corner (worst slack and all 239 ports).
``make views-check-bad`` shows that the comparison fails when the
sample budget is moved by 0.2 ns (37 ports, while the worst slack does not
change) and that the model check fails on a renamed pin.

Outline and pins
================

.. include:: integration/outline.rst

The die is a 4:1 rectangle whose outline is fixed for both revisions, as are
the pin positions and the macro placement. Signals are routed on Metal2 to
Metal5, and over the SRAMs only Metal5 carries the block's wires. The
abstract obstructs Metal1 to TopMetal1 from the west edge to the core's east
edge, so the chip can cross the block on TopMetal2 only.

Every pin is a 0.20 by 0.80 um rectangle on the die edge, on the layer given
below. Positions are pin centres in um from the die's lower left corner, along
x on the north and south edges and along y on the west edge. The abstract
gives each pin's exact rectangle. Groups on the west edge are separated by
one free pin slot.

.. include:: integration/pins.rst

Supply
======

The block has one supply, ``VDD`` at 1.2 V, with ``VSS``. Its grid has
Metal1 rails along the cell rows, Metal5 straps across the SRAMs' Metal4
supply pins, and TopMetal1 stripes across the whole height, which are also
its supply pins. The SRAMs' ``VDD!`` and ``VDDARRAY!`` both join ``VDD``.

.. include:: integration/supply.rst

The chip grid must feed every TopMetal1 stripe from TopMetal2 over the block
through TopVia2. Nothing of the block's lies on TopMetal2. Where the feeds
stand and how wide the TopMetal2 straps must be is given in the
specification's "Power grid" section.

The block carries no fill. Sign-off's DRC ran the kit's deck without its
density rules, so the chip's fill must bring every layer and Activ over the
block up to the kit's density limits.

IR drop
-------

The block's share of the static IR-drop budget is the specification's limit
of 3% per rail, 36 mV at 1.2 V, counted from its TopMetal1 pins. The chip
grid's drop down to those pins adds to it and must be budgeted at chip level.
Sign-off measured 0.113% on ``VDD`` and 0.114% on ``VSS`` (1.37 mV) at
71.7 mW with the workload's activity (run 16), fed at the chip's TopMetal2
feed points that the specification's "Power grid" section places.

Clocks
======

Both clocks enter on the west edge. Each runs as a trunk from its pin to the
middle of the strip and fans out in a balanced fishbone, so registers at both
ends of the strip see the same latency. The table gives the insertion delay
from the clock pin to the mean arrival at the block's registers, from
sign-off.

.. include:: integration/clocks.rst

The chip's tree should deliver the clock to its own registers that talk to
the block at the same latency, because the port budgets count from the mean.
The block's registers spread around it. At the slow corner the flow's clock
report put all registers of ``clk_sample`` within 0.239 ns (2.414 to
2.652 ns) and those of ``clk_fabric`` within 0.181 ns, and the port registers
within -0.105 to +0.047 ns (``clk_sample``) and -0.038 to +0.085 ns
(``clk_fabric``) of the mean (run 16). Sign-off's port skew was 0.143 ns. The
SRAM clock pins lead the registers by 0.703 to 0.813 ns, by design.

In ``shift`` mode both clock ports must come from one source, since the paths
between the two domains are timed as synchronous there. The two trunks are
built to the same mean arrival for that reason. In ``func`` mode the clocks
are asynchronous, and every crossing is inside the block.

Port budgets and loads
======================

An input budget is the latest arrival after the clock's mean arrival at the
block's registers, and an output budget is the time that the outside needs
before the next such edge. Minimum delays are 0 ns. For example, if the chip
clocks its sample registers at the block's mean arrival, a sample must travel
from such a register to the ``smp_data`` pins in at most 2.8 ns, and it must
not change before that mean arrival.

=================  ==========  ======  =======  ====================
Interface          Clock       Input   Output   Load on outputs
=================  ==========  ======  =======  ====================
samples            sample      2.8 ns
written bits       fabric      4.5 ns  4.5 ns   10 fF
grade records      fabric      5.5 ns  5.5 ns   20 fF
AHB-Lite           fabric      5.0 ns  5.0 ns   10 fF
scan (``shift``)   both        10 ns   10 ns    10 fF
=================  ==========  ======  =======  ====================

The constraints drive data inputs with ``sg13g2_buf_2`` and the clock ports
with ``sg13g2_buf_4``. A stronger driver or a longer wire at the chip level
must come out of the budget. Every output comes straight from a register, and
every input meets its first register after little logic. The input
capacitance of each pin is in the timing models. The resets and
``scan_mode`` have no budget (see below).

Resets
======

``rst_sample_n`` and ``rst_fabric_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer on its own clock,
so the internal reset ends at the second rising edge after the port rises,
and the clock must run for the release. The constraints bound each port to
6.9 ns from its clock's edge at the pin, with no hold relation.
``rst_fabric_n`` must be low at two rising edges of ``clk_fabric`` at least.
The chip can assert either reset alone, and the other domain keeps working. The outcome
at every port is in *Ambriza-RAW interface*, section "Resets".

With ``scan_mode`` high the synchronizers pass the reset ports straight to
the registers, so that a shifted 0 never fires a reset. Both ports must then
stay high while the chains shift.

Scan
====

Every flip-flop of the block but the 144 spare flip-flops is on one of
24 scan chains. A chain runs from ``scan_in[k]`` to ``scan_out[k]``, holds
the flops of one clock domain only, and never ends on a synchronizer's first
stage. The SRAMs are not on the chains.

.. include:: integration/chains.rst

The shift procedure is as follows.

1. Hold ``rst_sample_n`` and ``rst_fabric_n`` high and set ``scan_mode`` to 1
   for the whole test. This opens every clock gate, bypasses the reset
   synchronizers and enables ``scan_out``.
2. Drive ``clk_sample`` and ``clk_fabric`` from one source at 25 MHz
   (40 ns) or slower.
3. Set ``scan_en`` to 1. At each rising edge every chain takes the bit on its
   ``scan_in`` into its first flop and moves the others one place towards
   ``scan_out``. The scan ports have the 10 ns budgets of "Port budgets and
   loads": ``scan_in`` settles within 10 ns after the mean arrival, and
   ``scan_out`` has settled 10 ns before the next one.
4. A bit shifted in at the first edge reaches ``scan_out`` after as many
   edges as the chain has flops, so loading or unloading every chain takes as
   many cycles as the longest one.

With ``scan_en`` low and ``scan_mode`` still 1, one edge captures the
functional inputs of every flop. The ``shift`` constraints leave ``scan_en``
free, so they time these paths at 40 ns as well. In functional operation
``scan_mode`` and ``scan_en`` must be 0 and ``scan_in`` must be held at 0, as
the ``func`` constraints assume. Each ``scan_out`` is then 0.

No test patterns come with the block. Run 16's shift simulation pushed 0011
and random patterns through every chain of the final netlist for 2,225
cycles at 40 ns with no mismatch, and through the final drop's chains for
2,381 cycles.

SRAM test pins
==============

The six lane buffers are ``RM_IHPSG13_2P_256x32_c2_bm_bist``, whose port A
writes on ``clk_fabric`` and port B reads on ``clk_sample``. The grade log is
``RM_IHPSG13_1P_256x64_c2_bm_bist`` on ``clk_fabric``. Their wrappers tie
every BIST input inside the block, so the memories cannot be tested through
the block's pins except by their functional use. Only the log can be read
from outside, over AHB-Lite.

==============================  ======================  ======================
Pins                            Lane buffers            Grade log
==============================  ======================  ======================
``A_BIST_*``, ``B_BIST_*``      0                       0 (``A_BIST_*``)
``A_DLY``, ``B_DLY``            1                       1 (``A_DLY``)
``A_REN``, ``A_DOUT``           0 and open, since       functional
                                port A only writes
``B_WEN``, ``B_DIN``, ``B_BM``  0, since port B only    no port B
                                reads
``A_BM``                        functional              all ones, since every
                                                        write is a whole entry
==============================  ======================  ======================

The BIST inputs are the clock, the enables, the address, the data and the
mask of each port (``A_BIST_CLK`` to ``A_BIST_BM``). ``A_DLY`` and ``B_DLY``
are tied to 1 as the macros' datasheet asks. Their models ignore these pins,
and sign-off does not check them.

Final drop
==========

The final drop keeps the base's outline, pins, pin order, supply and macro
places, so the tables above hold for it too, except for the figures below
(base: runs 20 and 26, the same database; final drop: run 26, ``make signoff``
from an empty build folder at ``51bfc7c``; clock arrivals on the flow's
extraction of the final database, scaled per corner as sign-off scales it).
``make views`` writes its views into ``build/views/dropout/`` by the same
rules. Its registers number 9,325 against the base's 8,785 and its 24 scan
chains hold 377 to 399 flops each, so loading them takes 399 cycles.

=================================  ===================  ===================
Figure (slow corner)               Base                 Final drop
=================================  ===================  ===================
``clk_sample`` registers (ns)      2.496 to 2.740       2.691 to 2.865
``clk_fabric`` registers (ns)      2.423 to 2.610       2.352 to 2.594
``clk_sample`` at the fast corner  as above             1.178 to 1.371
``clk_fabric`` at the fast corner  as above             1.032 to 1.149
SRAM clock lead (ns)               0.730 to 0.840       0.766 to 0.871
Setup, ``func`` (ns)               +0.202               +0.053
Hold, fast corner (ns)             +0.047               +0.056 (``func``),
                                                        +0.016 (``shift``)
=================================  ===================  ===================

Both revisions pass sign-off (runs 26 and 27). The drop's clock arrives up to 0.125 ns
later than the base's on ``clk_sample`` at the slow corner, which the chip's
tree balances from the drop's own Liberty views.

Spare cells and metal-only changes
==================================

From release 1.1 both revisions carry 72 islands of spare cells over the
whole strip (*Ambriza-RAW specification*, section "Spare cells"), so that a
late change to the function can be made in metal alone. Each island holds
two inverters ``inv_1``, an ``inv_4``, a ``buf_4``, a delay cell
``dlygate4sd3_1``, two ``nand2_1``, two ``nor2_1``, an ``a21oi_1``, an
``o21ai_1``, a ``mux2_1``, an ``xor2_1``, an ``xnor2_1``, two scan flops
``sdfrbpq_1`` and an antenna diode, with five ``tielo`` and a ``tiehi``
cell. Its cells are named ``spare_<row>_<column>_<cell>_<index>``, so that
the spare map is a query for ``spare_*`` on the final database. Rows ``b0``
to ``b2`` lie in the band, ``s`` and ``n`` in the macro rows, and columns
count every 175.2 um from the west. Every register lies within 150 um of an
island's centre. The spare inputs sit on tie nets
(``spare_<row>_<column>_low_<index>`` and ``_high``), the outputs are open,
and the flop ``flop_sample`` of each island is clocked by ``clk_sample``,
``flop_fabric`` by ``clk_fabric``.

.. figure:: images/spares.png
   :width: 100%

   Spare map of the base at release 1.2, written by ``make spare-map-png`` at commit
   ``dbff8c6`` from release 1.2's DEF (run 32): every spare cell in red, drawn 3 um larger than
   it is, and the two that the ``TAP_HOLD`` change took in green (island ``b1_03``). The drop's
   1,656 spare cells stand at the same places and orientations as the base's (run 33's placed
   databases).

The ``TAP_HOLD`` reset change of release 1.2 was the first change made this
way. It is now in the sources of both revisions, and ``make flows``,
``make signoff`` and ``make views`` build each revision from its own sources
to its final database, with no change stage. The Makefile therefore no
longer includes ``flow/metal.mk`` and ``flow/metal_layout.mk``, and their
targets (``make metal-source``, ``make metal-changes``,
``make metal-layout``, ``make spare-map-png`` and the others) are not
available. The scripts stay in the tree, and they run as they stand at
commit ``dbff8c6``, where ``make signoff`` builds releases 1.1 and 1.2 of
both revisions. Release 1.2's patches and change files in ``eco/`` apply
there only, since today's sources already reset ``TAP_HOLD`` to 0x04.

A later metal-only change follows the method of *Ambriza-RAW
specification*, section "Metal-only change", with these scripts. Both
``.mk`` files must be included in the Makefile again, with the new change's
patches in ``METAL_PATCH`` and ``DROPOUT_METAL_PATCH`` and its change files
in ``METAL_CHANGES``. The change is then made in four steps.

1. The function is changed as a patch in ``eco/`` on the revision's
   sources, with the model, the bench and a case that fails without it.
   ``make metal-source`` (or ``make dropout-metal-source``) applies it to a
   copy and ``make metal-function`` checks it. ``make metal-synth``
   synthesizes the patched copy, which is the reference for equivalence.
2. The netlist edits are written as a change file in ``eco/``, one
   directive a line: ``use`` a spare, make a ``net``, ``disconnect`` and
   ``connect`` pins, and ``expect`` connections that must hold afterwards.
   The file is written against the revision's final database, since the
   names of the flow's buffers and hold delays near a register are that
   database's own. ``eco/tap_hold_base.changes`` is an example, written by
   ``flow/tap_hold_changes.tcl`` (``make metal-changes``), and a new change
   takes a script of the same kind or a file written by hand. The nearest
   island's spares are taken, and a spare flop keeps its clock leaf (an
   enable goes through the spare multiplexer).
3. ``make metal-layout`` (``make dropout-metal-layout`` for the drop) runs
   ``flow/metal_change.tcl`` and ``flow/metal_route.tcl`` on a copy of the
   revision's final database in ``build/flow_metal``
   (``build/flow_dropout_metal``). The stage refuses a file that leaves a
   pin open, a net with no driver or a connection other than expected,
   reroutes the nets that the change touched and the clock nets with a
   non-default rule (routed again whole, as in every ECO pass of the flow),
   repairs antennas by layer jumpers and writes the new database, DEF,
   netlist and GDS. ``make spare-map-png`` then draws the spare map with
   the change's spares in green.
4. ``signoff run signoff/ambriza_raw_metal.toml`` (or
   ``ambriza_raw_dropout_metal.toml``), with the new change's sources,
   proves the metal netlist equal to the changed RTL and checks with its
   ``[frozen]`` table that the base layers, ports, pins, pin order and
   outline are unchanged.

A change must also keep to the margins that release 1.1 leaves: setup of
at least 0.10 ns at the slow corner in ``func``, and slews under the design
limit of 1.0 ns. A path that a change touches carries the detour to its
island, up to about 0.5 ns behind a weak driver, so a fix goes on a path
with that much slack or drives the detour from a spare ``buf_4`` or
``inv_4``.

Known weaknesses
================

The base revision passes sign-off (runs 16 and 26, ``signoff run --release``). Its
worst slacks by mode and corner are these.

.. include:: integration/slacks.rst

What is still weak, for both revisions unless named:

* The abstract carries no antenna values, so a chip net that ends on a block
  input can break the antenna rule in the GDS while the chip router's own
  check passes. The chip should place an antenna diode beside each net that
  drives one of the block's inputs.
* The timing models cover ``func`` only. The ``shift`` mode is given by its
  SDC, for block-level timing with the netlist and parasitics.
* The final drop's thinnest margin is hold in ``shift`` at the fast corner,
  +0.016 ns (a Gray write pointer into its synchronizer, run 26).
* The lanes' logic sits 140 to 651 um west of their buffers, so the buffer
  ports cross that offset, with the 10 ns write side and the 2-cycle read.
* The open-loop NCO misses its first sync mark, and about 0.5% of codewords
  see a false sync mark.
