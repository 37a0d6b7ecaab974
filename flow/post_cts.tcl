# LONG CLOCK WIRES
# The tree builder hangs a register that no cluster takes straight on a leaf
# of its H-tree, up to 525 um from the driver, where the clock pin's slew
# reached 300 ps at typical against a 150 ps limit. Clock wires longer than
# 400 um get repeaters before the offsets are tuned on the finished tree.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 400

source $::env(IOCB_CLOCK_OFFSETS)

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(IOCB_FLOW_SDC)
estimate_parasitics -placement
# The tree and the offset buffers load the nets anew, so slew, capacitance
# and fanout are repaired before setup and hold.
repair_design_helper
repair_timing_helper
detailed_placement
