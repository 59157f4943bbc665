source [file join [file dirname [info script]] scan_stitch.tcl]

# SCAN ENABLE TREE
# scan_en reaches every flop, clock gate and slice of the top. Left to the placement repair, it is
# buffered for slew alone, arrives up to 700 ps late and leaves thousands of failing endpoints to
# timing repair, so it gets a tree of its own here: loads split in halves until a group is small, one
# buffer a group, placed at its loads' centre, and so up to the port. Global placement then moves the
# buffers with their loads. Timing-driven global placement would remove the tree first, as it does
# every buffer, so the top places without it (see its config.mk).
set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm scan_en] getNet]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_L]
if {$leaf_master eq "NULL" || $trunk_master eq "NULL"} {
    error "scan_enable_tree: buffer masters are not loaded"
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

set items {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend items [list $iterm {*}[pin_centre $iterm]]
}
set loads [llength $items]

set level 0
set limit 24
set master $leaf_master
while {[llength $items] > 8} {
    set next {}
    set index 0
    foreach group [split_groups $items $limit] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
        set name scan_enable_${level}_$index
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $port_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "scan_enable_tree: level $level has [llength $next] buffers"
    set items $next
    set limit 8
    set master $trunk_master
    incr level
}
puts "scan_enable_tree: $loads loads under [llength $items] buffers on the port"
