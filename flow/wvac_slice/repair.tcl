# POST-ROUTE REPAIR
# The sign-off of the second round's layout missed setup by 0.4 ps on an input path and slew by
# 1.5 ps on three pins at FF, after repair at a setup margin of 0 and a slew margin of 10%. The
# incremental route and sign-off's own extraction move both by a few ps, so the repair keeps 5 ps
# of setup and 20% of slew in hand.
set repair_setup_margin 5
set repair_slew_margin 20
set repair_split_leaves 1

# The changed nets' placement estimate is scaled to their routed wires. The first round of the
# rebuild at commit 490e6d1 gave its changed nets 60 to 71% of their routed and extracted RC, and its
# worst net (net13131, 43 loads) 63% of its resistance and 87% of its capacitance, so resistance is
# scaled by 1.5 and capacitance by 1.15 (an RC of 1.73 times the estimate, against 1.4 to 1.67).
set repair_wire_scale {1.5 1.15}
