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
