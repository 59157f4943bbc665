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

    # Each memory's clock pin gets a buffer of its own beside its leaf's buffer, so that the long wire
    # to the memory no longer slows the leaf's register clocks and the memory's edge is sharp. In the
    # first routed slice (run 08) that wire gave 274 ps of slew at a memory clock pin and 73.4 ps at
    # typical on the leaf's registers against the 60 ps limit; an ECO on the routed database added
    # these buffers then (run 09). They are placed here, before repair and routing, so that the
    # repairs after the tree and after global routing see them.
    set dbu [$block getDbUnitsPerMicron]
    set memory_buffers 0
    foreach name $::memory_clock_pins {
        set inst [$block findInst $name]
        set net [[$inst findITerm clk] getNet]
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} {
            error "post_cts: the clock net of $name has no driver"
        }
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$net getName]] \
            -load_pins [get_pins $name/clk] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name "memory_clock_$name" -net_name "memory_clock_net"
        incr memory_buffers
    }
    puts "post_cts: $memory_buffers memory clock buffers"
    if {$memory_buffers != [llength $::memory_clock_pins]} {
        error "post_cts: $memory_buffers memory clock buffers for [llength $::memory_clock_pins] memories"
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

# Flow only: scan inputs are timed for setup at 1 GHz while the test pins are free. Shift runs at
# 10 ns, so SI setup is left out until sign-off, where the shift mode times it.
set_false_path -setup -to [get_pins */SI]
estimate_parasitics -placement

# REPAIR
# A scan input whose driver also feeds logic gets a buffer of its own before hold repair. With the
# shared net the repair added buffers elsewhere until it reached its limit (RSZ-0060, 5,431 buffers)
# and left u_writeback.entry_q[171]$_DFF_P_/SI at -5.9 ps (run 17). The repair after global routing
# takes what is left if the limit stops this one.
repair_timing_helper -setup
set isolated 0
foreach pin [get_pins */SI] {
    if {[get_property $pin slack_min] >= 0} continue
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net]] <= 2} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $pin \
        -buffer_name "scan_hold_$isolated" -net_name "scan_hold_net"
    incr isolated
}
puts "post_cts: $isolated scan inputs on buffers of their own"
estimate_parasitics -placement
if {[catch {repair_timing_helper -hold} message]} {
    puts "post_cts: hold repair stopped: $message"
}
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts after repair"
