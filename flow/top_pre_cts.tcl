# CLOCK WIRE ESTIMATE
set_wire_rc -clock -layer M5

# SLICE CLOCK PINS OFF THE TREE
# The tree builder would balance every register against the slice view's longest clock path and hang
# the clock gates on the slices' early tree (run 07). Built without insertion delay instead, it left
# the gated registers about 100 ps after the free ones (run 10: 750 to 850 ps free, 850 to 950 gated,
# u_link_unit.message_credits -214.8 ps). So the slices' clock pins leave the tree here, the builder
# balances the registers and gates with insertion delay, and top_clock_trunk.tcl hangs the slices on a
# trunk of their own. In a trial on run 10's placement the registers then came at 417 to 497 ps
# (p10 429, p90 476), against 390 to 555 ps without insertion delay.
set block [ord::get_db_block]
set slice_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "qsc_slice"} continue
    set pin [$inst findITerm clk_core]
    if {[$pin getNet] eq "NULL"} continue
    $pin disconnect
    incr slice_pins
}
if {$slice_pins != 8} {
    error "top_pre_cts: $slice_pins slice clock pins taken off the tree, expected 8"
}
puts "top_pre_cts: $slice_pins slice clock pins taken off the tree"
