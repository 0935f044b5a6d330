# POST-ROUTE REPAIR
# The sign-off of the second round's layout missed setup by 0.4 ps on an input path and slew by
# 1.5 ps on three pins at FF, after repair at a setup margin of 0 and a slew margin of 10%. The
# incremental route and sign-off's own extraction move both by a few ps, so the repair keeps 5 ps
# of setup and 20% of slew in hand.
set repair_setup_margin 5
set repair_slew_margin 20
set repair_split_leaves 1
