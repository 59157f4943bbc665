# MACRO COLUMNS
# Bank 0 stands on the west edge with its pins turned east (MY), bank 1 on the east edge with its pins
# facing west (R0). Each column holds way0, way1, tag, way2, way3 from south to north.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macro origins step by 2.16 um, a common multiple of the row height (0.27) and the M4 pitch (0.048),
# so every macro pin lands on an M4 track.
set step [expr {round(2.16 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]
set hold_strip [expr {round($::env(SLICE_HOLD_STRIP) * $dbu)}]

set banks {bank0 {} bank1 {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set name [$inst getName]
    if {[string match *bank0* $name]} {
        dict lappend banks bank0 $inst
    } elseif {[string match *bank1* $name]} {
        dict lappend banks bank1 $inst
    } else {
        error "slice_macros: $name belongs to neither bank"
    }
}

foreach bank {bank0 bank1} {
    set insts [dict get $banks $bank]
    if {[llength $insts] != 5} {
        error "slice_macros: $bank has [llength $insts] memories, expected 5"
    }
    set tags {}
    set ways {}
    foreach inst $insts {
        if {[string match *tag* [$inst getName]]} {
            lappend tags $inst
        } else {
            lappend ways [list [$inst getName] $inst]
        }
    }
    if {[llength $tags] != 1} {
        error "slice_macros: $bank has [llength $tags] tag memories, expected 1"
    }
    set ways [lmap entry [lsort -dictionary -index 0 $ways] {lindex $entry 1}]
    set column [list [lindex $ways 0] [lindex $ways 1] [lindex $tags 0] [lindex $ways 2] [lindex $ways 3]]

    set master [[lindex $insts 0] getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set pitch [expr {(($height + $step - 1) / $step) * $step}]

    if {$bank eq "bank0"} {
        set x [$core xMin]
        set orient MY
        set strip [list [expr {$x + $width}] [expr {$x + $width + $hold_strip}]]
    } else {
        set x [expr {[$core xMin] + (([$core xMax] - $width - [$core xMin]) / $site) * $site}]
        set orient R0
        set strip [list [expr {$x - $hold_strip}] $x]
    }

    set y [$core yMin]
    foreach inst $column {
        place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -orientation $orient -exact
        $inst setPlacementStatus FIRM
        incr y $pitch
    }

    # Keep the strip beside the pins clear in global placement so that hold buffers for the
    # memory inputs (about five an input) can sit next to the pins later.
    set top [expr {$y - $pitch + $height}]
    set blockage [odb::dbBlockage_create $block [lindex $strip 0] [$core yMin] [lindex $strip 1] $top]
    $blockage setSoft
}

