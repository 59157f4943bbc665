# SLICE ECO, SECOND ROUND, ON THE ROUTED DATABASE OF THE FIRST
# Starts from the first round's final layout (make slice-eco) with its extracted parasitics, and mends
# the two misses of its sign-off run (run 11): IR drop at one cluster of clock buffers, and setup on the
# memory read paths. Only nets whose pins moved or whose cells changed footprint are routed again; a
# threshold swap keeps the footprint and pins, so its wires stay. The result is 6_1_fill of the
# variant eco2, which the flow's final report and GDS steps then take as usual.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]
# Nets that the repair changes are estimated anew; every other net keeps its extracted parasitics.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/6_eco_start.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_eco_start.spef
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_state {label} {
    puts "slice_eco2: $label"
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

# SUPPLY HOT SPOT
# Run 11's IR check put the worst VDD drop (3.19 mV, 0.456% against 0.4%) under three BUFx24 of the
# register tree that stand side by side and switch every cycle: the level-3 buffer clkbuf_3_5__f
# (27.8 uW), the leaf buffer beside it (22.3 uW) and a dummy load on its output (11.6 uW). They share
# the same M1/M2 rail segments and the via stacks down from the M5 straps, one every 5.4 um. The leaf
# buffer moves one strap pitch west and the dummy load one strap pitch east, so that each draws through
# via stacks of its own; the level-3 buffer stays. Every other large clock buffer stands in gated,
# quieter trees, and none of them came within the limit's last 10% in that run.
set moves {
    clkbuf_leaf_13_clk_core_regs -5.4 0.0
    clkload5                      5.4 0.0
}
set moved {}
foreach {name dx dy} $moves {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "slice_eco2: $name is not in the layout, so the hot spot's cells have other names; read the IR report again"
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + int($dx * $dbu)}] [expr {$y + int($dy * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend moved $inst
}

# SETUP AND HOLD
# Setup by sizing and threshold alone, with margin, so that no path gains a buffer that hold would then
# have to pay for; hold last, within a small margin. Unchanged cells are locked while the legaliser
# runs, so that only moved and resized cells move.
# No buffer is removed either: with the global router's state read from the routed layout, whose route
# for net7470 reaches 1 of its 11 pins, the removal's tree for that net stopped the repair (RSZ-0074).
repair_timing -setup -setup_margin 10 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
repair_timing -hold -hold_margin 5 -verbose
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {$inst in $moved} continue
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
report_state "after repair, before routing"

# NETS TO ROUTE AGAIN
# A net is routed again when one of its cells moved or changed to a master of another footprint.
# ASAP7's threshold flavours of a cell (suffix _L, _R, _SL) share footprint and pins.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}
set touched {}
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
puts "slice_eco2: $swaps threshold swaps kept their wires, [dict size $touched] nets touched, $rerouted wires removed"

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco2_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_state "after routing, global-route parasitics"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
