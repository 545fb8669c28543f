source $::env(PROJECT_ROOT)/flow/common/report.tcl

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

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement -max_displacement {80 80}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

report_placed $::env(REPORTS_DIR)/5_1_grt_timing.rpt
