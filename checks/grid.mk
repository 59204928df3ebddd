# Grid current density and chip utilization

GRID_DIR := $(CHECK_DIR)/grid
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD_PYTHON ?= openroad -python -no_init -no_splash -exit
built_if_missing ?= $(if $(wildcard $(1)),,$(1))

.PHONY: current-density current-density-case utilization utilization-case

# Current density of each level's grid, from a sign-off run of its power
# and ir groups; make signoff leaves those in build/signoff/<level>.
CURRENT_SIGNOFF_corr_lane ?= $(BUILD)/signoff/corr_lane
CURRENT_SIGNOFF_osoyoos_corr ?= $(BUILD)/signoff/osoyoos_corr
CURRENT_LIMITS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CURRENT_LEFS_corr_lane := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
CURRENT_LEFS_osoyoos_corr := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
	$(PLATFORM_DIR)/lef/bondpad_70x70.lef $(LANE_LEF)
CURRENT_LEFS_case := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# Judge one sign-off folder
#   $(call current_density_run,LEVEL,FOLDER,REPORT)
current_density_run = $(OPENROAD_PYTHON) checks/current_density.py --level $(1) --signoff $(2) \
	--limits $(CURRENT_LIMITS) $(foreach lef,$(CURRENT_LEFS_$(1)),--lef $(lef)) --report $(3)

# Both levels run, and the target fails when either does
current-density:
	@mkdir -p $(GRID_DIR)
	@lane=0; chip=0; \
	$(call current_density_run,corr_lane,$(CURRENT_SIGNOFF_corr_lane),$(GRID_DIR)/current_density_corr_lane.rpt) || lane=$$?; \
	$(call current_density_run,osoyoos_corr,$(CURRENT_SIGNOFF_osoyoos_corr),$(GRID_DIR)/current_density_osoyoos_corr.rpt) || chip=$$?; \
	echo "current-density: exit codes corr_lane $$lane, osoyoos_corr $$chip"; \
	test $$lane -eq 0 && test $$chip -eq 0

# Show that a strap carrying more than its limit fails, and for that reason
CURRENT_CASE := tests/cases/current_density/strap_over_limit
CURRENT_CASE_REPORT := $(GRID_DIR)/case_current_density.rpt

current-density-case: checks/current_density.py
	@mkdir -p $(GRID_DIR)
	@echo "current-density: $(CURRENT_CASE), which must fail"
	@if $(call current_density_run,case,$(CURRENT_CASE),$(CURRENT_CASE_REPORT)); then \
		echo "current-density: the check passed a strap over its limit"; exit 1; \
	fi
	@if grep -q '^ERROR' $(CURRENT_CASE_REPORT) || ! grep -q '^verdict: FAIL, current above the limit' $(CURRENT_CASE_REPORT); then \
		echo "current-density: the check failed the case, but not on its current"; exit 1; \
	fi
	@echo "current-density: the check failed the strap over its limit, as it must"

# Utilization of the core by the cells of all levels and the SRAMs, after
# synthesis and in the final layouts
UTILIZATION_TARGET := 0.53
UTILIZATION_PLAN := $(BUILD)/osoyoos_corr/plan.rpt
UTILIZATION_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	$(KIT)/sg13g2_io/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef

#   $(call utilization_run,LANE_NETLIST,CHIP_NETLIST,LANE_DEF,CHIP_DEF,PLAN,REPORT)
utilization_run = python3 checks/utilization.py --lane-netlist $(1) --chip-netlist $(2) \
	--lane-def $(3) --chip-def $(4) --plan $(5) $(foreach lef,$(UTILIZATION_LEFS),--lef $(lef)) \
	--target $(UTILIZATION_TARGET) --report $(6)

UTILIZATION_INPUTS := $(SYNTH_NETLIST_corr_lane) $(SYNTH_NETLIST_osoyoos_corr) \
	$(LAYOUT_DEF_corr_lane) $(LAYOUT_DEF_osoyoos_corr) $(UTILIZATION_PLAN)

utilization: $(foreach file,$(UTILIZATION_INPUTS),$(call built_if_missing,$(file)))
	@mkdir -p $(GRID_DIR)
	@$(call utilization_run,$(SYNTH_NETLIST_corr_lane),$(SYNTH_NETLIST_osoyoos_corr),\
		$(LAYOUT_DEF_corr_lane),$(LAYOUT_DEF_osoyoos_corr),$(UTILIZATION_PLAN),$(GRID_DIR)/utilization.rpt)

# Show that a plan whose core is too small for its netlists fails
UTILIZATION_CASE := tests/cases/utilization/core_too_small
UTILIZATION_CASE_REPORT := $(GRID_DIR)/case_utilization.rpt

utilization-case: checks/utilization.py
	@mkdir -p $(GRID_DIR)
	@echo "utilization: $(UTILIZATION_CASE), which must fail"
	@if $(call utilization_run,$(UTILIZATION_CASE)/corr_lane.v,$(UTILIZATION_CASE)/osoyoos_corr.v,\
		$(UTILIZATION_CASE)/corr_lane.def,$(UTILIZATION_CASE)/osoyoos_corr.def,$(UTILIZATION_CASE)/plan.rpt,\
		$(UTILIZATION_CASE_REPORT)); then \
		echo "utilization: the check passed a core too small for its cells"; exit 1; \
	fi
	@if grep -q '^ERROR' $(UTILIZATION_CASE_REPORT) || ! grep -q '^verdict: FAIL, starting utilization' $(UTILIZATION_CASE_REPORT); then \
		echo "utilization: the check failed the case, but not on its utilization"; exit 1; \
	fi
	@echo "utilization: the check failed the core too small, as it must"
