# MEMORY CLOCK PINS ON THE REGISTER TREE
# Each memory taken off the tree in pre_cts.tcl joins the leaf net whose buffer stands nearest its
# clock pin, among the leaves that reach the clock port through buffers alone: a leaf behind a clock
# gate would stop the memory with its registers. Long leaf wires are buffered again, and hold repair
# below covers the rest.
proc ungated_tree_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return 1 }
        set input "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isInputSignal]} { set input [$pin getNet] }
            }
        }
        if {$input eq "NULL"} { return 0 }
        set net $input
    }
    return 0
}

set block [ord::get_db_block]
if {[info exists ::memory_clock_pins] && [llength $::memory_clock_pins] > 0} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver "NULL"
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regexp {^SDFHx} [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {$driver eq "NULL" || $flops == 0} continue
        if {![regexp {^BUF} [[$driver getMaster] getName]] || ![ungated_tree_net $net]} continue
        lassign [$driver getLocation] x y
        lappend leaves [list $net $x $y]
    }
    if {[llength $leaves] == 0} {
        error "post_cts: no ungated register leaf nets for the memory clock pins"
    }

    foreach name $::memory_clock_pins {
        set pin [[$block findInst $name] findITerm clk]
        set box [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf net x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        $pin connect $best
        puts "post_cts: $name/clk on [$best getName], [expr {$best_distance / double([$block getDbUnitsPerMicron])}] um from its buffer"
    }
    estimate_parasitics -placement
    repair_clock_nets
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival of the built tree, so the SDC is read again here before
# timing repair. SDC_FILE is no longer set at this stage, hence FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts after repair"
