# SCAN FLOP SWAP
# Every plain flop becomes the scan flop of the same drive and threshold, under the same name. SE goes to
# scan_en now, SI is stitched once the flops have a location. odb cannot swap masters with different
# pins, so each flop is rebuilt.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDFH|ICG)x} $name] || [[$inst getMaster] isBlock]} continue
    # The chain heads at the top are pipeline stages in front of the slices and stay plain.
    if {[regexp {(^|\.)scan_head_q} [$inst getName]]} continue
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name]} {
        lappend plain $inst
    } elseif {[regexp {^(DFF|DH|DL|SDF)} $name]} {
        error "scan_swap: [$inst getName] is a $name, which has no scan twin"
    }
}

foreach inst $plain {
    regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: SDFHx${drive}_ASAP7_75t_$vt is not loaded"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan_swap: [llength $plain] flops now scan flops"
