# SLICE ROWS
# u_slice_0 to 3 stand west to east north of the spine in R0, u_slice_4 to 7 south of it mirrored (MX),
# so every slice turns its port edge to the spine. place_macro snaps each copy onto the track grid,
# which the mirrored row needs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(TOP_CHANNEL) * $dbu)}]
lassign $::env(TOP_SPINE) spine_bottom spine_top
set spine_bottom [expr {round($spine_bottom * $dbu)}]
set spine_top [expr {round($spine_top * $dbu)}]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qsc_slice"} {
        lappend slices [list [$inst getName] $inst]
    }
}
if {[llength $slices] != 8} {
    error "top_macros: [llength $slices] slices, expected 8"
}
set slices [lmap entry [lsort -dictionary -index 0 $slices] {lindex $entry 1}]

set width [[[lindex $slices 0] getMaster] getWidth]
set height [[[lindex $slices 0] getMaster] getHeight]
for {set index 0} {$index < 8} {incr index} {
    set inst [lindex $slices $index]
    set column [expr {$index % 4}]
    set x [expr {[$core xMin] + $column * ($width + $channel)}]
    if {$index < 4} {
        set y $spine_top
        set orient R0
    } else {
        set y [expr {$spine_bottom - $height}]
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orient
    $inst setPlacementStatus FIRM
}

# CHANNELS
# The channels between slices are kept clear of the top's logic by soft blockages, so that it stays in
# the spine. Repair may still put repeaters there for the long wires from the north pins.
for {set column 1} {$column < 4} {incr column} {
    set west [expr {[$core xMin] + $column * $width + ($column - 1) * $channel}]
    foreach {bottom top} [list [$core yMin] $spine_bottom $spine_top [$core yMax]] {
        set blockage [odb::dbBlockage_create $block $west $bottom [expr {$west + $channel}] $top]
        $blockage setSoft
    }
}
