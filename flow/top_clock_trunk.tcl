# SLICE CLOCK TRUNK
# The slices' clock pins left the tree before it was built (top_pre_cts.tcl) and hang on a trunk of
# their own: down the centre channel from the north clock pin to the middle of the spine, then along
# the spine to each slice, a buffer every 50 um. Delay cells then bring every slice to the latest one,
# and to the register tree's mean arrival less the slice's own mean insertion delay (SLICE_INSERTION_PS),
# so that the slices' port registers and the top's meet at the same time.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$trunk_master eq "NULL" || $delay_master eq "NULL"} {
    error "top_clock_trunk: trunk or delay buffer master missing"
}
# With a buffer every 100 um (runs 12 to 32), the trunk's last buffer at the spine's centre drove the
# first 100 um of all eight branches, and after the ECO's reroute its net had 353.9 ps of slew at the
# slow corner (run 32); at 50 um that net carries at most half the wire.
set step [expr {50 * $dbu}]
set ::trunk_count 0

proc trunk_buffer {block master x y input} {
    set name "clock_trunk_$::trunk_count"
    incr ::trunk_count
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Buffers along a path of corner points, one every step, the last one at the end point.
proc trunk_path {block master points input step} {
    set net $input
    set carried 0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] x0 y0
        lassign [lindex $points $index] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set position [expr {$step - $carried}]
        while {$position <= $length} {
            set fraction [expr {double($position) / $length}]
            set net [trunk_buffer $block $master [expr {$x0 + ($x1 - $x0) * $fraction}] \
                [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
            set position [expr {$position + $step}]
        }
        set carried [expr {$length - ($position - $step)}]
    }
    lassign [lindex $points end] x y
    return [trunk_buffer $block $master $x $y $net]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TRUNK
set clock_port [$block findBTerm clk_core]
set root [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMin]
lassign $::env(TOP_SPINE) spine_bottom spine_top
set spine_y [expr {int(($spine_bottom + $spine_top) / 2.0 * $dbu)}]
set die [$block getDieArea]
set channel_x [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_net [trunk_path $block $trunk_master \
    [list [list $port_x $port_y] [list $channel_x $port_y] [list $channel_x $spine_y]] $root $step]

set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "qsc_slice"} continue
    set pin [$inst findITerm clk_core]
    lassign [pin_centre $pin] pin_x pin_y
    $pin disconnect
    set branch [trunk_path $block $trunk_master \
        [list [list $channel_x $spine_y] [list $pin_x $spine_y] [list $pin_x $pin_y]] $spine_net $step]
    $pin connect $branch
    dict set slice_pins [$inst getName] [list $pin $branch $pin_x $pin_y]
}

# IDLE TREE BUFFERS
# Any buffer of the builder's tree that drives nothing goes, here and after top_clock_leaves.tcl has
# moved leaves (none here while the slices leave the tree before it is built).
proc remove_idle_clock_buffers {block} {
    set removed 0
    for {set pass 0} {$pass < 16} {incr pass} {
        set idle {}
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            set output "NULL"
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
            }
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
            if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
                lappend idle [list $inst $output]
            }
        }
        if {[llength $idle] == 0} break
        foreach entry $idle {
            lassign $entry inst output
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    return $removed
}
remove_idle_clock_buffers $block

# BALANCE
# Delay cells go between a clock port and its tree's root buffers until the registers' mean arrival
# reaches a target: for clk_core the latest slice pin plus the slices' own mean latency, for clk_cfg,
# which shares timed paths with clk_core, the clk_core mean. Then one delay cell at a time goes in
# front of each slice that is early, until every slice is within 15 ps of the target, set once.
proc register_mean_arrival {clock} {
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

proc delay_tree {block master clock port target} {
    set root [[$block findBTerm $port] getNet]
    set roots {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
            lappend roots $iterm
        }
    }
    set net $root
    set mean [register_mean_arrival $clock]
    for {set round 0} {$round < 60 && $mean < $target - 15} {incr round} {
        lassign [pin_centre [lindex $roots 0]] x y
        set delayed [trunk_buffer $block $master $x $y $net]
        foreach iterm $roots {
            $iterm disconnect
            $iterm connect $delayed
        }
        set net $delayed
        estimate_parasitics -placement
        set mean [register_mean_arrival $clock]
    }
    return $mean
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
dict for {name entry} $slice_pins {
    dict set arrivals $name [get_property [get_pins $name/clk_core] arrival_max_rise]
}
puts "top_clock_trunk: slice clocks before balancing [dict values $arrivals]"
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set register_mean [delay_tree $block $delay_master clk_core clk_core [expr {$latest + $::env(SLICE_INSERTION_PS)}]]
set config_mean [delay_tree $block $delay_master clk_cfg clk_cfg $register_mean]
puts "top_clock_trunk: register mean $register_mean ps on clk_core, $config_mean ps on clk_cfg"

source $::env(TOP_CLOCK_LEAVES_TCL)

set target [expr {max($latest, $register_mean - $::env(SLICE_INSERTION_PS))}]
for {set round 0} {$round < 40} {incr round} {
    set added 0
    dict for {name entry} $slice_pins {
        if {[get_property [get_pins $name/clk_core] arrival_max_rise] >= $target - 15} continue
        # Delay cells go ahead of a trunk buffer of the slice pin's own, so that the pin keeps that
        # buffer's slew (a BUFx2 driving the pin's 16 fF gave 104 ps, run 28) and the leaves that
        # top_clock_leaves.tcl hung on the branch are not delayed with the slice.
        lassign $entry pin branch pin_x pin_y
        set net [$pin getNet]
        if {[llength [$net getITerms]] > 2} {
            $pin disconnect
            $pin connect [trunk_buffer $block $trunk_master $pin_x $pin_y $net]
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match clock_trunk_* [[$driver getInst] getName]]} {
                error "top_clock_trunk: $name/clk_core is not driven by a trunk buffer"
            }
            set input [[$driver getInst] findITerm A]
            set upstream [$input getNet]
            $input disconnect
            $input connect [trunk_buffer $block $delay_master $pin_x $pin_y $upstream]
        }
        incr added
    }
    if {$added == 0} break
    estimate_parasitics -placement
}
dict for {name entry} $slice_pins {
    puts [format "top_clock_trunk: %s clock at %.1f ps, target %.1f ps" \
        $name [get_property [get_pins $name/clk_core] arrival_max_rise] $target]
}
puts "top_clock_trunk: $::trunk_count trunk and delay buffers"
