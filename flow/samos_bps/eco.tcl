source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(TOP_FLOW_DIR)/clock_tree.tcl
source $::env(TOP_FLOW_DIR)/eco_common.tcl

# The last violations of the routed top, repaired on its extracted layout.
read_db $::env(RESULTS_DIR)/5_2_route_base.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# parasitics extracted from the same database in a session of its own
# (eco_extract.tcl)
read_spef $::env(RESULTS_DIR)/5_2_eco.spef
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
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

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

# setup, then hold
# Without global routes of the wired nets, the resizer can't weigh a
# buffer's removal or a new buffer tree (RSZ-0074 with the global router's
# grid, a crash without it), so setup takes only threshold swaps and sizing.
repair_timing -setup -setup_margin 5 -sequence "vt_swap,sizeup"
repair_timing -hold -hold_margin 8 -setup_margin 0

report_placed $::env(REPORTS_DIR)/5_2_eco_repaired.rpt

legalize
check_placement -verbose
lassign [destroy_changed_wires] changed destroyed
utl::info FLW 992 "ECO: $changed cells new, moved or resized; wires of $destroyed nets removed."
global_connect
report_placed $::env(REPORTS_DIR)/5_2_eco_placed.rpt

# global routes of the new and changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
