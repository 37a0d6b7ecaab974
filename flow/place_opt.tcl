# Setup repair on the placed netlist, with ideal clocks and placement
# parasitics, after the stock flow's repair_design. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
