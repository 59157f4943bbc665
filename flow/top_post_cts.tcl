# SLICE CLOCKS
# The tree is built without the slices' insertion delay, which the builder would otherwise add to every
# register (821 ps of register latency against 340 ps at the slice pins in a trial). The slices then
# move to a trunk of their own, balanced against the register tree (top_clock_trunk.tcl).
set_wire_rc -clock -layer M5
source $::env(TOP_CLOCK_REGROUP_TCL)
source $::env(TOP_CLOCK_TRUNK_TCL)
detailed_placement
estimate_parasitics -placement
repair_clock_nets

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival of the built tree, so the SDC is read again here before
# timing repair. SDC_FILE is no longer set at this stage, hence FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Flow only: scan inputs are timed for setup at 1 GHz while the test pins are free, and the repair then
# refused the hold buffers that shift mode needs there (g_port[3].u_ingress.skid_data[45]/SI stayed
# at -65 ps after 8,728 buffers). Shift runs at 10 ns, so SI setup is left out until sign-off.
set_false_path -setup -to [get_pins */SI]
estimate_parasitics -placement
report_clock_latency
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# REPAIR
# Setup first. A scan input whose driver also feeds logic gets a buffer of its own before hold
# repair: with the shared net the repair kept adding buffers elsewhere and left
# g_port[3].u_ingress.out_data[11]/SI, fed by u_link_unit.message_credits[1], at -104.5 ps after
# 7,181 hold buffers. Even so, the repair stalled at -103.8 ps on scan inputs with 7,800 buffers and
# counting, so it stops at 12% buffers and leaves the rest to the ECO after routing.
repair_timing -setup -verbose
set isolated 0
foreach pin [get_pins */SI] {
    if {[get_property $pin slack_min] >= 0} continue
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net]] <= 2} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $pin \
        -buffer_name "scan_hold_$isolated" -net_name "scan_hold_net"
    incr isolated
}
puts "top_post_cts: $isolated scan inputs on buffers of their own"
estimate_parasitics -placement
# HOLD DELAY CELLS
# The platform bars every *xp* cell, the hold buffers HB1xp67 to HB4xp67 among them, so the repair
# built hold delay from BUFx2 alone: 10,564 of them in run 36 (third placement), about 9,000 on scan
# inputs, 2,057 in the spine between x = 140 and 180 um, where global routing then overflowed
# (horizontal, total 3,400 to 5,500 over rounds 5 to 20). At FF an HB4xp67_R gives 35 ps for 0.102 um2
# and a BUFx2_R 14 ps for 0.073, so the same delay takes about half the cells. The RVT hold cells are
# free for this repair only, and barred again after it.
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 12 -verbose} message]} {
    puts "top_post_cts: hold repair stopped: $message"
}
set_dont_use $hold_cells
set hold_counts {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { dict incr hold_counts [[$inst getMaster] getName] }
}
puts "top_post_cts: hold cells by master: $hold_counts"
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts after repair"
