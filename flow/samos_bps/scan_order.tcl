# Tiles at the head of their chains, on the routed top.
#
# The RTL ties each tile's scan_in to the top's scan_in[i] and each tile's
# scan_out to scan_out[i], so tile i heads chain i there, and the flops of the
# top that the flow stitches after placement (post_global_place.tcl) must
# follow the tile, not come before it. post_global_place.tcl puts them first,
# and the sign-off equivalence and RTL checks then find the 16 tiles'
# scan_in inputs driven by a top flop instead of by the port. These
# procedures turn each chain round on the routed database with three
# reconnections, and keep the flops' own order:
#
#   before: scan_in[i] -> F1 ... Fn -> tile i -> scan_out[i]
#   after:  scan_in[i] -> tile i -> F1 ... Fn -> scan_out[i]
#
# The nets that get a new far sink take repeaters along their course.

# the pins that a net reaches past buffers (the port buffer, hold buffers and
# repeaters of the flow): flop or tile pins, and output ports. Some buffers of
# the flow drive nothing, and lead to no pin.
proc scan_path_ends {net depth} {
  if {$depth > 64} {
    utl::error FLW 1001 "Scan order: no end of the buffers after [$net getName]."
  }
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend ends {*}[scan_path_ends [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } else {
      lappend ends $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend ends $bterm }
  }
  return $ends
}

# the one scan pin that a scan input port reaches
proc scan_path_end {net} {
  set ends [scan_path_ends $net 0]
  if {[llength $ends] != 1} {
    utl::error FLW 1001 "Scan order: [$net getName] reaches [llength $ends] pins where one scan path was expected."
  }
  set end [lindex $ends 0]
  if {[string match *dbBTerm* $end]} {
    return $end
  }
  if {[[$end getMTerm] getName] ni {SI scan_in}} {
    utl::error FLW 1002 "Scan order: the scan path from [$net getName] reaches [[$end getInst] getName]/[[$end getMTerm] getName]."
  }
  return $end
}

proc pin_centre {pin} {
  if {[string match *dbBTerm* $pin]} {
    set box [$pin getBBox]
  } else {
    set box [$pin getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Repeaters in front of one sink of a net, evenly along an L from the net's
# driver to the sink (first across, then along), one for each spacing (dbu)
# of the distance. The sink keeps its function; only buffers are added.
proc repeat_to {sink spacing master} {
  set net [$sink getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    utl::error FLW 1003 "Scan order: [$net getName] has no driving cell."
  }
  lassign [pin_centre $driver] x0 y0
  lassign [pin_centre $sink] x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {$length / $spacing}]
  set block [ord::get_db_block]
  set pins [list $sink]
  # from the sink back to the driver, so that each repeater drives the next
  for {set k $count} {$k >= 1} {incr k -1} {
    set along [expr {double($k) * $length / ($count + 1)}]
    if {$along <= abs($dx)} {
      set x [expr {round($x0 + ($dx < 0 ? -$along : $along))}]
      set y $y0
    } else {
      set x $x1
      set y [expr {round($y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx)))}]
    }
    set index [incr ::scan_order_repeaters]
    set name scan_order_repeater_$index
    set out [odb::dbNet_create $block ${name}_net]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setSourceType TIMING
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach pin $pins {
      $pin disconnect
      $pin connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set pins [list [$buffer findITerm A]]
  }
  return $count
}

# Chain i: scan_in[i] -> F1 ... Fn -> tile i becomes
# scan_in[i] -> tile i -> F1 ... Fn, and what tile i's scan_out drove (the
# path to scan_out[i]) is driven by Fn's net instead.
proc tiles_head_chains {tiles spacing master} {
  set block [ord::get_db_block]
  set repeaters 0
  foreach chain [lsort -integer [dict keys $tiles]] {
    set tile [dict get $tiles $chain]
    set tile_in [$tile findITerm scan_in]
    set tile_out [$tile findITerm scan_out]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      utl::error FLW 1004 "Scan order: no port scan_in\[$chain\]."
    }
    set first [scan_path_end [$port getNet]]
    if {$first eq $tile_in} {
      utl::info FLW 1005 "Scan order: chain $chain already starts with its tile."
      continue
    }
    if {[string match *dbBTerm* $first]} {
      utl::error FLW 1006 "Scan order: chain $chain runs from its port to an output."
    }
    set head [$first getNet]
    set tail [$tile_in getNet]
    set from_tile [$tile_out getNet]
    if {$head eq "NULL" || $tail eq "NULL" || $from_tile eq "NULL"} {
      utl::error FLW 1007 "Scan order: chain $chain has an open scan pin at tile [$tile getName]."
    }
    # the path to scan_out[i] moves from the tile's scan_out to Fn's net
    set onward {}
    foreach iterm [$from_tile getITerms] {
      if {$iterm ne $tile_out && [$iterm isInputSignal]} { lappend onward $iterm }
    }
    set onward_ports [$from_tile getBTerms]
    $first disconnect
    $tile_in disconnect
    $tile_in connect $head
    foreach iterm $onward {
      $iterm disconnect
      $iterm connect $tail
    }
    foreach bterm $onward_ports {
      $bterm disconnect
      $bterm connect $tail
    }
    $first connect $from_tile
    # repeaters on the three nets that now reach far
    incr repeaters [repeat_to $tile_in $spacing $master]
    incr repeaters [repeat_to $first $spacing $master]
    foreach iterm $onward {
      incr repeaters [repeat_to $iterm $spacing $master]
    }
    utl::info FLW 1008 "Scan order: chain $chain starts with tile [$tile getName], then [[$first getInst] getName]."
  }
  # each port now reaches its tile, and each tile the flop that the port reached
  dict for {chain tile} $tiles {
    set end [scan_path_end [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {$end ne [$tile findITerm scan_in]} {
      utl::error FLW 1011 "Scan order: scan_in\[$chain\] does not reach tile [$tile getName]."
    }
    set next [scan_path_end [[$tile findITerm scan_out] getNet]]
    if {[string match *dbBTerm* $next]} {
      utl::error FLW 1012 "Scan order: tile [$tile getName] drives [$next getName] directly."
    }
  }
  utl::info FLW 1009 "Scan order: $repeaters repeaters added on the reordered chains."
  return $repeaters
}
