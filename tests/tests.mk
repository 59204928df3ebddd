# Equivalence, four-state and scan checks

CHECK_DIR := $(BUILD)/checks
LANE_DIR ?= $(BUILD)/corr_lane
CHIP_DIR ?= $(BUILD)/osoyoos_corr

CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
PAD_MODELS := $(KIT)/sg13g2_io/verilog/sg13g2_io.v
MEMORY_MODELS := tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv

.PHONY: equiv-lane equiv-lane-case equiv-lane-rule-case equiv-spare-case equiv-chip xcheck xcheck-case xcheck-gates xcheck-gates-case scan-sim scan-sim-case

# A check judges the stage that is there, and builds it only where it is
# missing, so that a layout older than the RTL fails rather than being redone.
built_if_missing = $(if $(wildcard $(1)),,$(1))

# Write the netlist of a saved stage
#   $(call stage_netlist,DATABASE,NETLIST)
stage_netlist = mkdir -p $(dir $(2)) && STAGE_DB=$(1) STAGE_NETLIST=$(2) \
	$(call pnr_command,tests/write_netlist.tcl,$(2).log) > $(2).out 2>&1 || { tail -n 20 $(2).out; exit 1; }

# The job keys (EQUIV_KEYS, EQUIV_GUARD_OFF) stand in tools/tools.mk.

# Lane after placement

EQUIV_LANE_DIR := $(CHECK_DIR)/equiv_lane
EQUIV_LANE_PREP := $(EQUIV_LANE_DIR)/prep
EQUIV_LANE_CASE := tests/cases/equiv/lane_and_to_or.sed

# Take the scan output off the reference and off a copy of the netlist
define equiv_lane_prepare
	@echo "equiv: corr_lane netlist of $(LANE_DIR)/place.odb"
	@$(call stage_netlist,$(LANE_DIR)/place.odb,$(EQUIV_LANE_PREP)/place.v)
	@tests/equiv/drop_ports.py $(EQUIV_LANE_PREP)/place.v $(EQUIV_LANE_PREP)/ported.v --top corr_lane --port scan_out
	@tests/equiv/drop_spares.py $(EQUIV_LANE_PREP)/ported.v $(EQUIV_LANE_PREP)/netlist.v --top corr_lane \
		--spare '$(EQUIV_SPARE_FLOPS)' --tie '$(EQUIV_SPARE_TIES)'
	@echo "equiv: corr_lane reference from the RTL"
	@$(call equiv_ref_command,corr_lane,$(EQUIV_LANE_PREP)/reference.v,$(SYNTH_LIBS_corr_lane),$(LANE_RTL),,scan_out) \
		> $(EQUIV_LANE_PREP)/reference.log 2>&1 || { tail -n 20 $(EQUIV_LANE_PREP)/reference.log; exit 1; }
endef

# The lane's spare flops have no partner in the RTL, and the guard against
# pulses that the RTL lacks refuses a register without one. They are checked
# on their own (data input tied, output on scan inputs alone) and taken out
# of a copy of the netlist, their chain closed over them, so that every other
# register is proved with the guard on.
EQUIV_SPARE_FLOPS := spare_c*_sdf*
EQUIV_SPARE_TIES := spare_c*_tie*
equiv_lane_job = $(call equiv_job_command,$(1),corr_lane,$(EQUIV_LANE_PREP)/reference.v,$(2),$(SYNTH_LIBS_corr_lane),clk,scan_en=0,$(LANE_SYNTH_DIR)/stages,$(EQUIV_KEYS),$(3))

equiv-lane: $(call built_if_missing,$(LANE_DIR)/place.odb)
	$(equiv_lane_prepare)
	@$(call equiv_lane_job,$(EQUIV_LANE_DIR),$(EQUIV_LANE_PREP)/netlist.v)

# The same job on a netlist with one AND gate turned into an OR gate
equiv-lane-case: $(call built_if_missing,$(LANE_DIR)/place.odb)
	$(equiv_lane_prepare)
	@sed -f $(EQUIV_LANE_CASE) $(EQUIV_LANE_PREP)/netlist.v > $(EQUIV_LANE_PREP)/netlist_case.v
	@changed=$$(diff $(EQUIV_LANE_PREP)/netlist.v $(EQUIV_LANE_PREP)/netlist_case.v | grep -c '^>'); \
	test "$$changed" -eq 1 || { echo "equiv: $(EQUIV_LANE_CASE) changed $$changed lines, not one"; exit 1; }
	@echo "equiv: $(EQUIV_LANE_CASE) applied, which must give exit 1"
	@$(call equiv_lane_job,$(CHECK_DIR)/equiv_lane_case,$(EQUIV_LANE_PREP)/netlist_case.v,1)

# A register that the RTL lacks, on the lane's clock, reset and scan-enable
# trees and in its chain: one spare flop renamed, so that it is not taken
# out by name. Its output reaches only the chain, so the logic is the same
# and the job with the guard off passes it; only the guard fails it, as a
# register with no partner whose clock and clear it cannot judge. The case
# runs the job both ways.
EQUIV_LANE_RULE_CASE := tests/cases/equiv/lane_extra_flop.sed
equiv_lane_rule_off = $(call equiv_job_command,$(1),corr_lane,$(EQUIV_LANE_PREP)/reference.v,$(2),$(SYNTH_LIBS_corr_lane),clk,scan_en=0,$(LANE_SYNTH_DIR)/stages,$(EQUIV_GUARD_OFF) $(EQUIV_KEYS),$(3))

equiv-lane-rule-case: $(call built_if_missing,$(LANE_DIR)/place.odb)
	$(equiv_lane_prepare)
	@sed -f $(EQUIV_LANE_RULE_CASE) $(EQUIV_LANE_PREP)/ported.v > $(EQUIV_LANE_PREP)/ported_rule_case.v
	@changed=$$(diff $(EQUIV_LANE_PREP)/ported.v $(EQUIV_LANE_PREP)/ported_rule_case.v | grep -c '^>'); \
	test "$$changed" -eq 1 || { echo "equiv: $(EQUIV_LANE_RULE_CASE) changed $$changed lines, not one"; exit 1; }
	@tests/equiv/drop_spares.py $(EQUIV_LANE_PREP)/ported_rule_case.v $(EQUIV_LANE_PREP)/netlist_rule_case.v --top corr_lane \
		--spare '$(EQUIV_SPARE_FLOPS)' --tie '$(EQUIV_SPARE_TIES)'
	@echo "equiv: $(EQUIV_LANE_RULE_CASE) applied; with the guard off it must pass"
	@$(call equiv_lane_rule_off,$(CHECK_DIR)/equiv_lane_rule_off,$(EQUIV_LANE_PREP)/netlist_rule_case.v,0)
	@echo "equiv: with the guard on it must fail on the extra register"
	@$(call equiv_lane_job,$(CHECK_DIR)/equiv_lane_rule_case,$(EQUIV_LANE_PREP)/netlist_rule_case.v,2)
	@$(call equiv_guard_named,$(CHECK_DIR)/equiv_lane_rule_case,extra_sdfrbpq_1_0) \
		|| { echo "equiv: the guard did not name the extra register"; exit 1; }
	@echo "equiv: the guard failed the extra register, as it must"

# The spare check before the job: a spare flop whose output reaches logic
# must fail it
EQUIV_SPARE_CASE := tests/cases/equiv/spare_q_to_logic.sed

equiv-spare-case: $(call built_if_missing,$(LANE_DIR)/place.odb)
	$(equiv_lane_prepare)
	@sed -f $(EQUIV_SPARE_CASE) $(EQUIV_LANE_PREP)/ported.v > $(EQUIV_LANE_PREP)/ported_spare_case.v
	@changed=$$(diff $(EQUIV_LANE_PREP)/ported.v $(EQUIV_LANE_PREP)/ported_spare_case.v | grep -c '^>'); \
	test "$$changed" -eq 1 || { echo "equiv: $(EQUIV_SPARE_CASE) changed $$changed lines, not one"; exit 1; }
	@if tests/equiv/drop_spares.py $(EQUIV_LANE_PREP)/ported_spare_case.v $(EQUIV_LANE_PREP)/netlist_spare_case.v \
		--top corr_lane --spare '$(EQUIV_SPARE_FLOPS)' --tie '$(EQUIV_SPARE_TIES)'; then \
		echo "equiv: the spare check passed a spare flop that drives logic"; exit 1; \
	fi
	@echo "equiv: the spare check failed a spare flop that drives logic, as it must"

# Chip synthesis, with the lanes as black boxes

EQUIV_CHIP_DIR := $(CHECK_DIR)/equiv_chip

equiv-chip: $(call built_if_missing,$(SYNTH_NETLIST_osoyoos_corr))
	@mkdir -p $(EQUIV_CHIP_DIR)/prep
	@echo "equiv: osoyoos_corr reference from the RTL, corr_lane a black box"
	@$(call equiv_ref_command,osoyoos_corr,$(EQUIV_CHIP_DIR)/prep/reference.v,$(SYNTH_LIBS_osoyoos_corr),$(CHIP_RTL),corr_lane,) \
		> $(EQUIV_CHIP_DIR)/prep/reference.log 2>&1 || { tail -n 20 $(EQUIV_CHIP_DIR)/prep/reference.log; exit 1; }
	@$(call equiv_job_command,$(EQUIV_CHIP_DIR),osoyoos_corr,$(EQUIV_CHIP_DIR)/prep/reference.v,$(SYNTH_NETLIST_osoyoos_corr),\
		$(SYNTH_LIBS_osoyoos_corr),CORE_CLK SAMPLE_CLK SCLK,,$(CHIP_SYNTH_DIR)/stages,$(EQUIV_GUARD_OFF) $(EQUIV_KEYS))

# Four-state simulation of the chip, on the RTL and on the synthesized netlists

XCHECK_DIR := $(CHECK_DIR)/xcheck
XCHECK_FILES_rtl = $(CHIP_RTL) $(MEMORY_MODELS) $(PAD_MODELS) $(CELL_MODELS) tests/xcheck/xcheck_tb.sv
# A routed chip netlist also holds the bond pads, which need their model,
# and its SCAN_OUT pins carry the chains (XCHECK_GATES_ARGS=+stitched)
XCHECK_EXTRA_MODELS ?=
XCHECK_GATES_ARGS ?=
# Options of the RTL run (the metal-only chip gives +id_revision=2)
XCHECK_ARGS ?=
XCHECK_FILES_gates = rtl/corr_lane_pkg.sv $(MEMORY_MODELS) $(PAD_MODELS) $(CELL_MODELS) $(XCHECK_EXTRA_MODELS) \
	$(SYNTH_NETLIST_corr_lane) $(SYNTH_NETLIST_osoyoos_corr) tests/xcheck/xcheck_tb.sv
XCHECK_CASE ?= tests/cases/xcheck/generator_word_x.args
XCHECK_GATES_CASE ?= tests/cases/xcheck/phase_word_x.args

# Run the bench, print its progress and leave its status in the log
#   $(call xcheck_run,LEVEL,NAME,PLUSARGS)
define xcheck_run
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_FILES_$(1)) > $(XCHECK_DIR)/$(2).f
	@$(call sim_command,$(XCHECK_DIR)/$(2).f,xcheck_tb,$(3)) > $(XCHECK_DIR)/$(2).log 2>&1; \
	echo "status $$?" >> $(XCHECK_DIR)/$(2).log
	@grep -E '^(xcheck:|ERROR|FATAL)' $(XCHECK_DIR)/$(2).log | head -n 60
	@grep -q '^status' $(XCHECK_DIR)/$(2).log
endef

xcheck_passed = grep -q '^status 0$$' $(XCHECK_DIR)/$(1).log && grep -q '^xcheck: PASS' $(XCHECK_DIR)/$(1).log \
	|| { echo "xcheck: FAIL, see $(XCHECK_DIR)/$(1).log"; exit 1; }

# A planted unknown must be read back in a dump word
xcheck_caught = if grep -q '^status 0$$' $(XCHECK_DIR)/$(1).log; then \
		echo "xcheck: the check passed a planted unknown"; exit 1; \
	elif grep -q 'dump .* reads back with unknown bits' $(XCHECK_DIR)/$(1).log; then \
		echo "xcheck: the check failed on the planted unknown, as it must"; \
	else \
		echo "xcheck: the run failed without reading the planted unknown back"; exit 1; \
	fi

xcheck:
	@echo "xcheck: chip RTL from reset through two epochs, in four states"
	$(call xcheck_run,rtl,xcheck,$(XCHECK_ARGS))
	@$(call xcheck_passed,xcheck)

xcheck-case:
	@echo "xcheck: chip RTL with $(XCHECK_CASE), which must fail"
	$(call xcheck_run,rtl,xcheck_case,$(shell cat $(XCHECK_CASE)))
	@$(call xcheck_caught,xcheck_case)

xcheck-gates: $(call built_if_missing,$(SYNTH_NETLIST_osoyoos_corr))
	@echo "xcheck: synthesized chip and lane netlists, in four states"
	$(call xcheck_run,gates,xcheck_gates,$(XCHECK_GATES_ARGS))
	@$(call xcheck_passed,xcheck_gates)

xcheck-gates-case: $(call built_if_missing,$(SYNTH_NETLIST_osoyoos_corr))
	@echo "xcheck: synthesized netlists with $(XCHECK_GATES_CASE), which must fail"
	$(call xcheck_run,gates,xcheck_gates_case,$(shell cat $(XCHECK_GATES_CASE)))
	@$(call xcheck_caught,xcheck_gates_case)

# Scan shift through the stitched chip and lane netlists

SCAN_DIR := $(CHECK_DIR)/scan
SCAN_STAGE ?= route
# The chip's stage (the metal-only chip keeps its chains in its final stage)
SCAN_CHIP_STAGE ?= $(SCAN_STAGE)
SCAN_REPORTS = $(CHIP_DIR)/scan.rpt $(LANE_DIR)/scan.rpt
SCAN_FILES = $(CELL_MODELS) $(PAD_MODELS) $(MEMORY_MODELS) tb/models/bondpad_70x70.sv \
	$(SCAN_DIR)/corr_lane.v $(SCAN_DIR)/osoyoos_corr.v tests/scan/scan_tb.sv
SCAN_CASE ?= tests/cases/scan/chain1_long.args

# Write both netlists and shift through them with the report's lengths
#   $(call scan_run,NAME,LENGTH_OPTIONS)
define scan_run
	@for file in $(LANE_DIR)/$(SCAN_STAGE).odb $(CHIP_DIR)/$(SCAN_CHIP_STAGE).odb $(SCAN_REPORTS); do \
		test -f $$file || { echo "scan: FAIL, $$file is missing"; exit 1; }; \
	done
	@for stage in $(LANE_DIR)/$(SCAN_STAGE) $(CHIP_DIR)/$(SCAN_CHIP_STAGE); do \
		if test $$(dirname $$stage)/scan.rpt -nt $$stage.odb; then \
			echo "scan: FAIL, $$(dirname $$stage)/scan.rpt is newer than $$stage.odb"; exit 1; \
		fi; \
	done
	@echo "scan: netlists of the lane's $(SCAN_STAGE) stage and the chip's $(SCAN_CHIP_STAGE) stage"
	@$(call stage_netlist,$(LANE_DIR)/$(SCAN_STAGE).odb,$(SCAN_DIR)/corr_lane.v)
	@$(call stage_netlist,$(CHIP_DIR)/$(SCAN_CHIP_STAGE).odb,$(SCAN_DIR)/osoyoos_corr.v)
	@printf '%s\n' $(SCAN_FILES) > $(SCAN_DIR)/files.f
	@lengths=$$(tests/scan/chain_lengths.py $(SCAN_REPORTS) $(2)) || exit 1; \
	$(call sim_sdf_command,$(SCAN_DIR)/files.f,scan_tb,scan_tb.dut,tests/scan/shift_delays.sdf,$$lengths) \
		> $(SCAN_DIR)/$(1).log 2>&1; \
	echo "status $$?" >> $(SCAN_DIR)/$(1).log
	@grep -E '^(scan:|ERROR|FATAL)' $(SCAN_DIR)/$(1).log
endef

scan-sim:
	$(call scan_run,scan,)
	@grep -q '^status 0$$' $(SCAN_DIR)/scan.log && grep -q '^scan: PASS' $(SCAN_DIR)/scan.log \
		|| { echo "scan: FAIL, see $(SCAN_DIR)/scan.log"; exit 1; }

# Fail chain 1 when it is given one flop more than the reports
scan-sim-case:
	@echo "scan: $(SCAN_CASE), which must fail on chain 1"
	$(call scan_run,scan_case,$(shell cat $(SCAN_CASE)))
	@if grep -q 'scan: chain 1: .* wrong' $(SCAN_DIR)/scan_case.log; then \
		echo "scan: the check failed chain 1, as it must"; \
	else \
		echo "scan: the check did not fail chain 1"; exit 1; \
	fi
