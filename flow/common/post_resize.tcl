# Setup repair on the global placement

# Repair setup before legalization, so that the placed database carries the repaired netlist
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
