Run 13: the final drop through global route in the base's outline
==================================================================

``make dropout-flow DROPOUT_FLOW_STAGE=global-route`` at commit 9d4bab6, on 4 threads: the
base's flow and scripts on the patched copy (``eco/dropout.patch``), in its own work folder
(``build/flow_dropout``, flow variant ``dropout``). The run decided that the drop fits the
base's outline, pins and macro places, and showed where its timing stands before any closure
work on it.

Floorplan check on the drop's placed database:

.. code-block:: text

   FAIL utilization: 54.86% (1296104 um2 of cells in 2362352 um2), limit 51.0%, 0 cells unplaced
   PASS die_aspect: 4.0003 (3523.20 x 880.74 um)
   PASS orientation: 6 lane buffers and the log face the band, log at the north row's west end
   PASS channels: narrowest 152.53 um, at least 20 um
   PASS density: densest of 12 slices 59.0%, limit 65%
   PASS pins: north 20, south 37, west 182, east 0
   PASS chains: 24 chains, longest 397 flops, one domain each

The utilization rule fails because the check holds the base's 51%. The drop's own figure is
about 54%, and the check does not yet take a limit per revision. Die, macro rows, channels,
pins and chains come out as the base's.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Base, run 12
     - Drop, run 13
   * - Overflow
     - 0 (28.36%)
     - 0 (31.85%)
   * - Wirelength
     - 5,064,228 um
     - 5,663,210 um
   * - Setup after the repair (slow, flow estimate)
     - -0.184 ns, TNS -1.08 ns, 37 endpoints
     - -0.960 ns, TNS -13.85 ns, 89 endpoints
   * - Hold (fast, flow estimate)
     - +0.055 ns
     - +0.062 ns
   * - Standard-cell area
     - 1,261,610 um2
     - 1,374,720 um2

The worst setup path of the drop runs from lane 2's ``u_interpolator/advance`` into
``u_aligner/result_complete`` (-0.96 ns), and the next from the start queue's ``match_hit`` into
the same register (-0.49 ns): the dropout bit joins the aligner's result at ``finish``, which
the drop's plan named as a timing risk. The drop was not taken through detailed routing
or sign-off in this run.
