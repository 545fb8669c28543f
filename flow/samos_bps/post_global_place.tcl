source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(TOP_FLOW_DIR)/plan.tcl

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [string match ICG* $master] } {
        set next [[$inst findITerm CLK] getNet]
      } elseif { [string match BUF* $master] || [string match INV* $master] } {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan flops in chain order: bands of rows from north to south, each band
# walked in the opposite direction to the one before.
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {-($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? $x : -$x}] $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 2 }]
}

# Chain flops from the net that a scan input drives; the last QN goes to the
# pin given.
proc stitch {flops net last} {
  foreach flop $flops {
    set si [$flop findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set old [$last getNet]
  if { $old != "NULL" } {
    $last disconnect
  }
  $last connect $net
  if { $old != "NULL" } {
    set left [$old getITerms]
    if { [llength $left] == 1 && [string match TIE* [[[[lindex $left 0] getInst] getMaster] getName]] } {
      odb::dbInst_destroy [[lindex $left 0] getInst]
    }
    if { ![llength [$old getITerms]] && ![llength [$old getBTerms]] } {
      odb::dbNet_destroy $old
    }
  }
}

# The one sink that a net reaches through buffers: a cell pin or an output
# port. With first set, the sink on the net itself, which leads there.
proc buffered_end {net {first 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend sinks $bterm
    }
  }
  if { [llength $sinks] != 1 } {
    return ""
  }
  set sink [lindex $sinks 0]
  if { $first || [string match *dbBTerm* $sink] || ![string match BUF* [[[$sink getInst] getMaster] getName]] } {
    return $sink
  }
  return [buffered_end [[[$sink getInst] findITerm Y] getNet]]
}

# No chain may end on a synchronizer's first stage, whose output the port
# would sample from another clock, so such a flop moves to the chain's head.
proc off_synchronizer_end {flops} {
  while { [llength $flops] > 1 && [string match */meta* [[lindex $flops end] getName]] } {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
  }
  return $flops
}

source $::env(TOP_FLOW_DIR)/spine.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(4.32 * $dbu)}]

# scan flops by clock
set main {}
set config {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  switch [clock_port [$inst findITerm CLK]] {
    clk { lappend main $inst }
    clk_cfg { lappend config $inst }
    default { utl::error FLW 951 "scan: [$inst getName] is clocked by neither clk nor clk_cfg" }
  }
}

# Chain i runs from scan_in[i] through tile i, as the RTL wires the tile's
# scan pins, and then through the i-th sixteenth of the clk flops from west
# to east to scan_out[i]. Tiles are numbered by column from west to east, so
# each share lies near its tile's column.
set main [lmap entry [lsort -integer -index 0 [lmap flop $main {
  list [lindex [$flop getLocation] 0] $flop
}]] { lindex $entry 1 }]
set tiles [plan::tiles]
set count [llength $main]
for {set chain 0} {$chain < 16} {incr chain} {
  set tile [dict get $tiles $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { [buffered_end [$port getNet]] ne [$tile findITerm scan_in] } {
    utl::error FLW 954 "scan: scan_in\[$chain\] does not drive the scan_in of [$tile getName]"
  }
  if { [port_inner_net $port] eq [$port getNet] } {
    port_buffer $block $port BUFx2_ASAP7_75t_R
  }

  # The placer has buffered the output ports, so the path from the tile to
  # scan_out[i] can pass a buffer.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set onward [buffered_end [[$tile findITerm scan_out] getNet] 1]
  if { [buffered_end [[$tile findITerm scan_out] getNet]] ne $out } {
    utl::error FLW 955 "scan: the scan_out of [$tile getName] does not drive scan_out\[$chain\]"
  }
  set first [expr {$chain * $count / 16}]
  set last [expr {($chain + 1) * $count / 16 - 1}]
  set share [serpentine [lrange $main $first $last] $band]
  set share [off_synchronizer_end $share]
  stitch $share [[$tile findITerm scan_out] getNet] $onward
  if { [string match *dbBTerm* $onward] } {
    port_buffer $block $out BUFx2_ASAP7_75t_R
  }
  utl::info FLW 952 "Scan chain $chain: tile $chain, then [llength $share] flops."
}

set config [off_synchronizer_end [serpentine $config $band]]
set port [$block findBTerm scan_cfg_in]
if { [port_inner_net $port] eq [$port getNet] } {
  port_buffer $block $port BUFx2_ASAP7_75t_R
}
set out [$block findBTerm scan_cfg_out]
set feed [port_feed $block $out]
stitch $config [port_inner_net $port] $feed
if { [string match *dbBTerm* $feed] } {
  port_buffer $block $out BUFx2_ASAP7_75t_R
}
utl::info FLW 953 "Scan chain cfg: [llength $config] flops."
