ROOT := $(patsubst %/,%,$(dir $(abspath $(firstword $(MAKEFILE_LIST)))))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON ?= python3

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place-tile

# A stage reruns when the hash of its inputs changes, never on file dates,
# because every checkout is new. Each key covers its own scripts, its settings
# in the block's config.mk (sections by stage, each under a one-word heading
# and ended by a blank line, which the key leaves out so that the last section
# keeps its key when another follows) and the key of the stage before.
hash = $(shell { cat $(1) 2>/dev/null; echo '$(2)'; } | sha256sum | cut -c1-16)
settings = $(foreach section,$(2),$(shell sed -n '/^# $(section)$$/,/^$$/{/./p}' $(1) | sha256sum | cut -c1-16))
tools := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)

# Each stage appends its wall time and thread count to times.txt beside its
# stamp; synthesis starts the file afresh.
stage_name = $(patsubst %-$(lastword $(subst -, ,$(notdir $(1)))),%,$(notdir $(1)))
stage_start = date +%s > $@.start
stage_done = echo "$(call stage_name,$@) $$(( $$(date +%s) - $$(cat $@.start) )) s $(1) threads" >> $(@D)/times.txt && \
	rm -f $@.start && touch $@

# tile
TILE_BUILD := $(ROOT)/build/flow/bps_tile
TILE_RESULTS := $(TILE_BUILD)/results/asap7/bps_tile/base
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_CONFIG := $(ROOT)/flow/bps_tile/config.mk
TILE_RTL ?= $(shell $(PYTHON) $(ROOT)/flow/common/rtl_files.py $(ROOT) bps_tile)

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 is the only flop with Q, and it has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

TILE_ORFS = $(MAKE) -j1 --no-print-directory -C $(TILE_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD) PROJECT_ROOT=$(ROOT) \
	TILE_RTL="$(TILE_RTL)" DONT_USE_CELLS="$(TILE_DONT_USE)" NUM_CORES=$(NUM_CORES)

TILE_SYNTH_KEY := $(call hash,$(TILE_RTL) $(ROOT)/flow/common/synth.tcl $(ROOT)/constraints/bps_tile_func.sdc,\
	$(TILE_RTL) $(TILE_DONT_USE) $(tools) \
	$(call settings,$(TILE_CONFIG),sources corners synthesis))
TILE_FLOORPLAN_KEY := $(call hash,$(addprefix $(ROOT)/flow/,common/scan.tcl bps_tile/floorplan.tcl bps_tile/pdn.tcl bps_tile/pins.tcl),\
	$(TILE_SYNTH_KEY) $(call settings,$(TILE_CONFIG),floorplan))
TILE_GLOBAL_PLACE_KEY := $(call hash,$(ROOT)/flow/bps_tile/global_place.tcl,\
	$(TILE_FLOORPLAN_KEY) $(call settings,$(TILE_CONFIG),placement))
TILE_PLACE_KEY := $(call hash,$(ROOT)/flow/bps_tile/detail_place.tcl,$(TILE_GLOBAL_PLACE_KEY))
TILE_ABSTRACT_KEY := $(call hash,$(ROOT)/flow/common/abstract.tcl,$(TILE_PLACE_KEY))
TILE_CTS_KEY := $(call hash,$(addprefix $(ROOT)/flow/,common/report.tcl bps_tile/pre_cts.tcl bps_tile/cts.tcl \
	bps_tile/clock_report.tcl),$(TILE_PLACE_KEY) $(call settings,$(TILE_CONFIG),cts))
TILE_GLOBAL_ROUTE_KEY := $(call hash,$(ROOT)/flow/bps_tile/global_route.tcl,\
	$(TILE_CTS_KEY) $(call settings,$(TILE_CONFIG),global-route))
TILE_ROUTE_KEY := $(call hash,,$(TILE_GLOBAL_ROUTE_KEY) $(call settings,$(TILE_CONFIG),detail-route))
TILE_FINAL_KEY := $(call hash,$(ROOT)/flow/bps_tile/final_report.tcl,\
	$(TILE_ROUTE_KEY) $(call settings,$(TILE_CONFIG),finish))
TILE_VIEWS_KEY := $(call hash,$(ROOT)/flow/common/abstract.tcl,$(TILE_FINAL_KEY))
TILE_PICTURE_KEY := $(call hash,$(ROOT)/flow/bps_tile/picture.py,$(TILE_FINAL_KEY))

TILE_CORNERS := slow typical fast
TILE_ROUTE_CORES := 8
TILE_VIEWS := $(TILE_BUILD)/views
TILE_LATER := $(addprefix $(TILE_STAMPS)/,cts-* global-route-* route-* final-* views-* picture-*)

.PHONY: synth-tile floorplan-tile global-place-tile place-tile abstract-tile cts-tile global-route-tile \
	route-tile final-tile views-tile picture-tile ci-flow
synth-tile: $(TILE_STAMPS)/synth-$(TILE_SYNTH_KEY)
floorplan-tile: $(TILE_STAMPS)/floorplan-$(TILE_FLOORPLAN_KEY)
global-place-tile: $(TILE_STAMPS)/global-place-$(TILE_GLOBAL_PLACE_KEY)
place-tile: $(TILE_STAMPS)/place-$(TILE_PLACE_KEY)
abstract-tile: $(TILE_STAMPS)/abstract-$(TILE_ABSTRACT_KEY)
cts-tile: $(TILE_STAMPS)/cts-$(TILE_CTS_KEY)
global-route-tile: $(TILE_STAMPS)/global-route-$(TILE_GLOBAL_ROUTE_KEY)
route-tile: $(TILE_STAMPS)/route-$(TILE_ROUTE_KEY)
final-tile: $(TILE_STAMPS)/final-$(TILE_FINAL_KEY)
views-tile: $(TILE_STAMPS)/views-$(TILE_VIEWS_KEY)
picture-tile: $(TILE_STAMPS)/picture-$(TILE_PICTURE_KEY)

$(TILE_STAMPS)/synth-$(TILE_SYNTH_KEY):
	@mkdir -p $(TILE_BUILD) $(@D)
	rm -f $(TILE_STAMPS)/*
	@$(stage_start)
	$(TILE_ORFS) do-yosys do-1_synth
	@$(call stage_done,$(NUM_CORES))

$(TILE_STAMPS)/floorplan-$(TILE_FLOORPLAN_KEY): | $(TILE_STAMPS)/synth-$(TILE_SYNTH_KEY)
	rm -f $(TILE_STAMPS)/floorplan-* $(TILE_STAMPS)/*place-* $(TILE_STAMPS)/abstract-* $(TILE_LATER)
	@$(stage_start)
	$(TILE_ORFS) do-floorplan
	@$(call stage_done,$(NUM_CORES))

# The floorplan has placed every pin, so the flow's pin placer is skipped.
$(TILE_STAMPS)/global-place-$(TILE_GLOBAL_PLACE_KEY): | $(TILE_STAMPS)/floorplan-$(TILE_FLOORPLAN_KEY)
	rm -f $(TILE_STAMPS)/*place-* $(TILE_STAMPS)/abstract-* $(TILE_LATER)
	@$(stage_start)
	$(TILE_ORFS) do-3_1_place_gp_skip_io
	cp $(TILE_RESULTS)/3_1_place_gp_skip_io.odb $(TILE_RESULTS)/3_2_place_iop.odb
	$(TILE_ORFS) do-3_3_place_gp
	@$(call stage_done,$(NUM_CORES))

$(TILE_STAMPS)/place-$(TILE_PLACE_KEY): | $(TILE_STAMPS)/global-place-$(TILE_GLOBAL_PLACE_KEY)
	rm -f $(TILE_STAMPS)/place-* $(TILE_STAMPS)/abstract-* $(TILE_LATER)
	@$(stage_start)
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@$(call stage_done,$(NUM_CORES))

# One session a corner: with several loaded, every view would get the slow
# clock-to-output.
$(TILE_STAMPS)/abstract-$(TILE_ABSTRACT_KEY): | $(TILE_STAMPS)/place-$(TILE_PLACE_KEY)
	rm -f $(TILE_STAMPS)/abstract-*
	@$(stage_start)
	$(foreach corner,$(TILE_CORNERS),$(TILE_ORFS) CORNERS=$(corner) RUN_LOG_NAME_STEM=abstract_$(corner) \
		RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl ABSTRACT_DIR=$(TILE_BUILD)/abstract ABSTRACT_PIN_LAYER=M5 run &&) true
	@$(call stage_done,$(NUM_CORES))

# The clock-pin slew is judged at the typical corner alone.
$(TILE_STAMPS)/cts-$(TILE_CTS_KEY): | $(TILE_STAMPS)/place-$(TILE_PLACE_KEY)
	rm -f $(TILE_LATER)
	@$(stage_start)
	$(TILE_ORFS) do-4_1_cts do-4_cts
	$(TILE_ORFS) CORNERS=typical RUN_LOG_NAME_STEM=4_cts_clock_typical RUN_SCRIPT=$(ROOT)/flow/bps_tile/clock_report.tcl \
		CLOCK_ODB=4_cts.odb CLOCK_REPORT=4_cts_clock_typical.rpt run
	@$(call stage_done,$(NUM_CORES))

# Global routing stops the flow where it overflows.
$(TILE_STAMPS)/global-route-$(TILE_GLOBAL_ROUTE_KEY): | $(TILE_STAMPS)/cts-$(TILE_CTS_KEY)
	rm -f $(filter-out $(TILE_STAMPS)/cts-*,$(TILE_LATER))
	@$(stage_start)
	$(TILE_ORFS) NUM_CORES=$(TILE_ROUTE_CORES) do-5_1_grt
	@$(call stage_done,$(TILE_ROUTE_CORES))

$(TILE_STAMPS)/route-$(TILE_ROUTE_KEY): | $(TILE_STAMPS)/global-route-$(TILE_GLOBAL_ROUTE_KEY)
	rm -f $(filter-out $(TILE_STAMPS)/cts-* $(TILE_STAMPS)/global-route-*,$(TILE_LATER))
	@$(stage_start)
	$(TILE_ORFS) NUM_CORES=$(TILE_ROUTE_CORES) do-5_2_route
	@$(call stage_done,$(TILE_ROUTE_CORES))

# fill, extraction and the final report, GDS and clocks at each corner
$(TILE_STAMPS)/final-$(TILE_FINAL_KEY): | $(TILE_STAMPS)/route-$(TILE_ROUTE_KEY)
	rm -f $(TILE_STAMPS)/final-* $(TILE_STAMPS)/views-* $(TILE_STAMPS)/picture-*
	@$(stage_start)
	$(TILE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(foreach corner,$(TILE_CORNERS),$(TILE_ORFS) CORNERS=$(corner) RUN_LOG_NAME_STEM=6_final_clock_$(corner) \
		RUN_SCRIPT=$(ROOT)/flow/bps_tile/clock_report.tcl CLOCK_ODB=6_final.odb CLOCK_SPEF=6_final.spef \
		CLOCK_REPORT=6_final_clock_$(corner).rpt run &&) true
	@$(call stage_done,$(NUM_CORES))

$(TILE_STAMPS)/picture-$(TILE_PICTURE_KEY): | $(TILE_STAMPS)/final-$(TILE_FINAL_KEY)
	rm -f $(TILE_STAMPS)/picture-*
	@$(stage_start)
	klayout -zz -rd gds=$(TILE_RESULTS)/6_final.gds -rd picture=$(TILE_BUILD)/tile.png -r $(ROOT)/flow/bps_tile/picture.py
	@$(call stage_done,$(NUM_CORES))

# The top's views of the routed tile, each Liberty file from a session with
# its corner alone.
$(TILE_STAMPS)/views-$(TILE_VIEWS_KEY): | $(TILE_STAMPS)/final-$(TILE_FINAL_KEY)
	rm -f $(TILE_STAMPS)/views-*
	mkdir -p $(TILE_VIEWS)
	@$(stage_start)
	$(foreach corner,$(TILE_CORNERS),$(TILE_ORFS) CORNERS=$(corner) RUN_LOG_NAME_STEM=views_$(corner) \
		RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl ABSTRACT_DIR=$(TILE_VIEWS) ABSTRACT_PIN_LAYER=M5 \
		ABSTRACT_ODB=6_final.odb ABSTRACT_SPEF=6_final.spef run &&) true
	cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/bps_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(TILE_VIEWS)/bps_tile.v
	@$(call stage_done,$(NUM_CORES))

# The tile through global placement, then the checks that CI holds it to, in
# the flow's own mode (scan inputs free), mission mode and shift mode. In
# shift mode the clock gates are opened by their SE pins (see ci_checks.tcl).
TILE_CHECKS := func:1:0 func:0:0 shift:0:1
ci-flow: global-place-tile
	$(foreach check,$(TILE_CHECKS),$(TILE_ORFS) RUN_LOG_NAME_STEM=ci_checks_$(word 1,$(subst :, ,$(check)))_$(word 2,$(subst :, ,$(check))) \
		RUN_SCRIPT=$(ROOT)/flow/common/ci_checks.tcl CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb \
		CHECK_SDC=$(ROOT)/constraints/bps_tile_$(word 1,$(subst :, ,$(check))).sdc \
		SCAN_FREE=$(word 2,$(subst :, ,$(check))) CHECK_ICG_OPEN=$(word 3,$(subst :, ,$(check))) run &&) true

ifneq ($(wildcard $(ROOT)/flow/samos_bps/rules.mk),)
include $(ROOT)/flow/samos_bps/rules.mk
endif

# continuous integration: the README's test command
CI_OUT := $(ROOT)/build/ci
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: test test-model test-function-top test-function-tile test-early-tile test-flow-top test-early-top \
	test-floorplan-tile
test: test-model test-function-top test-function-tile ci-flow test-early-tile test-floorplan-tile test-flow-top \
	test-early-top check-floorplan-cases check-gates check-gates-case check-equiv check-equiv-case
	@echo "test: 13 passed, 0 failed"

test-model:
	cd $(ROOT) && $(PYTHON) -m model.selftest
	cd $(ROOT) && $(PYTHON) -m model.gen_cases --check

test-function-top:
	cd $(ROOT) && signoff run signoff/samos_bps.toml --only $(SIGNOFF_FUNCTION) --out $(CI_OUT)/samos_bps

test-function-tile:
	cd $(ROOT) && signoff run signoff/bps_tile.toml --only $(SIGNOFF_FUNCTION) --out $(CI_OUT)/bps_tile

test-early-tile: ci-flow
	cd $(ROOT) && signoff run signoff/bps_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/bps_tile.early

# the placed tile against its floorplan and scan targets
test-floorplan-tile: place-tile
	$(TILE_ORFS) ODB_FILE=$(TILE_RESULTS)/3_place.odb DEF_FILE=$(TILE_RESULTS)/3_place.def \
	  RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def run
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --level tile --config $(TILE_CONFIG) --def $(TILE_RESULTS)/3_place.def \
	  --pending $(ROOT)/signoff/pending \
	  $(addprefix --lef ,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef))

# The top reads the tile's views when make starts, so it runs in a make of
# its own once the tile's abstract exists.
test-flow-top: abstract-tile
	$(MAKE) -j1 --no-print-directory -C $(ROOT) place-top check-floorplan-top check-floorplan-case

test-early-top: test-flow-top
	cd $(ROOT) && signoff run signoff/samos_bps.toml --early $(ROOT)/build/flow/samos_bps/results/asap7/samos_bps/base/3_place.odb \
	  --out $(CI_OUT)/samos_bps.early

# the project's own checks, beside the sign-off command
include $(ROOT)/flow/scripts.mk

# the equivalence proof of the tracker and scaling against their frozen versions
include $(ROOT)/formal/formal.mk

# the hand-off views of both levels and the power report
include $(ROOT)/flow/handoff.mk

# Every level from a clean checkout to GDS, the sign-off command at each
# level, then the project's own checks on the final databases. The top's flow
# starts once the tile's views exist and runs beside the tile's whole
# sign-off run; the top's run comes after it, because its levels check reads
# the tile's. The top's flow reads the tile's views when make starts, so it
# runs in a make of its own. The own checks that read only the flow's
# netlists (scan shift, four-state, clock gates and every bad case) run
# beside the top's sign-off run; flat timing reads that run's parasitics and
# runs beside the hand-off, whose power part is the power check, so that
# check runs once. Together they are check-scripts and check-scripts-cases.
.PHONY: signoff signoff-tile signoff-top flow-top signoff-checks-flow signoff-checks-parasitics
signoff:
	$(MAKE) --no-print-directory -C $(ROOT) views-tile picture-tile
	$(MAKE) --no-print-directory -C $(ROOT) -j2 signoff-tile flow-top
	$(MAKE) --no-print-directory -C $(ROOT) -j2 signoff-top signoff-checks-flow
	$(MAKE) --no-print-directory -C $(ROOT) -j2 handoff signoff-checks-parasitics

signoff-checks-flow:
	$(MAKE) --no-print-directory -C $(ROOT) CHECK_STAGE=final check-scan check-four-state check-gates check-scripts-cases

signoff-checks-parasitics:
	$(MAKE) --no-print-directory -C $(ROOT) CHECK_STAGE=final check-flat-timing

signoff-tile:
	cd $(ROOT) && signoff run signoff/bps_tile.toml -j 4 --out build/signoff/bps_tile

flow-top:
	$(MAKE) -j1 --no-print-directory -C $(ROOT) final-top picture-top

# RECORD=1 writes the top's figures to runs/signoff.csv in place of comparing
# them, for a release run whose layout changed.
signoff-top:
	cd $(ROOT) && signoff run signoff/samos_bps.toml -j 12 $(if $(filter 1,$(RECORD)),--record) --out build/signoff/samos_bps

# The committed pictures in runs/ are written by these generators.
.PHONY: pictures
pictures:
	$(PYTHON) $(ROOT)/flow/samos_bps/placed_picture.py $(ROOT)/build/flow/samos_bps/results/asap7/samos_bps/base/3_place.def \
	  $(ROOT)/build/flow/samos_bps/tile_views/bps_tile.lef $(ROOT)/runs/samos_bps_placed.png
	cp $(ROOT)/build/flow/bps_tile/tile.png $(ROOT)/runs/bps_tile_routed.png
	klayout -zz -rd gds=$(ROOT)/build/flow/samos_bps/results/asap7/samos_bps/base/6_final.gds \
	  -rd picture=$(ROOT)/runs/samos_bps_routed.png -r $(ROOT)/flow/samos_bps/picture.py
