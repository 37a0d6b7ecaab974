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
