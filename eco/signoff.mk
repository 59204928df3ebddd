# Sign-off of the ECO chip and its own checks

ECO_SIGNOFF_DIR := $(BUILD)/signoff/osoyoos_corr_eco
ECO_CHECK_DIR := $(CHECK_DIR)/eco
ECO_SIGNOFF_LOG := $(BUILD)/signoff_osoyoos_corr_eco.log

# The project's own checks that the ECO can change: the chains, the unknowns
# after reset on the patched RTL and the routed netlists, flat timing, the
# grid's current, the simulation with delays, TEST_MODE's release of the
# tracking reset and the strict antenna deck.
# Each was seen to fail on its bad input in the release's run.
ECO_OWN := scan-sim xcheck xcheck-gates flat-timing current-density sdf-sim test-release antenna
eco_design_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
ECO_OWN_VARS = CHECK_DIR=$(ECO_CHECK_DIR) CHIP_DIR=$(ECO_CHIP_DIR) CHIP_RTL="$(eco_design_files)" \
	SYNTH_NETLIST_osoyoos_corr=$(ECO_SIGNOFF_DIR)/layout/final.v \
	SYNTH_NETLIST_corr_lane=$(BUILD)/signoff/corr_lane/layout/final.v XCHECK_EXTRA_MODELS=tb/models/bondpad_70x70.sv \
	XCHECK_GATES_ARGS=+stitched \
	LAYOUT_GDS_osoyoos_corr=$(ECO_CHIP_DIR)/final.gds \
	FLAT_CHIP_NETLIST=$(ECO_SIGNOFF_DIR)/layout/final.v FLAT_PENDING_KEY=eco-flat-timing \
	$(foreach corner,slow fast,FLAT_CHIP_SPEF_$(corner)=$(ECO_SIGNOFF_DIR)/parasitics/$(FLAT_CORNER_$(corner)).spef) \
	FLAT_SIGNOFF_REPORTS="corr_lane=$(BUILD)/signoff/corr_lane/report.json osoyoos_corr=$(ECO_SIGNOFF_DIR)/report.json" \
	SDF_CHIP_SIGNOFF=$(ECO_SIGNOFF_DIR) SDF_CHIP_SCAN_REPORT=$(ECO_CHIP_DIR)/scan.rpt SDF_DESIGN=$(ECO_DESIGN) \
	CURRENT_SIGNOFF_osoyoos_corr=$(ECO_SIGNOFF_DIR)

.PHONY: eco-signoff eco-own

# Run each own check on the ECO chip, and note whether it passed
eco-own:
	@rm -f $(BUILD)/eco_own.status; \
	for check in $(ECO_OWN); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$check $(ECO_OWN_VARS); then \
			echo "own: PASS eco $$check ($$(( $$(date +%s) - start )) s)"; \
		elif grep -q "^eco-$$check " signoff/pending; then \
			echo "own: OPEN eco $$check, listed in signoff/pending"; \
		else \
			echo "own: FAIL eco $$check"; echo 1 > $(BUILD)/eco_own.status; \
		fi; \
	done; \
	test ! -e $(BUILD)/eco_own.status

# Build the ECO chip from the released routed chip and sign it off; then
# run the own checks on it. make signoff runs the two parts beside the
# release's chip sign-off and own checks.
ECO_SIGNOFF_CORES ?= 6

.PHONY: eco-signoff-run eco-checks

eco-signoff-run: eco-chip
	@eco=0; \
	$(SIGNOFF) run signoff/osoyoos_corr_eco.toml -j $(ECO_SIGNOFF_CORES) > $(ECO_SIGNOFF_LOG) 2>&1 || eco=$$?; \
	cat $(ECO_SIGNOFF_LOG); \
	echo "make: sign-off exit code: osoyoos_corr_eco $$eco"; \
	test $$eco -eq 0

eco-checks:
	@own=0; $(MAKE) --no-print-directory eco-own || own=1; \
	for check in eco-mutants eco-mutants-case; do \
		if $(MAKE) --no-print-directory $$check; then echo "own: PASS $$check"; \
		elif grep -q "^$$check " signoff/pending; then echo "own: OPEN $$check, listed in signoff/pending"; \
		else echo "own: FAIL $$check"; own=1; fi; \
	done; \
	test $$own -eq 0

eco-signoff:
	@eco=0; $(MAKE) --no-print-directory eco-signoff-run || eco=1; \
	own=0; $(MAKE) --no-print-directory eco-checks || own=1; \
	test $$eco -eq 0 && test $$own -eq 0

# Hand-off views of the ECO chip, beside the release's
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_FOLDER=handoff_eco HANDOFF_LOG_FOLDER=handoff_eco_logs \
		HANDOFF_CHIP_LEVEL=$(ECO_LEVEL) HANDOFF_CHIP_STAGE=route HANDOFF_CHIP_SIGNOFF=$(ECO_SIGNOFF_DIR)

# Mutants of the new logic: each patch in eco/sample_lost/mutants changes one
# operator, condition or constant of the patched RTL, and the ECO's bench
# must fail on it. A run that passes every bench run is a survivor.
ECO_MUTANT_DIR := $(ECO_CHECK_DIR)/mutants
ECO_MUTANTS = $(sort $(wildcard $(ECO_PATCH_DIR)/mutants/*.patch))
ECO_MUTANT_CASE := tests/cases/eco/comment_only.patch
eco_bench_files = $$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(1)/design.json)
# The overrun run goes first, since its SAMPLE_LOST part catches most of the mutants
eco_bench_runs = python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	[print(run) for run in sorted(runs, key=lambda run: run.split() != ["+test=overrun"])]' $(ECO_DESIGN)

# Run the bench on one mutant copy until a run fails
#   $(call eco_mutant_run,PATCH,FOLDER), leaving caught or survived in FOLDER/verdict
define eco_mutant_run
	rm -rf $(2) && mkdir -p $(2) && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(2)/ && \
	patch --no-backup-if-mismatch -s -p1 -d $(2) < $(1) || { echo "eco: FAIL, $(1) does not apply"; exit 1; }; \
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		d["files"] = [f.replace(sys.argv[2], sys.argv[3]) for f in d["files"]]; \
		d["bench"]["files"] = [f.replace(sys.argv[2], sys.argv[3]) for f in d["bench"]["files"]]; \
		json.dump(d, open(sys.argv[4], "w"))' $(ECO_DESIGN) $(ECO_SRC) $(2) $(2)/design.json; \
	printf '%s\n' $(MEMORY_MODELS) $(PAD_MODELS) $(CELL_MODELS) $(call eco_bench_files,$(2)) > $(2)/files.f; \
	echo survived > $(2)/verdict; number=0; \
	$(eco_bench_runs) | while read -r arguments; do \
		number=$$((number + 1)); \
		if ! $(call sim_command,$(2)/files.f,osoyoos_corr_tb,$$arguments) > $(2)/run$$number.log 2>&1 \
			|| ! tail -n 1 $(2)/run$$number.log | grep -q '^BENCH PASS'; then \
			echo "caught by $$arguments" > $(2)/verdict; break; \
		fi; \
	done
endef

.PHONY: eco-mutants eco-mutants-case

eco-mutants: $(ECO_DESIGN)
	@test -n "$(ECO_MUTANTS)" || { echo "eco: FAIL, no mutant in $(ECO_PATCH_DIR)/mutants"; exit 1; }
	@survivors=0; \
	for patch in $(ECO_MUTANTS); do \
		name=$$(basename $$patch .patch); \
		$(call eco_mutant_run,$$patch,$(ECO_MUTANT_DIR)/$$name); \
		echo "eco: mutant $$name: $$(cat $(ECO_MUTANT_DIR)/$$name/verdict)"; \
		grep -q '^caught' $(ECO_MUTANT_DIR)/$$name/verdict || survivors=$$((survivors + 1)); \
	done; \
	if test $$survivors -gt 0; then echo "eco: FAIL, $$survivors mutants of the new logic survive"; exit 1; fi; \
	echo "eco: PASS, the bench catches every mutant of the new logic"

# A patch that changes only a comment must survive, and the check must say so
eco-mutants-case: $(ECO_DESIGN)
	@$(call eco_mutant_run,$(ECO_MUTANT_CASE),$(ECO_MUTANT_DIR)/case); \
	if grep -q '^survived' $(ECO_MUTANT_DIR)/case/verdict; then \
		echo "eco: the comment-only patch survived, and the check reports it, as it must"; \
	else \
		echo "eco: the check caught a patch that changes nothing: $$(cat $(ECO_MUTANT_DIR)/case/verdict)"; exit 1; \
	fi
