source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(TOP_FLOW_DIR)/clock_tree.tcl
source $::env(TOP_FLOW_DIR)/eco_common.tcl
source $::env(TOP_FLOW_DIR)/plan.tcl
source $::env(TOP_FLOW_DIR)/scan_order.tcl

# A round of timing and slew repair on the extracted layout of the routed
# top, after the ECO (eco.tcl) and the wider straps (eco_grid.tcl).
# The ECO timed its edits on the placement estimate, which read the decision
# paths of the radius tracker 17 ps better than extraction and the fast
# corner's hold 30 ps worse. On the first extracted layout of the ECO the
# flow's report and the sign-off run agreed on setup (-7.2 ps at SS, on the
# ring constants and the radii) and read hold 2 ps apart (-16.0 and -14.3 ps
# at FF, on the scan inputs of the ring constants that the ECO clocks later).
read_db $::env(RESULTS_DIR)/5_2_route_grid.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(PROJECT_ROOT)/constraints/samos_bps_func_scan.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# parasitics extracted from the same database in a session of its own
# (closure_extract.tcl)
read_spef $::env(RESULTS_DIR)/5_2_closure.spef
report_placed $::env(REPORTS_DIR)/5_2_closure_before.rpt

set instances_before [instance_state]
set nets_before [net_state]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Nets that the edits add or change keep no extracted parasitics and are
# timed by their pins' load alone. They are short, but each step here keeps
# a margin for them.

# scan order
# Each tile heads its chain, as the RTL wires it (scan_order.tcl), with a
# repeater every 100 um on the nets that now reach far. Done first, so that
# the hold repair below sees the new shift paths.
set tiles [plan::tiles]
dict for {number tile} $tiles {
  if {![regexp {^g_tile\\?\[(\d+)\\?\]\.u_tile$} [$tile getName] -> index] || $index != $number} {
    utl::error FLW 1010 "Closure: tile [$tile getName] carries the number $number."
  }
}
tiles_head_chains $tiles [um 100] BUFx4_ASAP7_75t_L

# clock-pin slew
# Sign-off holds register and tile clock pins to 60 ps at TT. The flow loads
# SS and FF, and at SS the pins over 60 ps at TT read 8 to 11% slower. The
# slow ones sat at the far end of long leaf nets: the net's sinks are split
# in two by place, and the half farther from the driver gets a copy of it,
# fed from the same net. The copy stands beside the driver. The first round
# put it at the far half and fed it from there; that lengthened the net
# before the driver, which then clocked its other sinks later too: tiles 2,
# 3 and 7 by up to 11 ps, and their outputs missed setup by 13.2 ps.
proc split_clock_net {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2 || [[$driver getInst] findITerm A] eq "NULL"} {
    utl::warn FLW 993 "Closure: [$net getName] has no buffer to copy; left as it is."
    return 0
  }
  lassign [span $sinks] dx dy
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lmap entry [lsort -integer -index 0 [lmap pin $sinks { list [lindex [pin_point $pin] $axis] $pin }]] {
    lindex $entry 1
  }]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set from [lindex [pin_point $driver] $axis]
  set far [expr {abs([centroid $low $axis] - $from) > abs([centroid $high $axis] - $from) ? $low : $high}]
  set source [[[$driver getInst] findITerm A] getNet]
  set master [[[$driver getInst] getMaster] getName]
  lassign [[$driver getInst] getLocation] x y
  set copy [buffer_pins closure_clock_split $master $x [expr {$y + [[[$driver getInst] getMaster] getHeight]}] $far]
  [$copy findITerm A] disconnect
  [$copy findITerm A] connect $source
  return 1
}

proc centroid {pins axis} {
  set sum 0
  foreach pin $pins { incr sum [lindex [pin_point $pin] $axis] }
  return [expr {$sum / [llength $pins]}]
}

proc slow_clock_nets {limit} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "bps_tile"} continue
    if {[get_property $pin slew_max] <= $limit} continue
    dict set nets [[sta::sta_to_db_pin $pin] getNet] 1
  }
  return [dict keys $nets]
}

set split 0
foreach net [slow_clock_nets 60] {
  incr split [split_clock_net $net]
}
utl::info FLW 991 "Closure: $split register clock nets with pins over 60 ps at SS are split."

# The tiles' clock nets are not split: a copy would clock its tiles later.
# Their slow pins (69 ps at TT at tile 4, 61 ps at tile 3, on the extracted
# layout before this round) lay on wires of M4 and M5 that the ECO's routing
# had made, since its global routing was given no layers and so not the
# flow's M6 and M7 for clocks. Their wires are removed below, and they are
# routed again on M6 and M7.
set tile_clock_nets {}
foreach pin [get_pins g_tile*/clk] {
  dict set tile_clock_nets [[sta::sta_to_db_pin $pin] getNet] 1
}

# ring constants borrow again
# The weight and anchor registers launch paths with 200 ps and more to spare
# and missed by 7 ps on the extracted layout. Each group of the loop takes
# one small clock buffer more while the slack into it lies between -25 and
# 8 ps and the paths that it launches keep 25 ps. On the first extracted layout the ring
# and radius registers had nothing to lend (the ring's paths into the radii
# kept -0.9 ps), so the radius update is left to the resizer.
# The minimum tree's column registers take the tiles' lm_sum and lm_index.
# The tiles' Liberty views read those outputs 11.7 ps sooner than the flat
# timing of both levels does (run top-closure-1), so these registers borrow
# until 20 ps are left into them.
foreach {pattern target} {u_ring_track/weight* 8 u_ring_track/anchor$* 8 u_ring_track/ring\[* 8
  u_ring_track/g_radius* 8 u_min_tree/column_held* 20} {
  foreach step {1 2} {
    set into [group_slack $pattern to]
    set out [group_slack $pattern from]
    utl::info FLW 990 [format "Closure: %s slack %.1f ps into, %.1f ps out" $pattern $into $out]
    if {$into >= $target || $out < 25 || $into < -25} break
    delay_registers closure_clock_delay $pattern/CLK BUFx2_ASAP7_75t_L
  }
}

# slew
# repair_design stops on this database (a double free, with parasitics read
# from SPEF). The first round upsized the driver of each pin over the limit,
# and sign-off then found the misses at the next pins along the same nets
# (3 pins at SS in u_broadcast, 0.390 ns; 21 at FF on one net of 92 sinks in
# u_regfile, 0.326 ns): the wire, not the driver, sets their slew. So a net
# with a pin over the limit, less a margin, is split: with four sinks or
# more, the half farther from the driver gets a buffer at its centre; with
# fewer, each slow sink gets a repeater every 60 um. The limit set here
# reaches the tiles' inputs too, which their Liberty leaves without one and
# sign-off doesn't judge, so those are passed over. Done before the timing
# repair, so that it times the new buffers.
proc slow_pins {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    if {![llength [get_pins -quiet $pin]]} continue
    if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] ne "bps_tile"} {
      lappend pins $pin
    }
  }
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
    utl::warn FLW 999 "Closure: [$net getName] has no driving cell or drives a port; left as it is."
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
  set index [incr ::closure_slew_buffers]
  set name closure_slew_$index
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
  utl::info FLW 996 "Closure: [dict size $nets] nets with pins over 300 ps of slew take $added buffers."
}

# setup, then hold
# Without global routes of the wired nets, the resizer can't weigh a
# buffer's removal or a new buffer tree (RSZ-0074 with the global router's
# grid, a crash without it), so setup takes only threshold swaps and sizing.
repair_timing -setup -setup_margin 5 -sequence "vt_swap,sizeup"
# The margin is 8 ps: the first round kept 5 ps here and sign-off read
# -0.6 ps at FF on the routed result.
repair_timing -hold -hold_margin 8 -setup_margin 0

report_placed $::env(REPORTS_DIR)/5_2_closure_repaired.rpt

legalize
check_placement -verbose
lassign [destroy_changed_wires] changed destroyed
foreach net [dict keys $tile_clock_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 992 "Closure: $changed cells new, moved or resized; wires of $destroyed nets removed."
global_connect
report_placed $::env(REPORTS_DIR)/5_2_closure_placed.rpt

# global routes for the nets without wires, which are the new and the
# changed ones, on the flow's layers: clocks on M6 and M7 (MIN_CLK_ROUTING_LAYER
# up), signals from M2 to M7, with the flow's 25% adjustment
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_closure.rpt
write_db $::env(RESULTS_DIR)/5_2_closure_placed.odb
