# TOP ECO: GLOBAL ROUTING
# Takes the ECO's repaired top (6_eco_repair, written by flow/top_eco.tcl), removes every signal wire
# and routes every net globally from scratch, with the base flow's routing resources
# (flow/top_pre_grt.tcl) and its global_route call. Writes 6_eco_grt with global routes and no signal
# wires, which flow/top_eco_route.tcl routes in detail.
#
# Up to run 36 the ECO routed globally with global_route -end_incremental in its repair session, on
# every net whose wire it had removed. On run 36's third placement that did not end: started at
# 13:29 UTC, it had written nothing more when the session ended at about 16:20, and a trial that
# removed only the 382 wires of the changed cells' nets was still in it then, after warning GRT-0273
# twice (a clock net's non-default rule dropped to relieve congestion). The base flow's own global
# routing of the same placement, with the resources of flow/top_pre_grt.tcl, ended with no overflow in
# 15 min 44 s (run 36).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_repair.odb 6_eco_repair.sdc
set block [ord::get_db_block]

set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "top_eco_grt: $removed signal wires removed"

# The base flow's settings before its global routing: routing resources and the channel buffers'
# alignment (the ECO's repair has already aligned its own buffers, so this moves none unless a repair
# buffer stepped over a slice).
source [file join [file dirname [info script]] top_pre_grt.tcl]

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
if {![grt::have_routes]} {
    error "top_eco_grt: global routing left no routes"
}
orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_grt.sdc
