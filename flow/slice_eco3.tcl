# SLICE ECO, THIRD ROUND: THRESHOLD SWAPS ONLY
# The second round's sign-off run missed hold at the fast corner by up to 1.7 ps on five write data
# inputs of u_bank0.u_tag.u_sram: the dummy load that moved off the IR hot spot made clkbuf_3_5__f,
# which clocks that memory, a little later. The buffer that drives each of those inputs takes the RVT
# flavour of its cell, which keeps footprint and pins, so no wire is touched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set pins {
    u_bank0.u_tag.u_sram/wd_in[46]
    u_bank0.u_tag.u_sram/wd_in[26]
    u_bank0.u_tag.u_sram/wd_in[24]
    u_bank0.u_tag.u_sram/wd_in[23]
    u_bank0.u_tag.u_sram/wd_in[25]
}
set swaps 0
foreach name $pins {
    lassign [split $name /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "slice_eco3: $inst_name is not in the layout"
    }
    set net [[$inst findITerm $pin_name] getNet]
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} {
        error "slice_eco3: $name has no driving cell"
    }
    set master [[$driver getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} slower]} {
        error "slice_eco3: [$driver getName] ($master) drives $name and has no slower flavour"
    }
    set slower_master [$db findMaster $slower]
    if {$slower_master eq "NULL"} {
        error "slice_eco3: no master $slower"
    }
    $driver swapMaster $slower_master
    puts "slice_eco3: [$driver getName] $master -> $slower, driving $name"
    incr swaps
}
puts "slice_eco3: $swaps threshold swaps"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
