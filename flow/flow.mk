# Layout flow

THREADS ?= $(PNR_THREADS)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW := flow
FLOW_LIBRARY := $(FLOW)/common.tcl $(FLOW)/views.mk $(PNR_HOOKS)
LANE_DIR := $(BUILD)/corr_lane
CHIP_DIR := $(BUILD)/osoyoos_corr
CHIP_PLAN := $(CHIP_DIR)/plan.rpt
OPENROAD ?= openroad

# Settings that every script reads from its environment
FLOW_ENV = BUILD_DIR=$(BUILD) KIT=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	CORR_LANE_NETLIST=$(SYNTH_NETLIST_corr_lane) CORR_LANE_SDC=$(SDC_corr_lane_func) \
	OSOYOOS_CORR_NETLIST=$(SYNTH_NETLIST_osoyoos_corr) OSOYOOS_CORR_SDC=$(SDC_osoyoos_corr_func) \
	OSOYOOS_CORR_SHIFT_SDC=$(SDC_osoyoos_corr_shift) $(VIEW_ENV)

# Run one stage script with its log, and stamp its inputs by content
#   $(call flow_run,LEVEL,STAGE,SCRIPT)
flow_run = @mkdir -p $(BUILD)/$(1)/logs && echo "flow: $(1) $(2)" && \
	$(FLOW_ENV) $(call pnr_command,$(3),$(BUILD)/$(1)/logs/$(2).log) > $(BUILD)/$(1)/logs/$(2).out 2>&1 \
	|| { tail -n 20 $(BUILD)/$(1)/logs/$(2).out; exit 1; }
flow_stamp = @mkdir -p $(dir $(1)) && $(HASH_STAMP) $(1) --text "$(PNR_VERSION) $(THREADS)" $(2)

# Merge the cell layouts into a routed level
#   $(call flow_merge,LEVEL,LEFS,GDS)
LANE_MERGE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
LANE_MERGE_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
CHIP_MERGE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
	$(PLATFORM_DIR)/lef/bondpad_70x70.lef $(LANE_LEF)
CHIP_MERGE_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
	$(KIT)/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(LAYOUT_GDS_corr_lane)
CHIP_MERGED_GDS = $(CHIP_DIR)/merged.gds
CHIP_FINISH_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
flow_merge = @echo "flow: $(1) GDS" && klayout -zz -rd design=$(BUILD)/$(1)/final.def -rd top=$(1) \
	-rd lefs="$(2)" -rd gds="$(3)" -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd layers=$(PLATFORM_DIR)/sg13g2.map \
	-rd empty='RM_IHPSG13_1P_BITKIT_.*' -rd out=$(BUILD)/$(1)/final.gds -r $(FLOW)/merge_gds.py \
	> $(BUILD)/$(1)/logs/merge.out 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/merge.out; exit 1; }

.PHONY: flow-plan lane-place lane-route lane-abstract chip-place chip-route flow-place flow-pictures flow-check flow-check-case

# Chip plan from both netlists
CHIP_PLAN_INPUTS = $(FLOW)/plan.tcl $(FLOW_LIBRARY) $(FLOW)/corr_lane/setup.tcl $(FLOW)/osoyoos_corr/setup.tcl \
	$(SYNTH_NETLIST_corr_lane) $(SYNTH_NETLIST_osoyoos_corr)

$(CHIP_DIR)/plan.sha: FORCE | $(SYNTH_NETLIST_corr_lane) $(SYNTH_NETLIST_osoyoos_corr)
	$(call flow_stamp,$@,$(CHIP_PLAN_INPUTS))

$(CHIP_PLAN): $(CHIP_DIR)/plan.sha
	$(call flow_run,osoyoos_corr,plan,$(FLOW)/plan.tcl)
	@grep -E 'core_side|die_side|lane_height_um|top_region_height' $@

flow-plan: $(CHIP_PLAN)

# Lane stages
LANE_SETUP := $(FLOW_LIBRARY) $(FLOW)/corr_lane/setup.tcl

$(LANE_DIR)/floorplan.sha: FORCE | $(CHIP_PLAN)
	$(call flow_stamp,$@,$(LANE_SETUP) $(FLOW)/corr_lane/floorplan.tcl $(SYNTH_NETLIST_corr_lane) $(CHIP_PLAN))

$(LANE_DIR)/floorplan.odb: $(LANE_DIR)/floorplan.sha
	$(call flow_run,corr_lane,floorplan,$(FLOW)/corr_lane/floorplan.tcl)

$(LANE_DIR)/pdn.odb: $(LANE_DIR)/floorplan.odb $(LANE_SETUP) $(FLOW)/corr_lane/pdn.tcl
	$(call flow_run,corr_lane,pdn,$(FLOW)/corr_lane/pdn.tcl)

$(LANE_DIR)/place.odb: $(LANE_DIR)/pdn.odb $(LANE_SETUP) $(FLOW)/corr_lane/place.tcl $(SDC_FILES_corr_lane)
	$(call flow_run,corr_lane,place,$(FLOW)/corr_lane/place.tcl)
	@grep '^wns\|^tns' $(LANE_DIR)/place_timing.rpt

$(LANE_DIR)/cts.odb $(LANE_DIR)/clock.rpt &: $(LANE_DIR)/place.odb $(LANE_SETUP) $(FLOW)/corr_lane/cts.tcl $(FLOW)/corr_lane/reset_tree.tcl
	$(call flow_run,corr_lane,cts,$(FLOW)/corr_lane/cts.tcl)
	@grep '^wns\|^tns' $(LANE_DIR)/cts_timing.rpt

$(LANE_DIR)/route.odb $(LAYOUT_DEF_corr_lane) &: $(LANE_DIR)/cts.odb $(LANE_SETUP) $(FLOW)/corr_lane/route.tcl
	$(call flow_run,corr_lane,route,$(FLOW)/corr_lane/route.tcl)
	@grep '^wns\|^tns' $(LANE_DIR)/route_timing.rpt

$(LAYOUT_GDS_corr_lane): $(LAYOUT_DEF_corr_lane) $(FLOW)/merge_gds.py
	$(call flow_merge,corr_lane,$(LANE_MERGE_LEFS),$(LANE_MERGE_GDS))

# Lane views, by default from the routed lane; LANE_VIEW_STAGE=place gives
# the chip a start before the lane is routed.
LANE_VIEW_STAGE ?= route
LANE_VIEW_INPUTS = $(LANE_DIR)/$(LANE_VIEW_STAGE).odb $(LANE_SETUP) $(SDC_FILES_corr_lane)

$(LANE_VIEWS)/inputs.sha: FORCE | $(LANE_DIR)/$(LANE_VIEW_STAGE).odb
	@mkdir -p $(LANE_VIEWS) && $(HASH_STAMP) $@ --text "$(PNR_VERSION) $(LANE_VIEW_STAGE)" \
		$(LANE_VIEW_INPUTS) $(FLOW)/corr_lane/abstract.tcl $(FLOW)/corr_lane/views.tcl

$(LANE_LEF): $(LANE_VIEWS)/inputs.sha
	@mkdir -p $(LANE_DIR)/logs && echo "flow: corr_lane abstract of $(LANE_VIEW_STAGE)"
	@ABSTRACT_STAGE=$(LANE_VIEW_STAGE) $(FLOW_ENV) $(call pnr_command,$(FLOW)/corr_lane/abstract.tcl,$(LANE_DIR)/logs/abstract.log) \
		> $(LANE_DIR)/logs/abstract.out 2>&1 || { tail -n 20 $(LANE_DIR)/logs/abstract.out; exit 1; }

# Each corner's view is written in a session of its own, so that no view
# takes another corner's delays.
$(LANE_VIEWS)/corr_lane_%.lib: $(LANE_VIEWS)/inputs.sha
	@mkdir -p $(LANE_DIR)/logs && echo "flow: corr_lane $* view of $(LANE_VIEW_STAGE)"
	@ABSTRACT_STAGE=$(LANE_VIEW_STAGE) CORNER=$* $(FLOW_ENV) $(call pnr_command,$(FLOW)/corr_lane/views.tcl,$(LANE_DIR)/logs/views_$*.log) \
		> $(LANE_DIR)/logs/views_$*.out 2>&1 || { tail -n 20 $(LANE_DIR)/logs/views_$*.out; exit 1; }

lane-place: $(LANE_DIR)/place.odb

lane-route: $(LAYOUT_DEF_corr_lane) $(LAYOUT_GDS_corr_lane)

lane-abstract: $(LANE_LEF) $(foreach corner,$(CORNERS),$(LANE_LIB_$(corner)))

# Bond pad timing views. The kit has none; the pad is a plate with one pin,
# whose capacitance is estimated from its 70 x 70 um Metal2 plate over
# about 1.5 um of oxide (0.1 pF).
BONDPAD_CAPACITANCE := 0.1
BONDPAD_LIBS := $(foreach corner,$(CORNERS),$(CHIP_DIR)/views/bondpad_70x70_$(corner).lib)

$(CHIP_DIR)/views/bondpad_70x70_%.lib: $(FLOW)/bondpad_lib.py
	@mkdir -p $(dir $@)
	@python3 $(FLOW)/bondpad_lib.py --corner $* --source $(VIEW_PADS_$*) \
		--capacitance $(BONDPAD_CAPACITANCE) --out $@

# Chip stages
CHIP_SETUP := $(FLOW_LIBRARY) $(FLOW)/osoyoos_corr/setup.tcl

$(CHIP_DIR)/floorplan.sha: FORCE | $(CHIP_PLAN) $(LANE_LEF)
	$(call flow_stamp,$@,$(CHIP_SETUP) $(FLOW)/osoyoos_corr/floorplan.tcl $(SYNTH_NETLIST_osoyoos_corr) $(CHIP_PLAN) $(LANE_LEF))

$(CHIP_DIR)/floorplan.odb: $(CHIP_DIR)/floorplan.sha
	$(call flow_run,osoyoos_corr,floorplan,$(FLOW)/osoyoos_corr/floorplan.tcl)

$(CHIP_DIR)/pdn.odb: $(CHIP_DIR)/floorplan.odb $(CHIP_SETUP) $(FLOW)/osoyoos_corr/pdn.tcl
	$(call flow_run,osoyoos_corr,pdn,$(FLOW)/osoyoos_corr/pdn.tcl)

$(CHIP_DIR)/place.odb: $(CHIP_DIR)/pdn.odb $(CHIP_SETUP) $(FLOW)/osoyoos_corr/place.tcl $(SDC_FILES_osoyoos_corr) $(LANE_LIB_slow) \
		$(CHIP_DIR)/views/bondpad_70x70_slow.lib
	$(call flow_run,osoyoos_corr,place,$(FLOW)/osoyoos_corr/place.tcl)
	@grep '^wns\|^tns' $(CHIP_DIR)/place_timing.rpt

$(CHIP_DIR)/cts.odb: $(CHIP_DIR)/place.odb $(CHIP_SETUP) $(FLOW)/osoyoos_corr/cts.tcl $(FLOW)/osoyoos_corr/reset_feed.tcl \
		$(LANE_DIR)/clock.rpt \
		$(foreach corner,slow fast,$(LANE_LIB_$(corner)) $(CHIP_DIR)/views/bondpad_70x70_$(corner).lib)
	$(call flow_run,osoyoos_corr,cts,$(FLOW)/osoyoos_corr/cts.tcl)
	@grep '^wns\|^tns' $(CHIP_DIR)/cts_timing.rpt

$(CHIP_DIR)/route.odb: $(CHIP_DIR)/cts.odb $(CHIP_SETUP) $(FLOW)/osoyoos_corr/route.tcl \
		$(FLOW)/osoyoos_corr/reset_feed.tcl \
		$(foreach corner,slow fast,$(CHIP_DIR)/views/bondpad_70x70_$(corner).lib)
	$(call flow_run,osoyoos_corr,route,$(FLOW)/osoyoos_corr/route.tcl)
	@grep '^wns\|^tns' $(CHIP_DIR)/route_timing.rpt

# Trim the taps of the top memories and of the clock muxes on the routed
# chip, in two rounds: the first from the routed chip, the second from the
# first's, since the resized cells move and their nets take new routes.
# Each round reads sign-off's parasitics of both levels in flat timing, at
# the slow and fast corners in function and at the slow corner in scan
# shift. Sign-off reads the chip from its final DEF, which holds the round's
# input until the last round writes its own.
TRIM_DIR := $(CHIP_DIR)/trim
TRIM_SESSIONS := func:slow func:fast shift:slow
TRIM_SIGNOFF_CHIP := $(TRIM_DIR)/signoff/osoyoos_corr
TRIM_SIGNOFF_LANE := $(TRIM_DIR)/signoff/corr_lane

#   $(call trim_session,MODE,CORNER)
trim_session = dir=$(TRIM_DIR)/$(1)_$(2); rm -rf $$dir; mkdir -p $$dir; echo "flow: osoyoos_corr trim, $(1) $(2)"; \
	TRIM_MODE=$(1) TRIM_CORNER=$(2) TRIM_OUT=$$dir TRIM_SDC=$(SDC_osoyoos_corr_$(1)) TRIM_LANES="$(FLAT_LANES)" \
	TRIM_CHIP_NETLIST=$(TRIM_SIGNOFF_CHIP)/layout/final.v TRIM_CHIP_SPEF=$(TRIM_SIGNOFF_CHIP)/parasitics/$(FLAT_CORNER_$(2)).spef \
	TRIM_LANE_NETLIST=$(TRIM_SIGNOFF_LANE)/layout/final.v TRIM_LANE_SPEF=$(TRIM_SIGNOFF_LANE)/parasitics/$(FLAT_CORNER_$(2)).spef \
	$(FLOW_ENV) $(FLAT_TIMER) -no_init -no_splash -threads $(THREADS) -exit $(FLOW)/osoyoos_corr/trim_measure.tcl \
	> $$dir/session.log 2>&1 || { tail -n 20 $$dir/session.log; exit 1; }; grep '^trim:' $$dir/session.log;

# One round from a stage's database
#   $(call trim_round,STAGE)
define trim_round
	@cp $(CHIP_DIR)/$(1).def $(LAYOUT_DEF_osoyoos_corr) && echo $(1) > $(TRIM_DIR)/input
	@echo "flow: osoyoos_corr sign-off's parasitics of stage $(1)"
	@$(SIGNOFF) run signoff/osoyoos_corr.toml -j $(SIGNOFF_CORES) --only parasitics --out $(TRIM_SIGNOFF_CHIP) \
		> $(TRIM_DIR)/signoff_osoyoos_corr.log 2>&1 || { tail -n 20 $(TRIM_DIR)/signoff_osoyoos_corr.log; exit 1; }
	@$(foreach session,$(TRIM_SESSIONS),$(call trim_session,$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session)))))
	$(call flow_run,osoyoos_corr,trim_from_$(1),$(FLOW)/osoyoos_corr/trim.tcl)

endef

# The clock offsets of both levels' tree stages, measured on the routed
# chip before the trim resizes any cell: flat timing of the route stage with
# sign-off's parasitics in function and scan shift at the slow corner, read
# against the tree stages' estimates (flow/clock_offsets.py). The report
# holds the settings that the tree stages would take from this layout
OFFSET_DIR := $(TRIM_DIR)/offsets
offset_session = dir=$(OFFSET_DIR)/$(1)_slow; rm -rf $$dir; mkdir -p $$dir; \
	FLAT_MODE=$(1) FLAT_CORNER=slow KIT=$(KIT) $(VIEW_ENV) FLAT_OUT=$$dir FLAT_SDC=$(SDC_osoyoos_corr_$(1)) \
	FLAT_CHIP_NETLIST=$(TRIM_SIGNOFF_CHIP)/layout/final.v FLAT_CHIP_SPEF=$(TRIM_SIGNOFF_CHIP)/parasitics/$(FLAT_CORNER_slow).spef \
	FLAT_LANE_NETLIST=$(TRIM_SIGNOFF_LANE)/layout/final.v FLAT_LANE_SPEF=$(TRIM_SIGNOFF_LANE)/parasitics/$(FLAT_CORNER_slow).spef \
	FLAT_LANES="$(FLAT_LANES)" FLAT_MEMORY_COUNT=$(FLAT_MEMORY_COUNT) \
	$(FLAT_TIMER) -no_init -no_splash -threads $(THREADS) -exit $(FLAT_SCRIPT) > $$dir/session.log 2>&1 \
	|| { tail -n 20 $$dir/session.log; exit 1; };
define trim_offsets
	@echo "flow: osoyoos_corr clock offsets of stage route"
	@$(call offset_session,func) $(call offset_session,shift) \
	python3 $(FLOW)/clock_offsets.py --flat $(OFFSET_DIR) --groups $(CHIP_DIR)/clock_groups.tsv \
		--chip-report $(CHIP_DIR)/clock.rpt --lane-report $(LANE_DIR)/clock.rpt > $(CHIP_DIR)/clock_offsets.rpt
	@head -n 1 $(CHIP_DIR)/clock_offsets.rpt

endef

$(CHIP_DIR)/trim.odb $(LAYOUT_DEF_osoyoos_corr) &: $(CHIP_DIR)/route.odb $(CHIP_SETUP) $(FLOW)/osoyoos_corr/trim.tcl \
		$(FLOW)/osoyoos_corr/trim_measure.tcl $(FLOW)/osoyoos_corr/reset_feed.tcl $(LAYOUT_DEF_corr_lane) \
		$(SDC_FILES_osoyoos_corr) $(BONDPAD_LIBS) $(FLOW)/clock_offsets.py checks/flat_timing.tcl
	@mkdir -p $(TRIM_DIR)
	@$(SIGNOFF) run signoff/corr_lane.toml -j $(SIGNOFF_CORES) --only parasitics --out $(TRIM_SIGNOFF_LANE) \
		> $(TRIM_DIR)/signoff_corr_lane.log 2>&1 || { tail -n 20 $(TRIM_DIR)/signoff_corr_lane.log; exit 1; }
	$(call trim_round,route)
	$(call trim_offsets)
	$(call trim_round,trim)
	@grep '^wns\|^tns' $(CHIP_DIR)/trim_timing.rpt

# Merge the chip, then add the seal ring and fill
$(LAYOUT_GDS_osoyoos_corr): $(LAYOUT_DEF_osoyoos_corr) $(LAYOUT_GDS_corr_lane) $(FLOW)/merge_gds.py $(FLOW)/finish_gds.py $(FLOW)/gds_fill.py
	$(call flow_merge,osoyoos_corr,$(CHIP_MERGE_LEFS),$(CHIP_MERGE_GDS))
	@mv $@ $(CHIP_MERGED_GDS)
	@echo "flow: osoyoos_corr seal ring and fill"
	@$(CHIP_FINISH_ENV) klayout -n sg13g2 -zz -rd input=$(CHIP_MERGED_GDS) -rd output=$@ -r $(FLOW)/finish_gds.py \
		> $(CHIP_DIR)/logs/finish.out 2>&1 || { tail -n 20 $(CHIP_DIR)/logs/finish.out; exit 1; }
	@grep '^finish: wrote' $(CHIP_DIR)/logs/finish.out

chip-route: $(LAYOUT_DEF_osoyoos_corr) $(LAYOUT_GDS_osoyoos_corr) $(BONDPAD_LIBS)

chip-place: $(CHIP_DIR)/place.odb

flow-place: lane-place chip-place

# Pictures of the placed levels
$(BUILD)/%/place.png: $(BUILD)/%/place.odb $(FLOW)/picture.tcl
	@echo "flow: picture of $*"
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) LEVEL=$* STAGE=place \
		$(OPENROAD) -no_init -no_splash -exit $(FLOW)/picture.tcl > $(BUILD)/$*/logs/picture.out 2>&1 \
		|| { tail -n 20 $(BUILD)/$*/logs/picture.out; exit 1; }

flow-pictures: $(LANE_DIR)/place.png $(CHIP_DIR)/place.png

# Floorplan and scan check of the placed levels
CHECK_RUN = QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) -no_init -no_splash -exit $(FLOW)/check_floorplan.tcl

flow-check: $(LANE_DIR)/place.odb $(CHIP_DIR)/place.odb
	LEVEL=corr_lane DEF=$(LANE_DIR)/place.def $(CHECK_RUN)
	LEVEL=osoyoos_corr DEF=$(CHIP_DIR)/place.def $(CHECK_RUN)

# Show that the check fails on a lane with its memories and ports misplaced,
# and on the placed lane with its grid built as it was up to release 1.3's
# spare-cell layouts, with supply straps on Metal4 and Metal5 over its logic,
# where the supply straps must be its only failure
CHECK_CASE := tests/cases/floorplan/lane_misplaced.def
GRID_CASE := tests/cases/floorplan/lane_old_grid.tcl
GRID_CASE_DIR := $(BUILD)/checks/floorplan_case

flow-check-case: $(FLOW)/check_floorplan.tcl $(CHECK_CASE) $(GRID_CASE) $(LANE_DIR)/place.odb
	@echo "flow: floorplan check on $(CHECK_CASE), which must fail"
	@if LEVEL=corr_lane DEF=$(CHECK_CASE) $(CHECK_RUN); then \
		echo "flow: the check passed a bad floorplan"; exit 1; \
	else \
		echo "flow: the check failed the bad floorplan, as it must"; \
	fi
	@mkdir -p $(GRID_CASE_DIR)
	@echo "flow: the placed lane with its old grid ($(GRID_CASE)), which must fail on its supply straps alone"
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) DEF=$(LANE_DIR)/place.def OUT=$(GRID_CASE_DIR)/lane_old_grid.def \
		$(OPENROAD) -no_init -no_splash -exit $(GRID_CASE) > $(GRID_CASE_DIR)/grid.log 2>&1 \
		|| { tail -n 20 $(GRID_CASE_DIR)/grid.log; exit 1; }
	@if LEVEL=corr_lane DEF=$(GRID_CASE_DIR)/lane_old_grid.def $(CHECK_RUN) > $(GRID_CASE_DIR)/check.log 2>&1; then \
		echo "flow: the check passed the old grid"; exit 1; \
	fi
	@grep 'FAIL' $(GRID_CASE_DIR)/check.log
	@if grep 'FAIL ' $(GRID_CASE_DIR)/check.log | grep -qv 'FAIL  supply straps'; then \
		echo "flow: the check failed the old grid, but not on its supply straps alone"; exit 1; \
	elif grep -q 'FAIL  supply straps' $(GRID_CASE_DIR)/check.log; then \
		echo "flow: the check failed the old grid on its supply straps, as it must"; \
	else \
		echo "flow: the check failed the old grid without a result"; exit 1; \
	fi

include $(FLOW)/handoff.mk

include $(FLOW)/correlate.mk
