export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = samos_bps
export DESIGN_NICKNAME = samos_bps

# sources
export SDC_FILE = $(PROJECT_ROOT)/constraints/samos_bps_func.sdc
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW)

# corners
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_LIB_TYPICAL)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = bps_tile
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 888
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_keep.tcl

# floorplan
# The die follows from the tile's abstract, so floorplan.tcl sets DIE_AREA and
# CORE_AREA once the tile's LEF is read. The die margin is eight rows, and also
# five steps of the 0.432 um grid that keeps tile pins on the top's tracks.
# Rows stop 2 um short of a tile, which leaves 6 um of rows for repeaters in a
# channel and room to reach the pins on the tile's spine-facing edge.
export SPINE_HEIGHT = 20
export TILE_CHANNEL = 10
export MAX_TILE_CHANNEL = 12
export KEEPOUT_SIZE = 35
export KEEPOUT_CLEARANCE = 2

export DIE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TOP_FLOW_DIR)/taps.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/grid.tcl
# Every timing report gives the worst path from the column registers of the
# minimum tree into the global minimum at the east end of the spine, which
# crosses about three tile pitches of wire and two compare levels.
export REPORT_WATCH_FROM = u_min_tree/column_held*/CLK
export REPORT_WATCH_TO = u_min_tree/winner*/D

# placement
# The resizer keeps a quarter of the slew limit in hand for the routed wires:
# with a tenth, the broadcast nets read up to 364 ps at SS after routing
# against 320 (top-landing-1), 26% over their placed estimate.
# It buffers a long net where its route runs, which can be over the middle of
# a tile, more than the detailed placer's default 27 um from any row, so the
# placer may move a cell up to 80 um.
export PLACE_DENSITY = 0.55
export SLEW_MARGIN = 25
export DETAIL_PLACEMENT_ARGS = -max_displacement {80 80}
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/post_resize.tcl

# routing
# Clock nets that drive no register, the trunk along the spine and its
# branches, take double spacing on M6 and M7 (cts.tcl), and leaves keep the
# default rule. Every clock net may also use M4 and M5, with the default rule.
# Held to M6 and M7, a clock net found no horizontal track in a gcell row
# under an M6 strap pair: in release-1.3 global routing took 64 minutes over
# such gcells, took the spaced rule off 225 clock nets and sent the tracker's
# ring register round them, for -159 ps after its repair. With M4 and M5 the
# same database routed in 26 s with no overflow and met setup after repair.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# cts
# The tree is built from the flops' own flavour. Its wires above the leaves
# are estimated on M6 and M7 with the spaced rule that cts.tcl gives
# them in place of the builder's own, and its leaves are clustered to at
# most 12 registers within 30 um, so that they meet the clock-pin slew on
# the default rule. The tiles are left out of it (pre_cts.tcl) and get a
# branch of their own, so the builder's insertion-delay handling is off;
# balanced levels put a stage in front of the ungated registers for the
# clock gate of the others. Timing is repaired in POST_CTS_TCL once the SDC
# has been read again against the built tree; the flow has unset SDC_FILE by
# then, so the path comes in TOP_SDC.
export TOP_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -no_insertion_delay -balance_levels -apply_ndr none -buf_list "$(CTS_BUF_LIST)"
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
# Routing took up to 12.5 ps of hold at FF from the tree's repair (+10.0 to
# -2.5 ps in top-landing-2, to -0.6 ps in top-landing-3) and up to 11.5 ps
# of setup on the worst paths, so the tree's repair keeps 16 ps of hold and
# 15 ps of setup in hand. Global routing repairs hold to the same margin.
export HOLD_SLACK_MARGIN = 16
export CTS_SETUP_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# global-route
# The global-route estimate read 8 to 12 ps of setup below the routed
# figure (-19.6 against -11.2 ps in top-landing-2, -19.8 against -7.5 ps in
# top-landing-3), so its repair keeps no setup margin.
export SKIP_INCREMENTAL_REPAIR = 1
export SETUP_SLACK_MARGIN = 0
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl

# finish
# Plain fillers only: decap cells carry M1 shapes that the router has not
# seen once it has run.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export ADDITIONAL_GDS = $(TILE_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
