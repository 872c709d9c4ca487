Run 18: a repeater on the final drop's long sync detector net
=============================================================

An experiment on a copy of run 16's routed drop (``5_2_route.odb``, after the three ECO
passes), to size the gain of a repeater on the 2.7 mm net behind the drop's setup miss. It is
not part of the flow, and its database was not signed off.

One ``sg13g2_buf_16`` went in halfway along the net, ahead of ``_499_/A``, then the changed
nets were placed and routed as an ECO pass does, with the project's own procedures
(``flow/eco_route.tcl``, ``flow/eco_detail_route.tcl``, ``flow/check_routes.py``), followed
by ``flow/extract.tcl`` and ``flow/final_timing.tcl`` in each mode and corner:

.. code-block:: tcl

   set load {g_lane\[4\].u_lane/u_sample/u_sync_detector/_499_/A}
   insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $load] \
       -buffer_name repeater_lane4_sync -net_name repeater_lane4_sync_net -location {1712.0 574.56}
   place_changed $masters
   guide_changed $before

The buffer was legalized 9.7 um from that point, the router left no violation and no open
clock net (``PASS routes: 0 open nets``), and the flow's final timing read:

.. code-block:: text

   func   slow  setup  -0.102 ns    2 ends  hold   0.106 ns    0 ends  slew   0  cap   0  fanout   4
   func   fast  setup   2.784 ns    0 ends  hold   0.050 ns    0 ends  slew   0  cap   0  fanout   4
   shift  slow  setup   2.287 ns    0 ends  hold   0.106 ns    0 ends  slew   0  cap   0  fanout   4
   shift  fast  setup   5.129 ns    0 ends  hold   0.047 ns    0 ends  slew   0  cap   0  fanout   4

.. list-table::
   :header-rows: 1

   * - Figure, func slow
     - Run 16
     - Run 18
   * - Setup
     - -0.226 ns, 2 endpoints
     - -0.102 ns, 2 endpoints
   * - Hold, fast
     - +0.045 ns
     - +0.050 ns

The repeater takes 0.124 ns off the path, and 0.102 ns remain. Flow and sign-off agreed
exactly on run 16's drop, so the flow's figure is taken here as what sign-off would read; it
was not checked. A repeater alone does not close the path. The next attempt keeps lane 4's
settings and sync detector near the lane, so that the long wire goes away, and checks setup
after the ECO's last reroute.
