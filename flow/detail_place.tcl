# Setup repair on the legal placement, then supplies of the cells it added

# The placed netlist still drives its high-fanout enables through the small buffers that
# repair_design left; sizing them now gives the placed timing that the later stages start from.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 200
detailed_placement
check_placement -verbose

global_connect
