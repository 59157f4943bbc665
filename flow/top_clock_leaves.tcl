# LEAF BALANCE
# The builder leaves ungated leaves about 100 ps ahead of the gated ones, which hold three quarters of
# the registers, so port registers such as u_link_unit.message_credits came 200 ps before the mean and
# missed setup by 196 ps. Each leaf whose registers come more than 20 ps before the clk_core mean gets
# a delay cell in front of its driver, round by round.
proc leaf_nets {clock} {
    set leaves {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match SDFH* $ref] && ![string match DFF* $ref]} continue
        set net [get_nets -of_objects $pin]
        dict lappend leaves [get_full_name $net] [get_property $pin arrival_max_rise]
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

set block [ord::get_db_block]
set register_mean [leaf_mean_arrival clk_core]
set leaf_delays 0
for {set round 0} {$round < 12} {incr round} {
    set added 0
    dict for {name arrivals} [leaf_nets clk_core] {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$mean >= $register_mean - 20} continue
        set net [$block findNet $name]
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^BUF} $master]} {
            set input [$inst findITerm A]
        } else {
            continue
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$input getNet] getName]] \
            -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name "clock_leaf_delay_$leaf_delays" -net_name "clock_leaf_delay_net"
        incr added
        incr leaf_delays
    }
    if {$added == 0} break
    estimate_parasitics -placement
}
set register_mean [leaf_mean_arrival clk_core]
puts "top_clock_leaves: $leaf_delays leaf delay cells, register mean now $register_mean ps"

