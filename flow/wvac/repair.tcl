# POST-ROUTE REPAIR
# The first final layout missed setup by 111 ps and slew on 149 pins after the global route's
# repair, so the routed top is repaired once more on its extracted parasitics, as the slice is. Its
# clock leaves are left whole, because the port registers' tree points are balanced by hand.
set repair_setup_margin 5
set repair_slew_margin 20
set repair_split_leaves 0
