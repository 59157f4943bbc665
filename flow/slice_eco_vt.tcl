# THRESHOLD ROUND ON THE SLICE ECO'S LAYOUT
# The ECO (slice_eco.tcl) times its threshold swaps with the parasitics of the layout before it and
# then routes every wire again, so its routed result is timed anew here, with the extraction of the
# flow's final report, and the last setup and slew misses are mended by threshold swaps alone. A
# swap keeps the cell's footprint and pins, so no wire changes and no routing follows; the flow's
# final report and GDS steps take the result (6_1_fill of the variant eco_vt) as usual.
#
# Two sessions (ECO_VT_STEP): "choose" times the layout and writes the swaps to eco_vt_swaps.txt;
# "apply" loads the layout afresh, makes those swaps and nothing else, and writes 6_1_fill. The
# resizer's own swaps took the wires of the swapped cells' nets (8 nets open in sign-off's LVS), so
# its session is not the one that is kept.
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
    puts "slice_eco_vt: $label"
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

    # Slew by threshold too: each net with a load over the slew limit gets the SLVT flavour of its
    # driver. After the ECO's routing, one BUFx5 net of 46 loads over 52 um gave 10 pins up to
    # 326 ps against 320 at SS (sign-off of the ECO's layout).
    set report [file join $::env(REPORTS_DIR) eco_vt_slew.rpt]
    report_check_types -max_slew -violators > $report
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
        foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
            puts "slice_eco_vt: [get_full_name $cell] from $master to $faster for slew"
            replace_cell $cell $faster
        }
    }
    close $channel

    # Changes other than threshold swaps are undone here, before the flops are judged: the apply
    # session leaves them out, and in run 34 the choosing session judged the flops with _26735_ at
    # OR3x2, read -4.9 ps, and left slot_entry_q[50] as it was, where the apply session read -6.3.
    set db [ord::get_db]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        set old [dict get $before $name]
        set master [[$inst getMaster] getName]
        if {$old eq $master} continue
        regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_base
        regsub {_ASAP7_75t_(L|R|SL)$} $master {} new_base
        if {$old_base ne $new_base} {
            puts "slice_eco_vt: $name changed from $old to $master, not a threshold swap: undone"
            $inst swapMaster [$db findMaster $old]
        }
    }

    # Launch flops of the paths under the setup margin
    # The resizer leaves scan flops alone (SDF* is barred), so a miss whose logic is all SLVT stays:
    # run 33's swaps alone left -0.5 ps on u_miss_handler.replay_entry[1], every cell on the path SLVT
    # but its two flops (this session read +0.7 ps only with a resize and pin swaps that are not kept).
    # The launch flop of each path still under the 5 ps margin, up to 100 paths to an endpoint, takes
    # its SLVT flavour, kept only while the hold slack of its own paths stays at 5 ps or more.
    set hold_floor 5.0
    # Passes until one swaps nothing (at most eight), each on the paths as the last left them: one
    # pass of a run 34 trial left g_slot[10].slot_entry_q[51] at -1.8 ps, and three left
    # g_slot[14].slot_entry_q[51] at -0.7 ps, neither under the margin when the paths were read.
    for {set pass 1} {$pass <= 8} {incr pass} {
        set swapped_in_pass 0
        # The paths go stale at the first swap, so their launch cells are read first.
        set launch_cells {}
        # The capture flop of each such path takes its SLVT flavour too (a shorter setup time), kept only
        # while the hold slack of the paths into it stays at 5 ps or more.
        set capture_cells {}
        # Up to 100 paths an endpoint: replay_entry[1] takes paths from the same bits of all 16 slots, and
        # with ten a run 34 trial left g_slot[10].slot_entry_q[51] (LVT) at -2.0 ps behind slot 3's.
        foreach path [find_timing_paths -path_delay max -slack_max 5 -group_path_count 500 -endpoint_path_count 100] {
            set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
            if {[llength $cell] == 1} { lappend launch_cells [get_full_name $cell] }
            set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
            if {[llength $cell] == 1} { lappend capture_cells [get_full_name $cell] }
        }
        set flops {}
        foreach name [lsort -unique $launch_cells] { lappend flops [list $name -from] }
        foreach name [lsort -unique $capture_cells] { lappend flops [list $name -to] }
        foreach entry $flops {
            lassign $entry name side
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            if {![regsub {^(SDF\S+)_ASAP7_75t_(L|R)$} $master {\1_ASAP7_75t_SL} faster]} continue
            replace_cell $cell $faster
            set hold ""
            set hold_paths [find_timing_paths $side $cell -path_delay min]
            if {[llength $hold_paths] > 0} { set hold [get_property [lindex $hold_paths 0] slack] }
            if {$hold eq "" || $hold < $hold_floor} {
                puts "slice_eco_vt: [get_full_name $cell] kept as $master, hold would be $hold ps"
                replace_cell $cell $master
                continue
            }
            puts "slice_eco_vt: [get_full_name $cell] from $master to $faster for setup (hold $hold ps)"
            incr swapped_in_pass
        }
        puts "slice_eco_vt: flop pass $pass, $swapped_in_pass flops swapped"
        if {$swapped_in_pass == 0} break
    }

    # Hold margin by threshold swaps (flow/hold_vt.tcl), after the setup swaps: a floor of 5 ps, as the
    # ECO's hold repair and the flop passes keep, with setup held at 6 ps where a cell is slowed. Run 34's
    # slice read +0.24 ps at FF in sign-off (u_input.entry_q[663] to write_ptr_q[2]/SI) and flat timing
    # of both levels -0.3 ps.
    hold_by_threshold slice_eco_vt 5.0 6.0

    # Only threshold swaps are kept: the same cell up to the suffix _L, _R or _SL. The resizer may also
    # size a cell in this session (run 33: place7691 from BUFx10 to BUFx12f); such a change is left
    # out of the list, since the apply session makes the listed swaps alone.
    set swaps {}
    set left_out 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            error "slice_eco_vt: the repair added $name ($master)"
        }
        set old [dict get $before $name]
        if {$old eq $master} continue
        regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_base
        regsub {_ASAP7_75t_(L|R|SL)$} $master {} new_base
        if {$old_base ne $new_base} {
            puts "slice_eco_vt: $name changed from $old to $master, not a threshold swap: left out"
            incr left_out
            continue
        }
        lappend swaps [list $name $master]
    }
    if {[llength [$block getInsts]] != [dict size $before]} {
        error "slice_eco_vt: the repair removed cells"
    }
    report_state "after the swaps, in the choosing session"
    # The wire check on this session's own, discarded state.
    puts "slice_eco_vt: choosing session, [llength [lost_wires $wired]] nets lost their wires (not kept)"
    set channel [open $swap_file w]
    foreach swap $swaps { puts $channel $swap }
    close $channel
    puts "slice_eco_vt: [llength $swaps] threshold swaps written to $swap_file, $left_out other changes left out"
} else {
    set channel [open $swap_file]
    set count 0
    while {[gets $channel line] >= 0} {
        lassign $line name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "slice_eco_vt: no cell $name" }
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr count
    }
    close $channel
    set lost [lost_wires $wired]
    if {[llength $lost] > 0} {
        error "slice_eco_vt: [llength $lost] nets lost their wires: [lrange $lost 0 9]"
    }
    puts "slice_eco_vt: $count threshold swaps made, every wire kept"
    estimate_parasitics -placement
    read_spef -corner slow $::env(RESULTS_DIR)/6_eco_start.spef
    read_spef -corner fast $::env(RESULTS_DIR)/6_eco_start.spef
    report_state "after"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
