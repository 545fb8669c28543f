source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(TOP_FLOW_DIR)/clock_tree.tcl
source $::env(TOP_FLOW_DIR)/eco_common.tcl
source $::env(TOP_FLOW_DIR)/eco_place.tcl
source $::env(TOP_FLOW_DIR)/eco_wires.tcl

# The last violations of the routed top, repaired on its extracted layout.
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# parasitics extracted from the same database in a session of its own
# (eco_extract.tcl), read for each corner: read once, they leave the fast
# corner on estimates, which read a landing register's hold 6.7 ps better
# than its extraction in top-landing-4
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
report_placed $::env(REPORTS_DIR)/5_2_eco_before.rpt

# The global router follows every edit from here on. Without it, the
# resizer's first threshold swap on this database stopped in the router's
# database callback (a segmentation fault in addDirtyNet, top-landing-2).
# The flow's layers: clocks on M6 and M7, signals from M2 to M7, with the
# flow's 25% adjustment.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set instances_before [instance_state]
set nets_before [net_state]
set row_limits [row_limits]
set row_spans [row_spans]
set resized {}
set refused_resizes {}
set_dont_use $::env(DONT_USE_CELLS)

# The global router removes the wires of every net of a cell that changes,
# a threshold swap and a register's clock pin included, as the resizer
# tries its moves. So every wire is detached during the repair and attached
# again once the global routes are updated, except those to be routed anew.
set parked {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_detach $wire
    dict set parked [$net getName] $wire
  }
}

# Nets that the edits add or change keep no extracted parasitics and are
# timed by their pins' load alone. They are short, but each step here keeps
# a margin for them.

proc centroid {pins axis} {
  set sum 0
  foreach pin $pins { incr sum [lindex [pin_point $pin] $axis] }
  return [expr {$sum / [llength $pins]}]
}

# slew
# repair_design stops on this database (a double free, with parasitics read
# from SPEF). Upsizing the driver of a pin over the limit left the misses at
# the next pins along the same nets: the wire, not the driver, sets their
# slew. So a net with a pin over the limit, less a margin, is split: with
# four sinks or more, the half farther from the driver gets a buffer at its
# centre; with fewer, each slow sink gets a repeater every 60 um. Done before
# the timing repair, so that it times the new buffers.
proc slow_pins {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    if {[llength [get_pins -quiet $pin]]} {
      lappend pins $pin
    }
  }
  set_max_transition 320 [current_design]
  return $pins
}

proc buffer_far_half {net master} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    utl::warn FLW 999 "ECO: [$net getName] has no driving cell or drives a port; left as it is."
    return 0
  }
  lassign [pin_point $driver] x0 y0
  set keyed [lmap pin $sinks {
    lassign [pin_point $pin] x y
    list [expr {abs($x - $x0) + abs($y - $y0)}] $pin
  }]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  if {[llength $sinks] < 4} {
    set added 0
    foreach pin $sorted {
      incr added [repeat_to $pin [um 60] $master]
    }
    return $added
  }
  set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set index [incr ::eco_slew_buffers]
  set name eco_slew_$index
  set block [ord::get_db_block]
  set out [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setSourceType TIMING
  $buffer setLocation [centroid $far 0] [centroid $far 1]
  $buffer setPlacementStatus PLACED
  foreach pin $far {
    $pin disconnect
    $pin connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  return 1
}

foreach pass {1 2} {
  set nets {}
  foreach name [slow_pins 300] {
    dict set nets [[sta::sta_to_db_pin [get_pins $name]] getNet] 1
  }
  set added 0
  foreach net [dict keys $nets] {
    incr added [buffer_far_half $net BUFx6f_ASAP7_75t_L]
  }
  utl::info FLW 996 "ECO: [dict size $nets] nets with pins over 300 ps of slew take $added buffers."
}

# setup
# Threshold swaps keep the footprint and the pins, so they come first. Sizing
# follows only for what they leave, and each resize that its row cannot hold
# in place is taken back and the cell kept out of the next pass. The resizer
# neither buffers nor swaps pins here, because it times a net whose pins it
# changed without any wire: on the release-1.0 database four pin swaps took
# the tracker's loop from -5.9 to +5.0 ps in its estimate and to -4.3 ps
# once routed and extracted. A threshold swap keeps its nets' extracted
# parasitics, and its estimate held to 0.1 ps there.
set setup_margin 5
set no_net_edits {-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal}
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap {*}$no_net_edits
foreach pass {1 2 3} {
  if {[worst_slack -max] >= $setup_margin} break
  set masters [instance_masters]
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap,sizeup {*}$no_net_edits
  if {![fit_resized $masters]} break
}
if {[worst_slack -max] < $setup_margin} {
  utl::warn FLW 1227 [format "ECO: setup repair ends at %.1f ps, short of its %d ps margin." \
    [worst_slack -max] $setup_margin]
}

# hold
# Hold is closed before detailed routing, so this normally adds nothing.
set masters [instance_masters]
repair_timing -hold -hold_margin 8 -setup_margin 0 -skip_pin_swap
fit_resized $masters
foreach name $refused_resizes {
  [$block findInst $name] setDoNotTouch false
}
report_placed $::env(REPORTS_DIR)/5_2_eco_repaired.rpt

# added cells into free sites
# Clock wires stay as routed, so an added cell whose pins lie under one may
# have no access that misses it: the sites under M2 clock wires are kept
# free of added cells.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $instances_before [$inst getName]]} {
    lappend added $inst
  }
}
set clock_boxes {}
dict for {name wire} $parked {
  if {[[$block findNet $name] getSigType] ne "CLOCK"} continue
  foreach box [wire_boxes $wire] {
    if {[lindex $box 0] eq "rect" && [[lindex $box 1] getName] eq "M2"} {
      lappend clock_boxes [lrange $box 2 5]
    }
  }
}
legalize_added $added $clock_boxes
check_placement -verbose
set moved [moved_instances]
utl::info FLW 1205 "ECO: [llength $moved] instances moved."
foreach line $moved {
  puts "  moved $line"
}
if {[llength $moved]} {
  utl::error FLW 1206 "ECO: legalization moved instances that were routed."
}

# edits as made
set swapped {}
dict for {name state} $instances_before {
  set master [[[$block findInst $name] getMaster] getName]
  if {$master ne [lindex $state 0] && ![dict exists $resized $name]} {
    lappend swapped "$name [lindex $state 0] $master"
  }
}
utl::info FLW 1207 "ECO: [llength $swapped] threshold swaps."
foreach line $swapped {
  puts "  swapped $line"
}
set pin_swaps {}
dict for {name state} $instances_before {
  set inst [$block findInst $name]
  if {[dict exists $resized $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $nets_before [$net getName]]
        && [lsearch -exact [dict get $nets_before [$net getName]] $name/[[$iterm getMTerm] getName]] < 0} {
      lappend pin_swaps $name
      break
    }
  }
}
utl::info FLW 1214 "ECO: [llength $pin_swaps] cells with swapped input pins."
foreach name $pin_swaps {
  puts "  pins swapped $name"
}
utl::info FLW 1208 "ECO: [dict size $resized] resized, [llength $refused_resizes] resizes refused."
dict for {name change} $resized {
  lassign $change old new x y
  puts [format "  resized %s %s %s at %.3f %.3f" $name $old $new [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]]
}
utl::info FLW 1209 "ECO: [llength $added] cells added."
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "  added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# nets to route again
# Every signal net of an added or resized cell and of a cell that abuts one,
# and every net whose pins changed. Clock nets keep their wires: no clocked
# cell is resized, and an abutting register's clock pin is listed below and
# left as routed.
set row_spans [row_spans]
set changed [concat [lmap inst $added { $inst getName }] [dict keys $resized]]
set neighbours [abutting $changed]
set reroute {}
set clock_pins {}
foreach name [concat $changed $neighbours] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_pins "$name/[[$iterm getMTerm] getName] [$net getName]"
      continue
    }
    dict set reroute [$net getName] 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    if {[$net getSigType] eq "CLOCK"} {
      utl::error FLW 1210 "ECO: the pins of clock net $name changed."
    }
    dict set reroute $name 1
  }
}
utl::info FLW 1211 "ECO: [llength $neighbours] cells abut an added or resized one;\
  [llength $clock_pins] of their pins are on clock nets, which keep their wires."
foreach line $clock_pins {
  puts "  clock pin $line"
}

# global routes of the new and changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set destroyed 0
dict for {name wire} $parked {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1212 "ECO: net $name was removed."
  }
  odb::dbWire_attach $wire $net
  if {[dict exists $reroute $name]} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_connect
utl::info FLW 1213 "ECO: [dict size $reroute] nets to route again ($destroyed had wires),\
  [expr {[dict size $parked] - $destroyed}] wires kept."
set out [open $::env(REPORTS_DIR)/5_2_eco_nets.txt w]
foreach name [lsort [dict keys $reroute]] {
  puts $out $name
}
close $out
report_placed $::env(REPORTS_DIR)/5_2_eco_placed.rpt

# Access points of every pin as placed now, for the routing rounds, which
# read them from the database. This is where the added and resized cells
# and their neighbours get theirs.
pin_access
write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
