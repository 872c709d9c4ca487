Run 14: the final drop's setup misses fixed in its RTL, judged at placement
===========================================================================

We read the 20 worst paths of each group and every failing endpoint of run 13's
database at global route (``5_1_grt.odb``, func mode, slow corner, global-route
parasitics). Its 89 failing endpoints have three causes in the drop's own logic, and the
rest are the base's paths.

.. code-block:: text

   -0.960  lane 2  u_interpolator/advance  -> u_aligner/result_complete  (29 buf_1 in series)
   -0.624  lane 4  u_aligner/slot_index_q  -> u_dropout/sum_yh_q[15]
   -0.489  lane 2  u_queue/match_hit       -> u_aligner/result_complete  (same 29 buffers)
   -0.395  lane 0  u_queue/later_read_q    -> u_queue/head_past_q        (clk_fabric)
   -0.131  lane 3  u_expected/error[1]     -> u_grader/energy[18]        (base path)

The block sums of ``lane_dropout`` were cleared through a multiplexer ahead of their
adders, and the multiplexer's select (``restart``) follows the aligner's grade decision
``graded_next``. That decision comes from the match answer, the deadline check and the
early stop, so it arrives about 2.9 ns into the cycle, and the 12- and 16-bit adders then
missed by up to 0.62 ns (37 endpoints). The same decision also feeds ``finish``. Setup
repair at global route split its net and left a chain of 29 ``rebuffer`` cells (4.1 ns)
on the branch to ``finish``, which made the worst path into ``result_complete``,
``locked`` and ``window_open_q`` of lane 2. The result's dropout bit is on none of these
paths. It met with room at placement, and the taps' clock gate enable with the
hold-off term met by more than 3 ns. The third cause is on the fabric side. The closing
end of the mark window compared the start's age with ``HEAD_GAP - GAP_TOLERANCE`` plus
the weighted length, which comes through the read multiplexer of the later starts and
three subtractors (4 endpoints, -0.395 ns at 10 ns). The grader's energy, stage 1 of the
interpolator, the bit feeder, the timing loop and the LMS tap update (``tap_level``, -0.018
ns in lane 4) are the base's paths, and run 12 misses on the same grader, interpolator,
timing-loop and aligner registers at global route.

The fix is in ``eco/dropout.patch`` alone. The sums now form a new and a continued sum
side by side and choose between them after the adders, with ``restart`` in the last gate.
The choice is written as gates, because Yosys would move a multiplexer between two adders
that share an input back ahead of them. The function is unchanged. The start queue keeps
the weighted length in a register of its own, and the window counts as closed in the one
cycle after a push, pop or flush in which that register still holds the previous length.
That adds 14 fabric flops a lane (84 in all), so the fabric chains hold at most 377 flops.
The reference model needed no change, since it already allows several fabric cycles at
each end of the window.

``make dropout-flow DROPOUT_FLOW_STAGE=place FLOW_THREADS=4`` ran on a clone at commit
f09323d with the new patch, in its own build folder. Both placed databases were timed with
the same script (func mode, slow corner, placement parasitics, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Placed, func, slow
     - Run 13 (9d4bab6)
     - Run 14 (new patch)
   * - WNS / TNS
     - -0.648 ns / -2.10 ns
     - -0.100 ns / -0.27 ns
   * - Failing endpoints
     - 11
     - 5
   * - Worst ``u_dropout/sum_yh_q`` / ``sum_y_q``
     - -0.057 / -0.011 ns
     - +0.752 / +0.812 ns
   * - Worst ``u_aligner/result_complete``
     - -0.648 ns
     - +0.653 ns
   * - Worst ``u_queue/head_past_q``
     - +0.156 ns
     - +1.554 ns
   * - Worst ``u_aligner/result_dropout``
     - +0.157 ns
     - +0.197 ns
   * - Worst ``u_expected/tap_level`` (LMS tap update)
     - +0.194 ns
     - +0.567 ns
   * - Taps' clock gate enable (hold-off term)
     - +3.31 ns
     - +3.08 ns
   * - Flops after synthesis
     - 9,217
     - 9,301
   * - Scan chains
     - 24, 363 to 397 flops
     - 24, 377 to 397 flops

The five endpoints left at placement are the base's (``u_sync_detector/slices_q`` into
the aligner's lock window in lanes 4 and 5, and stage 1 of the interpolator).

``make dropout-function`` on the new patch passed: 16 of 16 bench items, coverage 99.2% of
lines and 99.2% of branches, mutants 29 of 30 and 20 of 20. The survivor is drawn from the
new expression of the restarted sum (``expected[12]`` stuck at 1 in ``sum_yh_started``),
which adds 1 to B when a measured block starts on a non-negative expected sample. No case
of this patch put a block that close to its threshold. The directed run
``qualifier_threshold`` of run 17 puts one in every lane and fails on this mutant, so it is
no longer a survivor (see run 17's record).

The flow's own report at detailed placement, in its flow mode, went the other way: WNS
-0.30 to -0.84 ns and TNS -6.30 to -30.4 ns. Its worst path runs from ``match_req``
through ``graded_next``, ``finish`` and ``grader_clear`` into the grader's energy in lane 5,
over placement buffers with slews of 0.55 to 0.98 ns. The clock tree and global route
were not run for this patch, so the figures at global route in run 13's table have no
counterpart yet, and that path has not been seen after repair.
