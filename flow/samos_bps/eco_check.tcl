source $::env(SCRIPTS_DIR)/util.tcl
source $::env(TOP_FLOW_DIR)/eco_wires.tcl

# The router keeps the nets that it routes clear of special wiring by the
# spacing rules, but not by the corner spacing of M2 and M3 (M2.S.6, M3.S.6):
# in top-landing-4 it reported clean routes that left 35 such violations
# between the ECO's nets and kept wires. So the routed top, with every wire
# attached again, goes through the router's own checker. A kept net in a
# violation beside a net of this round stays a regular routed net in the
# next round, which the router then holds to every rule and may change.
# Freeing it to be routed anew did not converge, since each freed net broke
# the rule beside other kept wires (50, then 36 violations in two rounds),
# nor did blocking the spots, which left the router 9 violations that it
# could not remove. A clock net or the grid stays as it is, and the spot is
# blocked instead.
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]
set round $::env(ECO_ROUND)

set routed [read_names $::env(REPORTS_DIR)/5_2_eco_nets.txt]
for {set earlier 1} {$earlier < $round} {incr earlier} {
  foreach list {freed unheld} {
    set routed [dict merge $routed [read_names $::env(REPORTS_DIR)/5_2_eco_${list}_$earlier.txt]]
  }
}

if {![dict size $routed]} {
  utl::info FLW 1231 "ECO round $round: no net was routed."
  exit
}

set_thread_count $::env(NUM_CORES)
set report $::env(REPORTS_DIR)/5_2_eco_check_$round.rpt
set die [$block getDieArea]
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report

# A violation is read from its three lines: type, sources and box. Those
# with a single net, or with none of this round's nets, are left to
# sign-off, since the checker also reports them on a routed top that the
# ECO never touched.
set dbu [$block getDbUnitsPerMicron]
set margin [[[ord::get_db_tech] findLayer M2] getPitch]
set unheld {}
set blocks {}
set found 0
set type ""
set nets {}
set in [open $report]
while {[gets $in line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set nets {}
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    set nets [lsort -unique [lmap {_ name} [regexp -all -inline {net:(\S+)} $sources] { set name }]]
  } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
      -> x0 y0 x1 y1 layer]} {
    if {[llength $nets] < 2} continue
    set ours [lmap name $nets { expr {[dict exists $routed $name] ? $name : [continue]} }]
    if {![llength $ours]} continue
    incr found
    set fixed 0
    foreach name $nets {
      if {[dict exists $routed $name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
        set fixed 1
      } else {
        dict set unheld $name 1
      }
    }
    if {$fixed || [llength $ours] == [llength $nets]} {
      lappend blocks [list $layer {*}[lmap value [list $x0 $y0] { expr {round($value * $dbu) - $margin} }] \
        {*}[lmap value [list $x1 $y1] { expr {round($value * $dbu) + $margin} }]]
    }
    puts "  $type on $layer at $x0 $y0: [join $nets {, }]"
  }
}
close $in

if {!$found} {
  utl::info FLW 1231 "ECO round $round: no violation beside the routed nets."
  exit
}
# An empty list of freed nets lets the next round run.
close [open $::env(REPORTS_DIR)/5_2_eco_freed_$round.txt w]
set out [open $::env(REPORTS_DIR)/5_2_eco_unheld_$round.txt w]
foreach name [dict keys $unheld] {
  puts $out $name
}
close $out
set out [open $::env(REPORTS_DIR)/5_2_eco_blocks_$round.txt w]
foreach spot [lsort -unique $blocks] {
  puts $out $spot
}
close $out
utl::error FLW 1232 "ECO round $round: $found violations beside the routed nets, [dict size $unheld] kept nets\
  left to the router and [llength [lsort -unique $blocks]] spots blocked for the next round."
