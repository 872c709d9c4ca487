# A fabric clock of 8 ns: five fabric cycles (40 ns) come before six sample cycles (41.7 ns), so
# no margin is left for a reset low at two fabric edges, and make reset-margin-bad must see
# flow/reset_margin.tcl fail on it.
s/create_clock -name clk_fabric -period 10.0 /create_clock -name clk_fabric -period 8.0 /
