# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival of the built tree, so the SDC is read again here before
# timing repair. SDC_FILE is no longer set at this stage, hence FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts after repair"
