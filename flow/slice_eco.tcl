# SLICE ECO ON THE ROUTED DATABASE
# Starts from the routed slice with its extracted parasitics, spreads the memory clock buffers and
# the large cells of the ungated clock tree that share a supply rail, mends the last setup misses
# by threshold swaps alone, then routes every net again from the global routes. The result is
# 6_1_fill of the variant eco, which the flow's final report and GDS steps then take as usual;
# 6_eco_repair.odb holds the state before routing.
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
    puts "slice_eco: $label"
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

# MEMORY CLOCK BUFFERS
# The tree step puts each memory's clock buffer on its leaf buffer, so where one leaf clocks three
# memories four large buffers switch every cycle in one spot. Sign-off put the worst VSS drop there
# (3.01 mV, 0.430% against 0.4%, run 17). Each memory clock buffer moves halfway towards its
# memory's clock pin, which spreads them apart and shortens the sharp wire to the memory.
set moved {}
foreach inst [$block getInsts] {
    if {![string match "memory_clock_*" [$inst getName]]} continue
    set source "NULL"
    set sink "NULL"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {[$iterm isInputSignal] && [$other isOutputSignal]} { set source $other }
            if {[$iterm isOutputSignal] && [[[$other getInst] getMaster] getName] eq "fakeram_256x64"} { set sink $other }
        }
    }
    if {$source eq "NULL" || $sink eq "NULL"} {
        error "slice_eco: [$inst getName] has no leaf driver or no memory clock pin"
    }
    lassign [[$source getInst] getLocation] source_x source_y
    set box [$sink getBBox]
    set x [expr {($source_x + ([$box xMin] + [$box xMax]) / 2) / 2}]
    set y [expr {($source_y + ([$box yMin] + [$box yMax]) / 2) / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved $inst
}
puts "slice_eco: [llength $moved] memory clock buffers moved"

# CLOCK CELLS SHARING A RAIL
# Large cells of the ungated tree that draw on one rail within a strap pitch are moved apart
# (flow/clock_rail_spread.tcl gives the cause: run 32's IR drop).
source [file join [file dirname [info script]] clock_rail_spread.tcl]
foreach inst [clock_rail_spread $block] {
    if {!($inst in $moved)} { lappend moved $inst }
}
# Then the register tree's four second-level buffers, where run 33's IR peaks lay, move under a strap
# pair if they stand away from one. The aligned cells are held while the legaliser moves the ordinary
# cells around them aside. Run 34 aligned every large cell of the ungated tree (55 moved): the clock
# of u_miss_handler.g_slot[3] then came 6 ps later through clkbuf_1_1__f_clk_core (moved 2.66 um) and
# clkbuf_leaf_7_clk_core, the capture clock of replay_entry[1] 2.5 ps earlier, and the slice's final
# report read -6.3 ps there (+0.24 in run 33).
lassign [clock_strap_align $block {^clkbuf_2_\d+__f_clk_core_regs$}] aligned freed
foreach inst [concat $aligned $freed] {
    if {!($inst in $moved)} { lappend moved $inst }
}

# REPAIR
# Setup by threshold swaps alone, with margin. Sizing and buffering change footprints, and the
# legaliser then moved cells under other nets' wires: three routing attempts after such a repair
# stopped on a pin without an access point (DRT-1231, u_input.entry_q[663]/SE, run 17's ECO).
# Hold last, within a small margin; its buffers are new cells and are routed with their nets.
repair_timing -setup -setup_margin 10 -sequence vt_swap -verbose
repair_timing -hold -hold_margin 5 -verbose
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {$inst in $moved} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The moved clock buffers keep eight sites (0.43 um) clear on each side while legalised: set beside a
# register, one took the access to its SE pin and routing stopped there (DRT-1231, run 17's ECO).
set_placement_padding -masters BUFx12f_ASAP7_75t_L -left 8 -right 8
foreach inst $aligned { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $aligned { $inst setPlacementStatus PLACED }
set_placement_padding -masters BUFx12f_ASAP7_75t_L -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
clock_rail_report $block
clock_strap_report $block
report_state "after repair, before routing"
orfs_write_db $::env(RESULTS_DIR)/6_eco_repair.odb

# NETS TO ROUTE AGAIN
# ASAP7's threshold flavours of a cell (suffix _L, _R, _SL) share footprint and pins.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}
set touched {}
set changed {}
set swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set location [$inst getLocation]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_master old_x old_y
        if {[list $old_x $old_y] eq $location} {
            if {$old_master eq $master} continue
            if {[footprint $old_master] eq [footprint $master]} {
                incr swaps
                continue
            }
        }
    }
    lappend changed $inst
}

# Every signal wire is routed again from the global routes. Routing only the changed cells' nets and
# their neighbours' stopped four times on a pin that the ECO had not touched and that had access
# points (DRT-1231, u_input.entry_q[663]/SE, when a later pass ripped up its net; run 17's ECO, with
# sizing and with threshold swaps alone). A whole detailed route from the guides is the flow's own
# step, which routed this slice clean (run 17).
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "slice_eco: $swaps threshold swaps, [llength $changed] cells changed, $rerouted wires removed"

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
