# SLICE OUTLINE
# core area = (synthesised cell area * allowance + memory area) / utilisation
# The allowance covers the scan flops (SDFH is 25% larger than DFFHQN), taps, port buffers and
# repair. The height is fixed by the memory columns, so the width follows from the area.
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set allowance $::env(SLICE_AREA_ALLOWANCE)
set utilisation $::env(SLICE_UTILISATION)

set cell_area 0.0
set memory_area 0.0
set memory_height 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
        set memory_height [expr {max($memory_height, [$master getHeight])}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$memory_area == 0.0} {
    error "slice_outline: no memories in the synthesised netlist"
}

# Five memories a column on a 2.16 um step (see slice_macros.tcl); the core and the margin are
# whole multiples of the step as well.
set step 2.16
set pitch [expr {ceil(double($memory_height) / $dbu / $step) * $step}]
set core_height [expr {5 * $pitch}]
set margin $step
set core_area [expr {($cell_area * $allowance + $memory_area) / $utilisation}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set text [format "export DIE_AREA = 0 0 %.3f %.3f\nexport CORE_AREA = %.3f %.3f %.3f %.3f\n" \
    $die_width $die_height $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "slice_outline: cells %.1f um2 x %.2f + memories %.1f um2 over %.2f -> core %.2f x %.2f um" \
    $cell_area $allowance $memory_area $utilisation $core_width $core_height]

set previous ""
if {[file exists $::env(OUTLINE_FILE)]} {
    set handle [open $::env(OUTLINE_FILE)]
    set previous [read $handle]
    close $handle
}
if {$previous ne $text} {
    set handle [open $::env(OUTLINE_FILE) w]
    puts -nonewline $handle $text
    close $handle
}
