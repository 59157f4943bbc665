foreach name {HOLD_DB HOLD_SPEF HOLD_LIBS HOLD_SDC HOLD_SOURCE HOLD_TABLES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold_buffers: $name is not set"
    }
}
foreach path [concat $::env(HOLD_DB) $::env(HOLD_SPEF) $::env(HOLD_LIBS) $::env(HOLD_SDC)] {
    if {![file readable $path]} {
        error "hold_buffers: $path is missing"
    }
}

# DESIGN AND TIMING
foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set design [$block getName]
if {$design ni {qsc_slice qsc_top}} {
    error "hold_buffers: the database holds $design, expected qsc_slice or qsc_top"
}

# The SPEF is read before the SDC, as in sign-off: the SDC takes the register nearest the mean clock
# arrival as each port's reference, and without parasitics it took one 10 ps early at the top, where
# hold then read -8.6 ps on the update inputs against sign-off's +1.7 ps.
read_spef $::env(HOLD_SPEF)
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(SDC_FREE_TEST_PINS)
set ::clock_tree_built 1
source $::env(HOLD_SDC)
report_parasitic_annotation
set worst_hold [worst_slack -min]
puts "hold_buffers: $design, worst hold slack [format %.2f $worst_hold] ps"

# DELAY BUFFERS
# repair_timing -hold names its buffers hold<n>, and the tree step's own scan-input buffers are
# scan_hold_<n> (flow/post_cts.tcl, flow/top_post_cts.tcl).
set standard_cells 0
set buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        incr standard_cells
    }
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        set kind hold
    } elseif {[regexp {^scan_hold_[0-9]+$} $name]} {
        set kind scan
    } else {
        continue
    }
    if {![string match BUF* [$master getName]]} {
        error "hold_buffers: $name is a [$master getName], not a buffer"
    }
    dict set buffers $name $kind
}
set found_hold [llength [lsearch -all [dict values $buffers] hold]]
set found_scan [llength [lsearch -all [dict values $buffers] scan]]
puts "hold_buffers: $found_hold hold buffers and $found_scan scan-input buffers in $standard_cells standard cells"

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_endpoint {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master isBlock]}
}

# The database escapes the brackets in instance names, and the timer's names have none.
proc pin_name {iterm} {
    return "[string map {\\\[ \[ \\\] \]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc pin_inst {pin_name} {
    set name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    return [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} $name]]
}

proc hold_slack {name} {
    if {[string first / $name] >= 0} {
        set slack [get_property [get_pins $name] slack_min]
    } else {
        set slack [get_property [get_ports $name] slack_min]
    }
    if {![string is double -strict $slack] || $slack > 1e20} {
        return 1e30
    }
    return $slack
}

proc least_slack {names} {
    set ranked {}
    foreach name [lsort -unique $names] {
        lappend ranked [list [hold_slack $name] $name]
    }
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

# The timing-check pins first met in the fan-out of a net: register and memory inputs, slice pins,
# output ports.
proc cone {net} {
    global cones
    if {[dict exists $cones $net]} {
        return [dict get $cones $net]
    }
    set found {}
    set seen [dict create $net 1]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_endpoint $inst]} {
                lappend found [pin_name $iterm]
                continue
            }
            set next [output_net $inst]
            if {$next ne "NULL" && ![dict exists $seen $next]} {
                dict set seen $next 1
                lappend queue $next
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [$bterm getName]
            }
        }
    }
    dict set cones $net $found
    return $found
}

# CHAINS
# A buffer serves the timing-check pins that its chain of delay buffers drives. Where the chain
# drives a gate, the pin of the gate's fan-out with the least hold slack stands for the gate. Each
# buffer is counted with the pin of least hold slack that it serves.
set cones {}
set served {}
foreach name [dict keys $buffers] {
    set ends {}
    set queue [list [output_net [$block findInst $name]]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $buffers [$inst getName]]} {
                lappend queue [output_net $inst]
            } elseif {[is_endpoint $inst]} {
                lappend ends [pin_name $iterm]
            } else {
                set gate_ends [cone [output_net $inst]]
                if {[llength $gate_ends] > 0} {
                    lappend ends [least_slack $gate_ends]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ends [$bterm getName]
        }
    }
    if {[llength $ends] == 0} {
        error "hold_buffers: the chain of $name ends on no endpoint"
    }
    dict set served $name [least_slack $ends]
}
set endpoints [lsort -unique [dict values $served]]
puts "hold_buffers: [dict size $served] buffers serve [llength $endpoints] endpoints"

# ENDPOINT TIMING
# The worst hold path to each endpoint, and on it the delay buffers' own delays from A to Y. Path
# ends are read out before any other timing command, which would free them.
set wanted {}
foreach endpoint $endpoints {
    dict set wanted $endpoint 1
}
set timing {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $wanted $endpoint]} continue
    set slack [get_property $path_end slack]
    if {[dict exists $timing $endpoint] && [dict get $timing $endpoint slack] <= $slack} continue
    set buffer_delay 0.0
    set input_arrival ""
    foreach point [get_property $path_end points] {
        set pin_name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {![regexp {^(.*)/(A|Y)$} $pin_name -> inst pin] || ![dict exists $buffers $inst]} continue
        if {$pin eq "A"} {
            set input_arrival $arrival
        } elseif {$input_arrival ne ""} {
            set buffer_delay [expr {$buffer_delay + $arrival - $input_arrival}]
            set input_arrival ""
        }
    }
    dict set timing $endpoint [dict create \
        slack $slack \
        hold [expr {[$path_end margin] * 1e12}] \
        capture [expr {[$path_end target_clk_delay] * 1e12}] \
        startpoint [get_full_name [get_property $path_end startpoint]] \
        clock [get_name [get_property $path_end startpoint_clock]] \
        buffer_delay $buffer_delay]
}

# A port starts from the register that its SDC names as reference, at the mean clock arrival.
set references {}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin_name
    dict set references $clock $pin_name
}
set clock_pins {}
dict for {endpoint figures} $timing {
    set startpoint [dict get $figures startpoint]
    if {[string first / $startpoint] < 0} {
        set clock [dict get $figures clock]
        if {![dict exists $references $clock]} {
            error "hold_buffers: no reference register for $startpoint on $clock"
        }
        set clock_pin [dict get $references $clock]
    } else {
        set inst [string range $startpoint 0 [expr {[string last / $startpoint] - 1}]]
        if {![dict exists $clock_pins $inst]} {
            set found ""
            foreach pin [get_pins -of_objects [get_cells $inst]] {
                if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
                    set found [get_full_name $pin]
                    break
                }
            }
            if {$found eq ""} {
                error "hold_buffers: no clock pin on $inst, which starts the path to $endpoint"
            }
            dict set clock_pins $inst $found
        }
        set clock_pin [dict get $clock_pins $inst]
    }
    dict set timing $endpoint launch [get_property [get_pins $clock_pin] arrival_min_rise]
}

# CLASSES
set link_ports [dict get {
    qsc_slice {lnk_credit fill_valid fill_data}
    qsc_top {mem_req_credit mem_rsp_valid mem_rsp_data}
} $design]
set rows {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set y [lindex [$inst getLocation] 1]
        set unit [lindex [split [$inst getName] .] end-1]
        dict set rows $y $unit 1
    }
}
set dbu [$block getDbUnitsPerMicron]
set classes {}
dict for {y units} [lsort -stride 2 -integer -index 0 $rows] {
    dict set classes memory_$y [format "memory inputs, %s row (y %.1f um)" [join [dict keys $units] ", "] [expr {double($y) / $dbu}]]
}
dict set classes scan "scan inputs (SI)"
dict set classes link "link inputs ([join $link_ports ", "])"
if {$design eq "qsc_top"} {
    dict set classes slice_output "slice outputs into the top's registers"
    dict set classes slice_input "slice inputs"
}
dict set classes other "others"

set endpoint_class {}
foreach endpoint $endpoints {
    set class other
    set startpoint ""
    if {[dict exists $timing $endpoint]} {
        set startpoint [dict get $timing $endpoint startpoint]
    }
    set start_master ""
    if {[string first / $startpoint] >= 0} {
        set start_master [[[pin_inst $startpoint] getMaster] getName]
    }
    if {[string first / $endpoint] >= 0} {
        set inst [pin_inst $endpoint]
        set master [[$inst getMaster] getName]
        if {[string match fakeram* $master]} {
            set class memory_[lindex [$inst getLocation] 1]
        } elseif {[string match */SI $endpoint]} {
            set class scan
        } elseif {$master eq "qsc_slice"} {
            set class slice_input
        }
    }
    if {$class eq "other"} {
        if {[regsub {\[[0-9]+\]$} $startpoint {}] in $link_ports} {
            set class link
        } elseif {$start_master eq "qsc_slice"} {
            set class slice_output
        }
    }
    dict set endpoint_class $endpoint $class
}

# COUNTS AND FIGURES
proc mean {values} {
    if {[llength $values] == 0} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# One row of figures over a list of endpoints and the buffers that serve them.
proc figures {label members} {
    global timing served_by buffers
    set hold 0
    set scan 0
    set untimed 0
    set values [dict create launch {} capture {} hold {} buffer_delay {} slack {} before {}]
    foreach endpoint $members {
        foreach name [dict get $served_by $endpoint] {
            if {[dict get $buffers $name] eq "hold"} {
                incr hold
            } else {
                incr scan
            }
        }
        if {![dict exists $timing $endpoint]} {
            incr untimed
            continue
        }
        set endpoint_figures [dict get $timing $endpoint]
        foreach name {launch capture hold buffer_delay slack} {
            dict lappend values $name [dict get $endpoint_figures $name]
        }
        dict lappend values before [expr {[dict get $endpoint_figures slack] - [dict get $endpoint_figures buffer_delay]}]
    }
    set before [dict get $values before]
    set failing 0
    foreach value $before {
        if {$value < 0} {
            incr failing
        }
    }
    set worst [expr {[llength $before] > 0 ? [tcl::mathfunc::min {*}$before] : ""}]
    return [list $label $hold $scan [llength $members] $untimed \
        {*}[lmap name {launch capture hold buffer_delay slack before} {mean [dict get $values $name]}] $worst $failing]
}

set served_by {}
dict for {name endpoint} $served {
    dict lappend served_by $endpoint $name
}
set summary {}
set total_hold 0
set total_scan 0
set total_endpoints 0
dict for {class label} $classes {
    set members [dict keys [dict filter $endpoint_class value $class]]
    set row [figures $label $members]
    lappend summary $row
    incr total_hold [lindex $row 1]
    incr total_scan [lindex $row 2]
    incr total_endpoints [lindex $row 3]
}
lappend summary [figures all $endpoints]

# Every buffer must land in exactly one class, and every served endpoint too.
if {$total_hold != $found_hold || $total_scan != $found_scan} {
    error "hold_buffers: the classes hold $total_hold hold and $total_scan scan-input buffers, found $found_hold and $found_scan"
}
if {$total_endpoints != [llength $endpoints]} {
    error "hold_buffers: the classes hold $total_endpoints endpoints, the chains serve [llength $endpoints]"
}
foreach row $summary {
    puts "hold_buffers: $row"
}
set other_endpoints {}
set other_buffers {}
foreach endpoint [dict keys [dict filter $endpoint_class value other]] {
    if {![dict exists $timing $endpoint]} {
        puts "hold_buffers: $endpoint has no hold check in func mode"
        continue
    }
    set startpoint [dict get $timing $endpoint startpoint]
    if {[string first / $startpoint] < 0} {
        set source "port [regsub {\[[0-9]+\]$} $startpoint {}]"
    } else {
        set source "register in [lindex [split $startpoint .] 0]"
    }
    dict incr other_endpoints $source
    dict incr other_buffers $source [llength [dict get $served_by $endpoint]]
}
dict for {source count} $other_endpoints {
    puts "hold_buffers: others from $source: $count endpoints, [dict get $other_buffers $source] buffers"
}

# TABLE
proc count {value} {
    regsub -all {(\d)(?=(\d{3})+$)} $value {\1,} value
    return $value
}

proc ps {value {pattern %.1f}} {
    if {$value eq ""} {
        return ""
    }
    return [format $pattern $value]
}

set lines [list ".. table $design" "" \
    ".. list-table:: $design, $::env(HOLD_SOURCE), FF, func mode (times in ps, means over endpoints)" \
    "   :header-rows: 1" ""]
foreach heading {"Endpoint class" "Hold buffers" "Scan-input buffers" "Endpoints" "Launch clock" "Capture clock"
                 "Hold time" "Buffer delay" "Slack" "Slack without buffers" "Worst without buffers"
                 "Endpoints failing without buffers"} {
    lappend lines [expr {$heading eq "Endpoint class" ? "   * - $heading" : "     - $heading"}]
}
foreach row $summary {
    lassign $row label hold scan members untimed launch capture hold_time buffer_delay slack before worst failing
    set endpoint_text [count $members]
    if {$untimed > 0} {
        append endpoint_text " ($untimed untimed)"
    }
    lappend lines "   * - $label"
    foreach cell [list [count $hold] [count $scan] $endpoint_text [ps $launch] [ps $capture] [ps $hold_time] \
                      [ps $buffer_delay] [ps $slack %+.1f] [ps $before %+.1f] [ps $worst %+.1f] [count $failing]] {
        lappend lines [string trimright "     - $cell"]
    }
}
lappend lines "" "[count [expr {$total_hold + $total_scan}]] buffers in [count $standard_cells] standard cells,\
    worst hold slack of the level [ps $worst_hold %+.1f] ps." "" ".. end $design"

# The file keeps the other level's table and replaces this one's.
set sections {}
if {[file exists $::env(HOLD_TABLES)]} {
    set channel [open $::env(HOLD_TABLES)]
    set text [read $channel]
    close $channel
    foreach level {qsc_slice qsc_top} {
        if {[regexp "\n(\\.\\. table $level\n.*?\n\\.\\. end $level)\n" $text -> section]} {
            dict set sections $level $section
        }
    }
}
dict set sections $design [join $lines "\n"]
set channel [open $::env(HOLD_TABLES) w]
puts $channel ".. This file is written by scripts/hold_buffers.tcl, one table for each level. Edits here are lost."
foreach level {qsc_slice qsc_top} {
    if {[dict exists $sections $level]} {
        puts $channel ""
        puts $channel [dict get $sections $level]
    }
}
close $channel
puts "hold_buffers: $design table written to $::env(HOLD_TABLES)"
