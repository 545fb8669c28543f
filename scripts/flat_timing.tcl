foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design $::env(TOP)

# parasitics, the tile's on each copy
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == $::env(TILE)" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
puts "FLAT tiles [llength $tiles]"

# Once the tree is built the SDC refers its port budgets to it, as in
# sign-off.
if { $::env(PROPAGATED) } {
  set ::clock_tree_built 1
}
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
if { $::env(PROPAGATED) } {
  set_propagated_clock [all_clocks]
}

# whole design
foreach side $::env(SIDES) {
  set delay [expr { $side eq "setup" ? "max" : "min" }]
  puts "FLAT $side wns [sta::worst_slack_cmd $delay]"
  puts "FLAT $side tns [sta::total_negative_slack_cmd $delay]"
}

# Registers with no timed data input. Case analysis on a clock gate's test
# pin can switch its clock arc off, and the registers behind it then drop out
# of the timing without an unconstrained endpoint.
set timed [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  dict set timed [get_full_name [get_cells -of_objects [[$end path] pin]]] 1
}
set untimed {}
foreach register [all_registers -cells] {
  if { ![dict exists $timed [get_full_name $register]] } {
    lappend untimed [get_full_name $register]
  }
}
puts "FLAT registers [llength [all_registers -cells]]"
puts "FLAT untimed [llength $untimed]"
puts "FLAT untimed_names [lrange [lsort $untimed] 0 4]"

# paths across the tile boundary, each way
set inputs [get_pins -of_objects $tiles -filter "direction == input"]
set outputs [get_pins -of_objects $tiles -filter "direction == output"]
foreach side $::env(SIDES) {
  set delay [expr { $side eq "setup" ? "max" : "min" }]
  foreach {way pins} [list into $inputs out_of $outputs] {
    set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      puts "FLAT $side $way none"
      continue
    }
    puts "FLAT $side $way [[lindex $paths 0] slack]"
    report_checks -path_delay $delay -through $pins -group_path_count 3 -fields {slew capacitance input_pin} \
      -format full_clock_expanded -digits 3
  }
}
puts "FLAT end"
