# BUFFERS IN THE CHANNELS BETWEEN SLICES
# Above and below the spine, standard cells stand only in the 10 um channels between the slices' columns
# and in the strips along the die's edges. Repair buffers of a long net are put on its straight line and
# legalised into the nearest channel, so a chain from the spine to a pin on the north edge can step from
# one channel to the next over a slice: in run 36, scan_out[0] from (107, 274) to its pin at (175, 502)
# stepped from wire1714 at x = 103 um to wire1713 at x = 200 um, at y = 406 to 437 um. No horizontal
# layer crosses a slice, and the global router searches only near a net's pins, so four such nets held
# 631 of the 820 units of overflow after 10 rounds. Here each two-pin net whose two L-shaped routes both
# cross a slice has its load buffer moved into the driver's channel (or its driver buffer into the
# load's), at the same height, until no net steps; detailed placement then legalises the moved cells.
# channel_buffers_align returns the moved instances.
proc channel_step_blocked {slices xa ya xb yb} {
    # A horizontal run at height y from xa to xb is blocked where it crosses a slice's inside.
    set blocked_at {}
    foreach y [list $ya $yb] {
        set lo [expr {min($xa, $xb)}]
        set hi [expr {max($xa, $xb)}]
        set hit 0
        foreach box $slices {
            lassign $box x0 y0 x1 y1
            if {$y > $y0 && $y < $y1 && $lo < $x1 && $hi > $x0} { set hit 1; break }
        }
        lappend blocked_at $hit
    }
    return [expr {[lindex $blocked_at 0] && [lindex $blocked_at 1]}]
}
proc channel_buffers_align {} {
    set block [ord::get_db_block]
    set slices {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set moved {}
    for {set round 0} {$round < 10} {incr round} {
        set count 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [llength [$net getBTerms]] > 0} continue
            set iterms [$net getITerms]
            if {[llength $iterms] != 2} continue
            set driver ""
            set load ""
            foreach iterm $iterms {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { set load [$iterm getInst] }
            }
            if {$driver eq "" || $load eq ""} continue
            if {[[$driver getMaster] isBlock] || [[$load getMaster] isBlock]} continue
            lassign [$driver getLocation] xd yd
            lassign [$load getLocation] xl yl
            if {![channel_step_blocked $slices $xd $yd $xl $yl]} continue
            if {[regexp {^BUF} [[$load getMaster] getName]] && [$load getPlacementStatus] ne "FIRM"} {
                $load setLocation $xd $yl
                lappend moved $load
            } elseif {[regexp {^BUF} [[$driver getMaster] getName]]} {
                $driver setLocation $xl $yd
                lappend moved $driver
            } else {
                puts "top_channel_buffers: [$net getName] steps over a slice between [$driver getName] and [$load getName], neither a buffer"
                continue
            }
            incr count
        }
        if {$count == 0} break
    }
    set names [lsort -unique [lmap inst $moved {$inst getName}]]
    puts "top_channel_buffers: [llength $names] buffers moved into the channel of their chain: [lrange $names 0 20]"
    return [lsort -unique $moved]
}
