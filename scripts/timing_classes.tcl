set started [clock seconds]
foreach name {CLASSES_READING CLASSES_CORNER CLASSES_MODE CLASSES_OUTPUT CLASSES_SOURCE FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing_classes: $name is not set"
    }
}
set reading $::env(CLASSES_READING)
set corner $::env(CLASSES_CORNER)
set mode $::env(CLASSES_MODE)
if {$reading ni {flat hier}} {
    error "timing_classes: CLASSES_READING is '$reading', expected flat or hier"
}
if {$corner ni {slow fast}} {
    error "timing_classes: CLASSES_CORNER is '$corner', expected slow or fast"
}
if {$mode ni {func shift}} {
    error "timing_classes: CLASSES_MODE is '$mode', expected func or shift"
}
set process [dict get {slow SS fast FF} $corner]

set inputs [dict get {
    flat {CLASSES_TOP_NETLIST CLASSES_SLICE_NETLIST CLASSES_TOP_SPEF CLASSES_SLICE_SPEF}
    hier {CLASSES_TOP_DB CLASSES_TOP_SPEF CLASSES_SLICE_LIB}
} $reading]
foreach name $inputs {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing_classes: $name is not set"
    }
    if {![file readable $::env($name)]} {
        error "timing_classes: $::env($name) is missing"
    }
}
set sdc [file dirname [info script]]/../constraints/qsc_top.sdc
if {[info exists ::env(CLASSES_SDC)] && $::env(CLASSES_SDC) ne ""} {
    set sdc $::env(CLASSES_SDC)
}
if {![file readable $sdc]} {
    error "timing_classes: $sdc is missing"
}
if {$reading eq "hier" && [info commands read_db] eq ""} {
    error "timing_classes: the hierarchical reading loads a database and runs in openroad, not sta"
}

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $family _] group date
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
if {$reading eq "hier"} {
    read_liberty $::env(CLASSES_SLICE_LIB)
}

# DESIGN AND PARASITICS
if {$reading eq "flat"} {
    read_verilog $::env(CLASSES_SLICE_NETLIST)
    read_verilog $::env(CLASSES_TOP_NETLIST)
    link_design qsc_top
} else {
    read_db $::env(CLASSES_TOP_DB)
}
read_spef $::env(CLASSES_TOP_SPEF)
set slices [get_cells -quiet -filter "ref_name == qsc_slice" *]
if {[llength $slices] != 8} {
    error "timing_classes: [llength $slices] slice instances, expected 8"
}
if {$reading eq "flat"} {
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $::env(CLASSES_SLICE_SPEF)
    }
}

# CONSTRAINTS
# The SPEF goes in first, since the SDC picks each port's reference register from timed clock arrivals.
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(SDC_FREE_TEST_PINS)
set ::clock_tree_built 1
source $sdc

# ENDPOINT CLASSES
set slice_names {}
foreach slice $slices {
    dict set slice_names [get_full_name $slice] 1
}

# The slice that holds a pin, or top for the top's own pins and ports.
proc owner {name} {
    global slice_names
    set head [lindex [split $name /] 0]
    if {$head ne $name && [dict exists $slice_names $head]} {
        return $head
    }
    return top
}

proc record {check class path_end} {
    global worst members
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    dict set members $check $class $endpoint 1
    if {![dict exists $worst $check $class] || $slack < [lindex [dict get $worst $check $class] 0]} {
        dict set worst $check $class [list $slack $endpoint [get_full_name [get_property $path_end startpoint]]]
    }
}

# A flat path that ends in the slice where it starts may still leave it: a scan chain of a slice runs
# out to the top and back in. Such a path has a wire whose driver and load sit on two nets of the
# slice, joined only by the top's net between its output and input pins.
proc leaves_slice {path_end slice} {
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[owner $name] ne $slice} {
            return 1
        }
        set inst [get_full_name [get_cells -of_objects $pin]]
        set net [get_full_name [get_nets -of_objects $pin]]
        if {$previous ne ""} {
            lassign $previous previous_inst previous_net
            if {$inst ne $previous_inst && $net ne $previous_net} {
                return 1
            }
        }
        set previous [list $inst $net]
    }
    return 0
}

# STARTPOINT GROUPS
set starts [list top [concat [get_cells -filter "ref_name != qsc_slice" *] [all_inputs]]]
if {$reading eq "flat"} {
    set slice_cells {}
    set slice_outputs {}
    foreach slice $slices {
        set name [get_full_name $slice]
        set cells [get_cells $name/*]
        lappend starts $name $cells
        lappend slice_cells {*}$cells
        lappend slice_outputs {*}[get_pins $name/* -filter "direction == output"]
    }
} else {
    lappend starts slices $slices
}

# PATHS
# One query for each group of startpoints, so that the worst path of a class to an endpoint is never
# hidden behind a worse one of another class. Path ends are read out before the next timing command,
# which frees them.
set worst {}
set members {}
set depth 20
foreach {check delay} {setup max hold min} {

    # Flat paths that leave a slice and end in one
    set returns {}
    if {$reading eq "flat"} {
        foreach path_end [find_timing_paths -path_delay $delay -from $slice_cells -through $slice_outputs \
                              -to $slice_cells -group_path_count 1000000 -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            dict set returns [owner $endpoint] $endpoint [get_property $path_end endpoint]
            record $check slice_to_slice $path_end
        }
    }

    foreach {group sources} $starts {
        foreach path_end [find_timing_paths -path_delay $delay -from $sources \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            set from [owner [get_full_name [get_property $path_end startpoint]]]
            set to [owner $endpoint]
            if {$from eq "top"} {
                set class [expr {$to eq "top" ? "top" : "into_slice"}]
            } elseif {$to eq "top"} {
                set class out_of_slice
            } elseif {$reading eq "hier" || $to ne $from} {
                set class slice_to_slice
            } elseif {[dict exists $returns $group $endpoint]} {
                continue
            } else {
                set class inside_slice
            }
            record $check $class $path_end
        }
        if {![dict exists $returns $group]} continue

        # Several paths to each endpoint that the slice's own outputs reach, to find its worst path
        # inside the slice behind those through the top.
        set counts {}
        set inside {}
        foreach path_end [find_timing_paths -path_delay $delay -from $sources -to [dict values [dict get $returns $group]] \
                              -group_path_count 1000000 -endpoint_path_count $depth] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            dict incr counts $endpoint
            if {[leaves_slice $path_end $group]} continue
            dict set inside $endpoint 1
            record $check inside_slice $path_end
        }
        dict for {endpoint count} $counts {
            if {$count >= $depth && ![dict exists $inside $endpoint]} {
                error "timing_classes: the first $depth $check paths to $endpoint all leave $group and return"
            }
        }
    }
}

# CHECKS
# The classes must account for the design's worst slack, and the crossings must be timed.
set classes {into_slice out_of_slice slice_to_slice top}
if {$reading eq "flat"} {
    lappend classes inside_slice
}
foreach {check delay} {setup max hold min} {
    foreach class {into_slice out_of_slice top} {
        if {![dict exists $worst $check $class]} {
            error "timing_classes: no $check path of class $class ($reading, $process, $mode)"
        }
    }
    set least [tcl::mathfunc::min {*}[lmap {class figures} [dict get $worst $check] {lindex $figures 0}]]
    set design_worst [worst_slack -$delay]
    if {abs($least - $design_worst) > 0.05} {
        error "timing_classes: worst $check slack [format %.2f $design_worst] ps, the classes' worst [format %.2f $least] ps"
    }
}

# TABLE
set rows {}
foreach class $classes {
    foreach check {setup hold} {
        set slack ""
        set endpoint ""
        set startpoint ""
        set count 0
        if {[dict exists $worst $check $class]} {
            lassign [dict get $worst $check $class] slack endpoint startpoint
            set slack [format %.1f $slack]
            set count [dict size [dict get $members $check $class]]
        }
        set row [join [list $reading $process $mode $class $check $slack $endpoint $startpoint $count] \t]
        puts "timing_classes: $row"
        lappend rows $row
    }
}

# The output keeps the rows of other sessions on the same inputs and replaces this session's. A lock
# file keeps two sessions that finish together from losing each other's rows.
set output $::env(CLASSES_OUTPUT)
set comment "# Written by scripts/timing_classes.tcl on $::env(CLASSES_SOURCE)."
set heading [join {reading corner mode class check slack_ps endpoint startpoint endpoints} \t]
set lock $output.lock
set tries 0
while {[catch {close [open $lock {WRONLY CREAT EXCL}]}]} {
    if {[incr tries] > 300} {
        error "timing_classes: $lock is still there after 5 minutes; remove it if no session is writing"
    }
    after 1000
}
set kept {}
if {[file exists $output]} {
    set channel [open $output]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne $comment} {
        file delete $lock
        error "timing_classes: $output holds rows of other inputs ([lindex $lines 0])"
    }
    foreach line [lrange $lines 2 end] {
        if {[lrange [split $line \t] 0 2] ne [list $reading $process $mode]} {
            lappend kept $line
        }
    }
}
set keyed {}
foreach row [concat $kept $rows] {
    lassign [split $row \t] row_reading row_corner row_mode row_class row_check
    set key [format %d%d%d%d%d [lsearch {flat hier} $row_reading] [lsearch {SS FF} $row_corner] \
                 [lsearch {func shift} $row_mode] \
                 [lsearch {into_slice out_of_slice slice_to_slice top inside_slice} $row_class] \
                 [lsearch {setup hold} $row_check]]
    lappend keyed [list $key $row]
}
set channel [open $output.new w]
puts $channel $comment
puts $channel $heading
foreach entry [lsort -index 0 $keyed] {
    puts $channel [lindex $entry 1]
}
close $channel
file rename -force $output.new $output
file delete $lock
puts "timing_classes: $reading $process $mode written to $output in [expr {[clock seconds] - $started}] s"
