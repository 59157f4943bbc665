# HOLD MARGIN AFTER GLOBAL ROUTING
# The repair after global routing times both corners in one session and, with the tree's 15 ps
# margin, went on adding buffers (2,526 in 27 minutes) while the hold misses below zero stayed at
# -42.9 ps in all. Up to 5 ps is enough here: sign-off keeps 8 ps of hold uncertainty, and the ECO
# after routing mends what is left at each corner on its own.
set ::env(HOLD_SLACK_MARGIN) 5
