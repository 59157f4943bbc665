# CLOCK LEAVES REGROUPED
# Sourced by top_post_cts.tcl, after the tree is built and before the trunk and the leaf balance.
#
# The builder's H-tree puts each leaf buffer at a branch point rather than among its registers, and
# where a tree's registers lie in a long strip it gives a leaf registers far apart. clk_cfg has 92
# registers between the spine and the AXI4-Lite pins at the north edge; in run 31 one leaf
# (clkbuf_3_3_0_clk_cfg at y 326 um) had five registers at the spine and two about 100 um north of
# it, and sign-off read up to 102.5 ps of clock slew at the typical corner on 67 clk_cfg pins, against
# 60 ps. In run 32 the gated tree of the link unit's pick registers for slice 2 had a leaf whose ten
# registers spread from x 92 to 221 um (125.9 ps at TT on four pins).
#
# A tree is the set of leaves (clknet_* nets that drive registers) below one root: the first net up
# from the leaf whose driver is not a buffer that the builder placed (clkbuf_*), such as a clock
# gate's output or a clock port. In every tree with a register more than 60 um from the middle of its
# leaf's registers, such a register moves to the leaf of the same tree whose middle is nearest, if
# that is less than half as far, and each of the tree's leaf buffers then moves to the middle of its
# registers (the median in x and in y), with the dummy loads that the builder hung on it. A register
# never leaves its tree, so none passes a clock gate. Trees without a far register are left as built;
# in run 31 that was every tree but clk_cfg's.
set regroup_far_um 60.0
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

proc regroup_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The root of a leaf: up through the builder's buffers to the first net that another cell drives.
proc regroup_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [regroup_driver $net]
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} { return [$net getName] }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} { return [$net getName] }
        set net $input
    }
    error "top_clock_regroup: no root within 32 buffers above [$net getName]"
}

# Leaves: clknet_* nets driven by one of the builder's buffers that drive registers, with their other
# loads (dummy loads, cells whose output is open). A leaf that also drives a buffer or a clock gate
# keeps its place.
proc regroup_leaves {block} {
    set leaves {}
    foreach net [$block getNets] {
        if {![string match "clknet_*" [$net getName]]} continue
        set driver [regroup_driver $net]
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
        set sinks {}
        set others {}
        set movable 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[regroup_is_register $iterm]} {
                lappend sinks $iterm
                continue
            }
            set inst [$iterm getInst]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set movable 0 }
            }
            lappend others $inst
        }
        if {[llength $sinks] == 0 || !$movable} continue
        dict set leaves [$net getName] [list $net $driver $sinks $others [regroup_root $net]]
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

proc regroup_distance {a b dbu} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

set leaves [regroup_leaves $block]
if {[dict size $leaves] == 0} {
    error "top_clock_regroup: no clock leaf found"
}
set middles {}
set trees {}
dict for {name leaf} $leaves {
    dict set middles $name [regroup_middle [lindex $leaf 2]]
    dict lappend trees [lindex $leaf 4] $name
}

# Trees with a far register.
set far_trees {}
dict for {name leaf} $leaves {
    set middle [dict get $middles $name]
    foreach iterm [lindex $leaf 2] {
        if {[regroup_distance [regroup_center [$iterm getInst]] $middle $dbu] > $regroup_far_um} {
            if {[lindex $leaf 4] ni $far_trees} { lappend far_trees [lindex $leaf 4] }
            break
        }
    }
}

# Far registers to the nearest leaf of their tree.
set moved 0
foreach root $far_trees {
    set names [dict get $trees $root]
    foreach name $names {
        set middle [dict get $middles $name]
        foreach iterm [lindex [dict get $leaves $name] 2] {
            set center [regroup_center [$iterm getInst]]
            set own [regroup_distance $center $middle $dbu]
            if {$own <= $regroup_far_um} continue
            set best ""
            set best_distance 1e9
            foreach other $names {
                if {$other eq $name} continue
                set distance [regroup_distance $center [dict get $middles $other] $dbu]
                if {$distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best eq "" || $best_distance >= $own / 2} continue
            $iterm disconnect
            $iterm connect [lindex [dict get $leaves $best] 0]
            puts [format "top_clock_regroup: %s from %s (%.1f um) to %s (%.1f um)" \
                [[$iterm getInst] getName] $name $own $best $best_distance]
            incr moved
        }
    }
}

# A small far tree (16 leaves at most, such as a clock gate's) has its registers dealt out again: sorted
# along the axis on which they spread most, and cut into runs, one for each leaf in the order of the
# leaves' middles on that axis, each leaf keeping its count. All leaves of a tree stand at the same
# depth below its root, so a register changes leaf, not depth. In run 32's tree for g_pick[2], the
# nearest-leaf rule above moved nothing: every leaf had registers from x 92 to 245 um.
set leaves [regroup_leaves $block]
set dealt 0
foreach root $far_trees {
    set names [dict get $trees $root]
    if {[llength $names] < 2 || [llength $names] > 16} continue
    set registers {}
    set xs {}
    set ys {}
    foreach name $names {
        foreach iterm [lindex [dict get $leaves $name] 2] {
            lassign [regroup_center [$iterm getInst]] x y
            lappend registers [list $iterm $x $y]
            lappend xs $x
            lappend ys $y
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set registers [lsort -integer -index $axis $registers]
    set order {}
    foreach name $names {
        lappend order [list $name [lindex [regroup_middle [lindex [dict get $leaves $name] 2]] [expr {$axis - 1}]]]
    }
    set start 0
    foreach entry [lsort -integer -index 1 $order] {
        set name [lindex $entry 0]
        set net [lindex [dict get $leaves $name] 0]
        set count [llength [lindex [dict get $leaves $name] 2]]
        foreach register [lrange $registers $start [expr {$start + $count - 1}]] {
            set iterm [lindex $register 0]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
                incr dealt
            }
        }
        incr start $count
    }
    puts "top_clock_regroup: [string map {\\ {}} $root]: [llength $registers] registers dealt out to [llength $names] leaves along [expr {$axis == 1 ? "x" : "y"}]"
}

# The far trees' leaf buffers to the middle of their registers, for the placer to legalize.
set leaves [regroup_leaves $block]
set placed 0
dict for {name leaf} $leaves {
    lassign $leaf net driver sinks others root
    if {$root ni $far_trees} continue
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
puts "top_clock_regroup: [dict size $trees] trees, [llength $far_trees] with a register over $regroup_far_um um from its leaf's middle: $far_trees"
puts "top_clock_regroup: $moved registers moved to a nearer leaf, $dealt dealt to another leaf, $placed leaf buffers moved to their registers"
