# ----------------------------------------------------------------------------
# droute.tcl  Detailed routing, its violation count and the ECO
# ----------------------------------------------------------------------------

source flow/two_corners.tcl
read_db $::env(FLOW_DIR)/5_1_groute.odb

if {![grt::have_routes]} {
    error "droute: 5_1_groute.odb holds no global routes"
}

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ============================================================================
# Detailed route
# ============================================================================

set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# DROUTE_END_ITERATION stops the router early, for a quick look at a
# layout that still has violations.
set drc_report $reports/5_2_route_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]
if {[info exists ::env(DROUTE_END_ITERATION)] && $::env(DROUTE_END_ITERATION) ne ""} {
    lappend route_args -droute_end_iter $::env(DROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# ============================================================================
# Checks
# ============================================================================

# The router's own count, as in its log. The marker file lists fewer.
set violations [detailed_route_num_drvs]
puts "droute: $violations routing violations"

check_antennas -report_file $reports/5_2_route_antennas.rpt

write_db $::env(FLOW_DIR)/5_2_route.odb

if {![design_is_routed]} {
    error "droute: some nets are not routed"
}
report_design_area

# ============================================================================
# ECO
# ============================================================================

# The timing ECO runs in this session, because the router reroutes only the
# changed nets while it still holds the routed design. A fresh session from
# 5_2_route.odb routed every net again over the old wires.
source flow/eco.tcl
