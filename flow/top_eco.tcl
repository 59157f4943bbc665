# TOP ECO ON THE ROUTED DATABASE
# Starts from the routed top with its extracted parasitics and the slice's result views, and mends
# slew, setup and hold. The result is 6_eco_repair of the variant eco, placed and still holding the
# base layout's wires. Every net is then routed again: flow/top_eco_grt.tcl routes it globally from
# scratch (6_eco_grt) and flow/top_eco_route.tcl in detail (6_1_fill), which the flow's final report
# and GDS steps then take as usual. Routing only the touched nets stopped the slice's ECO four times
# on an untouched pin (DRT-1231, runs 17 and 21).
#
# The SDC is the committed one, sourced afresh on the routed tree, not the one that the routed stage
# wrote: that one keeps the reference pins of the port budgets as chosen when the tree was built
# (at_mean_arrival), and in run 33 its clk_core pin, u_crossbar.slice_data[239], was clocked 24 ps
# after the pin that sign-off chose at FF on the final layout (u_return_path.g_slice[6].middle_data[20]).
# The ECO's hold repair thus read the input ports' hold 24 ps better than sign-off (+7.6 ps at
# u_link_unit.fill_in_data[10] against -16.3). Sourced afresh on run 33's result, the SDC's mean at the
# fast corner was 399.3 ps, sign-off's at FF 399.3.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_eco_start.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Nets that the repair changes are estimated anew; every other net keeps its extracted parasitics.
# The SDC's port budgets are measured on the extracted tree; the estimate and the parasitics follow
# the SDC, whose output loads are timed wrongly until the parasitics are read again. (Estimated
# before the SDC and read on both sides of it, the parasitics stopped repair_design: EST-0104.)
remove_fillers
proc read_parasitics {} {
    read_spef -corner slow $::env(RESULTS_DIR)/6_eco_start.spef
    read_spef -corner fast $::env(RESULTS_DIR)/6_eco_start.spef
}
read_parasitics
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_parasitics
foreach clock {clk_core clk_cfg} {
    puts "top_eco: $clock port budgets against [get_full_name [lindex [at_mean_arrival $clock] 3]]"
}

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

# PORT REGISTERS' CLOCK LEAVES
# Sign-off holds the registers on port paths within 50 ps of the mean clock arrival at each corner. In
# run 33, scan_head_q[5] was clocked 54.8 ps after the mean at SS: the head registers stand by the
# scan_in pins at the north edge, on leaves whose delay chains balance them to other, later registers
# (clkbuf_leaf_74, 0.700 ns against a mean of 0.648). Each register on a clk_core port path whose clock
# arrives more than 45 ps from the reference pin's, late at the slow corner or early at the fast one
# (the timer's latest and earliest arrival at the pin, which read 61.3 ps at scan_head_q[5] on run 33's
# routed top), moves to the leaf within 60 um whose registers are clocked nearest the reference, if
# that brings it at least 20 ps nearer; of the leaves within 15 ps of the reference, the nearest. Arrivals are read at the first register of each leaf. A first
# form with a limit of 30 ps moved 34 registers, among them 19 of the link unit's out_word and out_qid,
# which sign-off passes (within 50 ps) and whose setup paths bind; 45 ps takes the registers that
# sign-off read at 54.8 ps (SS) and up to 47 ps.

# The timer's pin of an instance's terminal; odb keeps the bus brackets of a name escaped.
proc timer_pin {inst terminal} {
    set pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/$terminal"]
    if {$pin eq "NULL" || $pin eq ""} { error "top_eco: no timer pin for [$inst getName]/$terminal" }
    return $pin
}
proc clock_arrivals {pin} {
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
proc arrival_offset {arrivals reference} {
    lassign $arrivals late early
    lassign $reference reference_late reference_early
    return [expr {max(abs($late - $reference_late), abs($early - $reference_early))}]
}
# The leaves of clk_core's register tree: net name -> {net x y arrivals}, with the driver's place and
# the arrivals at its first register.
proc register_tree_leaves {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![regexp {^clkbuf_leaf_\d+_clk_core_regs$} [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
            dict set leaves [$net getName] [list $net {*}[$inst getLocation] [clock_arrivals [timer_pin [$iterm getInst] CLK]]]
            break
        }
    }
    return $leaves
}
proc port_register_leaves {block limit reach_um gain} {
    report_worst_slack -max -digits 1
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set reference [clock_arrivals [lindex [at_mean_arrival clk_core] 3]]
    set leaves [register_tree_leaves $block]
    # Registers on clk_core port paths. The mode pins, which sign-off holds by case analysis, and the
    # resets, whose paths ignore the clock latency, are left out.
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] in {scan_en test_mode rst_core_n rst_cfg_n}} continue
        lappend inputs $port
    }
    set registers {}
    foreach pin [concat [sta::get_fanout -from $inputs -endpoints_only -flat] \
                        [sta::get_fanin -to [all_outputs] -startpoints_only -flat]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {![dict exists $leaves [[$clock getNet] getName]]} continue
        dict set registers [$inst getName] $inst
    }
    set moved {}
    dict for {name inst} $registers {
        set clock [$inst findITerm CLK]
        set offset [arrival_offset [clock_arrivals [timer_pin $inst CLK]] $reference]
        if {$offset <= $limit} continue
        lassign [$inst getLocation] x y
        # The nearest leaf within 15 ps of the reference, else the one nearest the reference.
        set best ""
        set near ""
        dict for {leaf entry} $leaves {
            lassign $entry net leaf_x leaf_y arrivals
            if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
            if {[dict exists $::leaf_takers $leaf] && [dict get $::leaf_takers $leaf] >= $::leaf_taker_limit} continue
            set leaf_offset [arrival_offset $arrivals $reference]
            set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
            if {$best eq "" || $leaf_offset < [lindex $best 1]} { set best [list $net $leaf_offset $distance] }
            if {$leaf_offset <= 15 && ($near eq "" || $distance < [lindex $near 2])} { set near [list $net $leaf_offset $distance] }
        }
        if {$near ne ""} { set best $near }
        if {$best eq "" || [lindex $best 1] > $offset - $gain} {
            puts "top_eco: $name clocked [format %.1f $offset] ps from the reference; no leaf within ${reach_um} um\
                  is $gain ps nearer"
            continue
        }
        lassign $best net leaf_offset distance
        puts "top_eco: $name clocked [format %.1f $offset] ps from the reference moves from\
              [[$clock getNet] getName] to [$net getName] ([format %.1f $leaf_offset] ps, its driver\
              [format %.1f $distance] um away)"
        $clock disconnect
        $clock connect $net
        dict incr ::leaf_takers [$net getName]
        lappend moved $inst
    }
    puts "top_eco: [dict size $registers] registers on clk_core port paths on leaves of the register tree (gated leaves aside), [llength $moved] moved to another leaf"
    return $moved
}
# Each leaf takes at most four moved registers, so that its load and clock slew stay near the tree's.
set ::leaf_takers {}
set ::leaf_taker_limit 4
set moved [port_register_leaves $block 45 60 20]

# OUTPUT PATHS UNDER THE MARGIN
# With the port budgets against the mean at the ECO's start, scan_out[0] read -3.7 ps in the setup
# repair and then -28.5, and a second repair left -24.3 (trials on run 33's routed top): its path
# runs 522 ps in wire buffers from chain 0's last flop, u_return_path.g_slice[4].middle_data[36], in
# the south, to the pin on the north edge. (Run 33's ECO, on the stale reference pin, read it within
# its margin, and sign-off passed it by 4.5 ps.) The launch register of each output path under the
# 10 ps margin at the slow corner moves to the leaf within 60 um that clocks it earliest while staying
# within 30 ps of the reference (sign-off allows 50), if that gains at least 10 ps; its own capture
# paths lose the same, and the repair below then judges them.
proc output_launch_leaves {block reach_um budget gain} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set reference [clock_arrivals [lindex [at_mean_arrival clk_core] 3]]
    set leaves [register_tree_leaves $block]
    # The paths go stale at the first move, so they are read first.
    set ends {}
    foreach path [find_timing_paths -path_delay max -to [all_outputs] -slack_max 10 -group_path_count 100 \
                      -endpoint_path_count 1 -corner slow] {
        lappend ends [list [sta::sta_to_db_pin [get_property $path startpoint]] \
                          [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set moved {}
    foreach end $ends {
        lassign $end iterm endpoint slack
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || $inst in $moved} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || ![dict exists $leaves [[$clock getNet] getName]]} continue
        set own [clock_arrivals [timer_pin $inst CLK]]
        lassign [$inst getLocation] x y
        set best ""
        dict for {leaf entry} $leaves {
            lassign $entry net leaf_x leaf_y arrivals
            set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
            if {$distance * $dbu > $reach} continue
            if {[dict exists $::leaf_takers $leaf] && [dict get $::leaf_takers $leaf] >= $::leaf_taker_limit} continue
            if {[arrival_offset $arrivals $reference] > $budget} continue
            set earlier [expr {[lindex $own 0] - [lindex $arrivals 0]}]
            if {$best eq "" || $earlier > [lindex $best 1]} { set best [list $net $earlier $distance] }
        }
        set name [$inst getName]
        if {$best eq "" || [lindex $best 1] < $gain} {
            puts "top_eco: $name launches $endpoint at [format %.1f $slack] ps;\
                  no leaf within $reach_um um clocks it $gain ps earlier within $budget ps of the reference"
            continue
        }
        lassign $best net earlier distance
        puts "top_eco: $name launches $endpoint at [format %.1f $slack] ps and\
              moves from [[$clock getNet] getName] to [$net getName], [format %.1f $earlier] ps earlier, its\
              driver [format %.1f $distance] um away"
        $clock disconnect
        $clock connect $net
        dict incr ::leaf_takers [$net getName]
        lappend moved $inst
    }
    return $moved
}
# SCAN OUTPUTS AGAINST THE FLAT REFERENCE
# Flat timing counts the port budgets from a slice register on another branch of the trunk, so the
# paths from the chain tails to scan_out earn no reconvergence credit there: on run 35, scan_out[0]
# read -9.4 ps flat at SS and passed the top's sign-off above +7.7 ps. The ECO times these eight ports
# against a budget 20 ps tighter, and the SDC's budget is set again after the repair.
set core_reference [at_mean_arrival clk_core]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_reference -max 470 $scan_outputs
set moved [concat $moved [output_launch_leaves $block 60 30 10]]
# The moved registers' clock nets no longer match their extracted parasitics: repair_design stopped
# on them (EST-0104) until every net was estimated and the extracted parasitics read again.
estimate_parasitics -placement
read_parasitics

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
# Hold on paths out of the slices is repaired with their views' delays 4% earlier. The views read the
# slices' early clock-to-output about 8 ps later than flat timing does (rsp_data[16] into
# u_return_path.g_slice[7].middle_data[16]: -0.3 ps flat at FF, 8 ps or more through the view, run 35).
set slice_cells [get_lib_cells */qsc_slice]
set_timing_derate -early -cell_delay [expr {0.96 * 0.95 / 1.05}] $slice_cells
# The RVT hold cells HB1xp67 to HB4xp67 serve this repair as they serve the tree's (top_post_cts.tcl).
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -verbose
set_dont_use $hold_cells
set_timing_derate -early -cell_delay [expr {0.95 / 1.05}] $slice_cells
set_output_delay {*}$core_reference -max 450 $scan_outputs
# Repair buffers that step from one channel to another over a slice go back into one channel.
source [file join [file dirname [info script]] top_channel_buffers.tcl]
set moved [concat $moved [channel_buffers_align]]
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

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr changed
    }
}
puts "top_eco: $changed cells new, resized or moved"
orfs_write_db $::env(RESULTS_DIR)/6_eco_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_repair.sdc
