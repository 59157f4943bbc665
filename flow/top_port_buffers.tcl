# PORT BUFFERS BESIDE THEIR PINS
# buffer_ports puts one buffer on each port at the start of global placement, and global placement is
# free to pull it towards the logic. The repair steps never buffer a net that reaches a port, so a port
# buffer left far from its pin drives the whole distance alone: in run 32, output526 (BUFx8) stood in
# the spine and drove 267 um of scan_out[7]'s net, 70.7 fF, with 1.24 ns of slew at the pin and 85.5 ps
# of setup short at the slow corner. Here each port buffer more than PORT_BUFFER_REACH from its pin is
# moved to the nearest point of the nearest row to the pin, so that the long wire lies on the internal
# net between the buffer and the logic, which repair after placement (3_4) and setup repair
# (top_resize.tcl) may buffer and size. Runs after global placement, from top_reset_place.tcl;
# detailed placement legalises the moved cells.
set port_buffer_reach 20.0

proc port_buffer_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $rows] == 0} { error "top_port_buffers: the block has no rows" }
    return $rows
}

# The lower left corner of a cell of the given width at the point of a row nearest to (x, y).
proc port_buffer_target {rows width x y} {
    set best ""
    set best_distance ""
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$x1 - $x0 < $width} continue
        set tx [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set ty $y0
        set distance [expr {abs($tx + $width / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $tx $ty]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "top_port_buffers: no row holds a cell $width wide" }
    return $best
}

proc top_port_buffers {block reach_um} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set rows [port_buffer_rows $block]
    set moved 0
    set checked 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set sig [$net getSigType]
        if {$sig in {POWER GROUND CLOCK}} continue
        set iterms [$net getITerms]
        # A port buffer is the one cell on its port's net.
        if {[llength $iterms] != 1} continue
        set inst [[lindex $iterms 0] getInst]
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} continue
        if {[$inst isFixed]} continue
        set box [$bterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        incr checked
        set ibox [$inst getBBox]
        set ix [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
        set iy [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
        set distance [expr {abs($ix - $px) + abs($iy - $py)}]
        if {$distance <= $reach} continue
        lassign [port_buffer_target $rows [$master getWidth] $px $py] tx ty
        $inst setLocation [expr {int($tx)}] [expr {int($ty)}]
        $inst setPlacementStatus PLACED
        incr moved
        puts [format "top_port_buffers: %s (%s) of %s moved from %.1f um to %.1f um of its pin" \
            [$inst getName] [$master getName] [$bterm getName] [expr {double($distance) / $dbu}] \
            [expr {double(abs($tx + [$master getWidth] / 2 - $px) + abs($ty - $py)) / $dbu}]]
    }
    if {$checked == 0} { error "top_port_buffers: no port buffer found; buffer_ports did not run" }
    puts "top_port_buffers: $checked port buffers, $moved moved beside their pins"
    return $moved
}

top_port_buffers [ord::get_db_block] $port_buffer_reach
