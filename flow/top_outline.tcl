# TOP OUTLINE
# Two rows of four slices face a horizontal spine that holds the top's own logic.
# spine height = synthesised top cell area * allowance / spine utilisation / core width
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set allowance $::env(TOP_AREA_ALLOWANCE)
set utilisation $::env(TOP_SPINE_UTILISATION)
set channel $::env(TOP_CHANNEL)

set cell_area 0.0
set slice "NULL"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "qsc_slice"} {
        set slice $master
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
if {$slice eq "NULL"} {
    error "top_outline: no qsc_slice in the synthesised netlist"
}

# Sizes are whole multiples of 8.64 um, a common multiple of the row height and the M4 and M6
# pitches, so that both rows of slices land on the same grid.
set step 8.64
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set core_width [expr {4 * $slice_width + 3 * $channel}]
# The update ports (west) and the memory link (east) must also fit along the spine, one pin on every
# other M4 track with a quarter to spare.
set side_pins 0
foreach pattern {upd* mem_*} {
    set count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] $pattern]]
    set side_pins [expr {max($side_pins, $count)}]
}
set pin_spine [expr {ceil($side_pins * 0.096 * 1.25 / $step) * $step}]
set area_spine [expr {ceil($cell_area * $allowance / $utilisation / $core_width / $step) * $step}]
set spine [expr {max(2 * $step, $pin_spine, $area_spine)}]
set row_pitch [expr {ceil($slice_height / $step) * $step}]
set core_height [expr {2 * $row_pitch + $spine}]
set core_width [expr {ceil($core_width / 1.728) * 1.728}]
set margin 2.16

set text [format "export DIE_AREA = 0 0 %.3f %.3f\nexport CORE_AREA = %.3f %.3f %.3f %.3f\nexport TOP_SPINE = %.3f %.3f\n" \
    [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}] \
    $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}] \
    [expr {$margin + $row_pitch}] [expr {$margin + $row_pitch + $spine}]]
puts [format "top_outline: cells %.1f um2 x %.2f over %.2f -> %.2f um, %d side pins -> %.2f um, spine %.2f um, core %.2f x %.2f um" \
    $cell_area $allowance $utilisation $area_spine $side_pins $pin_spine $spine $core_width $core_height]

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
