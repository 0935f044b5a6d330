# CLOCK TREE
# RVT buffers, as the flops. The tree's wires are estimated on M5, where they are routed.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set sink_cluster_size 20
set sink_cluster_diameter 50

# The builder's upper levels stand in the register-dense north half, and its sink clusters left
# registers of the south channel up to 92 um apart in one leaf, hung on a 100 um branch (leaf
# arrivals to 430 ps and clock slew to 86 ps at SS on the placement estimate, against a mean of 367 ps).
# Leaves wider than the cluster diameter are split, and leaves beyond this reach from their branch
# driver get a driver clone halfway (worst leaf 402 ps, slew 52 ps). At a reach of 60 um, the input
# registers at both ends of the spine edge still hung on branches of 12 leaves over 45 to 60 um and
# stood up to 33 ps after the mean at SS, so their hold at FF needed four buffers; at 40 um they
# stand at most 24 ps after it.
set clock_branch_reach 40

# Clock gates are split into clones of ICGx4 that each drive at most 32 registers. Of the sizes
# tried on the placed slice (16 on ICGx2, 24 and 32 on ICGx4), this one gave the narrowest spread
# of register arrivals at SS: 94% within 320 to 360 ps.
set clock_gate_cell ICGx4_ASAP7_75t_R
set gate_cluster_size 32

# The bank macros' clock pins are kept off the tree builder and get a BUFx12 of their own, fed
# from the tree net that clocks them 40 ps ahead of the registers' mean at SS. A BUFx4 driving both
# 25 fF pins gave 197 ps of slew; the BUFx12 and its wire add about 60 ps to the net it hangs on.
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx12_ASAP7_75t_R
set macro_clock_lead 40
set macro_clock_reach 45
set macro_buffer_delay 60

# TIMING REPAIR
# Hold is repaired with 10 ps to spare, because hold inside the slice reads 4 to 6 ps worse in flat
# timing at the top than in the slice alone.
set setup_margin 0
set hold_margin 10
set headroom_endpoints [concat $merge_stages $bank_loop]
set headroom 60
