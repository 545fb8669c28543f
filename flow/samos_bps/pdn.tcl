# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: rails, M5 to M7 straps, M8 and M9 mesh with the block's pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7

# The front end's rows end 2 um short of the tiles, where the regular M5
# pitch left the last 10 um of each VDD rail without a via to M5, so the
# cells at those row ends read the worst static drop of the top (2.1% in
# top-landing-4, where the same rows read 0.3% 15 um further west). One
# more pair of M5 straps runs just inside the row ends.
source $::env(TOP_FLOW_DIR)/plan.tcl
set geometry [plan::geometry]
set row_end [expr {[dict get $geometry strip_x1] - $::env(MACRO_ROWS_HALO_X)}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -number_of_straps 1 \
  -offset [expr {$row_end - 0.65 - [dict get $geometry core_x0]}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays from M6 up break the deck's cut spacing (V6, and the
# GDS wires at V8), so those cuts get a wider pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: the top's M6 straps cross each tile and reach its M5 supply pins
define_pdn_grid -name tile -macro -cells bps_tile -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid tile -layers {M5 M6}
