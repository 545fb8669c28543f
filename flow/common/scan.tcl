# Scan insertion by odb, because scan_replace does not work on asap7 and
# execute_dft_plan changes clock within a chain.

proc scan_master {master} {
  if {![regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster SDFH$drive$flavour]
}

# Replace every DFFHQN by the SDFH of the same drive and flavour, under the
# same name, with SE on the scan enable and SI open until the chain is stitched.
# Asynchronous flops (the reset synchronizers) have no twin and stay as they are.
proc scan_swap {block scan_enable} {
  set enable [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [scan_master [$inst getMaster]]
    if {$master eq "NULL"} continue

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  utl::info FLW 901 "Scan swap: $swapped flops replaced by scan flops."
  return $swapped
}

# The net that a port drives inside the block, past an input buffer if the
# flow has put one there.
proc port_inner_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The input pin that feeds an output port: that of the output buffer if there
# is one, else the port itself.
proc port_feed {block bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return $bterm
}

# A buffer between a port and its net, as the flow's port buffering would have
# put there had the port been connected at the time. The port keeps its net,
# and the cells move to a new one: a port on a net of another name is written
# to Verilog as a wire of the port's name, apart from the port.
proc port_buffer {block bterm master} {
  set dbu [$block getDbUnitsPerMicron]
  set name [$bterm getName]
  set outer [$bterm getNet]
  set inner [odb::dbNet_create $block ${name}_inner]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_port_buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }
  lassign [pin_center $bterm] x y
  set core [$block getCoreArea]
  $buffer setLocation $x [expr {max($y, [$core yMin])}]
  $buffer setPlacementStatus PLACED
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over horizontal bands: up the part of the core west of the scan
# pins, then down the part east of them, so that the chain starts at scan_in
# and comes back to scan_out. SDFH has only QN, so the chain inverts at every
# flop.
proc scan_stitch {block scan_in scan_out buffer {band_um 4.32}} {
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]
  set core [$block getCoreArea]
  set in_term [$block findBTerm $scan_in]
  set out_term [$block findBTerm $scan_out]
  set split [expr {([lindex [pin_center $in_term] 0] + [lindex [pin_center $out_term] 0]) / 2}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    set order [expr {$x < $split ? $row : 100000 - $row}]
    set key [expr {$row % 2 ? $x : -$x}]
    lappend flops [list $order $key $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

  # A chain must not end on a synchronizer's first stage, whose output would
  # then reach the scan output as well as its second stage.
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [string match *meta* [[lindex $flops $last 2] getName]]} {
    incr last -1
  }
  if {$last < [llength $flops] - 1} {
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  }

  if {[port_inner_net $in_term] eq [$in_term getNet]} {
    port_buffer $block $in_term $buffer
  }
  set net [port_inner_net $in_term]
  foreach entry $flops {
    set flop [lindex $entry 2]
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block [$flop getName]_scan] }
    set net [$qn getNet]
  }

  # The RTL ties scan_out low; the last flop takes the tie's place.
  if {[port_feed $block $out_term] eq $out_term} {
    port_buffer $block $out_term $buffer
  }
  set feed [port_feed $block $out_term]
  set old [$feed getNet]
  $feed disconnect
  $feed connect $net
  set left [$old getITerms]
  if {[llength $left] == 1 && [string match TIE* [[[[lindex $left 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $left 0] getInst]
  }
  if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
  }
  utl::info FLW 902 "Scan stitch: [llength $flops] flops from $scan_in to $scan_out."
  return [llength $flops]
}
