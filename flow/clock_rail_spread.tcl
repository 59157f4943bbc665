# CLOCK CELLS SHARING A SUPPLY RAIL
# Sign-off's worst static drops on run 32's slice (VSS 0.447%, VDD 0.407%, against 0.4%) lay where two
# large cells of the ungated clock tree drew on one stretch of supply rail: clkbuf_2_2__f_clk_core_regs
# (37.8 uW in the workload) with its dummy load clkload2 (12.0 uW, a BUFx24 with an open output) in the
# row below, on the VSS rail that the two rows share, and clkbuf_leaf_5 and clkbuf_leaf_6 (21 uW each)
# in one row (0.427%). Every cell of the ungated tree switches each cycle, and the row rails (M1 and M2,
# 18 nm wide) carry a cell's current to the nearest M5 strap, one pitch (5.4 um) apart a net. A cell of
# another row pair draws on other rails. So where two large cells of the ungated tree stand within one
# row of each other and closer than the strap pitch, the second (a dummy load first, else the one further
# down the tree) moves three rows away from the first.
#
# clock_rail_spread returns the moved instances; the caller legalises them.

# Cells of the trees below the clock ports, through buffers and inverters, not through clock gates.
proc ungated_clock_cells {block} {
    set cells {}
    set level {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend level [$bterm getNet] }
        }
    }
    if {[llength $level] == 0} { error "clock_rail_spread: no clock port net found" }
    set depth 0
    set seen {}
    while {[llength $level] > 0 && $depth < 64} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} continue
                if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
                dict set seen [$inst getName] 1
                lappend cells [list $inst $depth]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set level $next
        incr depth
    }
    return $cells
}

proc clock_rail_pairs {cells large_pattern pitch_dbu row_dbu} {
    set large {}
    foreach entry $cells {
        lassign $entry inst depth
        if {[regexp $large_pattern [[$inst getMaster] getName]]} { lappend large $entry }
    }
    set pairs {}
    set count [llength $large]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $large $i] a depth_a
        set box_a [$a getBBox]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $large $j] b depth_b
            set box_b [$b getBBox]
            if {abs([$box_a yMin] - [$box_b yMin]) > $row_dbu} continue
            set gap [expr {max([$box_a xMin], [$box_b xMin]) - min([$box_a xMax], [$box_b xMax])}]
            if {$gap >= $pitch_dbu} continue
            lappend pairs [list $a $depth_a $b $depth_b]
        }
    }
    return $pairs
}

# Occupied stretches of each row, from every placed cell and macro but the ones given.
proc row_occupancy {block skip} {
    set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
    set occupied {}
    foreach inst [$block getInsts] {
        if {$inst in $skip} continue
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_dbu} {
            dict lappend occupied $y [list [$box xMin] [$box xMax]]
        }
    }
    return $occupied
}

# The free site nearest to x in the row at y where a cell of the given width fits, within reach.
proc free_site {occupied rows_by_y y x width reach} {
    if {![dict exists $rows_by_y $y]} { return "" }
    lassign [dict get $rows_by_y $y] row_x_min row_x_max site_width
    set taken [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
    set best ""
    set start [expr {$row_x_min + (($x - $row_x_min) / $site_width) * $site_width}]
    for {set offset 0} {$offset <= $reach} {incr offset $site_width} {
        foreach candidate [list [expr {$start + $offset}] [expr {$start - $offset}]] {
            if {$candidate < $row_x_min || $candidate + $width > $row_x_max} continue
            set clear 1
            foreach stretch $taken {
                lassign $stretch low high
                if {$low >= $candidate + $width} break
                if {$high > $candidate} { set clear 0; break }
            }
            if {$clear} { return $candidate }
        }
    }
    return $best
}

proc clock_rail_spread {block {large_pattern {^BUFx(24|16f|12f)_}} {pitch_um 5.4} {rows 3}} {
    set dbu [$block getDbUnitsPerMicron]
    set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
    set pitch_dbu [expr {round($pitch_um * $dbu)}]
    set rows_by_y {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    }
    set cells [ungated_clock_cells $block]
    set large {}
    foreach entry $cells {
        if {[regexp $large_pattern [[[lindex $entry 0] getMaster] getName]]} { lappend large [lindex $entry 0] }
    }
    set moved {}
    set pairs [clock_rail_pairs $cells $large_pattern $pitch_dbu $row_dbu]
    puts "clock_rail_spread: [llength $cells] ungated clock cells, [llength $pairs] large pairs on a shared rail"
    set occupied [row_occupancy $block {}]
    foreach pair $pairs {
        lassign $pair a depth_a b depth_b
        if {$a in $moved || $b in $moved} continue
        # A dummy load has no net on its output; otherwise the deeper cell moves.
        set mover $b
        set anchor $a
        set a_load [expr {[string match "clkload*" [$a getName]]}]
        set b_load [expr {[string match "clkload*" [$b getName]]}]
        if {($a_load && !$b_load) || ($a_load == $b_load && $depth_a > $depth_b)} {
            set mover $a
            set anchor $b
        }
        lassign [$mover getLocation] x y
        lassign [$anchor getLocation] anchor_x anchor_y
        set width [[$mover getMaster] getWidth]
        # The nearest free site at least the given rows from the anchor, within two strap pitches in x,
        # where the cell shares no rail with another large cell of the tree within the pitch.
        set target ""
        for {set distance $rows} {$distance <= 4 * $rows && $target eq ""} {incr distance} {
            foreach sign {1 -1} {
                set row_y [expr {$anchor_y + $sign * $distance * $row_dbu}]
                set site [free_site $occupied $rows_by_y $row_y $x $width [expr {2 * $pitch_dbu}]]
                if {$site eq ""} continue
                set clash 0
                foreach other $large {
                    if {$other eq $mover} continue
                    set box [$other getBBox]
                    if {abs([$box yMin] - $row_y) > $row_dbu} continue
                    set gap [expr {max([$box xMin], $site) - min([$box xMax], $site + $width)}]
                    if {$gap < $pitch_dbu} { set clash 1; break }
                }
                if {$clash} continue
                set target [list $site $row_y]
                break
            }
        }
        if {$target eq ""} {
            puts "clock_rail_spread: no free site for [$mover getName] away from [$anchor getName]; left in place"
            continue
        }
        lassign $target new_x new_y
        puts "clock_rail_spread: [$mover getName] ([[$mover getMaster] getName]) moves from\
              ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) to ([expr {$new_x / double($dbu)}],\
              [expr {$new_y / double($dbu)}]), away from [$anchor getName]"
        # The old stretch stays marked, which only keeps later moves a little further apart.
        $mover setLocation $new_x $new_y
        $mover setPlacementStatus PLACED
        dict lappend occupied $new_y [list $new_x [expr {$new_x + $width}]]
        lappend moved $mover
    }
    return $moved
}

proc clock_rail_report {block {large_pattern {^BUFx(24|16f|12f)_}} {pitch_um 5.4}} {
    set dbu [$block getDbUnitsPerMicron]
    set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
    set pairs [clock_rail_pairs [ungated_clock_cells $block] $large_pattern [expr {round($pitch_um * $dbu)}] $row_dbu]
    puts "clock_rail_spread: [llength $pairs] large pairs on a shared rail after legalisation"
    foreach pair $pairs {
        lassign $pair a depth_a b depth_b
        puts "clock_rail_spread:   [$a getName] [$a getLocation] and [$b getName] [$b getLocation]"
    }
    return [llength $pairs]
}

# LARGE CLOCK CELLS UNDER THE M5 STRAPS
# Run 33's slice, with the pairs apart, still read 0.415% on VDD at clkbuf_2_2__f_clk_core_regs and
# 0.401% on VSS at clkbuf_2_1__f_clk_core_regs against 0.4%; the memories beside them read 0.34%, so
# the rest is the cells' own stretch of row rail. clkbuf_2_2__f's centre lay 2.0 um from the nearest
# pair of M5 straps (VDD and VSS stand 0.192 um apart, a pair every 5.4 um), where the via stacks to
# the rails are. Each chosen large cell of the ungated tree whose centre lies more than tolerance_um from the
# middle of a strap pair moves onto the site, in its own row or two rows up or down, whose centre is
# nearest that middle (within a quarter of the tolerance), unless the site overlaps a fixed cell, a
# macro or another large cell of the tree, or puts it on a rail beside another large cell of the tree
# within the pitch. On run 33's slice only 20 of 61 such cells found a free site there, and neither of
# the two at the peaks did, so the ordinary cells under the new site and up to 2 um beside it, in its
# row and the rows next to it, are set free for the legaliser to move aside, while the caller holds
# the aligned cells in place.
#
# M5 straps of a net: the x of each upright M5 stripe's centre, in database units.
proc m5_strap_centres {block net_name} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "clock_strap_align: no net $net_name" }
    set centres {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne "M5"} continue
            if {[$box getDX] >= [$box getDY]} continue
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    return [lsort -integer -unique $centres]
}

# Whether the stretch [x, x + width) of the row at y overlaps a box in boxes.
proc stretch_overlaps {boxes x y width height} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 < $x + $width && $x1 > $x && $y0 < $y + $height && $y1 > $y} { return 1 }
    }
    return 0
}

# Returns {aligned freed}: the large cells set onto a strap pair, and the ordinary cells set free
# around them.
# name_pattern picks the cells of the ungated tree that are aligned; each must also be a large cell.
proc clock_strap_align {block name_pattern {large_pattern {^BUFx(24|16f|12f)_}} {pitch_um 5.4} {tolerance_um 0.8}} {
    set dbu [$block getDbUnitsPerMicron]
    set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
    set pitch_dbu [expr {round($pitch_um * $dbu)}]
    set tolerance [expr {round($tolerance_um * $dbu)}]
    set reach [expr {round(2.0 * $dbu)}]
    set power [m5_strap_centres $block VDD]
    set ground [m5_strap_centres $block VSS]
    if {[llength $power] == 0 || [llength $ground] == 0} { error "clock_strap_align: no M5 straps found" }
    # The middle of each VDD strap and the VSS strap nearest it.
    set pairs {}
    foreach x $power {
        set best ""
        foreach g $ground {
            if {$best eq "" || abs($g - $x) < abs($best - $x)} { set best $g }
        }
        if {abs($best - $x) < $pitch_dbu / 2} { lappend pairs [expr {($x + $best) / 2}] }
    }
    set rows_by_y {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    }
    set large {}
    foreach entry [ungated_clock_cells $block] {
        if {[regexp $large_pattern [[[lindex $entry 0] getMaster] getName]]} { lappend large [lindex $entry 0] }
    }
    # Cells that the legaliser may not move: fixed or locked ones, macros, and cells that are not core
    # cells (taps).
    set hard {}
    set soft {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        if {$inst in $large} continue
        set master [$inst getMaster]
        set box [$inst getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ne "PLACED" || [$master isBlock] || [$master getType] ne "CORE"} {
            lappend hard $rect
        } else {
            lappend soft [list $inst {*}$rect]
        }
    }
    set aligned {}
    set freed {}
    set already 0
    set chosen 0
    foreach inst $large {
        if {![regexp $name_pattern [$inst getName]]} continue
        incr chosen
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set ranked {}
        foreach pair $pairs { lappend ranked [list [expr {abs($pair - $centre)}] $pair] }
        set ranked [lsort -integer -index 0 $ranked]
        if {[lindex $ranked 0 0] <= $tolerance} {
            incr already
            continue
        }
        set others {}
        foreach other $large {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            lappend others [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
        }
        set own_y [$box yMin]
        set target ""
        foreach entry [lrange $ranked 0 1] {
            lassign $entry distance pair
            if {$distance > $pitch_dbu} continue
            foreach step {0 2 -2} {
                set row_y [expr {$own_y + $step * $row_dbu}]
                if {![dict exists $rows_by_y $row_y]} continue
                lassign [dict get $rows_by_y $row_y] row_x_min row_x_max site_width
                set want [expr {$pair - $width / 2}]
                set want [expr {$row_x_min + round(double($want - $row_x_min) / $site_width) * $site_width}]
                for {set offset 0} {$offset <= $tolerance / 4 && $target eq ""} {incr offset $site_width} {
                    foreach site [list [expr {$want + $offset}] [expr {$want - $offset}]] {
                        if {$site < $row_x_min || $site + $width > $row_x_max} continue
                        if {[stretch_overlaps $hard $site $row_y $width $height]} continue
                        if {[stretch_overlaps $others $site $row_y $width $height]} continue
                        set clash 0
                        foreach other $others {
                            lassign $other x0 y0 x1 y1
                            if {abs($y0 - $row_y) > $row_dbu} continue
                            if {max($x0, $site) - min($x1, $site + $width) < $pitch_dbu} { set clash 1; break }
                        }
                        if {$clash} continue
                        set target [list $site $row_y]
                        break
                    }
                }
                if {$target ne ""} break
            }
            if {$target ne ""} break
        }
        if {$target eq ""} {
            puts "clock_strap_align: no site under a strap pair for [$inst getName]; left in place"
            continue
        }
        lassign $target new_x new_y
        lassign [$inst getLocation] x y
        puts "clock_strap_align: [$inst getName] ([[$inst getMaster] getName]) moves from\
              ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) to ([expr {$new_x / double($dbu)}],\
              [expr {$new_y / double($dbu)}]), [format %.2f [expr {[lindex $ranked 0 0] / double($dbu)}]] um\
              from a strap pair before"
        $inst setLocation $new_x $new_y
        $inst setPlacementStatus PLACED
        lappend aligned $inst
        foreach entry $soft {
            lassign $entry cell x0 y0 x1 y1
            if {$x0 < $new_x + $width + $reach && $x1 > $new_x - $reach &&
                $y0 < $new_y + $height + $row_dbu && $y1 > $new_y - $row_dbu} {
                if {$cell ni $freed} { lappend freed $cell }
            }
        }
    }
    puts "clock_strap_align: $chosen of [llength $large] large cells of the ungated tree chosen, $already already within\
          $tolerance_um um of a strap pair, [llength $aligned] moved, [llength $freed] ordinary cells set free around them"
    return [list $aligned $freed]
}

# Large cells of the ungated tree whose centre lies more than tolerance_um from a strap pair.
proc clock_strap_report {block {large_pattern {^BUFx(24|16f|12f)_}} {tolerance_um 0.8}} {
    set dbu [$block getDbUnitsPerMicron]
    set power [m5_strap_centres $block VDD]
    set ground [m5_strap_centres $block VSS]
    set off 0
    set count 0
    foreach entry [ungated_clock_cells $block] {
        set inst [lindex $entry 0]
        if {![regexp $large_pattern [[$inst getMaster] getName]]} continue
        incr count
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set best ""
        foreach x [concat $power $ground] {
            if {$best eq "" || abs($x - $centre) < $best} { set best [expr {abs($x - $centre)}] }
        }
        if {$best > $tolerance_um * $dbu + 0.1 * $dbu} {
            incr off
            puts "clock_strap_align:   [$inst getName] [format %.2f [expr {$best / double($dbu)}]] um from the nearest strap"
        }
    }
    puts "clock_strap_align: $off of $count large cells of the ungated tree off the straps after legalisation"
    return $off
}
