# CLOCK TREE
# RVT buffers, as the flops. The tree's wires are estimated on M5, where they are routed.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set sink_cluster_size 20
set sink_cluster_diameter 50

# The slices' clock pins are kept off the tree builder and get a feed of their own.
set macro_clock_pins {clk}
set feed_buffer BUFx12_ASAP7_75t_R
set delay_buffer BUFx4_ASAP7_75t_R

# TIMING REPAIR
# Hold is repaired with 10 ps to spare, for the difference between the slice's views and its
# flat timing at the top.
set setup_margin 0
set hold_margin 10
set headroom_endpoints {}
set headroom 0

# Buffers on long spine nets can land on a slice and need to move up to half its height, as at
# placement.
set detailed_placement_args {-max_displacement {120 120}}

# The slices take 64% of the core, so repair may fill the top's own area up to this share of it.
set max_utilization 85
