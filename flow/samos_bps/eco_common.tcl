# Procedures that placement, the clock-tree stage and the ECO on the routed
# top share. The ECO (eco.tcl) records the cells and nets as they were routed
# (instance_state, net_state into ::instances_before and ::nets_before) before
# it edits, and every script that uses them sets ::block.

# state before the edits
proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set state [$net getName] [net_pins $net]
  }
  return $state
}

# Cells that are new or resized are legalized around the others, which stay
# where they were routed, and new nets get their global routes.
# A site of padding keeps a new or resized cell off the pins of its routed
# neighbours: without it the detailed router found no access point on two
# flops beside new cells (DRT-1231). A register that only changed flavour has
# the same footprint and stays.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set same [expr {[dict exists $::instances_before $name]
      && [[[ord::get_db] findMaster [lindex [dict get $::instances_before $name] 0]] getWidth] == [[$inst getMaster] getWidth]}]
    if {$same} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      dpl::set_padding_inst $inst 1 1
    }
  }
  detailed_placement -max_displacement {80 80}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# sinks grouped by place: halves along the longer side until a group has at
# most size pins and spans at most limit (dbu, x plus y)
proc cluster {pins limit size} {
  lassign [span $pins] dx dy
  if {[llength $pins] <= $size && $dx + $dy <= $limit} {
    return [list $pins]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap pin $pins { list [lindex [pin_point $pin] $axis] $pin }]]
  set sorted [lmap entry $sorted { lindex $entry 1 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $limit $size] \
    [cluster [lrange $sorted $half end] $limit $size]]
}

# clock borrowing
# Registers take one clock buffer more in front, each leaf net on its own.
proc delay_registers {prefix pattern master} {
  set nets {}
  foreach pin [get_pins $pattern] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend nets [$iterm getNet] $iterm
  }
  dict for {net loads} $nets {
    lassign [pin_point [lindex $loads 0]] x y
    buffer_pins $prefix $master $x $y $loads
  }
}

# worst setup slack into the registers (to) or out of them (from)
proc group_slack {pattern direction} {
  if {$direction eq "to"} {
    set paths [find_timing_paths -path_delay max -to [get_pins $pattern/D] -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay max -from [get_pins $pattern/CLK] -group_path_count 1]
  }
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# clock-pin slew
# The drivers of register clock pins slower than the limit take the next
# larger buffer. A clock gate that drives such pins itself has no larger
# size in the design's cells, so its registers get a buffer of their own
# below it. Returns how many drivers were resized or buffered.
proc upsize_clock_drivers {limit} {
  set larger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [$iterm getInst] 1
      }
    }
  }
  set resized 0
  foreach inst [dict keys $drivers] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set loads {}
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      set points [lmap pin $loads { pin_point $pin }]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
      buffer_pins clock_gate_buffer BUFx8_ASAP7_75t_L $x $y $loads
      incr resized
    } elseif {[dict exists $larger $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
      incr resized
    }
  }
  return $resized
}

# wires of every net whose pins changed, or whose cells were moved or resized
# Returns the number of such cells and of nets whose wires were removed.
proc destroy_changed_wires {} {
  set instances_after [instance_state]
  set changed {}
  dict for {name state} $instances_after {
    if {![dict exists $::instances_before $name] || [dict get $::instances_before $name] ne $state} {
      dict set changed $name 1
    }
  }
  set destroyed 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set touched [expr {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return [list [dict size $changed] $destroyed]
}

# a buffer at x, y (dbu) in front of the given pins of one signal net
# The net takes a name of its own: a net and a cell of one name make the
# written netlist unreadable to Yosys.
proc buffer_signal {name master x y pins} {
  set block [ord::get_db_block]
  set source [[lindex $pins 0] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setSourceType TIMING
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc buffer_tree {net_name levels} {
  set net [$::block findNet $net_name]
  set buffers 0
  set level 0
  foreach {master limit size} $levels {
    incr level
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks] <= $size} break
    set index 0
    foreach group [cluster $sinks [um $limit] $size] {
      set points [lmap iterm $group { pin_point $iterm }]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
      buffer_signal ${net_name}_tree_${level}_[incr index] $master $x $y $group
      incr buffers
    }
  }
  utl::info FLW 980 "Placement: $net_name gets a tree of $buffers buffers."
}

proc pin_centre {pin} {
  set box [$pin getBBox]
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
    utl::error FLW 1003 "[$net getName] has no driving cell."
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
    set index [incr ::eco_repeaters]
    set name eco_repeater_$index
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
