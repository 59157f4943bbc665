# SCAN STITCH
# The flops are split by x into one part a chain, and each chain runs up and down columns of its part so
# that it starts and ends near the south edge, where the scan ports are. SCAN_CHAINS names the chains
# that the flow stitches (default: every scan_in port). A single chain takes its flops clock by clock,
# in the order of SCAN_CLOCK_ORDER, so that it crosses between clock domains once and ends in the
# domain of its scan_out port.
set block [ord::get_db_block]
set columns_per_chain 4

if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
    set chain_ids $::env(SCAN_CHAINS)
} else {
    set chain_ids {}
    while {[$block findBTerm "scan_in\[[llength $chain_ids]\]"] ne "NULL"} {
        lappend chain_ids [llength $chain_ids]
    }
}
set chains [llength $chain_ids]
if {$chains == 0} {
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

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFHx} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [clock_port $inst]]
}
if {[llength $flops] < 2 * $chains} {
    error "scan_stitch: only [llength $flops] scan flops for $chains chains"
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

# ORDER
proc serpentine {part columns} {
    set count [llength $part]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lrange $part [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -integer $direction -index 2 $slice] {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chain_lists {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set part [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    if {$chains == 1} {
        set order {}
        set clocks [lsort -unique [lmap entry $part {lindex $entry 3}]]
        if {[info exists ::env(SCAN_CLOCK_ORDER)]} {
            set ordered {}
            foreach clock [concat $::env(SCAN_CLOCK_ORDER) $clocks] {
                if {$clock in $clocks && $clock ni $ordered} { lappend ordered $clock }
            }
            set clocks $ordered
        }
        foreach clock $clocks {
            set domain [lsearch -all -inline -exact -index 3 $part $clock]
            lappend order {*}[serpentine $domain $columns_per_chain]
        }
    } else {
        set order [serpentine $part $columns_per_chain]
    }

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
    lappend chain_lists $order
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

foreach chain $chain_ids order $chain_lists {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
        error "scan_stitch: scan_out\[$chain\] is missing"
    }

    set previous [$scan_in getNet]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [output_net $block $inst]
    }

    # The RTL ties scan_out low. Hang the port on the last flop and drop the tie if nothing else uses it.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set iterms [$old_net getITerms]
        if {[llength $iterms] == 1} {
            set driver [[lindex $iterms 0] getInst]
            if {[regexp {^TIE(HI|LO)x} [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
                set iterms {}
            }
        }
        if {[llength $iterms] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $scan_out connect $previous
    puts "scan_stitch: chain $chain has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
