# Mutant proofs

MUTANT_DIR := $(CHECK_DIR)/mutants
MUTANT_BUDGET_S ?= 600
MUTANT_LIBS := $(VIEW_CELLS_slow) $(foreach memory,$(VIEW_MEMORIES),$(VIEW_$(memory)_slow))

# Survivors of the sign-off draw, and a caught mutant of the BIST
# controller that the job must find. 21, 108 and 12 end undecided (exit 2)
# within the budget at these scopes, so mutant-equiv fails on them. Their
# proofs at smaller scopes are the mutant-prove targets below.
MUTANT_NUMBERS := 100 21 108 12
MUTANT_CASE := 98

# Scope of each proof. The top's outputs and the inputs of its black boxes
# are compared from a reset, with every other input free. SCAN_EN is held at
# 0 as in the application, because at 1 every clock gate opens.
MUTANT_TOP_100 := mbist_ctrl
MUTANT_FILES_100 := rtl/clock_gate.sv rtl/mbist_ctrl.sv
MUTANT_CLOCKS_100 := clk
MUTANT_RESETS_100 := rst_n=0
MUTANT_CONSTANTS_100 := scan_en=0
MUTANT_TOP_98 := $(MUTANT_TOP_100)
MUTANT_FILES_98 := $(MUTANT_FILES_100)
MUTANT_CLOCKS_98 := $(MUTANT_CLOCKS_100)
MUTANT_RESETS_98 := $(MUTANT_RESETS_100)
MUTANT_CONSTANTS_98 := $(MUTANT_CONSTANTS_100)

# The SPI request path from the pins to the command stage, with the rest of
# the core as black boxes, whose outputs are then free
MUTANT_TOP_21 := corr_core
MUTANT_FILES_21 = $(filter-out rtl/osoyoos_corr.sv,$(CHIP_RTL))
MUTANT_BOXES_21 := corr_lane sample_capture block_receiver block_issue epoch_timer dump_stage \
	vector_engine sram_256x64 mbist_ctrl
MUTANT_CLOCKS_21 := core_clk sample_clk sclk
MUTANT_RESETS_21 := rst_n=0
MUTANT_CONSTANTS_21 := scan_en=0
MUTANT_KEYS_21 := $(EQUIV_GUARD_OFF) $(EQUIV_KEYS)

# The whole lane, with its memories as black boxes
MUTANT_TOP_108 := corr_lane
MUTANT_FILES_108 = $(LANE_RTL)
MUTANT_CLOCKS_108 := clk
MUTANT_RESETS_108 := rst_n=0
MUTANT_CONSTANTS_108 := scan_en=0
MUTANT_KEYS_108 := $(EQUIV_KEYS)

# The dump beats' path from the lanes into the epoch bank needs the lanes
# and the epoch timer, so the whole core is compared
MUTANT_TOP_12 := corr_core
MUTANT_FILES_12 = $(filter-out rtl/osoyoos_corr.sv,$(CHIP_RTL))
MUTANT_CLOCKS_12 := core_clk sample_clk sclk
MUTANT_RESETS_12 := rst_n=0
MUTANT_CONSTANTS_12 := scan_en=0
MUTANT_KEYS_12 := $(EQUIV_GUARD_OFF) $(EQUIV_KEYS)

# Prove one mutant, or expect another exit code
#   $(call mutant_equiv,NUMBER,EXPECT)
define mutant_equiv
	@echo "mutants: $(1) in $(MUTANT_TOP_$(1)), from the frozen RTL and tests/mutants/$(1).patch"
	@rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)/prep && cp -r rtl $(MUTANT_DIR)/$(1)/prep/rtl
	@patch -s -p1 --no-backup-if-mismatch -d $(MUTANT_DIR)/$(1)/prep < tests/mutants/$(1).patch \
		|| { echo "mutants: tests/mutants/$(1).patch does not apply"; exit 1; }
	@$(call equiv_ref_command,$(MUTANT_TOP_$(1)),$(MUTANT_DIR)/$(1)/prep/reference.v,$(MUTANT_LIBS),$(MUTANT_FILES_$(1)),$(MUTANT_BOXES_$(1)),) \
		> $(MUTANT_DIR)/$(1)/prep/reference.log 2>&1 || { tail -n 20 $(MUTANT_DIR)/$(1)/prep/reference.log; exit 1; }
	@tests/mutants/candidate.py --top $(MUTANT_TOP_$(1)) --boxes $(MUTANT_DIR)/$(1)/prep/reference.v.boxes \
		$(addprefix --lib ,$(MUTANT_LIBS)) --out $(MUTANT_DIR)/$(1)/prep/candidate.v \
		$(addprefix $(MUTANT_DIR)/$(1)/prep/,$(filter-out $(addprefix rtl/,$(addsuffix .sv,$(MUTANT_BOXES_$(1)))),$(MUTANT_FILES_$(1))))
	@$(call equiv_reset_job_command,$(MUTANT_DIR)/$(1),$(MUTANT_TOP_$(1)),$(MUTANT_DIR)/$(1)/prep/reference.v,\
		$(MUTANT_DIR)/$(1)/prep/candidate.v,$(MUTANT_LIBS),$(MUTANT_CLOCKS_$(1)),$(MUTANT_CONSTANTS_$(1)),\
		$(MUTANT_RESETS_$(1)),$(MUTANT_KEYS_$(1)),$(2))
endef

.PHONY: mutant-equiv mutant-equiv-case

mutant-equiv: $(addprefix mutant-equiv-,$(MUTANT_NUMBERS))

mutant-equiv-%: EQUIV_BUDGET_S = $(MUTANT_BUDGET_S)
mutant-equiv-%:
	$(call mutant_equiv,$*)

# A caught mutant of the BIST controller, which must end with exit 1
mutant-equiv-case: EQUIV_BUDGET_S = $(MUTANT_BUDGET_S)
mutant-equiv-case:
	$(call mutant_equiv,$(MUTANT_CASE),1)

# Proofs with the open tools (tests/mutants/prove.py): the frozen and the
# mutated RTL, each inside a unit from tests/mutants/ that states the rules
# the enclosing logic keeps on its inputs, are compared in a miter from a
# reset, with a property-directed reachability engine. A unit given with
# --frozen-only proves its own assertions on the frozen RTL alone. Each run
# has MUTANT_BUDGET_S, and only a proof passes.
MUTANT_PROVE = tests/mutants/prove.py --budget $(MUTANT_BUDGET_S)
MUTANT_PROOFS := 12 21 21-take 108 100
MUTANT_PROOF_CASES := 12-free 21-port 21-take-sampled 108-port 98

MUTANT_SPI_RTL := rtl/corr_lane_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/spi_port.sv
MUTANT_LANE_RTL := rtl/corr_lane_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/lane_sequencer.sv \
	rtl/lane_state_port.sv rtl/lane_carrier_nco.sv rtl/lane_correlator.sv rtl/lane_dump.sv

# The epoch bank writer, with no dump beat in the cycle of word_urgent
MUTANT_PROOF_12 := --number 12 --unit tests/mutants/unit_12.sv \
	rtl/corr_lane_pkg.sv rtl/clock_gate.sv rtl/engine_dump_writer.sv

# The SPI port with req_write compared from the first request on, and the
# register file, which takes req_write only from then on
MUTANT_PROOF_21 := --number 21 --unit tests/mutants/unit_21.sv --multiclock $(MUTANT_SPI_RTL)
MUTANT_PROOF_21-take := --number 21 --frozen-only --unit tests/mutants/unit_21_take.sv --multiclock \
	$(MUTANT_SPI_RTL) rtl/reg_file.sv

# The sequencer with each control compared where the lane reads it, and the
# lane without its memories, code oscillator and rate holding register
MUTANT_PROOF_108 := --number 108 --unit tests/mutants/unit_108.sv \
	rtl/corr_lane_pkg.sv rtl/clock_gate.sv rtl/lane_sequencer.sv
MUTANT_PROOF_108-lane := --number 108 --unit tests/mutants/unit_108_lane.sv $(MUTANT_LANE_RTL)

# The BIST controller, proved by the equivalence checker too
MUTANT_PROOF_100 := --number 100 --unit tests/mutants/unit_bist.sv rtl/clock_gate.sv rtl/mbist_ctrl.sv

# Cases that must end not equivalent or disproved: each unit without its
# rule, and the caught BIST mutant 98
MUTANT_PROOF_12-free := $(MUTANT_PROOF_12) --define FREE_INPUTS
MUTANT_PROOF_21-port := $(MUTANT_PROOF_21) --define WHOLE_PORT
MUTANT_PROOF_21-take-sampled := $(MUTANT_PROOF_21-take) --define SAMPLED_ONLY
MUTANT_PROOF_108-port := $(MUTANT_PROOF_108) --define WHOLE_PORT
MUTANT_PROOF_98 := --number 98 --unit tests/mutants/unit_bist.sv rtl/clock_gate.sv rtl/mbist_ctrl.sv

.PHONY: mutant-prove mutant-prove-case

mutant-prove: $(addprefix mutant-prove-,$(MUTANT_PROOFS))

mutant-prove-case: $(addprefix mutant-prove-case-,$(MUTANT_PROOF_CASES))

mutant-prove-case-%:
	@$(MUTANT_PROVE) --dir $(MUTANT_DIR)/prove-case-$* --expect fail $(MUTANT_PROOF_$*)

mutant-prove-%:
	@$(MUTANT_PROVE) --dir $(MUTANT_DIR)/prove-$* $(MUTANT_PROOF_$*)

# Bench runs in the simulator, which must see no dump beat at the engine in
# the cycle that an epoch's last block is issued (the rule of unit_12).
# The monitor is bound into the RTL by tests/mutants/epoch_end_monitor.sv,
# outside the bench, which also runs on netlists.
MUTANT_BENCH_DIR := $(MUTANT_DIR)/bench
MUTANT_BENCH_FILES = $(CHIP_RTL) $(MEMORY_MODELS) $(PAD_MODELS) $(CELL_MODELS) \
	model/corr_model_pkg.sv tb/gps_signal_pkg.sv tb/spi_host.sv tb/osoyoos_corr_tb.sv \
	tests/mutants/epoch_end_monitor.sv

.PHONY: mutant-bench-12

mutant-bench-12:
	@rm -rf $(MUTANT_BENCH_DIR) && mkdir -p $(MUTANT_BENCH_DIR)
	@printf '%s\n' $(MUTANT_BENCH_FILES) > $(MUTANT_BENCH_DIR)/files.f
	@status=0; number=0; \
	while read -r arguments; do \
		number=$$((number + 1)); log=$(MUTANT_BENCH_DIR)/run$$number.log; \
		$(call sim_command,$(MUTANT_BENCH_DIR)/files.f,osoyoos_corr_tb,$$arguments) > $$log 2>&1; \
		code=$$?; \
		issues=$$(grep -o "^[0-9]* issues of an epoch's last block" $$log | cut -d' ' -f1); \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && [ -n "$$issues" ]; then \
			echo "mutants: bench run $$number ($$arguments): PASS, $$issues last-block issues, none with a dump beat"; \
		else \
			echo "mutants: bench run $$number ($$arguments): FAIL, see $$log"; grep '^ERROR' $$log | head -n 5; status=1; \
		fi; \
	done < tb/runs.txt; \
	exit $$status

# Show that the monitor fails when its trigger is any dump beat. No beat
# meets any block issue in the workload run, so the issues cannot serve.
MUTANT_BENCH_CASE_DIR := $(MUTANT_DIR)/bench_case

.PHONY: mutant-bench-12-case

mutant-bench-12-case:
	@rm -rf $(MUTANT_BENCH_CASE_DIR) && mkdir -p $(MUTANT_BENCH_CASE_DIR)
	@sed 's/\.last_issue(last_issue)/.last_issue(|lane_dump_valid)/' tests/mutants/epoch_end_monitor.sv \
		> $(MUTANT_BENCH_CASE_DIR)/epoch_end_monitor.sv
	@grep -q 'last_issue(|lane_dump_valid)' $(MUTANT_BENCH_CASE_DIR)/epoch_end_monitor.sv \
		|| { echo "mutants: the monitor's bind was not rewritten"; exit 1; }
	@printf '%s\n' $(filter-out tests/mutants/epoch_end_monitor.sv,$(MUTANT_BENCH_FILES)) \
		$(MUTANT_BENCH_CASE_DIR)/epoch_end_monitor.sv > $(MUTANT_BENCH_CASE_DIR)/files.f
	@echo "mutants: the epoch-end monitor triggered on every dump beat, which must fail"
	@if $(call sim_command,$(MUTANT_BENCH_CASE_DIR)/files.f,osoyoos_corr_tb,+test=workload) \
		> $(MUTANT_BENCH_CASE_DIR)/run.log 2>&1; then \
		echo "mutants: the monitor passed a trigger that meets dump beats"; exit 1; \
	elif grep -q 'a dump beat reached the engine' $(MUTANT_BENCH_CASE_DIR)/run.log; then \
		echo "mutants: the monitor failed the run, as it must"; \
	else \
		tail -n 5 $(MUTANT_BENCH_CASE_DIR)/run.log; echo "mutants: the run failed otherwise"; exit 1; \
	fi
