source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# detailed routing of what the ECO (eco.tcl) changed, as the flow's
read_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The router gives access points only to the pins of nets without wires, and
# stops (DRT-1231) when a later pass rips up a wired net whose pin has none.
# So the nets of every cell within 0.3 um of a standard cell on an unwired
# net of two pins or more (the cells that eco.tcl added, moved or resized)
# are routed anew.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.3 * $dbu)}]
set bin [expr {10 * $dbu}]
set near {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE"} continue
    set box [[$iterm getInst] getBBox]
    set x0 [expr {([$box xMin] - $reach) / $bin}]
    set x1 [expr {([$box xMax] + $reach) / $bin}]
    set y0 [expr {([$box yMin] - $reach) / $bin}]
    set y1 [expr {([$box yMax] + $reach) / $bin}]
    for {set bx $x0} {$bx <= $x1} {incr bx} {
      for {set by $y0} {$by <= $y1} {incr by} {
        dict lappend near $bx,$by [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
  }
}
set destroyed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
  if {![dict exists $near $key]} continue
  set close 0
  foreach area [dict get $near $key] {
    lassign $area ax0 ay0 ax1 ay1
    if {[$box xMax] >= $ax0 && [$box xMin] <= $ax1 && [$box yMax] >= $ay0 && [$box yMin] <= $ay1} {
      set close 1
      break
    }
  }
  if {!$close} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 998 "ECO: wires of $destroyed nets beside the changed cells removed."

# A later pass can still rip up a wired net further away whose pin has no
# access point (DRT-1231): the scan enable of a register-file flop in
# top-landing-1, and a new pin in each of three attempts of top-landing-2
# that rerouted the nets of the pins named before. With ECO_REROUTE_SIGNALS
# set, as rules.mk does, every signal net is routed anew on its global route.
# Clock nets keep their wires.
if {[env_var_exists_and_non_empty ECO_REROUTE_SIGNALS]} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  utl::info FLW 988 "ECO: wires of all $rerouted signal nets removed."
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/drt_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 994 "ECO: nets are left unrouted."
}
report_design_area
write_db $::env(RESULTS_DIR)/5_2_route.odb
