# Flat timing across the levels

FLAT_DIR := $(CHECK_DIR)/flat
FLAT_SCRIPT := checks/flat_timing.tcl
FLAT_TIMER ?= sta
FLAT_THREADS ?= 4
FLAT_MODES ?= $(MODES)
FLAT_CORNERS ?= slow fast
FLAT_LANES := u_core.u_lane0 u_core.u_lane1 u_core.u_lane2 u_core.u_lane3
FLAT_MEMORY_COUNT := 11

# Limits: insertion and skew of core_clk, setup margin of every memory path
FLAT_CLOCK := core_clk
FLAT_INSERTION_NS := 3.5
FLAT_SKEW_NS := 0.6
FLAT_SKEW_MODES := $(MODES)
FLAT_MARGIN_NS := 0.4
FLAT_MARGIN_MODES := func bist

# Netlists and parasitics of each level, by default from its sign-off run
FLAT_CORNER_slow := slow_1p08V_125C
FLAT_CORNER_typ := typ_1p20V_25C
FLAT_CORNER_fast := fast_1p32V_m40C
FLAT_CHIP_NETLIST ?= $(BUILD)/signoff/osoyoos_corr/layout/final.v
FLAT_LANE_NETLIST ?= $(BUILD)/signoff/corr_lane/layout/final.v
$(foreach corner,$(CORNERS),\
	$(eval FLAT_CHIP_SPEF_$(corner) ?= $(BUILD)/signoff/osoyoos_corr/parasitics/$(FLAT_CORNER_$(corner)).spef)\
	$(eval FLAT_LANE_SPEF_$(corner) ?= $(BUILD)/signoff/corr_lane/parasitics/$(FLAT_CORNER_$(corner)).spef))
FLAT_SIGNOFF_REPORTS ?= corr_lane=$(BUILD)/signoff/corr_lane/report.json osoyoos_corr=$(BUILD)/signoff/osoyoos_corr/report.json

.PHONY: flat-timing flat-timing-case

# One session of the timer, which prints its progress and leaves its figures
#   $(call flat_session,OUTDIR,MODE,CORNER,LANE_NETLIST)
flat_session = dir=$(1)/$(2)_$(3); rm -rf $$dir; mkdir -p $$dir; \
	echo "flat: $(2) mode, $(3) corner"; \
	FLAT_MODE=$(2) FLAT_CORNER=$(3) KIT=$(KIT) $(VIEW_ENV) FLAT_OUT=$$dir FLAT_SDC=$(SDC_osoyoos_corr_$(2)) \
	FLAT_CHIP_NETLIST=$(FLAT_CHIP_NETLIST) FLAT_CHIP_SPEF=$(FLAT_CHIP_SPEF_$(3)) \
	FLAT_LANE_NETLIST=$(4) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(3)) \
	FLAT_LANES="$(FLAT_LANES)" FLAT_MEMORY_COUNT=$(FLAT_MEMORY_COUNT) \
	$(FLAT_TIMER) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT) > $$dir/session.log 2>&1; \
	status=$$?; grep -E '^flat:' $$dir/session.log; \
	if test $$status -ne 0; then echo "flat: $(2) $(3) ended with status $$status, see $$dir/session.log"; failed=1; fi;

# Run every session, then judge them together
#   $(call flat_run,OUTDIR,MODES,CORNERS,LANE_NETLIST)
flat_run = failed=0; rm -f $(1)/summary.tsv $(1)/report.txt; \
	$(foreach mode,$(2),$(foreach corner,$(3),$(call flat_session,$(1),$(mode),$(corner),$(4)))) \
	python3 checks/flat_summary.py $(foreach mode,$(2),$(foreach corner,$(3),$(1)/$(mode)_$(corner))) \
		--summary $(1)/summary.tsv --report $(1)/report.txt --clock $(FLAT_CLOCK) \
		--insertion $(FLAT_INSERTION_NS) --skew $(FLAT_SKEW_NS) --skew-modes $(FLAT_SKEW_MODES) \
		--margin $(FLAT_MARGIN_NS) --margin-modes $(FLAT_MARGIN_MODES) --signoff $(FLAT_SIGNOFF_REPORTS) \
		|| failed=1; \
	test $$failed -eq 0

flat-timing:
	@$(call flat_run,$(FLAT_DIR),$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_LANE_NETLIST))

# Fail insertion when the lane's clock root buffer is a delay cell
FLAT_CASE := tests/cases/flat_timing/lane_root_delay.sed
FLAT_CASE_DIR := $(FLAT_DIR)/case

flat-timing-case:
	@mkdir -p $(FLAT_CASE_DIR)
	@test -f $(FLAT_LANE_NETLIST) || { echo "flat: $(FLAT_LANE_NETLIST) is missing"; exit 1; }
	@sed -f $(FLAT_CASE) $(FLAT_LANE_NETLIST) > $(FLAT_CASE_DIR)/corr_lane.v
	@changed=$$(diff $(FLAT_LANE_NETLIST) $(FLAT_CASE_DIR)/corr_lane.v | grep -c '^>'); \
	test "$$changed" -eq 1 || { echo "flat: $(FLAT_CASE) changed $$changed lines, not one"; exit 1; }
	@echo "flat: $(FLAT_CASE) applied to the lane, which must fail insertion"
	@if ( $(call flat_run,$(FLAT_CASE_DIR),func,slow,$(FLAT_CASE_DIR)/corr_lane.v) ); then \
		echo "flat: the check passed a lane with a delay cell at its clock root"; exit 1; \
	elif grep -qP '^$(FLAT_CLOCK)\.insertion_largest\tfunc\tslow\t.*\tmiss\tu_core\.u_lane' $(FLAT_CASE_DIR)/summary.tsv; then \
		echo "flat: the check failed insertion into the lanes, as it must"; \
	else \
		echo "flat: the check failed, but not on insertion into the lanes"; exit 1; \
	fi
