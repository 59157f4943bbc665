# SLICE RESET REGISTERS BESIDE THE SLICES
# Each slice has a reset register of its own (qsc_reset_sync, g_slice_rst). Placement put the one
# register that synthesis had left in the spine's centre, and its net crossed the die to u_slice_0 at
# 391 ps of slew, which flat timing failed by 44.3 ps at the slow corner (runs 24 and 28). Here each
# register is found by query from its slice's rst_core_n pin, back through the buffers and inverters
# between them, and moved with them into the spine beside that pin, ahead of repair, so that the net
# in the cycle of use is a few microns long and only the register's input crosses the spine.
# Runs after global placement (POST_GLOBAL_PLACE_TCL); detailed placement legalises the moved cells.
# top_port_buffers.tcl then moves each port buffer that lies far from its pin beside that pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# The cells between a pin and the register that drives it: single-input buffers and inverters.
proc reset_driver_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL"} { error "top_reset_place: [$iterm getName] has no net" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { error "top_reset_place: net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        lappend chain $inst
        if {[$master isSequential]} {
            return $chain
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} { lappend inputs $candidate }
        }
        if {[llength $inputs] != 1 || [llength $chain] > 6} {
            error "top_reset_place: [$inst getName] ([$master getName]) between a slice reset pin and its register"
        }
        set net [[lindex $inputs 0] getNet]
    }
}

set moved 0
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "qsc_slice"} continue
    set pin [$inst findITerm rst_core_n]
    if {$pin eq "NULL"} { error "top_reset_place: [$inst getName] has no rst_core_n" }
    lassign [$pin getAvgXY] found x y
    if {!$found} { error "top_reset_place: [$inst getName]/rst_core_n has no shape" }
    set chain [reset_driver_chain $pin]
    set register [lindex $chain end]
    if {$register in $registers} {
        error "top_reset_place: [$register getName] drives more than one slice's reset; synthesis merged the registers"
    }
    lappend registers $register
    # The slices north of the spine face it with their lower edge, those south with their upper edge.
    set box [$inst getBBox]
    if {$y <= [expr {([$box yMin] + [$box yMax]) / 2}]} {
        set target_y [expr {[$box yMin] - 2 * $row_height}]
    } else {
        set target_y [expr {[$box yMax] + $row_height}]
    }
    set offset 0
    foreach cell $chain {
        $cell setLocation [expr {$x + $offset}] $target_y
        $cell setPlacementStatus PLACED
        set offset [expr {$offset + [[$cell getMaster] getWidth]}]
        incr moved
    }
    puts "top_reset_place: [$register getName] and [expr {[llength $chain] - 1}] cells after it beside [$inst getName]/rst_core_n at ([expr {double($x) / $dbu}], [expr {double($target_y) / $dbu}])"
}
if {[llength $registers] != 8} {
    error "top_reset_place: [llength $registers] slice reset registers, expected 8"
}
puts "top_reset_place: $moved cells moved"

source [file join [file dirname [info script]] top_port_buffers.tcl]
source [file join [file dirname [info script]] connect_supply.tcl]
