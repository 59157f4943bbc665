# TOP ECO: DETAILED ROUTING
# Routes every net of the ECO's database (6_eco_grt, written by flow/top_eco.tcl with the global
# routes of every net and no signal wires), places the fillers and writes 6_1_fill, which the flow's
# final report and GDS steps take. The router's call is the one that the ECO made in one session up
# to run 35.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_eco_grt.sdc
if {![grt::have_routes]} {
    error "top_eco_route: 6_eco_grt.odb holds no global routes"
}
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# A first reading on estimated wires; the final report extracts the routed layout.
estimate_parasitics -placement
puts "top_eco_route: after routing, placement parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
