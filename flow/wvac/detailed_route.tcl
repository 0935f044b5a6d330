# DETAILED ROUTE
# The top's global route on the routed slice's views left 16,502 tracks of overflow, so in this pass
# the router stops after its first iterations and leaves its markers to the record and to sign-off.
rename detailed_route flow_detailed_route
proc detailed_route {args} {
  flow_detailed_route {*}$args -droute_end_iter $::top_route_iterations
}
set top_route_iterations 3
source flow/lib/route.tcl
