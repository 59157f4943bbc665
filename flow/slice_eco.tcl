# SLICE ECO ON THE ROUTED DATABASE
# Starts from the routed slice with its extracted parasitics, spreads the memory clock buffers and
# mends the last setup and hold misses by sizing and threshold. Only nets whose pins moved or whose cells changed footprint are routed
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

# REPAIR
# Setup by sizing and threshold alone, with margin, so that no path gains a buffer that hold would
# then have to pay for; hold last, within a small margin. No buffer is removed and no pins are
# swapped: the global router's state, read from the routed layout, holds routes that reach only
# some of a net's pins, and the tree built from one of them stopped the repair (RSZ-0074, runs 13
# and 17). Unchanged cells are locked while the legaliser runs, so that only resized and new cells
# move.
repair_timing -setup -setup_margin 10 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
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
# The moved clock buffers keep two sites clear on each side: set beside a register, one took the
# access to its SE pin and routing stopped there twice (DRT-1231, run 17).
set_placement_padding -masters BUFx12f_ASAP7_75t_L -left 2 -right 2
detailed_placement
set_placement_padding -masters BUFx12f_ASAP7_75t_L -left 0 -right 0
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
# without an access point (DRT-1231, u_input.entry_q[663]/SE beside a moved memory clock buffer,
# run 17). The nets of every cell within a micron of a changed one are routed again too.
set dbu [$block getDbUnitsPerMicron]
set reach $dbu
set neighbours $changed
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
        if {[[$other getMaster] getType] ne "CORE"} continue
        lappend neighbours $other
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
puts "slice_eco: $swaps threshold swaps kept their wires, [llength $changed] cells changed, [dict size $touched] nets touched, $rerouted wires removed"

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
