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

# ROUTING RESOURCES ON M2 AND M3
# The platform takes a quarter of every layer's tracks. By that count M2 had room to spare, yet the
# router's first pass left half its violations on M2 and a quarter on M3, where cells' pins need the
# tracks (run 14). Global routing now keeps half of M2 and a third of M3 for pin access, and sends
# more of the wiring up to M4 to M7.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
