# TOP ECO ON THE ROUTED DATABASE
# Starts from the routed top with its extracted parasitics and the slice's result views, mends slew,
# setup and hold, and then routes every net again from the global routes, as the slice's ECO does
# (run 21): routing only the touched nets stopped the slice's ECO four times on an untouched pin
# (DRT-1231). The result is 6_1_fill of the variant eco, which the flow's final report and GDS steps
# then take as usual; 6_eco_repair.odb holds the state before routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Nets that the repair changes are estimated anew; every other net keeps its extracted parasitics.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/6_eco_start.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_eco_start.spef

proc report_state {label} {
    puts "top_eco: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
report_state "before"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set moved {}

# REPAIR
# Sign-off of run 22's routed top: setup -6.7 ps on 5 endpoints (the link unit's gather into
# out_word) and -12.3 ps at scan_out[0]; hold -11.2 ps at FF on 140 endpoints (link inputs such as
# mem_rsp_data[75] into fill_in_data); slew up to 381 ps on 26 pins, mostly the configuration port's
# output buffers in the spine, 228 um from their pins on the north edge over the slices. Slew first,
# with the flow's 20% margin, then setup with buffering but no buffer removal or pin swap (RSZ-0074 on
# routes read from the layout, runs 13 and 17), then hold with a 10 ps margin. Unchanged cells are
# locked while the legaliser runs.
repair_design -slew_margin 20 -verbose
# Setup goes to a 10 ps margin over every failing endpoint: after global routing the gather read
# -73.8 ps where the repair before its incremental routes had left -3.5 (run 31).
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
repair_timing -hold -hold_margin 10 -verbose
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {$inst in $moved} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
report_state "after repair, before routing"

orfs_write_db $::env(RESULTS_DIR)/6_eco_repair.odb

# NETS TO ROUTE AGAIN: all of them, from the global routes.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr changed
    }
}
puts "top_eco: $changed cells new, resized or moved, $rerouted wires removed"

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_state "after routing, global-route parasitics"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
