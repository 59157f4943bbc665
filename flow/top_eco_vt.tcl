# THRESHOLD ROUND AND GRID ON THE TOP ECO'S LAYOUT
# The top's version of the slice's threshold round (flow/slice_eco_vt.tcl), on the routed layout of the
# top's ECO (variant eco), as the variant eco_vt, which is the top's result. Run 23's sign-off of the
# ECO's layout missed setup by 17.0 ps on one endpoint (upd2_rsp_ready through RVT and LVT cells into a
# clock gate's enable) and IR drop (3.12% on VDD, 4.21% on VSS against 1.9%). The round mends setup
# and slew by threshold swaps alone, which keep each cell's footprint and pins, so that no wire
# changes; and it draws the grid's M8 and M9 again and adds an M7 strap of each net over each slice's
# centre line (flow/top_grid.tcl), which no signal uses. The flow's final report and GDS steps take the
# result (6_1_fill of the variant eco_vt) as usual.
#
# Two sessions (ECO_VT_STEP): "choose" times the layout and writes the swaps to eco_vt_swaps.txt;
# "apply" loads the layout afresh, makes those swaps, checks that every wire stayed, draws the grid
# and writes 6_1_fill. The resizer's own swaps took the wires of the swapped cells' nets in the slice's
# round (8 nets open in sign-off's LVS), so its session is not the one that is kept.
set grid_script [file join [file dirname [file normalize [info script]]] top_grid.tcl]
source [file join [file dirname [file normalize [info script]]] hold_vt.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
# The global router watches every cell change: a swap without it stops the resizer with signal 11.
# Its incremental mode is opened and never closed: closing it routes the changed cells' nets again
# and takes their detailed wires.
global_route -start_incremental
read_spef -corner slow $::env(RESULTS_DIR)/6_eco_start.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_eco_start.spef
set swap_file $::env(RESULTS_DIR)/eco_vt_swaps.txt

proc report_state {label} {
    puts "top_eco_vt: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -violators
}

# Nets with a wire, so that a lost one is seen.
set wired {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend wired $net }
}
proc lost_wires {wired} {
    set lost {}
    foreach net $wired {
        if {[$net getWire] eq "NULL"} { lappend lost [$net getName] }
    }
    return $lost
}
report_state "before"

if {$::env(ECO_VT_STEP) eq "choose"} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin 5 -sequence vt_swap -verbose

    # Slew by threshold too, as in the slice's round: each net with a load over the slew limit gets
    # the SLVT flavour of its driver (run 23's sign-off of the top found none).
    set report [file join $::env(REPORTS_DIR) eco_vt_slew.rpt]
    report_check_types -max_slew -violators > $report
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
        foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
            puts "top_eco_vt: [get_full_name $cell] from $master to $faster for slew"
            replace_cell $cell $faster
        }
    }
    close $channel

    # Hold margin by threshold swaps (flow/hold_vt.tcl), after the setup swaps: a floor of 8 ps, with
    # setup held at 6 ps where a cell is slowed. On paths into and out of the slices the top's reading
    # of hold, through the slices' views, was up to 7.3 ps better at FF than flat timing's (run 31), and
    # run 34's flat timing failed hold by -0.3 ps at FF where the top's sign-off read +5.6 ps.
    hold_by_threshold top_eco_vt 8.0 6.0

    # Only threshold swaps are kept: the same cell up to the suffix _L, _R or _SL. The resizer may also
    # size a cell in this session (run 32: output526 from BUFx8 to BUFx12f on scan_out[7]'s long wire);
    # such a change is left out of the list, since the apply session makes the listed swaps alone.
    set swaps {}
    set left_out 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            error "top_eco_vt: the repair added $name ($master)"
        }
        set old [dict get $before $name]
        if {$old eq $master} continue
        regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_base
        regsub {_ASAP7_75t_(L|R|SL)$} $master {} new_base
        if {$old_base ne $new_base} {
            puts "top_eco_vt: $name changed from $old to $master, not a threshold swap: left out"
            incr left_out
            continue
        }
        lappend swaps [list $name $master]
    }
    if {[llength [$block getInsts]] != [dict size $before]} {
        error "top_eco_vt: the repair removed cells"
    }
    report_state "after the swaps, in the choosing session"
    # The wire check on this session's own, discarded state.
    puts "top_eco_vt: choosing session, [llength [lost_wires $wired]] nets lost their wires (not kept)"
    set channel [open $swap_file w]
    foreach swap $swaps { puts $channel $swap }
    close $channel
    puts "top_eco_vt: [llength $swaps] threshold swaps written to $swap_file, $left_out other changes left out"
} else {
    set channel [open $swap_file]
    set count 0
    while {[gets $channel line] >= 0} {
        lassign $line name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "top_eco_vt: no cell $name" }
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr count
    }
    close $channel
    set lost [lost_wires $wired]
    if {[llength $lost] > 0} {
        error "top_eco_vt: [llength $lost] nets lost their wires: [lrange $lost 0 9]"
    }
    puts "top_eco_vt: $count threshold swaps made, every wire kept"
    source $grid_script
    top_grid::redraw
    top_grid::centre_straps
    set lost [lost_wires $wired]
    if {[llength $lost] > 0} {
        error "top_eco_vt: [llength $lost] nets lost their wires with the grid: [lrange $lost 0 9]"
    }
    estimate_parasitics -placement
    read_spef -corner slow $::env(RESULTS_DIR)/6_eco_start.spef
    read_spef -corner fast $::env(RESULTS_DIR)/6_eco_start.spef
    report_state "after"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
