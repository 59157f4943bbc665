# CLK_CFG LEAVES
# Sourced by top_post_cts.tcl, after the tree is built and before the trunk and the leaf balance.
#
# clk_cfg has 92 registers in a strip about 10 um wide and 240 um tall, from the spine up the centre
# channel to the AXI4-Lite pins at the north edge. The builder's H-tree puts each leaf buffer at a
# branch point rather than among its registers, 55 to 70 um from the farthest of them, and it gave one
# leaf (clkbuf_3_3_0_clk_cfg at y 326 um) five registers at the spine and two about 100 um north of
# it. Sign-off then read up to 102.5 ps of clock slew at the typical corner on 67 clk_cfg register
# pins, against 60 ps (run 31). Here a register more than 40 um from the middle of its leaf's
# registers moves to the leaf whose middle is nearest, if that is less than half as far, and each
# leaf buffer then moves to the middle of its registers (the median in x and in y), with the dummy
# load that the builder may have hung on it. Only the tree's own leaves (nets clknet_*_clk_cfg that
# drive registers) take part: a register below a clock gate stays there.
# clk_core's leaves have no register beyond 50 um of their buffer (run 31's tree), so they are left
# as built.
set regroup_clock clk_cfg
set regroup_far_um 40.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc regroup_is_register {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[string match SDFH* $master] || [string match DFF* $master]}]
}

proc regroup_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc regroup_median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Leaves: nets clknet_*_clk_cfg that drive register clock pins, with their other loads (the builder's
# dummy loads, inverters whose output is open).
proc regroup_leaves {block clock} {
    set leaves {}
    foreach net [$block getNets] {
        if {![string match "clknet_*_$clock" [$net getName]]} continue
        set driver ""
        set sinks {}
        set others {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regroup_is_register $iterm]} {
                lappend sinks $iterm
            } else {
                lappend others [$iterm getInst]
            }
        }
        if {$driver eq "" || [llength $sinks] == 0} continue
        foreach inst $others {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    error "top_clock_regroup: [$net getName] drives [$inst getName], which is no dummy load"
                }
            }
        }
        dict set leaves [$net getName] [list $net $driver $sinks $others]
    }
    return $leaves
}

proc regroup_middle {sinks} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [regroup_center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [regroup_median $xs] [regroup_median $ys]]
}

set leaves [regroup_leaves $block $regroup_clock]
if {[dict size $leaves] < 2} {
    error "top_clock_regroup: [dict size $leaves] leaves found on $regroup_clock, expected the built tree's"
}
set middles {}
dict for {name leaf} $leaves {
    dict set middles $name [regroup_middle [lindex $leaf 2]]
}

# Far registers to the nearest leaf.
set moved 0
dict for {name leaf} $leaves {
    lassign [dict get $middles $name] mx my
    foreach iterm [lindex $leaf 2] {
        lassign [regroup_center [$iterm getInst]] x y
        set own [expr {(abs($x - $mx) + abs($y - $my)) / double($dbu)}]
        if {$own <= $regroup_far_um} continue
        set best ""
        set best_distance 1e9
        dict for {other middle} $middles {
            if {$other eq $name} continue
            lassign $middle ox oy
            set distance [expr {(abs($x - $ox) + abs($y - $oy)) / double($dbu)}]
            if {$distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best eq "" || $best_distance >= $own / 2} continue
        set target [lindex [dict get $leaves $best] 0]
        $iterm disconnect
        $iterm connect $target
        puts [format "top_clock_regroup: %s from %s (%.1f um) to %s (%.1f um)" \
            [[$iterm getInst] getName] $name $own $best $best_distance]
        incr moved
    }
}

# Each leaf buffer to the middle of its registers, for the placer to legalize.
set leaves [regroup_leaves $block $regroup_clock]
set placed 0
dict for {name leaf} $leaves {
    lassign $leaf net driver sinks others
    lassign [regroup_middle $sinks] mx my
    set master [$driver getMaster]
    set x [expr {$mx - [$master getWidth] / 2}]
    set y [expr {$my - [$master getHeight] / 2}]
    lassign [regroup_center $driver] old_x old_y
    $driver setPlacementStatus PLACED
    $driver setLocation $x $y
    foreach inst $others {
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
    }
    puts [format "top_clock_regroup: %s from (%.1f, %.1f) to (%.1f, %.1f) um, %d registers" \
        [$driver getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
        [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}] [llength $sinks]]
    incr placed
}
puts "top_clock_regroup: $moved registers moved to a nearer leaf, $placed leaf buffers moved to their registers"
