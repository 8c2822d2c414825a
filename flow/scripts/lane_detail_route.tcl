# Lane detailed route with a bound on the router's rounds
#
# The lane's detailed route does not converge in the time of a session: at a global-route derate of
# 0.10 its rounds took about 28 minutes each on eight threads, with 87,621 markers after the first,
# 61,204 after the second, 62,077 after the third and 55,682 at 60% of the fourth. The route stops
# after DRT_END_ITER rounds, so that the lane still reaches fill, extraction, GDS, views and sign-off,
# whose drc and lvs checks then show the markers left. Remove the bound once the lane routes.

rename detailed_route drt_detailed_route
proc detailed_route {args} {
    if {$::env(DRT_END_ITER) > 0} {
        lappend args -droute_end_iter $::env(DRT_END_ITER)
    }
    drt_detailed_route {*}$args
}
source $::env(FLOW_SCRIPTS)/detail_route.tcl
