# MEMORY CLOCK PINS OFF THE TREE
# The tree builder puts the memories on a macro tree of their own, clocked well apart from the
# registers. Their clock pins leave the tree here and join the nearest register leaf in post_cts.tcl.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lappend ::memory_clock_pins [$inst getName]
    $pin disconnect
}
puts "pre_cts: [llength $::memory_clock_pins] memory clock pins taken off the tree"

