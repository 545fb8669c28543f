source $::env(SCRIPTS_DIR)/util.tcl
source $::env(TOP_FLOW_DIR)/eco_wires.tcl

# detailed routing of the nets that the ECO (eco.tcl) changed, around the
# wires of every other net, in rounds (ECO_ROUND)
read_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
set block [ord::get_db_block]
set round $::env(ECO_ROUND)

# nets to route: the ECO's, and those that earlier rounds freed
set reroute [read_names $::env(REPORTS_DIR)/5_2_eco_nets.txt]
set freed {}
for {set earlier 1} {$earlier < $round} {incr earlier} {
  dict for {name _} [read_names $::env(REPORTS_DIR)/5_2_eco_freed_$earlier.txt] {
    dict set freed $name 1
    dict set reroute $name 1
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
# Kept nets that an earlier round's check found in a violation beside a
# routed net stay regular routed nets (eco_check.tcl), so that the router
# holds the routed nets to every rule against them, and may change them.
set unheld {}
for {set earlier 1} {$earlier < $round} {incr earlier} {
  set unheld [dict merge $unheld [read_names $::env(REPORTS_DIR)/5_2_eco_unheld_$earlier.txt]]
}

set kept {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[$net getWire] eq "NULL"} {
    if {[dict exists $reroute $name]} {
      incr unrouted
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 1215 "ECO: $name has no wire and is not in the ECO's net list."
    }
    continue
  }
  if {[dict exists $reroute $name]} {
    utl::error FLW 1216 "ECO: $name is in the ECO's net list but still has its wire."
  }
  if {![dict exists $unheld $name]} {
    lappend kept $net
  }
}
utl::info FLW 1217 "ECO round $round: $unrouted nets to route, [dict size $freed] of them freed by earlier\
  rounds, [llength $kept] wires kept, [dict size $unheld] routed nets left to the router."

# A pass that changed no net has nothing to route.
if {![dict size $reroute]} {
  close [open $::env(RESULTS_DIR)/5_2_eco_held.txt w]
  write_db $::env(RESULTS_DIR)/5_2_eco_routed.odb
  exit
}

# Every kept wire is held as special wiring while the router runs, and its
# own wire is detached. The router sets up every routed signal net in every
# worker of its first passes, which costs a whole routing pass however few
# nets changed, and which stopped release 1.0's partial routings on old
# wire ends (DRT-1231). Special wiring is a fixed obstacle that it never
# rips up. The wire's patches come from a DEF of the database, since the
# decoder cannot read them. A detached wire keeps its id in the written
# database, and eco_release.tcl attaches each one again by it.
set def $::env(OBJECTS_DIR)/5_2_eco_placed.def
write_def $def
set patches {}
set in [open $def]
set net_name ""
while {[gets $in line] >= 0} {
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net_name $name
  } elseif {[regexp {^SPECIALNETS|^END NETS} $line]} {
    set net_name ""
  } elseif {$net_name ne "" && [regexp {(M\d+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
      $line -> layer x y dx1 dy1 dx2 dy2]} {
    dict lappend patches $net_name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
}
close $in
file delete $def

set tech [ord::get_db_tech]
# The kept nets' global routes are taken off while the router runs and put
# back before the database is written, since a later round or pass may free
# such a net, and the router cannot route a net without them.
set guides {}
set held [open $::env(RESULTS_DIR)/5_2_eco_held.txt w]
set boxes 0
foreach net $kept {
  set name [$net getName]
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box [wire_boxes $wire] {
    if {[lindex $box 0] eq "via"} {
      lassign $box kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $box kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
    incr boxes
  }
  if {[dict exists $patches $name]} {
    foreach patch [dict get $patches $name] {
      lassign $patch layer x0 y0 x1 y1
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
      incr boxes
    }
  }
  puts $held [list $name [$wire getId] [wire_signature $wire]]
  odb::dbWire_detach $wire
  dict set guides $name [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]
  }]
  $net clearGuides
  $net setSpecial
}
close $held
utl::info FLW 1218 "ECO: [llength $kept] nets held as special wiring, $boxes shapes,\
  [llength [concat {*}[dict values $patches]]] of them patches."

# Spots where an earlier round's routed top broke a rule beside a kept or
# clock wire (eco_check.tcl, and the router's own violations against clock
# wires below) are blocked on their layer for this round's routing only.
set blocks {}
for {set earlier 1} {$earlier < $round} {incr earlier} {
  set file $::env(REPORTS_DIR)/5_2_eco_blocks_$earlier.txt
  if {![file exists $file]} continue
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign $line layer x0 y0 x1 y1
    lappend blocks [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
  close $in
}
utl::info FLW 1228 "ECO round $round: [llength $blocks] spots blocked."

# Pin access comes from the database (eco.tcl): the router gives none to the
# pins of special nets, and writing its results back then stopped in
# dbITerm::setAccessPoint (a segmentation fault).
# A round that is not the last stops early: violations that stay are
# usually against a kept wire, which the next round frees.
set iterations [expr {$round == 1 ? 10 : 20}]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc_$round.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter $iterations -no_pin_access -verbose 1
set violations [drt::detailed_route_num_drvs]
foreach obstruction $blocks {
  odb::dbObstruction_destroy $obstruction
}
utl::info FLW 1219 "ECO round $round: $violations violations left."

# Kept nets in the remaining violations are freed for the next round. A
# clock net stays as routed, and the spot beside it is blocked for the next
# round instead.
if {$violations > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [[$tech findLayer M2] getPitch]
  set next {}
  set spots {}
  set nets {}
  set in [open $::env(REPORTS_DIR)/5_route_eco_drc_$round.rpt]
  while {[gets $in line] >= 0} {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      set nets [lmap {_ name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
        -> x0 y0 x1 y1 layer]} continue
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [dict exists $reroute $name] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] eq "CLOCK"} {
        lappend spots [list $layer {*}[lmap value [list $x0 $y0] { expr {round($value * $dbu) - $margin} }] \
          {*}[lmap value [list $x1 $y1] { expr {round($value * $dbu) + $margin} }]]
      } else {
        dict set next $name 1
      }
    }
  }
  close $in
  set out [open $::env(REPORTS_DIR)/5_2_eco_freed_$round.txt w]
  foreach name [dict keys $next] {
    puts $out $name
  }
  close $out
  set out [open $::env(REPORTS_DIR)/5_2_eco_blocks_$round.txt w]
  foreach spot [lsort -unique $spots] {
    puts $out $spot
  }
  close $out
  utl::info FLW 1220 "ECO round $round: [dict size $next] kept nets in the violations are freed and\
    [llength [lsort -unique $spots]] spots beside clock wires blocked for the next round: [dict keys $next]"
  utl::error FLW 1222 "ECO round $round: $violations routing violations remain."
}
dict for {name entries} $guides {
  set net [$block findNet $name]
  foreach entry $entries {
    lassign $entry layer via x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}
write_db $::env(RESULTS_DIR)/5_2_eco_routed.odb
