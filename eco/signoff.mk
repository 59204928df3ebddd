# Sign-off of the ECO chip and its own checks

ECO_SIGNOFF_DIR := $(BUILD)/signoff/osoyoos_corr_eco
ECO_CHECK_DIR := $(CHECK_DIR)/eco
ECO_SIGNOFF_LOG := $(BUILD)/signoff_osoyoos_corr_eco.log

# The project's own checks that the ECO can change: the chains, the unknowns
# after reset on the patched RTL and the routed netlists, flat timing, the
# grid's current, the simulation with delays and the strict antenna deck.
# Each was seen to fail on its bad input in the release's run.
ECO_OWN := scan-sim xcheck xcheck-gates flat-timing current-density sdf-sim antenna
eco_design_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
ECO_OWN_VARS = CHECK_DIR=$(ECO_CHECK_DIR) CHIP_DIR=$(ECO_CHIP_DIR) CHIP_RTL="$(eco_design_files)" \
	SYNTH_NETLIST_osoyoos_corr=$(ECO_SIGNOFF_DIR)/layout/final.v \
	SYNTH_NETLIST_corr_lane=$(BUILD)/signoff/corr_lane/layout/final.v \
	LAYOUT_GDS_osoyoos_corr=$(ECO_CHIP_DIR)/final.gds \
	FLAT_CHIP_NETLIST=$(ECO_SIGNOFF_DIR)/layout/final.v \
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

# Build the ECO chip from the released routed chip, sign it off and run the
# own checks on it
eco-signoff: eco-chip
	@eco=0; \
	$(SIGNOFF) run signoff/osoyoos_corr_eco.toml -j $(SIGNOFF_CORES) > $(ECO_SIGNOFF_LOG) 2>&1 || eco=$$?; \
	cat $(ECO_SIGNOFF_LOG); \
	echo "make: sign-off exit code: osoyoos_corr_eco $$eco"; \
	own=0; $(MAKE) --no-print-directory eco-own || own=1; \
	test $$eco -eq 0 && test $$own -eq 0

# Hand-off views of the ECO chip, beside the release's
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_FOLDER=handoff_eco HANDOFF_LOG_FOLDER=handoff_eco_logs \
		HANDOFF_CHIP_LEVEL=$(ECO_LEVEL) HANDOFF_CHIP_SIGNOFF=$(ECO_SIGNOFF_DIR)
