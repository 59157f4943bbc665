# HOLD MARGIN BY THRESHOLD SWAPS
# Sourced by the threshold rounds (flow/slice_eco_vt.tcl, flow/top_eco_vt.tcl), in their choosing
# session. Hold is raised towards a floor without new cells or wires: on the worst hold path into each
# endpoint under the floor, one cell at a time takes the slower flavour of the same cell (SL to L, L to
# R), which keeps its footprint and pins. Flat timing of both levels reads hold inside a block a few ps worse than the
# block's own sign-off (the clock reaches the block's pin through the top's tree), and run 34's slice
# kept only 0.24 ps at FF, so the block keeps its margin here.
#
# A swap is kept only while
# - the setup slack at each of the cell's outputs (every corner loaded) stays at SETUP_GUARD or more,
# - the setup slack at the drivers of its inputs, whose load changes a little, stays at SETUP_GUARD or
#   at what it was, whichever is lower,
# - the number of slew violations does not grow.
# Combinational cells and buffers come first, those with the most setup slack at their output first;
# the launch flop is taken only when no other cell on the path can be slowed. Clock-tree cells and
# clock gates lie on no data path and are never taken. A cell may step twice (SL to L to R); one that
# failed a check is not tried again.
proc hold_vt_slower {master} {
    if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]} { return $slower }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} { return $slower }
    return ""
}

proc hold_vt_input_drivers {cell} {
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers $driver
        }
    }
    return $drivers
}

proc hold_vt_endpoint {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    return $object
}

proc hold_vt_pin_slack {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} { return 1e9 }
    return $slack
}

# Returns the number of swaps made.
proc hold_by_threshold {tag floor guard {max_steps 12}} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    puts "$tag: hold by threshold, [llength $endpoints] endpoints under $floor ps"
    set tried [dict create]
    set swaps 0
    set raised 0
    set slew_violations [sta::max_slew_violation_count]
    foreach endpoint $endpoints {
        set first ""
        for {set step 0} {$step < $max_steps} {incr step} {
            set path [lindex [find_timing_paths -path_delay min -to [hold_vt_endpoint $endpoint]] 0]
            if {$path eq ""} break
            set slack [get_property $path slack]
            if {$first eq ""} { set first $slack }
            if {$slack >= $floor} break
            set logic {}
            set flops {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -quiet -of_objects $pin]
                if {[llength $cell] != 1} continue
                set name [get_full_name $cell]
                if {[dict exists $tried $name]} continue
                set master [get_property $cell ref_name]
                if {[hold_vt_slower $master] eq ""} continue
                if {[regexp {^ICG} $master]} continue
                set entry [list $name [hold_vt_pin_slack $pin]]
                if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} { lappend flops $entry } else { lappend logic $entry }
            }
            set candidates [concat [lsort -real -decreasing -index 1 $logic] [lsort -real -decreasing -index 1 $flops]]
            set swapped 0
            foreach candidate $candidates {
                lassign $candidate name output_slack
                if {$output_slack < $guard} {
                    dict set tried $name 1
                    continue
                }
                set cell [get_cells $name]
                set master [get_property $cell ref_name]
                set drivers [hold_vt_input_drivers $cell]
                set before {}
                foreach driver $drivers { lappend before [hold_vt_pin_slack $driver] }
                replace_cell $cell [hold_vt_slower $master]
                set keep 1
                foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    if {[hold_vt_pin_slack $pin] < $guard} { set keep 0 }
                }
                foreach driver $drivers old $before {
                    set limit [expr {min($guard, $old)}]
                    if {[hold_vt_pin_slack $driver] < $limit - 0.05} { set keep 0 }
                }
                if {$keep && [sta::max_slew_violation_count] > $slew_violations} { set keep 0 }
                if {!$keep} {
                    replace_cell $cell $master
                    dict set tried $name 1
                    continue
                }
                incr swaps
                set swapped 1
                break
            }
            if {!$swapped} break
        }
        set path [lindex [find_timing_paths -path_delay min -to [hold_vt_endpoint $endpoint]] 0]
        if {$path ne "" && $first ne "" && [get_property $path slack] > $first + 0.05} { incr raised }
    }
    puts "$tag: hold by threshold, $swaps cells slowed, $raised of [llength $endpoints] endpoints raised"
    set left 0
    foreach path [find_timing_paths -path_delay min -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
        incr left
    }
    puts "$tag: hold by threshold, $left endpoints still under $floor ps"
    return $swaps
}
