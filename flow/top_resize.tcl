# SETUP REPAIR AFTER PLACEMENT
# The north ports reach the spine and the far slices over wires of 300 um and more, which placement
# repair buffers for slew alone. Timing repair runs here as well, ahead of the tree, so that those
# wires are repeated for delay before placement is judged.
#
# The repair sees sign-off's func mode, with test_mode and scan_en held at 0. Left free, scan_en
# brought 3,900 failing endpoints (-328 ps at u_slice_0/scan_en) that no sign-off mode times, since
# both hold it. The tree from scan_enable_tree.tcl serves shift, and the pins are free again after.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# A 20 ps margin: the link unit's gather into out_word lost 60 ps from placement to the end of global
# routing, on detours in the spine and the hold buffers after it (run 31's first try).
repair_timing -setup -setup_margin 20 -skip_last_gasp -repair_tns 50 -verbose
unset_case_analysis [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] connect_supply.tcl]
