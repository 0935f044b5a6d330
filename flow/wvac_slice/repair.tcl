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

# CLOCK SLEW
# Clock pins are held to 60 ps of slew at TT. The slice's own extraction gave the worst clock pin
# 73.7 ps at SS where sign-off read 65.9 at TT, so clock pins are repaired above 64 ps at SS, for
# about 57 ps at TT in sign-off. The late leaf's buffer received 100 ps at SS from its 100 um branch,
# and no other leaf buffer over 85 ps, so a leaf buffer over 85 ps marks a long branch as the cause.
set repair_clock_slew 64
set repair_clock_slew_input 85
set repair_clock_repeater BUFx12_ASAP7_75t_R

# USEFUL SKEW
# A BUFx4 adds about 20 to 30 ps at SS to a leaf of 10 to 20 registers, so a leaf gets one only where
# its registers launch with at least 100 ps to spare. The scan ports and rst_n, which reaches the
# resets through the scan-mode bypass of the slice's reset register, are not traced for port
# registers.
set repair_skew_buffer BUFx4_ASAP7_75t_R
set repair_skew_launch 100
set repair_skew_free_ports {scan_* rst_n}

# HOLD LEFT OVER
# An HB1 adds about 12 ps at FF and 23 ps at SS.
set repair_hold_cell HB1xp67_ASAP7_75t_R
set repair_hold_cell_setup 30

# THRESHOLD TRIM
# Sign-off's own extraction read the final slice 0.9 ps worse in setup and 0.6 ps better in hold than
# the flow's, so the trim keeps 3 ps of setup and 2 ps of hold in hand.
set trim_setup_margin 3
set trim_hold_margin 2
