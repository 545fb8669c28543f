# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: rails, M5 to M7 straps, M8 and M9 mesh with the block's pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps on a 10.8 um pitch over the register file, which fills the front
# end's strip at the west and the spine's west end up to about 70 um from
# the core's edge, and on
# a 3.6 um pitch east of it, over the rest of the spine and the channels.
# The top's logic draws up to 8 W/mm2 in the spine (10 um bins over the load
# window), and on a 10.8 um pitch the rails between the straps took most of
# its static drop. OpenROAD's analyze_power_grid on the layout of release
# 1.1, with sign-off's bump points and the load window's power per instance,
# read 2.90% on VDD and 2.83% on VSS, and 1.30% on VDD with M1 or M2 taken as
# ideal. With the grid drawn again on that layout it read 1.30% and 1.50% at
# 3.6 um everywhere, and 1.52% and 1.50% with the register file kept at
# 10.8 um, where the worst VDD spot moves into the strip. The register file's
# clock leaves are the ones that global routing detours through its crowded
# rows: with the 3.6 um pitch starting at the strip's east edge (run
# top-grid-1), a leaf across that edge took four times its wire (20.4 fF
# against 5.0) and 116.6 ps of slew. The 3.6 um pitch therefore
# starts past the register file's east end.
source $::env(TOP_FLOW_DIR)/plan.tcl
set geometry [plan::geometry]
set row_end [expr {[dict get $geometry strip_x1] - $::env(MACRO_ROWS_HALO_X)}]
set regfile_x1 70.0
set regfile_straps [expr {int(floor(($regfile_x1 - 2.7) / 10.8)) + 1}]
set east_offset [expr {2.7 + 10.8 * ($regfile_straps - 1) + 3.6}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7 \
  -number_of_straps $regfile_straps
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset $east_offset

# The front end's rows end 2 um short of the tiles, where the M5 pitch of
# 10.8 um left the last 10 um of each VDD rail without a via to M5, so the
# cells at those row ends read the worst static drop of the top (2.1% in
# top-landing-4, where the same rows read 0.3% 15 um further west). One
# more pair of M5 straps runs just inside the row ends.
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

# tiles: M6 straps over each tile reach its M5 supply pins
define_pdn_grid -name tile -macro -cells bps_tile -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

# A tile's current reaches its M5 straps at the tile's centre row, which the
# top's M6 straps, drawn on the die's own pitch, pass at up to 5.4 um. Over
# the tiles the M6 straps therefore come from the tile grid, which replaces
# the top's there, with one pair on the tile's centre row and vias of its own
# up to the M7 straps. OpenROAD's drop analysis on the layout of release-1.2,
# with the grid drawn again, read 2.59% on VDD and 2.63% on VSS with the top's
# straps, 1.72% and 2.02% with this pair on a 9.0 um pitch and 1.47% and 1.75%
# on a 4.5 um pitch. The offset counts from the tile's south edge, VSS first.
# The pattern keeps 1 um clear of both edges, since the tile's signal pins lie
# in the first 0.5 um of its edge and its M5 supply pins end 0.684 um inside.
set tile_height [expr {double([[plan::tile_master] getHeight]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set tile_m6_offset [expr {fmod($tile_height / 2 - (0.288 + 0.096) / 2, 4.5)}]
if {$tile_m6_offset < 1.0} {
  set tile_m6_offset [expr {$tile_m6_offset + 4.5}]
}
set tile_m6_pairs [expr {int(($tile_height - 1.0 - (0.288 * 2 + 0.096) - $tile_m6_offset) / 4.5) + 1}]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 4.5 -offset $tile_m6_offset \
  -number_of_straps $tile_m6_pairs
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
