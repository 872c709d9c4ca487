Run 33: make signoff from an empty build folder, releases 1.1 and 1.2 of both revisions
=========================================================================================

Run 33 is ``make signoff`` in a clean clone with an empty build folder, started at 13:45 at
``bc65d77``. Both revisions' flows ran side by side at their pinned thread counts (base 8,
drop 6). The base reached its release 1.1 GDS at 16:00 and its release 1.2 at 16:20, with the
change file of ``bc65d77``; the drop reached its release 1.1 final database at 17:25.

The drop's change file of ``bc65d77`` had been written against its placed database, before
the ECO put a hold delay behind the register, so it would have failed the change stage. The
make was stopped in the drop's last stage (its final report), the drop's change file was
generated from that final database with ``flow/tap_hold_changes.tcl`` (``32123ad``, which also
holds the base's file as the same script writes it), and ``make signoff`` ran again at
``32123ad`` in the same clone and build folder at 17:30. Between the two commits no input of a
stage before the change stage differs (the stamps, which carry the hash of every stage input,
matched: make redid the drop's finish stage (fill, final report, GDS), which it had been
stopped in, ran the drop's release 1.2 reference synthesis, which had not run yet, and the two
change stages, whose change files differ); so every result of this run is what an empty build
folder at ``32123ad`` gives.

Determinism
-----------

The base's synthesized netlist, placed database and release 1.1 final database equal run 32's
byte for byte (``md5sum``; run 32 built the same stage inputs in another clone). The final
GDS files differ only in the date stamps of their structures (1,992 bytes of 118,769,824,
same size). The drop's final database written again after the stop took the generated change
file with every expected connection holding, so its names equal those of the database that
the file was generated from. The 1,656 spare cells stand at the same places and orientations in
both revisions' placed databases.

Release 1.2 change stages
-------------------------

.. code-block:: text

   base  [INFO FLW-0982] 2 spares used, 2 nets made, 8 pins disconnected, 10 connected, 5 connections
         checked; 6 nets rerouted: eco_tap_hold_1, eco_tap_hold_1_d, spare_b1_03_low_0, tap_hold\[1\],
         u_registers/_0061_, u_registers/_0172_; 175 clock nets with a non-default rule routed again whole
   drop  [INFO FLW-0982] 2 spares used, 2 nets made, 8 pins disconnected, 10 connected, 5 connections
         checked; 6 nets rerouted: eco_tap_hold_1, eco_tap_hold_1_d, spare_b1_02_low_0, tap_hold\[1\],
         u_registers/_0065_, u_registers/_0233_; 182 clock nets with a non-default rule routed again whole

Release runs
------------

While the flows of the two change stages and ``make signoff``'s own checks and sign-off runs
went on, each configuration's main figures were written to ``runs/signoff.csv`` by a run of
its own (``--record --only bench,size,placement,routing,power,slack,constrained,exceptions,
sdc,clocks,corners``), since a release run compares them, and then ``signoff run --release``
ran on the same database with the lock compared (``../shared`` linked beside the clone).

.. code-block:: text

   ambriza_raw (base, release 1.1)          SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults   (19 min, -j 8)

The drop's release run (``ambriza_raw_dropout``, ``-j 6``) was stopped by the kernel's
out-of-memory killer after 10 minutes (every check it had reached had passed): it ran beside
``make signoff``'s four sign-off runs and own checks, and the sign-off processes hold 6 to 9 GB
each on this design. The same kill took ``make signoff``'s run of
``ambriza_raw_dropout_metal`` (its process ended with no verdict), which was started again
alone at 18:25 with the same arguments (``--record -j 3``). That start took the machine over
again: the kernel stopped ``make signoff``'s run of ``ambriza_raw_dropout`` at about 18:26 (every
check it had reached had passed: 14 of them, its slack among them) and the run started again at
about 18:33. The base's two runs (``ambriza_raw``, ``ambriza_raw_metal``) went on. ``make
signoff`` now starts at most two sign-off runs at once (``SIGNOFF_PARALLEL``, default 2; run 27
ran two side by side), the base's pair first.

``runs/signoff.csv`` at this commit holds the rows that these two record runs wrote for
``ambriza_raw`` and ``ambriza_raw_dropout`` (release 1.1); the base's release run then passed
its record check against them, the drop's has not run to its end.

Own checks
----------

.. code-block:: text

   floorplan            PASS   50.83% without spares (limit 51.0%), 51.80% with them; every register within 137.7 um of an island
   floorplan_bad        PASS
   routes               PASS      routes_bad           PASS
   clock_tree           PASS      clock_tree_bad       PASS
   scan_shift           PASS      scan_shift_bad       PASS
   four_state           PASS      four_state_bad       PASS
   dropout_floorplan    PASS   55.37% without spares (limit 55.5%), 56.34% with them; every register within 140.0 um of an island
   dropout_routes       PASS
   dropout_clock_tree   FAIL   clk_sample slow: registers spread over 0.386 ns, budget 0.300 ns
   dropout_scan_shift   PASS      dropout_four_state   PASS
   metal_change_bad     PASS
   metal_routes         PASS      metal_scan_shift     PASS      metal_four_state     PASS
   dropout_metal_routes PASS

The drop's clock report (slow corner): ``clk_sample`` registers from 2.491 to 2.876 ns (skew
0.386 ns), ``clk_fabric`` 2.230 to 2.487 ns (0.257 ns); SRAM leads 0.769 to 0.851 ns; flow's
setup +0.165 ns, hold +0.051 ns. Release 1.0's drop had 0.174 ns on ``clk_sample`` (run 27).

Cause, read from the per-register arrivals of the final database at the slow corner (a copy
of the clock report's script that also writes each register's arrival, run outside the
repository): 70 registers lie more than 0.30 ns before the latest, 40 of them in lane 0 (24 of
the aligner, 16 of the write pointer synchronizer), 24 in lane 4 (15 of the expected-bits
stage, 4 of the dropout qualifier, its run flags and enable synchronizer), 3 in lane 2, one of
the cycle counter and 3 spare flops; 19 lie after 2.80 ns: 7 of lane 5's settings, 7 of lane
0's aligner (result and tag registers) and 5 spare flops. The paths that the early registers
launch have 0.35 ns (lane 4's ``run_q``) to over 3 ns of setup slack at the slow corner. The
second trim of the drop's ECO reported
``clk_sample`` from 2.365 to 2.878 ns (0.513 ns) before it, and held back 19 of its trims
because the paths launched by those registers had less setup slack than release 1.1's trim
margin of 0.15 ns; release 1.0 had no such margin. The miss is in the drop's release 1.1 and
so in its release 1.2, whose tree the change does not touch.

Which trims were held back, read afterwards by a copy of ``flow/clock_trim.tcl`` that prints
each held-back subgroup and stops before inserting anything, run outside the repository on the
second trim's own input (``5_2_late_setup.odb`` and its extraction, with the drop's settings):

.. code-block:: text

   clk_sample: registers from 2.365 to 2.878 ns (skew 0.513), mean 2.576
   HELD root clk_sample_rib_1_free/A     pins 161 early 2.608 late 2.651 wanted 0.120 kept 0.000 slack 0.093
        via g_lane[0].u_lane/u_sample/run_q$_DFF_PN0_/Q to g_lane[0].u_lane/u_sample/u_interpolator/advance$_DFF_PN0_/D
   HELD root clk_sample_rib_1_free_0_2/A pins  29 early 2.617 late 2.651 wanted 0.120 kept 0.000 slack 0.093  (same path)
   HELD root clk_sample_rib_5_free/A     pins 136 early 2.543 late 2.651 wanted 0.130 kept 0.000 slack 0.242
        via g_lane[4].u_lane/u_sample/run_q$_DFF_PN0_/Q to g_lane[4].u_lane/u_sample/u_stats/skipped[19]$_DFFE_PN0P_/D
   HELD root clk_sample_rib_5_free_0_1_1/A pins 7 early 2.597 late 2.598 wanted 0.120 kept 0.000 slack 0.242  (same path)
   (19 held in all: the chains of buffers above these roots, each with the same pins)

So two registers hold back two whole branches: lane 0's ``run_q``, whose path to the
interpolator's ``advance`` had 0.093 ns (under the 0.15 ns margin, which the late setup pass
before the trim did not repair: it reported 13 endpoints under the margin and put 0
repeaters), and lane 4's ``run_q`` (0.242 ns, so a trim of at most 0.092 ns). The trim
descends to the leaf that holds the binding register and stops there. Lane 0's held branch was
at 2.608 to 2.651 ns, within the budget; lane 4's is where the final database's early lane 4
registers lie.

The per-register arrivals before and after the second trim (its input, ``5_2_late_setup``,
and its routed output, ``5_2_retrim``, each on its own extraction, read with the same copy of
the clock report) show more. After the trim ``clk_sample`` already spans 2.494 to 2.880 ns
(0.386 ns), so the passes after it moved nothing that matters (mean drift -0.002 ns). The trim
moved 4,362 registers later by more than 0.05 ns, but 92 registers of lane 4 (46 of the
expected-bits stage, 29 of the sync detector, 16 of the dropout qualifier) came out 0.05 to
0.20 ns earlier than before it, on the branch whose trim ``run_q`` held back. Lane 0's aligner
registers sat at about 2.38 ns before the trim, in a subgroup that also reaches about 2.75 ns,
so the one buffer (0.125 ns) that the subgroup's latest register allowed at its root left them
early; the trim descends into a subgroup only when nothing fits at its root.

A trial of a leaf split (a buffer for the registers of a held-back leaf apart from the binding
one), run on the trim's input outside the repository, trimmed lane 4's leaf of 7 registers
apart from its ``run_q`` and nothing in lane 0, so it is not committed.

A fix needs the base layers (clock buffers), so it belongs in release 1.1, and none has been
run. It must explain why lane 4's branch came out up to 0.20 ns earlier with no buffer added
to it, and descend into subgroups whose spread is wider than the window. Candidates: at a held-back leaf, trim the other registers by a buffer on their clock pins
alone (``insert_buffer -load_pins``) and leave the binding register on the untrimmed net; or
repair the two ``run_q`` paths (a stronger driver or a repeater) before the trim, which would
also bring lane 0's path over the 0.15 ns margin.

Views of release 1.2
--------------------

``make views`` and ``make views-check`` in the same clone at ``32123ad`` (their targets now take
release 1.2 of both revisions) wrote every view of both and passed:

.. code-block:: text

   base 1.2  func slow setup 0.224 hold 0.106 ... shift fast 5.109 / 0.047; every mode and corner within 0.0 ps, 239 ports
   drop 1.2  func slow setup 0.163 hold 0.084 ... shift fast 5.026 / 0.052; every mode and corner within 0.0 ps, 239 ports
   PASS every mode and corner within 5 ps (both)
   LIBERTY ambriza_raw_{slow,typ,fast}.lib: cell ambriza_raw, 241 pins as in the abstract, 270 timing arc sets (both)

Sign-off runs that ended
------------------------

``make signoff``'s run of ``ambriza_raw_metal`` (the base's release 1.2, every check, drc with
the deck's extra rules, ``--record``) ended at about 20:25:

.. code-block:: text

   PASS  frozen       5 of 5 items passed      base_layers, ports, pins, pin_order, outline: 0 changes
   PASS  drc          3 of 3 items passed      ran 862 KLayout rules (no marker)
   figures: synth_cells=75224 cell_area_um2=1.3058e+06 wire_length_um=3.7359e+06 power_mw=73.441
            setup_slack_ns=0.22445 hold_slack_ns=0.046954
   SIGNOFF PASS ambriza_raw_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   frozen figures: cells added 0, removed 0, resized 0, moved 0; nets rerouted 13

``make signoff``'s run of ``ambriza_raw`` (the base's release 1.1, every check, drc with the
extra rules) ended at about 20:50 with **SIGNOFF PASS** (29 passed; not applicable: frozen,
rebuilt, levels, faults, record). ``make signoff`` itself ended with exit 2 and its summary:

.. code-block:: text

   signoff              SIGNOFF PASS ambriza_raw: 29 passed ... (exit 0)
   signoff_dropout      none   (exit 137)
   signoff_metal        SIGNOFF PASS ambriza_raw_metal: 30 passed ... (exit 0)
   signoff_dropout_metal none  (exit 137)
   make signoff: 3 failures outside signoff/pending (see build/own/summary.txt)

The three failures are ``dropout_clock_tree`` and the drop's two sign-off runs that the kernel
stopped.

``signoff run signoff/ambriza_raw_metal.toml --release`` (``-j 8``, after ``make signoff``'s
run had recorded the configuration's figures) gave **SIGNOFF PASS** (31 checks, the lock and
the record among them) at about 20:50.

The drop's release 1.1 (``ambriza_raw_dropout``) was run again with every check but drc,
coverage and mutants (``-j 5``): 25 passed (setup +0.165 ns, hold +0.046 ns).

The drop's release 1.2 (``ambriza_raw_dropout_metal``) was run again afterwards with every
check but drc, coverage and mutants (``--only``, ``-j 6``), since ``make signoff``'s run of it
had been stopped:

.. code-block:: text

   SIGNOFF PARTIAL ambriza_raw_dropout_metal (not signed off): 25 passed; not run: lock, coverage,
   mutants, drc, rebuilt, levels, goals, faults, record
   frozen figures: cells added 0, removed 0, resized 0, moved 0; nets rerouted 19
   setup +0.163 ns (func, slow), hold +0.052 ns (fast), worst data slew 0.534 ns, equivalence proved

Status at the stop of this session
----------------------------------

``make signoff`` cannot pass at this commit: ``dropout_clock_tree`` fails and is not listed in
``signoff/pending``, and the drop's two sign-off runs were stopped. Both of the base's
releases pass ``make signoff``'s sign-off runs in full and ``--release``. The drop's releases
pass every sign-off check that was run on them (25 each, drc not among them). Their release
runs started at 20:55, each after a record run of its main figures: ``signoff run
signoff/ambriza_raw_dropout.toml --release`` gave **SIGNOFF PASS** (31 checks, DRC with the main
rules) at 21:17. The drop's release 1.2 release run gave **SIGNOFF FAIL** at 21:20 on the record
check alone (30 passed, DRC with the main rules among them): "1 figures are not in
runs/signoff.csv (--record writes them): die_aspect". The record run before it had left out
the checks that give ``die_aspect`` (``placement`` and ``goals``), so the fault is that run's,
not the design's; ``--record --only placement,goals`` then wrote the figure (its ``goals``
failed there for want of the other figures), and the release run has not been run again.
A release run does not run the own checks, so the drop's skew miss stands beside it.
