# ROUTING LAYERS
# The top routes signals up to M7 and leaves M8 and M9 to the supply.
set signal_layers M2-M7
set clock_layers M4-M7
# The spine's last overflows at 0.25 were single tracks on M2, M4 and M6 beside the core grid's M5
# strap columns, with the layers a quarter used, so the derating is 0.2.
set layer_adjustment 0.20

# The router gives up on overflow after these rounds and reports what is left, because each round
# over the spine takes about a minute.
set congestion_iterations 10

# REPAIR LIMIT
# Hold repair at the top's global route stalled at -125.5 ps on the fragment inputs, whose setup is
# at zero, and ran 47 minutes without progress, so here it stops after 500 iterations. It may add
# as many buffers as at the clock tree (see cts.tcl).
rename repair_timing flow_repair_timing
proc repair_timing {args} {
  if {"-hold" in $args} {
    lappend args -max_iterations 500 -max_buffer_percent $::hold_buffer_percent
  }
  flow_repair_timing {*}$args
}

# ROUTE LIMIT
# On the routed slice's views the first global route was still removing overflow after 18 rounds of
# one to two minutes each, so here it stops after 12 and leaves what is left to the detailed router.
rename global_route flow_global_route
proc global_route {args} {
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    lappend args -congestion_iterations 12 -allow_congestion
  }
  flow_global_route {*}$args
}
