# Gate-level simulation with the layout's delays

SDF_DIR := $(CHECK_DIR)/sdf
SDF_SCRIPT := checks/sdf_write.tcl
SDF_TIMER ?= sta
SDF_THREADS ?= 4
SDF_CORNERS ?= slow fast
SDF_LANES := u_core.u_lane0 u_core.u_lane1 u_core.u_lane2 u_core.u_lane3
SDF_MEMORY_COUNT := 11
SDF_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SDF_WINDOW_NS := 15

# Netlists and parasitics of each level, from its sign-off run
SDF_CHIP_SIGNOFF ?= $(BUILD)/signoff/osoyoos_corr
SDF_CHIP_SCAN_REPORT ?= $(BUILD)/osoyoos_corr/scan.rpt
SDF_CHIP_NETLIST ?= $(SDF_CHIP_SIGNOFF)/layout/final.v
SDF_LANE_NETLIST ?= $(BUILD)/signoff/corr_lane/layout/final.v
SDF_CORNER_slow := slow_1p08V_125C
SDF_CORNER_typ := typ_1p20V_25C
SDF_CORNER_fast := fast_1p32V_m40C
sdf_chip_spef = $(SDF_CHIP_SIGNOFF)/parasitics/$(SDF_CORNER_$(1)).spef
sdf_lane_spef = $(BUILD)/signoff/corr_lane/parasitics/$(SDF_CORNER_$(1)).spef
sdf_bondpad_lib = $(BUILD)/osoyoos_corr/views/bondpad_70x70_$(1).lib

# The slow corner runs on the largest delays of its SDF, the fast corner on the smallest
SDF_DELAYS_slow := max
SDF_DELAYS_typ := typ
SDF_DELAYS_fast := min

# Benches: the chip bench's BIST run and the scan shift, on both netlists
SDF_DESIGN ?= design.json
SDF_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(SDF_DESIGN))
SDF_MODELS = $(CELL_MODELS) $(PAD_MODELS) $(MEMORY_MODELS) tb/models/bondpad_70x70.sv \
	$(SDF_LANE_NETLIST) $(SDF_CHIP_NETLIST) tests/sdf/pin_events.sv
SDF_FILES_bist = $(SDF_MODELS) $(SDF_BENCH)
SDF_FILES_scan = $(SDF_MODELS) tests/scan/scan_tb.sv
SDF_TOP_bist := osoyoos_corr_tb
SDF_TOP_scan := scan_tb
SDF_ARGS_bist := +test=bist +period_ns=7.518 +no_test_mode_run
SDF_CASE ?= tests/cases/sdf/lane1_flop_45ns.sed
SDF_RESET_CASE_FLOP := osoyoos_corr_tb.dut.u_core.u_lane0.u_sequencer.rate_shadow_load_q$$_DFF_PN0_

.PHONY: sdf-sim sdf-sim-case

# Write the SDF file of one corner
#   $(call sdf_write,CORNER)
define sdf_write
	@mkdir -p $(SDF_DIR)/$(1)
	@echo "sdf: $(1) corner, delays of $(SDF_CHIP_NETLIST) with four lanes of $(SDF_LANE_NETLIST)"
	@SDF_CORNER=$(1) $(VIEW_ENV) SDF_OUT=$(SDF_DIR)/$(1) SDF_CHIP_NETLIST=$(SDF_CHIP_NETLIST) \
		SDF_CHIP_SPEF=$(call sdf_chip_spef,$(1)) SDF_LANE_NETLIST=$(SDF_LANE_NETLIST) SDF_LANE_SPEF=$(call sdf_lane_spef,$(1)) \
		SDF_BONDPAD_LIB=$(call sdf_bondpad_lib,$(1)) SDF_LANES="$(SDF_LANES)" SDF_MEMORY_COUNT=$(SDF_MEMORY_COUNT) \
		$(SDF_TIMER) -no_init -no_splash -threads $(SDF_THREADS) -exit $(SDF_SCRIPT) > $(SDF_DIR)/$(1)/sdf.log 2>&1 \
		|| { tail -n 20 $(SDF_DIR)/$(1)/sdf.log; exit 1; }
	@grep '^sdf:' $(SDF_DIR)/$(1)/sdf.log
endef

# Run one bench on one corner's SDF file, and sort its timing-check violations
#   $(call sdf_run,CORNER,BENCH,NAME,SDF,PLUSARGS)
define sdf_run
	@echo "sdf: $(3), $(1) corner, $(SDF_DELAYS_$(1)) delays of $(4)"
	@printf '%s\n' $(SDF_FILES_$(2)) > $(SDF_DIR)/$(1)/$(3).f
	@rm -f $(SDF_DIR)/$(1)/$(3).violations $(SDF_DIR)/$(1)/$(3).resets
	@$(call sim_sdf_checks_command,$(SDF_DIR)/$(1)/$(3).f,$(SDF_TOP_$(2)),$(SDF_TOP_$(2)).dut,$(4),$(SDF_DELAYS_$(1)),\
		$(SDF_MACROS),$(SDF_DIR)/$(1)/$(3).violations,$(SDF_ARGS_$(2)) +sdf_resets=$(SDF_DIR)/$(1)/$(3).resets $(5)) \
		> $(SDF_DIR)/$(1)/$(3).log 2>&1; \
	echo "status $$?" >> $(SDF_DIR)/$(1)/$(3).log
	@grep -E '^(scan: [A-Zc]|BENCH|ERROR|FATAL|[0-9.]+ us )' $(SDF_DIR)/$(1)/$(3).log | head -n 40
	@$(call sim_sdf_summary_command,$(SDF_DIR)/$(1)/$(3).log,$(SDF_DIR)/$(1)/$(3).violations,\
		$(SDF_DIR)/$(1)/$(3)_violations.tsv,$(SDF_DIR)/$(1)/$(3)_annotation.tsv)
	@checks/sdf_checks.py --log $(SDF_DIR)/$(1)/$(3).log --violations $(SDF_DIR)/$(1)/$(3)_violations.tsv \
		--resets $(SDF_DIR)/$(1)/$(3).resets --out $(SDF_DIR)/$(1)/$(3)_causes.tsv --name "$(3) $(1)" --window $(SDF_WINDOW_NS) \
		--figures $(SDF_DIR)/$(1)/$(3)_annotation.tsv --counts $(SDF_DIR)/$(1)/counts.tsv \
		|| echo "$(3) $(1)" >> $(SDF_DIR)/failed
endef

# A BIST run passes with both starts read back as done and pass, and a bench pass
sdf_bist_passed = log=$(SDF_DIR)/$(1)/bist.log; \
	if grep -q '^status 0$$' $$log && grep -q '^BENCH PASS' $$log \
		&& test "$$(grep -c 'BIST done after .* BIST register 0000000000000006$$' $$log)" -eq 2; then \
		echo "sdf: bist $(1): PASS, BIST done and passed twice"; \
	else \
		echo "sdf: bist $(1): FAIL, see $$log"; echo "bist $(1)" >> $(SDF_DIR)/failed; \
	fi

sdf_scan_passed = log=$(SDF_DIR)/$(1)/scan.log; \
	if grep -q '^status 0$$' $$log && grep -q '^scan: PASS' $$log; then \
		echo "sdf: scan $(1): PASS, every chain shifts its pattern through"; \
	else \
		echo "sdf: scan $(1): FAIL, see $$log"; echo "scan $(1)" >> $(SDF_DIR)/failed; \
	fi

# Write the SDF file of one corner and run both benches on it
#   $(call sdf_corner,CORNER)
define sdf_corner
	$(call sdf_write,$(1))
	$(call sdf_run,$(1),bist,bist,$(SDF_DIR)/$(1)/osoyoos_corr.sdf,)
	@$(call sdf_bist_passed,$(1))
	$(call sdf_run,$(1),scan,scan,$(SDF_DIR)/$(1)/osoyoos_corr.sdf,$(SDF_CHAIN_LENGTHS))
	@$(call sdf_scan_passed,$(1))

endef

SDF_CHAIN_LENGTHS = $$(tests/scan/chain_lengths.py $(SDF_CHIP_SCAN_REPORT) $(BUILD)/corr_lane/scan.rpt)

sdf-sim:
	@for file in $(SDF_CHIP_NETLIST) $(SDF_LANE_NETLIST) $(SDF_CHIP_SCAN_REPORT) $(BUILD)/corr_lane/scan.rpt $(SDF_DESIGN) \
		$(foreach corner,$(SDF_CORNERS),$(call sdf_chip_spef,$(corner)) $(call sdf_lane_spef,$(corner)) $(call sdf_bondpad_lib,$(corner))); do \
		test -f $$file || { echo "sdf: FAIL, $$file is missing"; exit 1; }; \
	done
	@rm -f $(SDF_DIR)/failed
	$(foreach corner,$(SDF_CORNERS),$(call sdf_corner,$(corner)))
	@if test -e $(SDF_DIR)/failed; then echo "sdf: FAIL: $$(paste -sd, $(SDF_DIR)/failed)"; exit 1; fi
	@echo "sdf: PASS, BIST and scan shift at the $(SDF_CORNERS) corners, every violation sorted"

# Shift through a slow-corner SDF in which one flop of lane 1 takes 45 ns
# from clock to output, which must fail chain 1, and sort the slow BIST run's
# violations with one added inside a flop's reset and one outside, which must fail
sdf-sim-case:
	$(call sdf_write,slow)
	@sed -f $(SDF_CASE) $(SDF_DIR)/slow/osoyoos_corr.sdf > $(SDF_DIR)/slow/case.sdf
	@changed=$$(diff $(SDF_DIR)/slow/osoyoos_corr.sdf $(SDF_DIR)/slow/case.sdf | grep -c '^>'); \
	test "$$changed" -eq 3 || { echo "sdf: $(SDF_CASE) changed $$changed lines, not the flop's three"; exit 1; }
	@echo "sdf: $(SDF_CASE) applied, which must fail chain 1"
	@rm -f $(SDF_DIR)/failed
	$(call sdf_run,slow,scan,scan_case,$(SDF_DIR)/slow/case.sdf,$(SDF_CHAIN_LENGTHS))
	@if grep -q '^status 0$$' $(SDF_DIR)/slow/scan_case.log; then \
		echo "sdf: the check passed a flop slower than the shift period"; exit 1; \
	elif grep -q 'scan: chain 1: .* wrong' $(SDF_DIR)/slow/scan_case.log; then \
		echo "sdf: the check failed chain 1, as it must"; \
	else \
		echo "sdf: the run failed, but not on chain 1"; exit 1; \
	fi
	@test -f $(SDF_DIR)/slow/bist_violations.tsv -a -f $(SDF_DIR)/slow/bist.resets \
		|| { echo "sdf: the slow BIST run of make sdf-sim is missing"; exit 1; }
	@tests/cases/sdf/reset_case.py --violations $(SDF_DIR)/slow/bist_violations.tsv --resets $(SDF_DIR)/slow/bist.resets \
		--flop '$(SDF_RESET_CASE_FLOP)' --out $(SDF_DIR)/slow/reset_case_violations.tsv
	@if checks/sdf_checks.py --log $(SDF_DIR)/slow/bist.log --violations $(SDF_DIR)/slow/reset_case_violations.tsv \
		--resets $(SDF_DIR)/slow/bist.resets --out $(SDF_DIR)/slow/reset_case_causes.tsv --name "reset case" \
		--window $(SDF_WINDOW_NS) --figures $(SDF_DIR)/slow/bist_annotation.tsv --counts $(SDF_DIR)/slow/counts.tsv \
		> $(SDF_DIR)/slow/reset_case.out 2>&1; then \
		echo "sdf: the check passed a setup violation outside the flop's reset"; exit 1; \
	fi
	@cat $(SDF_DIR)/slow/reset_case.out
	@tests/cases/sdf/reset_case.py --flop '$(SDF_RESET_CASE_FLOP)' --verify $(SDF_DIR)/slow/reset_case_causes.tsv \
		--violations $(SDF_DIR)/slow/bist_violations.tsv --resets $(SDF_DIR)/slow/bist.resets
	@echo "sdf: the check failed the setup violation outside the flop's reset, as it must"
