# HOLD MARGIN AFTER GLOBAL ROUTING
# The repair after global routing times both corners in one session and, with the tree's 15 ps
# margin, went on adding buffers (2,526 in 27 minutes) while the hold misses below zero stayed at
# -42.9 ps in all. Up to 5 ps is enough here: sign-off keeps 8 ps of hold uncertainty, and the ECO
# after routing mends what is left at each corner on its own.
set ::env(HOLD_SLACK_MARGIN) 5

# SETUP MARGIN AFTER GLOBAL ROUTING
# The hold buffers that follow the setup repair cost the link unit's gather 40 ps (out_word[22] from
# -22.5 to -61.9 ps, run 31's first try), so setup is repaired to 20 ps first.
set ::env(SETUP_SLACK_MARGIN) 20

# ROUTING RESOURCES
# The platform takes a quarter of every layer's tracks. By that count M2 had room to spare, yet the
# router's first pass left half its violations on M2 and a quarter on M3, where cells' pins need the
# tracks (run 14), so global routing keeps a share of M2 and a third of M3 for pin access. With half
# of M2 and a quarter of M4 to M7 kept, global routing of run 36's tree overflowed horizontally in the
# spine at x = 140 to 180 um (3,262 after 10 rounds, not falling): about 1,700 nets cross that cut,
# against some 2,100 horizontal tracks in the spine's height. Keeping 45% of M2 and 15% of M4 to M7,
# the spine still held about 200 after 10 and 15 rounds; keeping 40% of M2, about 35 after 5 and 10.
# So 40% of M2 and 10% of M4 to M7, whose pins are few, are kept.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.10

# Repair buffers that step from one channel to another over a slice go back into one channel.
source [file join [file dirname [info script]] top_channel_buffers.tcl]
if {[llength [channel_buffers_align]] > 0} {
    detailed_placement
    check_placement -verbose
}
