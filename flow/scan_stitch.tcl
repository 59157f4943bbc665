# SCAN STITCH
# Each clock's flops are split by x into one part a chain, and each chain runs up and down columns of
# its part. SCAN_CLOCK_CHAINS gives each clock its chains, as CLOCK:CHAIN,CHAIN and so on, so that no
# chain mixes clocks. Without it, every scan_in port starts a chain and all flops share them. A chain
# whose scan_out port hangs on a hardened block carries on from that block's chain through its part.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns_per_chain 4

set groups {}
if {[info exists ::env(SCAN_CLOCK_CHAINS)] && $::env(SCAN_CLOCK_CHAINS) ne ""} {
    foreach entry $::env(SCAN_CLOCK_CHAINS) {
        lassign [split $entry :] clock chain_list
        dict set groups $clock [split $chain_list ,]
    }
} else {
    set chain_ids {}
    while {[$block findBTerm "scan_in\[[llength $chain_ids]\]"] ne "NULL"} {
        lappend chain_ids [llength $chain_ids]
    }
    dict set groups * $chain_ids
}
if {[llength [concat {*}[dict values $groups]]] == 0} {
    error "scan_stitch: the block has no scan_in ports"
}

set sync_paths {}
set sync_file $::env(RESULTS_DIR)/sync_instances.txt
if {![file exists $sync_file]} {
    error "scan_stitch: $sync_file is missing, synthesis must list the qsc_sync instances"
}
set listing [open $sync_file]
foreach path [split [string trim [read $listing]] "\n"] {
    if {$path ne ""} { lappend sync_paths $path }
}
close $listing

# FLOPS
# The clock port of a flop is found through buffers, inverters and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[regexp {^ICGx} $master]} {
                set next [[$driver findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} { set next [$input getNet] }
                }
            }
        }
        set net $next
    }
    return ""
}

set flops_by_clock {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFHx} [[$inst getMaster] getName]]} continue
    set clock [clock_port $inst]
    if {![dict exists $groups *] && ![dict exists $groups $clock]} {
        error "scan_stitch: [$inst getName] is clocked by '$clock', which has no chain"
    }
    if {[dict exists $groups *]} { set clock * }
    lassign [$inst getLocation] x y
    dict lappend flops_by_clock $clock [list $inst $x $y]
}

# The first stage of a synchroniser is the qsc_sync flop whose D does not come from another flop of the
# same instance. Only a chain end is checked, so a simple name match is enough here.
proc sync_first_stage {inst sync_paths} {
    set name [$inst getName]
    foreach path $sync_paths {
        if {[string first "$path." $name] != 0} continue
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} { return 1 }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [[$iterm getInst] getName]
            if {[string first "$path." $driver] == 0 && [regexp {^SDFHx} [[[$iterm getInst] getMaster] getName]]} {
                return 0
            }
        }
        return 1
    }
    return 0
}

# CHAIN STARTS
# A chain starts at its scan_in port, or at the hardened block pin that drives its scan_out port. The
# block pin is placed by now, the ports are not.
proc chain_start {block chain} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_out eq "NULL" || $scan_in eq "NULL"} {
        error "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set net [$scan_out getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                set box [$iterm getBBox]
                return [list $net [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
            }
        }
    }
    return [list [$scan_in getNet] "" ""]
}

# ORDER
# With SCAN_TAIL_POINT (x and y in um, where the scan_out pins stand), each chain ends at the end of
# its part nearest the point: the columns run towards the point's x and the last one ends on the side
# of the point's y. Without it, the columns run west to east and the last one ends south.
proc serpentine {part columns tail_point dbu} {
    set count [llength $part]
    set column_order {}
    for {set column 0} {$column < $columns} {incr column} { lappend column_order $column }
    set last_increasing 0
    if {$tail_point ne ""} {
        lassign $tail_point point_x point_y
        set xs [lmap entry $part {lindex $entry 1}]
        set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
        if {$middle > $point_x} { set column_order [lreverse $column_order] }
        set ys [lmap entry $part {lindex $entry 2}]
        set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
        set last_increasing [expr {$point_y > $middle_y}]
    }
    set order {}
    set step 0
    foreach column $column_order {
        set slice [lrange $part [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
        if {$tail_point eq ""} {
            set increasing [expr {$step % 2 == 0}]
        } else {
            set increasing [expr {(($columns - 1 - $step) % 2 == 0) == $last_increasing}]
        }
        set direction [expr {$increasing ? "-increasing" : "-decreasing"}]
        foreach entry [lsort -integer $direction -index 2 $slice] {
            lappend order [lindex $entry 0]
        }
        incr step
    }
    return $order
}

set tail_point ""
if {[info exists ::env(SCAN_TAIL_POINT)] && $::env(SCAN_TAIL_POINT) ne ""} {
    set tail_point $::env(SCAN_TAIL_POINT)
}

set chain_orders {}
dict for {clock chains} $groups {
    if {![dict exists $flops_by_clock $clock]} {
        error "scan_stitch: no scan flops on '$clock' for chains $chains"
    }
    set flops [lsort -integer -index 1 [dict get $flops_by_clock $clock]]
    set total [llength $flops]
    set count [llength $chains]
    if {$total < 2 * $count} {
        error "scan_stitch: only $total scan flops on '$clock' for $count chains"
    }

    # Parts go west to east, so they follow the chain starts where those are known.
    set starts {}
    foreach chain $chains {
        lappend starts [list $chain [lindex [chain_start $block $chain] 1]]
    }
    if {[lsearch -exact -index 1 $starts ""] < 0} {
        set chains [lmap entry [lsort -integer -index 1 $starts] {lindex $entry 0}]
    }

    for {set index 0} {$index < $count} {incr index} {
        set part [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        set order [serpentine $part $columns_per_chain $tail_point $dbu]
        set chain [lindex $chains $index]

        # Move a synchroniser first stage away from the chain end.
        set end [expr {[llength $order] - 1}]
        set swap $end
        while {$swap >= 0 && [sync_first_stage [lindex $order $swap] $sync_paths]} {
            incr swap -1
        }
        if {$swap < 0} {
            error "scan_stitch: chain $chain holds only synchroniser first stages"
        }
        if {$swap != $end} {
            set moved [lindex $order $end]
            lset order $end [lindex $order $swap]
            lset order $swap $moved
        }
        dict set chain_orders $chain [list $clock $order]
    }
}

# CONNECT
# SDFH has QN only, so each stage inverts the shifted data. Patterns and the flush test must allow for it.
proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

foreach chain [lsort -integer [dict keys $chain_orders]] {
    lassign [dict get $chain_orders $chain] clock order
    lassign [chain_start $block $chain] previous x block_pin
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect

    # The block's chain keeps its net, which loses the port's name so that the netlist does not
    # declare the port twice.
    if {$block_pin ne ""} {
        set name [string map {[ _ ] ""} "[[$block_pin getInst] getName]_[[$block_pin getMTerm] getName]"]
        $previous rename $name
        set old_net "NULL"
    }

    foreach inst $order {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [output_net $block $inst]
    }

    # The RTL ties scan_out low, sometimes through buffers. Drop the tie and its buffers if nothing else
    # uses them: a net left behind keeps the port's name and would drive the port a second time in the
    # written netlist.
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set iterms [$old_net getITerms]
        set next "NULL"
        if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
            set driver [[lindex $iterms 0] getInst]
            set master [[$driver getMaster] getName]
            if {[regexp {^(TIE(HI|LO)|BUF|INV)x} $master]} {
                foreach pin [$driver getITerms] {
                    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set next [$pin getNet] }
                }
                odb::dbInst_destroy $driver
                set iterms {}
            }
        }
        if {[llength $iterms] > 0} break
        odb::dbNet_destroy $old_net
        set old_net $next
    }
    $scan_out connect $previous
    set from [expr {$block_pin ne "" ? [[$block_pin getInst] getName] : "scan_in\[$chain\]"}]
    puts "scan_stitch: chain $chain on $clock has [llength $order] flops from $from, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
