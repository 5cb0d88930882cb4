# Timing repair on the built tree

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold
# Bound the setup passes, since a pass that finds nothing left to gain can spin on the same endpoints for 20 minutes.
repair_timing_helper -setup -max_passes 300
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
