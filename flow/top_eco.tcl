# TOP ECO ON THE ROUTED DATABASE
# Starts from the routed top with its extracted parasitics and the routed slice's views, and mends
# slew, setup and hold. Only nets whose pins moved or whose cells changed footprint are routed
# again: a threshold swap keeps the footprint and pins, so its wires stay. The result is 6_1_fill of
# the variant eco, which the flow's final report and GDS steps then take as usual.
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
# Sign-off times the top with the routed slice's views, and the flow with those of its tree stage,
# whose slower outputs hid about 28 ps of hold on the slices' outputs (run 18). Slew first, since long
# wires in the link unit's gather broke the slew limit and setup, then setup with buffering but no
# buffer removal or pin swap (RSZ-0074 on routes read from the layout, runs 13 and 17), then hold
# within a small margin. Unchanged cells are locked while the legaliser runs.
repair_design -verbose
repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
repair_timing -hold -hold_margin 5 -verbose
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

# A moved or resized cell can take a neighbour's pin access, and the router then stops on a pin
# without an access point (DRT-1231 in the slice's ECO, run 17). The nets of every cell within a
# micron of a changed one are routed again too.
set dbu [$block getDbUnitsPerMicron]
set reach $dbu
set bin [expr {10 * $dbu}]
set bins {}
foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE"} continue
    lassign [$other getLocation] x y
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $other
}
set neighbours $changed
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $bins "$bx,$by"]} continue
            foreach other [dict get $bins "$bx,$by"] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
                lappend neighbours $other
            }
        }
    }
}
foreach inst $neighbours {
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
puts "top_eco: $swaps threshold swaps kept their wires, [llength $changed] cells changed, [dict size $touched] nets touched, $rerouted wires removed"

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
