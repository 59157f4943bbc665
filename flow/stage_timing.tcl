# TIMING AT ONE CORNER
# Sign-off's view of a stage: one corner loaded, the mode pins held by case analysis, clocks
# propagated once the tree is built.
set corner $::env(TIMING_CORNER)
set stage $::env(TIMING_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
source $::env(SET_RC_TCL)
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
set ::env(SDC_FREE_TEST_PINS) 0
source $::env(FLOW_SDC)
# From global routing on, the routes' parasitics; before it, placement's estimate.
if {[string index $stage 0] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# CELLS
set block [ord::get_db_block]
set cells 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts "standard cells: $cells, [format %.0f [expr {$area / double($dbu * $dbu)}]] um2"

# SLACK
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
if {$::clock_tree_built} {
    report_clock_latency
    report_clock_skew
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
