# TOP PINS
# Update ports on the west edge and the memory link on the east edge, both within the spine band.
# AXI4-Lite, clocks, resets and test ports on the north edge around the centre channel, from where
# they run down the channel to the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $::env(TOP_SPINE) spine_bottom spine_top

proc port_names {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set_io_pin_constraint -pin_names [port_names $block {upd*}] -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [port_names $block {mem_*}] -region right:$spine_bottom-$spine_top

# The north pins need about 130 slots, more than the channel is wide, so they spread over the
# slices beside it and reach the channel on M7.
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set half_width 40.0
set_io_pin_constraint -pin_names [port_names $block {cfg_* clk_* rst_* scan_* test_mode}] \
    -region top:[expr {$centre - $half_width}]-[expr {$centre + $half_width}]
