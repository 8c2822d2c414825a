# Lane detailed route, with an optional bound on the router's rounds
#
# The route ends with its round DRT_END_ITER, counted from 0 (the router's -droute_end_iter), when that
# is above 0, and runs to the router's own limit at 0. The bound served while the lane did not route
# (before the context window's restructure), so that the lane still reached fill, extraction, GDS,
# views and sign-off, whose drc and lvs checks then showed the markers left. Otherwise this stage is
# the common detailed route (detail_route.tcl).

source $::env(FLOW_SCRIPTS)/open.tcl
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
if {![grt::have_routes]} {
    error "detail_route: the database carries no global route"
}
file mkdir $::env(LEVEL_DIR)/reports
set bound {}
if {$::env(DRT_END_ITER) > 0} {
    set bound [list -droute_end_iter $::env(DRT_END_ITER)]
}

# Route
detailed_route -verbose 1 {*}$bound \
    -output_drc $::env(LEVEL_DIR)/reports/$::env(STAGE)_drc.rpt -drc_report_iter_step 10

# Repair antennas left by the router
set round 0
while {[check_antennas] && $round < $::env(DRT_ANTENNA_ROUNDS)} {
    repair_antennas
    detailed_route -verbose 1 {*}$bound \
        -output_drc $::env(LEVEL_DIR)/reports/$::env(STAGE)_drc.rpt
    incr round
}
check_antennas

global_connect
write_db $::env(OUTPUT_DB)
