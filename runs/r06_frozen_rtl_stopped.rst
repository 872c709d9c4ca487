Run 6: the freeze candidate RTL, stopped at routing
===================================================

The RTL with the registered LMS steps and the split timing-loop gradient (the changes that
run 5's global-route paths called for) went through synthesis, scan, placement and the clock
tree with run 5's flow. The session ended during routing, and every result of the run was
lost with its build folder.

Figures read before it stopped: 8,778 scan flops in 24 chains of 360 to 371 flops, setup
-0.03 ns and hold +0.05 ns after the tree (placement parasitics). No routed figure exists.
The run showed that the clock buffers and their nets shared names, which the netlist writer
rejects; the nets were renamed before the next run.
