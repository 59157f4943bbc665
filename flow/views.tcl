# TIMING VIEWS AND ABSTRACT
# One corner a session: with several corners loaded, every view gets the slow corner's clock-to-output.
# VIEW_MODE names a mode instead of a corner, and the session then writes that mode's SDC alone.
set views $::env(VIEW_DIR)
file mkdir $views
set corner $::env(VIEW_CORNER)

read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
source $::env(SET_RC_TCL)
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef

# HAND-OFF CONSTRAINTS
# The SDC of one mode as sign-off reads it, with the port budgets resolved against the built tree.
set ::clock_tree_built 1
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
    set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
    set ::env(SDC_FREE_TEST_PINS) 0
    source $::env(FLOW_SDC)
    if {[file exists $spef]} { read_spef $spef } else { estimate_parasitics -placement }
    write_sdc -no_timestamp $views/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
    exit
}

# CONSTRAINTS
# The view counts the clock port's driving cell into every arc, so the ports go without drivers here.
# The test pins stay free, so that the view keeps the scan arcs that shift mode times at the top.
set ::timing_view 1
source $::env(FLOW_SDC)
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# write_timing_model includes the source latency in the model.
set_clock_latency -source 0 [all_clocks]

report_clock_latency
report_clock_skew
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_wns
report_tns

write_timing_model $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
