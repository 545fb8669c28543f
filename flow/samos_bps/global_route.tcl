source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(TOP_FLOW_DIR)/eco_common.tcl

# repair on global-route parasitics
# The flow's own repair (SKIP_INCREMENTAL_REPAIR) is replaced by the same
# steps with a wider legalization: repair_design buffers a long net where its
# route runs, which can be over the middle of a tile, more than the detailed
# placer's default 27 um from any row.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement -max_displacement {80 80}
global_route -end_incremental

# setup on the global-route estimate
estimate_parasitics -global_routing
repair_timing_helper -setup

# Hold on the placement estimate inside one incremental route. On the
# global-route estimate every hold buffer is routed globally and its
# parasitics estimated as soon as it is placed, about 5 s for each endpoint
# visit, 143 minutes over the top's 1,542 endpoints. With the placement source
# set inside the incremental route, only the nets that the repair makes are
# estimated from placement; every net routed before keeps its global-route
# parasitics. set_parasitics_src is an internal command of OpenROAD's
# estimator.
est::set_parasitics_src placement
global_route -start_incremental
repair_timing_helper -hold
detailed_placement -max_displacement {80 80}
global_route -end_incremental

# what is left of hold on the global-route estimate of the new nets
estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
detailed_placement -max_displacement {80 80}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# threshold swaps on the rerouted estimate
# The legalization and incremental route after the repair took the register
# file's read paths from +0.25 to -19.0 ps. A threshold swap keeps every
# footprint and route, so it needs no legalization after it.
repair_timing -setup -setup_margin 0 -sequence "vt_swap" -verbose
estimate_parasitics -global_routing

# the radius tracker's paths
utl::info FLW 989 [format "Global route: u_ring_track setup slack %.1f ps into its registers, %.1f ps out." \
  [group_slack u_ring_track/* to] [group_slack u_ring_track/* from]]

report_placed $::env(REPORTS_DIR)/5_1_grt_timing.rpt
