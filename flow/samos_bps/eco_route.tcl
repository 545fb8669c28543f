source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Pins of wired nets get no access point from the router, and when a later
# pass rips up such a net beside an ECO cell, the router stops (DRT-1231).
# Two pins did so, in the second pass of two runs alike; their nets are
# routed anew from the start.
foreach {inst_name pin_name} {
  {u_regfile/g_profile\[5\].g_ring\[7\].weight_word\[2\]$_DFF_P_} D
  {u_ring_track/g_radius\[0\].radius\[0\]$_SDFF_PP0_} SI
} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 987 "ECO: no instance $inst_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# detailed routing, as the flow's
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/drt_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 986 "ECO: nets are left unrouted."
}
report_design_area
write_db $::env(RESULTS_DIR)/5_2_route.odb
