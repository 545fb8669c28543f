TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

TOP_BUILD := $(TOP_ROOT)/build/flow/samos_bps
TOP_RESULTS := $(TOP_BUILD)/results/asap7/samos_bps/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/samos_bps/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/samos_bps/base
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_FLOW := $(TOP_ROOT)/flow/samos_bps
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_RTL ?= $(shell python3 $(TOP_ROOT)/flow/common/rtl_files.py $(TOP_ROOT) samos_bps)

# tile views
# The views of the routed tile come first, then the abstract of the placed
# tile. Until the tile flow has written either, a stand-in that lives only in
# the build folder lets the top's flow run.
TOP_TILE_ROUTED ?= $(TOP_ROOT)/build/flow/bps_tile/views
TOP_TILE_ABSTRACT ?= $(TOP_ROOT)/build/flow/bps_tile/abstract
TOP_TILE_STANDIN ?= $(TOP_BUILD)/standin
top_view = $(firstword $(wildcard $(TOP_TILE_ROUTED)/$(1) $(TOP_TILE_ABSTRACT)/$(1)) $(TOP_TILE_STANDIN)/$(2))
TOP_TILE_LEF ?= $(call top_view,bps_tile.lef,bps_tile.lef)
TOP_TILE_LIB_SLOW ?= $(call top_view,bps_tile_slow.lib,bps_tile_SS.lib)
TOP_TILE_LIB_FAST ?= $(call top_view,bps_tile_fast.lib,bps_tile_FF.lib)
TOP_TILE_LIB_TYPICAL ?= $(call top_view,bps_tile_typical.lib,bps_tile_FF.lib)
TOP_TILE_VIEWS = $(TOP_TILE_LEF) $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST) $(TOP_TILE_LIB_TYPICAL)

# The routed tile's layout, merged into the top's GDS. Only the routed views
# bring one, so the stages from routing on need them.
TOP_TILE_GDS ?= $(TOP_TILE_ROUTED)/bps_tile.gds

# A run reads copies, so that a tile rebuilt meanwhile can't mix two views.
TOP_VIEWS := $(TOP_BUILD)/tile_views

# The platform overwrites DONT_USE_CELLS, so the top's list goes on the command
# line. DFFHQx4 has no scan twin, and the scan swap needs DFFHQN flops.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis maps to the first threshold flavour alone, so that the resizer
# spends the faster ones only on paths that need them.
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

# The tile is a black box whose ports come from a stub written from its
# Liberty. Read from the RTL, the black box would carry the tile's genvars as
# parameters, which the Liberty cell lacks, and elaboration would stop.
TOP_TILE_STUB := $(TOP_BUILD)/bps_tile_stub.v
TOP_SYNTH_RTL = $(filter-out %/bps_tile.sv,$(TOP_RTL)) $(TOP_TILE_STUB)

TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(TOP_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
	VERILOG_FILES="$(TOP_SYNTH_RTL)" DONT_USE_CELLS="$(TOP_DONT_USE)" NUM_CORES=$(NUM_CORES) \
	TILE_LEF=$(TOP_VIEWS)/bps_tile.lef TILE_LIB_SLOW=$(TOP_VIEWS)/bps_tile_slow.lib \
	TILE_LIB_FAST=$(TOP_VIEWS)/bps_tile_fast.lib TILE_LIB_TYPICAL=$(TOP_VIEWS)/bps_tile_typical.lib \
	TILE_GDS=$(TOP_VIEWS)/bps_tile.gds

# A stage reruns when the hash of its inputs changes, not on file dates, since
# every checkout is new. A key covers the stage's scripts, its sections of
# config.mk, the tile's views and the key of the stage before.
top_hash = $(shell { cat $(1) 2>/dev/null; echo '$(2)'; } | sha256sum | cut -c1-16)
top_settings = $(foreach section,$(1),$(shell sed -n '/^# $(section)$$/,/^$$/p' $(TOP_CONFIG) | sha256sum | cut -c1-16))
top_tools := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)

TOP_SYNTH_KEY := $(call top_hash,$(TOP_RTL) $(TOP_FLOW)/synth_keep.tcl $(TOP_ROOT)/constraints/samos_bps_func.sdc \
	$(TOP_TILE_LIB_SLOW),$(TOP_RTL) $(TOP_SYNTH_DONT_USE) $(top_tools) \
	$(call top_settings,sources corners synthesis))
TOP_FLOORPLAN_KEY := $(call top_hash,$(TOP_TILE_VIEWS) $(TOP_ROOT)/flow/common/scan.tcl \
	$(addprefix $(TOP_FLOW)/,plan.tcl floorplan.tcl pins.tcl post_floorplan.tcl macros.tcl taps.tcl pdn.tcl grid.tcl),\
	$(TOP_SYNTH_KEY) $(call top_settings,floorplan routing))
TOP_PLACE_KEY := $(call top_hash,$(addprefix $(TOP_FLOW)/,post_global_place.tcl spine.tcl post_resize.tcl \
	clock_tree.tcl eco_common.tcl),\
	$(TOP_FLOORPLAN_KEY) $(call top_settings,placement))

TOP_CTS_KEY := $(call top_hash,$(TOP_ROOT)/flow/common/report.tcl \
	$(addprefix $(TOP_FLOW)/,pre_cts.tcl cts.tcl clock_tree.tcl eco_common.tcl),\
	$(TOP_PLACE_KEY) $(call top_settings,cts))
TOP_GLOBAL_ROUTE_KEY := $(call top_hash,$(TOP_FLOW)/global_route.tcl,\
	$(TOP_CTS_KEY) $(call top_settings,global-route))
TOP_ROUTE_KEY := $(call top_hash,,$(TOP_GLOBAL_ROUTE_KEY) $(call top_settings,detail-route))
TOP_ECO_KEY := $(call top_hash,$(TOP_ROOT)/flow/common/report.tcl \
	$(addprefix $(TOP_FLOW)/,eco_extract.tcl eco.tcl eco_place.tcl eco_wires.tcl eco_common.tcl clock_tree.tcl eco_route.tcl \
	eco_release.tcl eco_check.tcl clock_slew.tcl),$(TOP_ROUTE_KEY))
TOP_FINAL_KEY := $(call top_hash,$(TOP_TILE_GDS) $(addprefix $(TOP_FLOW)/,pre_final_report.tcl final_report.tcl),\
	$(TOP_ECO_KEY) $(call top_settings,finish))
TOP_PICTURE_KEY := $(call top_hash,$(TOP_FLOW)/picture.py,$(TOP_FINAL_KEY))

TOP_ROUTE_CORES := 14
TOP_ECO_CORES := 14
TOP_CLOCK_CORNERS := slow typical fast
TOP_LATER := $(addprefix $(TOP_STAMPS)/,cts-* global-route-* route-* eco-* final-* picture-*)

# clock arrivals, slew and port registers, each corner in a session of its own
# These only report, so their scripts stay out of the stage keys, and
# clocks-top repeats them on the latest stage.
top_clocks = $(foreach corner,$(TOP_CLOCK_CORNERS),$(TOP_ORFS) CORNERS=$(corner) \
	RUN_LOG_NAME_STEM=$(1)_clock_$(corner) RUN_SCRIPT=$(TOP_FLOW)/clock_report.tcl CLOCK_ODB=$(1).odb \
	CLOCK_SPEF=$(2) CLOCK_REPORT=$(1)_clock_$(corner).rpt run &&) true

TOP_REPORT = $(TOP_ORFS) CORNERS=slow TIMING_ODB=3_place.odb TIMING_SDC=3_place.sdc RUN_LOG_NAME_STEM=3_place_timing \
	RUN_SCRIPT=$(TOP_FLOW)/report_timing.tcl run > $(TOP_REPORTS)/3_place_timing.rpt

.PHONY: top-views synth-top floorplan-top place-top cts-top global-route-top route-top eco-top final-top picture-top \
	report-top clocks-top clock-slew-top check-floorplan-top check-floorplan-case

top-views:
	@for view in $(TOP_TILE_VIEWS); do \
	  test -f $$view || { echo "error: tile view $$view is missing; build the tile's abstract first"; exit 1; }; \
	done
	@case "$(TOP_TILE_LEF)" in $(TOP_TILE_STANDIN)/*) echo "warning: the top uses the tile stand-in in $(TOP_TILE_STANDIN)";; esac
	@mkdir -p $(TOP_VIEWS)
	@cmp -s $(TOP_TILE_LEF) $(TOP_VIEWS)/bps_tile.lef || cp $(TOP_TILE_LEF) $(TOP_VIEWS)/bps_tile.lef
	@cmp -s $(TOP_TILE_LIB_SLOW) $(TOP_VIEWS)/bps_tile_slow.lib || cp $(TOP_TILE_LIB_SLOW) $(TOP_VIEWS)/bps_tile_slow.lib
	@cmp -s $(TOP_TILE_LIB_FAST) $(TOP_VIEWS)/bps_tile_fast.lib || cp $(TOP_TILE_LIB_FAST) $(TOP_VIEWS)/bps_tile_fast.lib
	@cmp -s $(TOP_TILE_LIB_TYPICAL) $(TOP_VIEWS)/bps_tile_typical.lib || cp $(TOP_TILE_LIB_TYPICAL) $(TOP_VIEWS)/bps_tile_typical.lib
	@if test -f $(TOP_TILE_GDS); then cmp -s $(TOP_TILE_GDS) $(TOP_VIEWS)/bps_tile.gds || cp $(TOP_TILE_GDS) $(TOP_VIEWS)/bps_tile.gds; fi

synth-top: top-views $(TOP_STAMPS)/synth-$(TOP_SYNTH_KEY)
floorplan-top: synth-top $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_KEY)
place-top: floorplan-top $(TOP_STAMPS)/place-$(TOP_PLACE_KEY)
cts-top: place-top $(TOP_STAMPS)/cts-$(TOP_CTS_KEY)
global-route-top: cts-top $(TOP_STAMPS)/global-route-$(TOP_GLOBAL_ROUTE_KEY)
route-top: global-route-top $(TOP_STAMPS)/route-$(TOP_ROUTE_KEY)
eco-top: route-top $(TOP_STAMPS)/eco-$(TOP_ECO_KEY)
final-top: eco-top $(TOP_STAMPS)/final-$(TOP_FINAL_KEY)
picture-top: final-top $(TOP_STAMPS)/picture-$(TOP_PICTURE_KEY)

$(TOP_STAMPS)/synth-$(TOP_SYNTH_KEY): | top-views
	@mkdir -p $(TOP_BUILD) $(@D)
	rm -f $(TOP_STAMPS)/*
	@$(stage_start)
	yosys -q -p "read_liberty -lib $(TOP_VIEWS)/bps_tile_slow.lib; write_verilog -blackboxes $(TOP_TILE_STUB)"
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys
	$(TOP_ORFS) do-1_synth
	@$(call stage_done,$(NUM_CORES))

$(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_KEY): | $(TOP_STAMPS)/synth-$(TOP_SYNTH_KEY)
	rm -f $(TOP_STAMPS)/floorplan-* $(TOP_STAMPS)/place-* $(TOP_LATER)
	@$(stage_start)
	$(TOP_ORFS) do-floorplan
	@$(call stage_done,$(NUM_CORES))

# The floorplan has placed every pin, so the flow's pin placer is skipped.
$(TOP_STAMPS)/place-$(TOP_PLACE_KEY): | $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_KEY)
	rm -f $(TOP_STAMPS)/place-* $(TOP_LATER)
	@$(stage_start)
	$(TOP_ORFS) do-3_1_place_gp_skip_io
	cp $(TOP_RESULTS)/3_1_place_gp_skip_io.odb $(TOP_RESULTS)/3_2_place_iop.odb
	$(TOP_ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TOP_ORFS) ODB_FILE=$(TOP_RESULTS)/3_place.odb DEF_FILE=$(TOP_RESULTS)/3_place.def \
	  RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def run
	$(TOP_REPORT)
	@$(call stage_done,$(NUM_CORES))

# The tree step's own report shows the slack from before POST_CTS_TCL; the
# repaired figures are in 4_cts_timing.rpt.
$(TOP_STAMPS)/cts-$(TOP_CTS_KEY): | $(TOP_STAMPS)/place-$(TOP_PLACE_KEY)
	rm -f $(TOP_LATER)
	@$(stage_start)
	$(TOP_ORFS) do-4_1_cts do-4_cts
	$(call top_clocks,4_cts,)
	@$(call stage_done,$(NUM_CORES))

# Global routing stops the flow where it overflows.
$(TOP_STAMPS)/global-route-$(TOP_GLOBAL_ROUTE_KEY): | $(TOP_STAMPS)/cts-$(TOP_CTS_KEY)
	rm -f $(filter-out $(TOP_STAMPS)/cts-*,$(TOP_LATER))
	@$(stage_start)
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_1_grt
	@$(call stage_done,$(TOP_ROUTE_CORES))

# The routed database is kept as the ECO's start, since the ECO writes the
# flow's 5_2_route.odb.
$(TOP_STAMPS)/route-$(TOP_ROUTE_KEY): | $(TOP_STAMPS)/global-route-$(TOP_GLOBAL_ROUTE_KEY)
	rm -f $(TOP_STAMPS)/route-* $(TOP_STAMPS)/eco-* $(TOP_STAMPS)/final-* $(TOP_STAMPS)/picture-*
	@$(stage_start)
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_base.odb
	@$(call stage_done,$(TOP_ROUTE_CORES))

# the last violations on the extracted layout of the routed top: extraction
# in a session of its own (eco_extract.tcl), the routed clock-tree slew at TT,
# which sends a slow leaf back to the clock-tree stage (clock_slew.tcl), the
# repair in place (eco.tcl),
# the detailed routing of the nets that it changed (eco_route.tcl), and the
# kept wires attached again (eco_release.tcl), and the router's own check of
# the result beside the routed nets (eco_check.tcl). A routing round that
# leaves violations against kept wires, or whose check finds some, frees
# those nets for the next one, up to eight rounds. A pass that routed any net is followed by a second pass on
# its extracted result, because the nets routed again beside its cells
# change their delays, which the repair could not see: in top-landing-4 a
# landing register's input, routed again beside a hold buffer, lost 7.6 ps
# and missed hold by 6.0 ps where the repair had estimated +8.0 ps.
# eco-top-rerun runs the same sessions on the routed database in the build
# folder, whatever its stamps say.
define top_eco_pass
	$(3)$(TOP_ORFS) CORNERS="slow fast" NUM_CORES=$(TOP_ECO_CORES) ECO_INPUT=$(1) ECO_SPEF=$(4) RUN_SCRIPT=$(TOP_FLOW)/eco.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco$(2) run
	$(3)rm -f $(TOP_REPORTS)/5_2_eco_freed_*.txt $(TOP_RESULTS)/5_2_eco_routed.odb
	$(3)rm -f $(TOP_REPORTS)/5_2_eco_blocks_*.txt $(TOP_REPORTS)/5_2_eco_unheld_*.txt
	$(3)( routed=0; for round in 1 2 3 4 5 6 7 8; do \
	  if $(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) RUN_SCRIPT=$(TOP_FLOW)/eco_route.tcl ECO_ROUND=$$round \
	      RUN_LOG_NAME_STEM=5_2_eco$(2)_route_$$round run && \
	    $(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW)/eco_release.tcl RUN_LOG_NAME_STEM=5_2_eco$(2)_release_$$round run && \
	    $(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) RUN_SCRIPT=$(TOP_FLOW)/eco_check.tcl ECO_ROUND=$$round \
	      RUN_LOG_NAME_STEM=5_2_eco$(2)_check_$$round run; then routed=1; break; fi; \
	  test -f $(TOP_REPORTS)/5_2_eco_freed_$$round.txt || break; \
	done; test $$routed = 1 )
	$(3)cp $(TOP_REPORTS)/5_2_eco_nets.txt $(TOP_REPORTS)/5_2_eco$(2)_nets.txt
endef

# The second pass runs only where the first one left a net list.
top_eco_again = test ! -s $(TOP_REPORTS)/5_2_eco_1_nets.txt ||

define top_eco
	$(TOP_ORFS) ECO_INPUT=5_2_route_base.odb ECO_SPEF=5_2_eco.spef RUN_SCRIPT=$(TOP_FLOW)/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_extract run
	$(TOP_ORFS) CORNERS=typical RUN_SCRIPT=$(TOP_FLOW)/clock_slew.tcl RUN_LOG_NAME_STEM=5_2_clock_slew \
	  SLEW_ODB=$(TOP_RESULTS)/5_2_route_base.odb SLEW_SPEF=$(TOP_RESULTS)/5_2_eco.spef SLEW_LIMIT=$(TOP_SLEW_LIMIT) \
	  SLEW_REPORT=$(TOP_REPORTS)/5_2_clock_slew.rpt run
	rm -f $(TOP_REPORTS)/5_2_eco_1_nets.txt $(TOP_REPORTS)/5_2_eco_2_nets.txt $(TOP_RESULTS)/5_2_route_eco_1.odb
	$(call top_eco_pass,5_2_route_base.odb,_1,,5_2_eco.spef)
	$(top_eco_again) cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco_1.odb
	$(top_eco_again) $(TOP_ORFS) ECO_INPUT=5_2_route_eco_1.odb ECO_SPEF=5_2_eco_2.spef RUN_SCRIPT=$(TOP_FLOW)/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_2_extract run
	$(call top_eco_pass,5_2_route_eco_1.odb,_2,$(top_eco_again) ,5_2_eco_2.spef)
endef

$(TOP_STAMPS)/eco-$(TOP_ECO_KEY): | $(TOP_STAMPS)/route-$(TOP_ROUTE_KEY)
	rm -f $(TOP_STAMPS)/eco-* $(TOP_STAMPS)/final-* $(TOP_STAMPS)/picture-*
	@$(stage_start)
	$(top_eco)
	@$(call stage_done,$(TOP_ECO_CORES))

.PHONY: eco-top-rerun
eco-top-rerun:
	test -f $(TOP_RESULTS)/5_2_route_base.odb
	rm -f $(TOP_STAMPS)/eco-* $(TOP_STAMPS)/final-* $(TOP_STAMPS)/picture-*
	$(top_eco)

# fill, extraction and the final report, the GDS with the tiles' layout
# merged, and the clocks at each corner
$(TOP_STAMPS)/final-$(TOP_FINAL_KEY): | $(TOP_STAMPS)/eco-$(TOP_ECO_KEY)
	test -f $(TOP_VIEWS)/bps_tile.gds || { echo "error: no routed tile GDS in $(TOP_VIEWS)"; exit 1; }
	rm -f $(TOP_STAMPS)/final-* $(TOP_STAMPS)/picture-*
	@$(stage_start)
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call top_clocks,6_final,6_final.spef)
	@$(call stage_done,$(NUM_CORES))

$(TOP_STAMPS)/picture-$(TOP_PICTURE_KEY): | $(TOP_STAMPS)/final-$(TOP_FINAL_KEY)
	rm -f $(TOP_STAMPS)/picture-*
	@$(stage_start)
	klayout -zz -rd gds=$(TOP_RESULTS)/6_final.gds -rd picture=$(TOP_BUILD)/top.png -r $(TOP_FLOW)/picture.py
	@$(call stage_done,$(NUM_CORES))

# routed clock-tree slew at TT before the ECO, on the extraction that
# eco_extract.tcl writes; a leaf over the limit fails it
# The limit keeps 5 ps inside sign-off's 60 ps for what the ECO does beside
# the leaves. It kept 10 ps while the ECO routed every signal net again,
# which moved the worst register clock pin by 5.3 ps (62.8 to 57.5 ps in
# top-landing-2, whose layout release 1.0 rebuilt). The ECO now keeps every
# wire but those of its own nets and never edits a clock net: in
# top-landing-8 it moved the worst pin by 0.1 ps (54.8 to 54.7 ps). The
# limit was raised from 50 ps after that run.
TOP_SLEW_ODB ?= $(TOP_RESULTS)/5_2_route_base.odb
TOP_SLEW_SPEF ?= $(TOP_RESULTS)/5_2_eco.spef
TOP_SLEW_LIMIT := 55

clock-slew-top:
	$(TOP_ORFS) CORNERS=typical RUN_SCRIPT=$(TOP_FLOW)/clock_slew.tcl RUN_LOG_NAME_STEM=5_2_clock_slew \
	  SLEW_ODB=$(TOP_SLEW_ODB) SLEW_SPEF=$(TOP_SLEW_SPEF) SLEW_LIMIT=$(TOP_SLEW_LIMIT) \
	  SLEW_REPORT=$(TOP_REPORTS)/5_2_clock_slew.rpt run

report-top:
	$(TOP_REPORT)

clocks-top:
	$(if $(wildcard $(TOP_RESULTS)/6_final.spef),$(call top_clocks,6_final,6_final.spef),$(call top_clocks,4_cts,))

check-floorplan-top:
	python3 $(TOP_ROOT)/scripts/check_floorplan.py --level top --config $(TOP_CONFIG) \
	  --def $(TOP_RESULTS)/3_place.def --lef $(TOP_VIEWS)/bps_tile.lef --sources $(TOP_ROOT)/signoff/samos_bps.toml \
	  --pending $(TOP_ROOT)/signoff/pending \
	  $(addprefix --lef ,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef))

# The check must reject a top with a tile in R0 below the spine, an output on
# the west edge, and a row, a strap, a via and a bump in the keep-out, and
# name each.
TOP_BAD_CASE := $(TOP_ROOT)/tests/cases/floorplan_tile_orientation

check-floorplan-case:
	@mkdir -p $(TOP_BUILD)
	@if python3 $(TOP_ROOT)/scripts/check_floorplan.py --level top --config $(TOP_CONFIG) \
	  --def $(TOP_BAD_CASE)/top.def --lef $(TOP_BAD_CASE)/bps_tile.lef --sources $(TOP_BAD_CASE)/sources.toml \
	  > $(TOP_BUILD)/floorplan_case.txt; then \
	  echo "error: check_floorplan.py passed $(TOP_BAD_CASE)/top.def"; exit 1; \
	fi
	@while read -r line; do \
	  grep -Fxq -- "$$line" $(TOP_BUILD)/floorplan_case.txt || { echo "error: check_floorplan.py did not report: $$line"; exit 1; }; \
	done < $(TOP_BAD_CASE)/expected_failures.txt
	@echo "check_floorplan.py rejects $(TOP_BAD_CASE)/top.def as expected"
