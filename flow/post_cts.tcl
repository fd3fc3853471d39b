# Repair after the clock tree

# Read the constraints again now that the tree is built, so that port
# delays count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
