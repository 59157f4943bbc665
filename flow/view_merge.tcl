# TIMING VIEW MERGE
# view_merge SETUP HOLD SLEW OUT: the Liberty view OUT is the model SETUP (written at the inputs'
# largest slew) with every hold_* timing group taken from the model HOLD (written at ideal input slews,
# the earliest arrival), and max_transition SLEW on every signal input pin. The two models come from
# one session and differ only in input slew, so their groups must match one for one; anything else
# stops the merge.

# Reads a model into a list of {kind text key} entries: kind is "line" or "timing"; key names a timing
# group by pin, related pin, type and occurrence.
proc view_merge_read {path} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set entries {}
    set pin ""
    set seen [dict create]
    set count [llength $lines]
    for {set index 0} {$index < $count} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin $name
        }
        if {![regexp {^\s*timing\(\)\s*\{} $line]} {
            lappend entries [list line $line ""]
            continue
        }
        if {$pin eq ""} {
            error "view_merge: $path line [expr {$index + 1}]: timing group outside a pin"
        }
        set depth 0
        set block {}
        for {} {$index < $count} {incr index} {
            set inner [lindex $lines $index]
            lappend block $inner
            incr depth [expr {[regexp -all {\{} $inner] - [regexp -all {\}} $inner]}]
            if {$depth == 0} break
        }
        if {$depth != 0} {
            error "view_merge: $path: unclosed timing group on pin $pin"
        }
        set text [join $block "\n"]
        if {![regexp {timing_type\s*:\s*([a-z_]+)\s*;} $text -> type]} {
            error "view_merge: $path: timing group without a type on pin $pin"
        }
        set related ""
        regexp {related_pin\s*:\s*"([^"]+)"} $text -> related
        set base "$pin|$related|$type"
        dict incr seen $base
        lappend entries [list timing $text "$base|[dict get $seen $base]"]
    }
    return $entries
}

proc view_merge {setup_path hold_path slew out_path} {
    if {![string is double -strict $slew] || $slew <= 0} {
        error "view_merge: input slew '$slew' is not a positive number"
    }
    set setup [view_merge_read $setup_path]
    set hold [view_merge_read $hold_path]

    set hold_groups [dict create]
    set setup_keys {}
    set hold_keys {}
    foreach entry $hold {
        lassign $entry kind text key
        if {$kind eq "timing"} {
            lappend hold_keys $key
            if {[string match *|hold_* $key]} { dict set hold_groups $key $text }
        }
    }
    foreach entry $setup {
        lassign $entry kind text key
        if {$kind eq "timing"} { lappend setup_keys $key }
    }
    if {$setup_keys ne $hold_keys} {
        error "view_merge: $setup_path and $hold_path do not have the same timing groups"
    }
    if {[dict size $hold_groups] == 0} {
        error "view_merge: $hold_path has no hold groups"
    }

    set merged {}
    set replaced 0
    set limited 0
    set in_pin 0
    foreach entry $setup {
        lassign $entry kind text key
        if {$kind eq "timing"} {
            if {[dict exists $hold_groups $key]} {
                lappend merged [dict get $hold_groups $key]
                incr replaced
            } else {
                lappend merged $text
            }
            continue
        }
        lappend merged $text
        if {[regexp {^\s*(pin|bus)\(} $text -> group]} {
            set in_pin [expr {$group eq "pin"}]
            set pin_name ""
            regexp {pin\("([^"]+)"\)} $text -> pin_name
        }
        if {$in_pin && [regexp {^(\s*)direction\s*:\s*input\s*;} $text -> indent] && $pin_name ni {VDD VSS}} {
            lappend merged "${indent}max_transition : [format %.5f $slew];"
            incr limited
        }
    }
    if {$replaced != [dict size $hold_groups]} {
        error "view_merge: $replaced of [dict size $hold_groups] hold groups placed"
    }
    set channel [open $out_path w]
    puts -nonewline $channel [join $merged "\n"]
    close $channel
    puts "view_merge: $out_path: $replaced hold groups from [file tail $hold_path], max_transition $slew on $limited input pins"
}
