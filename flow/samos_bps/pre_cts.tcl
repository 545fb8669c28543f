# clock wires above the leaves on M6 and M7, for the tree
# builder and the estimates after it (clock_tree.tcl)
source $::env(TOP_FLOW_DIR)/clock_tree.tcl
trunk_wires

# tiles off the tree builder
# With the tiles among its sinks, the tree builder puts every clock gate on
# the macro tree beside them and delays the whole top to their insertion,
# which left 180 ps of skew. The tiles' clock pins wait on a net of their own,
# and cts.tcl gives them their own branch once the top's tree is built.
set block [ord::get_db_block]
set tile_clock [odb::dbNet_create $block tile_clock]
$tile_clock setSigType CLOCK
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bps_tile"} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $tile_clock
  }
}
