# TIMING VIEWS AND ABSTRACT
# One corner a session: with several corners loaded, every view gets the slow corner's clock-to-output.
# VIEW_MODE names a mode instead of a corner, and the session then writes that mode's SDC alone.
set views $::env(VIEW_DIR)
file mkdir $views
set corner $::env(VIEW_CORNER)

set scratch $::env(RESULTS_DIR)/views_scratch
file mkdir $scratch

# A view whose content is unchanged keeps its file and date, since the top's flow takes the slice's
# views by date as well as by content and would start again from synthesis.
proc install_view {written target} {
    if {[file exists $target]} {
        set old [open $target]
        set new [open $written]
        set same [expr {[read $old] eq [read $new]}]
        close $old
        close $new
        if {$same} {
            puts "views: [file tail $target] unchanged"
            return
        }
    }
    file copy -force $written $target
    puts "views: [file tail $target] written"
}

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
    write_sdc -no_timestamp $scratch/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
    install_view $scratch/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc $views/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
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

# PORT SLEWS AND LOADS
# The model's setup and hold times are scalars, read at the slews set here. Setup and the output arcs
# are read at VIEW_INPUT_SLEW, the largest slew that the parent may bring to an input (the view gives
# each input that max_transition, so that the parent's repair holds its pins to it), and hold at an
# ideal input slew, the earliest arrival. The clock ports take VIEW_CLOCK_SLEW. With ideal slews
# everywhere, the top's sign-off read +61.6 ps at u_slice_0/rst_core_n, whose 391 ps of slew cost
# 90 ps in the slice (run 24).
foreach name {VIEW_INPUT_SLEW VIEW_CLOCK_SLEW VIEW_OUTPUT_LOAD} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        error "views: $name is not set to a number"
    }
}
set data_inputs [all_inputs -no_clocks]
set clock_inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $data_inputs $port] < 0} { lappend clock_inputs $port }
}
set_input_transition $::env(VIEW_CLOCK_SLEW) $clock_inputs
set_load $::env(VIEW_OUTPUT_LOAD) [all_outputs]

report_clock_latency
report_clock_skew
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_wns
report_tns

set_input_transition $::env(VIEW_INPUT_SLEW) $data_inputs
write_timing_model $scratch/$::env(DESIGN_NAME)_${corner}_setup.lib
set_input_transition 0 $data_inputs
write_timing_model $scratch/$::env(DESIGN_NAME)_${corner}_hold.lib
source [file join [file dirname [info script]] view_merge.tcl]
view_merge $scratch/$::env(DESIGN_NAME)_${corner}_setup.lib $scratch/$::env(DESIGN_NAME)_${corner}_hold.lib \
    $::env(VIEW_INPUT_SLEW) $scratch/$::env(DESIGN_NAME)_$corner.lib
install_view $scratch/$::env(DESIGN_NAME)_$corner.lib $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $scratch/$::env(DESIGN_NAME).lef
    install_view $scratch/$::env(DESIGN_NAME).lef $views/$::env(DESIGN_NAME).lef
}
