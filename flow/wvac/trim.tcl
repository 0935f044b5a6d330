# THRESHOLD TRIM
# Sign-off read the top after its hold ECO within 0.4 ps of the flow's final report in setup and hold, so
# the slice's margins serve: 3 ps of setup and 2 ps of hold in hand.
set trim_setup_margin 3
set trim_hold_margin 2
