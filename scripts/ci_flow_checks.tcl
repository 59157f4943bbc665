# INPUTS
# CHECK_DB is the globally placed slice, CHECK_SDC its constraints and LIB_FILES the slow-corner views.
# SIGNOFF_MODE picks the mode as in sign-off (func when unset).
foreach name {CHECK_DB CHECK_SDC LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach path [concat $::env(CHECK_DB) $::env(CHECK_SDC) $::env(LIB_FILES)] {
    if {![file exists $path]} {
        puts "FAIL $path is missing"
        exit 1
    }
}

set failures 0
proc report_check {passed message} {
    global failures
    if {$passed} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr failures
    }
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# CONSTRAINTS
# An object query that finds nothing only warns in OpenSTA. Here it is an error, and the flow's own
# free test pins are held as in sign-off.
unset -nocomplain ::env(SDC_FREE_TEST_PINS)
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::checked_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
set sdc_error [catch {
    with_output_to_variable sdc_output { read_sdc $::env(CHECK_SDC) }
} message]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$command {}
    rename ::checked_$command ::$command
}
report_check [expr {!$sdc_error}] "the SDC reads without error[expr {$sdc_error ? ": $message" : ""}]"
report_check [expr {[llength $unmatched] == 0}] "every SDC query matches an object ([llength $unmatched] do not: [lrange $unmatched 0 3])"
set sdc_warnings [regexp -all -inline -line {^.*WARNING.*$} $sdc_output]
report_check [expr {[llength $sdc_warnings] == 0}] "the SDC reads without warnings ([lrange $sdc_warnings 0 3])"

# UNCONSTRAINED ENDPOINTS
# check_setup covers unconstrained endpoints, unclocked registers, loops and clock problems.
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode the registers
# behind clock gates lose their clock. Their pins, and pins fed straight from them (the next scan
# input, a scan port), are counted apart and left to sign-off, which times them. Anything else fails.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc through_repeaters {iterm} {
    while {$iterm ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set input "NULL"
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isInputSignal]} { set input [$pin getNet] }
        }
        if {$input eq "NULL"} { return "NULL" }
        set iterm [driver_of $input]
    }
    return $iterm
}

proc behind_clock_gate {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return 0 }
    set source [through_repeaters [driver_of [$clock getNet]]]
    return [expr {$source ne "NULL" && [regexp {^ICGx} [[[$source getInst] getMaster] getName]]}]
}

with_output_to_variable setup_report { check_setup -verbose }
set gated {}
set other {}
foreach line [split $setup_report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There (are|is) \d+ } $name]} continue
    set sources {}
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set source [through_repeaters [driver_of [$bterm getNet]]]
        if {$source ne "NULL"} { lappend sources [$source getInst] }
    } elseif {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
        if {$inst ne "NULL"} {
            lappend sources $inst
            set pin [$inst findITerm $pin_name]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                set source [through_repeaters [driver_of [$pin getNet]]]
                if {$source ne "NULL"} { lappend sources [$source getInst] }
            }
        }
    }
    set excused 0
    foreach inst $sources {
        if {[behind_clock_gate $inst]} { set excused 1 }
    }
    if {$excused} {
        lappend gated $name
    } else {
        lappend other $name
    }
}
set mode [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "" ? $::env(SIGNOFF_MODE) : "func"}]
if {$mode eq "shift"} {
    puts "NOTE [llength $gated] endpoints behind clock gates held open by scan_en are left to sign-off"
} else {
    set other [concat $other $gated]
}
report_check [expr {[llength $other] == 0}] "check_setup is clean ([llength $other] problems: [lrange $other 0 5])"

# MEMORY PLACEMENT
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set row_height 0
set site_width 0
foreach row [$block getRows] {
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    break
}
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
report_check [expr {[llength $macros] > 0}] "[llength $macros] memories found"
foreach inst $macros {
    set name [$inst getName]
    set bounds [$inst getBBox]
    lassign [$inst getLocation] x y
    report_check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
    report_check [expr {[$bounds xMin] >= [$core xMin] && [$bounds yMin] >= [$core yMin]
                        && [$bounds xMax] <= [$core xMax] && [$bounds yMax] <= [$core yMax]}] "$name lies inside the core"
    report_check [expr {$x % $grid == 0 && $y % $grid == 0
                        && ($x - [$core xMin]) % $site_width == 0 && ($y - [$core yMin]) % $row_height == 0}] \
        "$name sits on the site and row grid"
    set off_track {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[lsearch -exact -integer $m4_tracks $centre] < 0} {
            lappend off_track [[$iterm getMTerm] getName]
        }
    }
    report_check [expr {[llength $off_track] == 0}] "$name pins sit on M4 tracks ([llength $off_track] off: [lrange $off_track 0 2])"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            report_check 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# SUPPLY
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report_check [expr {[llength $loose] == 0}] "every supply pin is on VDD or VSS ([llength $loose] not: [lrange $loose 0 3])"

# Cells are not on rows yet after global placement, so the grid is traced with the fixed
# instances only (memories, taps and end caps). This session is not saved.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        odb::dbInst_destroy $inst
    }
}
foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net} message]
    report_check [expr {!$grid_error}] "check_power_grid -net $net[expr {$grid_error ? ": $message" : ""}]"
}

puts "$failures failed"
exit [expr {$failures > 0}]
