# Shapes of a routed net's wire, read with the database's wire decoder:
# {rect LAYER x0 y0 x1 y1} for each segment and {via VIA x y} for each via.
# Segments get the width of their layer or of the rule that the wire names,
# and extend by their end's extension, half the width unless the wire gives
# one. Patches (RECT) are not returned: the decoder's Tcl binding cannot
# read them.
proc wire_boxes {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set boxes {}
  set layer ""
  set width 0
  set previous ""
  set virtual 0
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 - 1 - 2 - 3 {
        # path, junction, short, virtual wire
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous ""
        set virtual [expr {$op == 3}]
      }
      11 {
        set width [[$decoder getRule] getWidth]
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set ext [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {$previous ne "" && !$virtual} {
          lassign $previous px py pext
          set half [expr {$width / 2}]
          if {$py == $y} {
            lappend boxes [list rect $layer [expr {min($px - $pext, $x - $ext)}] [expr {$y - $half}] \
              [expr {max($px + $pext, $x + $ext)}] [expr {$y + $half}]]
          } else {
            lappend boxes [list rect $layer [expr {$x - $half}] [expr {min($py - $pext, $y - $ext)}] \
              [expr {$x + $half}] [expr {max($py + $pext, $y + $ext)}]]
          }
        }
        set previous [list $x $y $ext]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        lappend boxes [list via $via $x $y]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set width [$layer getWidth]
        set previous [list $x $y [expr {$width / 2}]]
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $boxes
}

# the wire's full encoding, to show that a kept wire came back unchanged
proc wire_signature {wire} {
  set codes {}
  for {set i 0} {$i < [$wire count]} {incr i} {
    lappend codes [$wire getOpcode $i]:[$wire getData $i]
  }
  return [join $codes ,]
}

# net names, one a line, as the ECO's lists hold them
proc read_names {file} {
  set names {}
  if {[file exists $file]} {
    set in [open $file]
    foreach name [split [string trim [read $in]] "\n"] {
      if {$name ne ""} {
        dict set names $name 1
      }
    }
    close $in
  }
  return $names
}
