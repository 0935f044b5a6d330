# DETAILED ROUTE
# A run over the whole top that does not converge must still end within a working session, so the
# router stops after 20 iterations and leaves any markers to the record and to sign-off.
rename detailed_route flow_detailed_route
proc detailed_route {args} {
  flow_detailed_route {*}$args -droute_end_iter $::top_route_iterations
}
set top_route_iterations 20
source flow/lib/route.tcl
