# LEAF BALANCE
# Sourced by top_clock_trunk.tcl, after the trunk is built and the register tree's root delayed.
#
# The builder, with the slices off the tree, brings most registers in within about 80 ps, but leaves
# reached over long wires come late: in run 12's first tree the scan head registers at the north edge
# came 230 ps after the register mean and seven leaves at the spine's west end 110 to 140 ps after it,
# and hold repair then stopped at -191.6 ps (scan_head_q[1]) after 5,500 buffers. So each leaf more
# than 25 ps late first leaves its branch and hangs on the nearest point of the slices' trunk that is
# early enough, over buffers every 100 um (trunk_path). Then each leaf whose registers come more than
# 20 ps before the clk_core mean, taken again each round, gets delay cells in front of its driver, one
# for every 22 ps it lacks, so that a far leaf gets there in one or two rounds. Run 10 took the mean
# once and added one cell a round, which left leaves 360 ps early after 12 rounds.
proc leaf_nets {clock} {
    set leaves {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match SDFH* $ref] && ![string match DFF* $ref]} continue
        # Keyed by odb's name, which keeps the escapes of bus brackets that OpenSTA drops.
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict lappend leaves [$net getName] [get_property $pin arrival_max_rise]
    }
    return $leaves
}

proc leaf_mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match SDFH* $ref] && ![string match DFF* $ref]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# A buffer below a clock gate must stay below it: hung on the trunk, its registers would lose their
# enable. In run 18, 41 leaves below the gates of queue entries in the link unit and the return path
# moved so, and sign-off's equivalence check found 410 registers whose next state no longer matched
# the synthesized netlist.
proc behind_clock_gate {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set input "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^ICG} [$master getName]]} { return 1 }
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isInputSignal]} { set input [$pin getNet] }
            }
        }
        if {$input eq "NULL"} { return 0 }
        set net $input
    }
    return 1
}

proc leaf_driver_input {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "top_clock_leaves: leaf net $name not found in the database"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^BUF} $master]} {
            set input [$inst findITerm A]
        } else {
            return "NULL"
        }
        if {[$input getNet] eq "NULL"} { return "NULL" }
        return $input
    }
    return "NULL"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LATE LEAVES
set taps {}
foreach inst [$block getInsts] {
    if {![string match clock_trunk_* [$inst getName]]} continue
    if {[$inst getMaster] ne $trunk_master} continue
    set output [$inst findITerm Y]
    lassign [pin_centre $output] x y
    lappend taps [list [$output getNet] $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}
set register_mean [leaf_mean_arrival clk_core]
set rehung 0
set tap_isolation {}
dict for {name arrivals} [leaf_nets clk_core] {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set late [expr {$mean - $register_mean}]
    if {$late <= 25} continue
    set input [leaf_driver_input $block $name]
    if {$input eq "NULL"} {
        puts "top_clock_leaves: leaf $name is [format %.1f $late] ps late and has no buffer or gate to move"
        continue
    }
    if {[regexp {^BUF} [[[$input getInst] getMaster] getName]] && [behind_clock_gate [$input getNet]]} {
        puts "top_clock_leaves: leaf $name is [format %.1f $late] ps late and lies below a clock gate, so it stays"
        continue
    }
    set inst [$input getInst]
    set input_arrival [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] arrival_max_rise]
    set need [expr {$input_arrival - $late - 60}]
    lassign [pin_centre $input] x y
    set best {}
    set best_distance 0
    foreach tap $taps {
        lassign $tap tap_net tap_x tap_y tap_arrival
        if {$tap_arrival > $need} continue
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        puts "top_clock_leaves: leaf $name is [format %.1f $late] ps late and no trunk point is early enough"
        continue
    }
    lassign $best tap_net tap_x tap_y tap_arrival
    # The leaves hang on the trunk behind one buffer a tap, which they share, so that the trunk carries
    # one more input where it carried a wire and a buffer for every leaf: with 71 leaves hung directly
    # (run 15), the added load made the western slices 27 to 87 ps later than the target, and nothing
    # that balances by adding delay could bring them back.
    set tap_name [$tap_net getName]
    if {![dict exists $tap_isolation $tap_name]} {
        dict set tap_isolation $tap_name [trunk_buffer $block $trunk_master $tap_x $tap_y $tap_net]
    }
    $input disconnect
    set branch [trunk_path $block $trunk_master [list [list $tap_x $tap_y] [list $x $tap_y] [list $x $y]] \
        [dict get $tap_isolation $tap_name] $step]
    $input connect $branch
    puts [format "top_clock_leaves: leaf %s, %.1f ps late, hangs on the trunk at %.1f ps, %.0f um away" \
        $name $late $tap_arrival [expr {$best_distance / double($dbu)}]]
    incr rehung
}
puts "top_clock_leaves: $rehung late leaves moved to the trunk behind [dict size $tap_isolation] tap buffers, [remove_idle_clock_buffers $block] idle buffers removed"
estimate_parasitics -placement

# EARLY LEAVES
set leaf_delays 0
for {set round 0} {$round < 6} {incr round} {
    set register_mean [leaf_mean_arrival clk_core]
    set added 0
    dict for {name arrivals} [leaf_nets clk_core] {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set lack [expr {$register_mean - $mean}]
        if {$lack <= 20} continue
        set input [leaf_driver_input $block $name]
        if {$input eq "NULL"} continue
        set inst [$input getInst]
        lassign [$inst getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set cells [expr {max(1, int($lack / 22))}]
        for {set cell 0} {$cell < $cells} {incr cell} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$input getNet] getName]] \
                -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] -location $location \
                -buffer_name "clock_leaf_delay_$leaf_delays" -net_name "clock_leaf_delay_net"
            incr leaf_delays
        }
        incr added
    }
    puts "top_clock_leaves: round $round, register mean $register_mean ps, $added leaves delayed"
    if {$added == 0} break
    estimate_parasitics -placement
}
set register_mean [leaf_mean_arrival clk_core]
puts "top_clock_leaves: $leaf_delays leaf delay cells, register mean now $register_mean ps"
