# Mission mode: the scan inputs into the tiles
#
# Read after samos_bps_func.sdc, by sign-off and by the stages of the routed
# top from the closure round on (flow/samos_bps/closure.tcl); the stages
# before time the mode with samos_bps_func.sdc alone.
#
# In mission mode no value on a tile's scan_in reaches a register. Inside the
# tile that pin reaches only the SI of its chain's first flop, which takes D
# while scan_en is 0. The tile's RTL never reads scan_in, and the tile's
# sign-off equivalence and RTL checks prove every register of the routed tile
# to take the RTL's next state with scan_en and test_mode held at 0, as this
# mode's case analysis holds them. So the setup check of every path into a
# tile's scan_in is false in this mode: from a top flop, as the chains are
# stitched after placement, and from scan_in[i], once the closure round has
# put each tile at the head of its chain as the RTL wires it. On the routed
# top the check could not be met either: the tile's Liberty asks for scan_in
# 103 ps before its clock pin at SS, which arrives about 400 ps ahead of the
# top's registers, and the port keeps its 360 ps budget. The hold check stays.
set_false_path -setup -through [get_pins g_tile*/scan_in]
