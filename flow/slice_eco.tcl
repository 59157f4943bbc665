# SLICE ECO ON THE ROUTED DATABASE
# Starts from the routed slice with its extracted parasitics at both corners, mends slew,
# clock-net slew and the last setup and hold misses, legalises, and routes again only the nets whose
# pins moved or changed. The memory clock buffers that its first use added (run 09) now come from the
# tree step (post_cts.tcl). The result is 6_1_fill of the ECO variant, which the flow's final report
# and GDS steps then take as usual.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_eco_start.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_eco_start.spef
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc report_state {label} {
    puts "slice_eco: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
report_state "before"

# PLACE BEFORE
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# EDITS
remove_fillers
global_route -start_incremental

# Slew first, then clock nets, then setup by sizing and threshold alone, so that no path gains a
# buffer that hold would then have to pay for. Hold is mended last, within a small margin.
repair_design -verbose
repair_clock_nets
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "slice_eco: [dict size $touched] nets touched, $rerouted wires removed"

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
