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

# Skew budget: the skew with 0.1 ns of margin, each level's register median
# within the trim tolerance of their mean and each memory's lead within it
# of its share, judged at the slow corner
FLAT_SKEW_BUDGET_NS := 0.50
FLAT_TRIM_NS := 0.02
FLAT_TRIM_CORNER := slow
FLAT_LEAD_NS := 0.30
FLAT_LEVELS := top $(FLAT_LANES)
# Each memory's lead at the fast corner, against its slow lead times the
# lanes' memories' mean proportion of the two, within the trim tolerance
FLAT_LEAD_CORNER := fast
# Rows KEY:FIGURE of signoff/pending name figures whose misses stay open
FLAT_PENDING_KEY ?= flat-timing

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

.PHONY: flat-timing flat-timing-case flat-timing-round-case flat-timing-lead-case flat-timing-pending-case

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
flat_run = failed=0; rm -f $(1)/summary.tsv $(1)/report.txt; mkdir -p $(1); \
	$(foreach mode,$(2),$(foreach corner,$(3),$(call flat_session,$(1),$(mode),$(corner),$(4)))) \
	python3 checks/clock_cells.py $(FLAT_CHIP_NETLIST) --port CORE_CLK --out $(1)/clock_cells_osoyoos_corr.json \
		|| failed=1; \
	python3 checks/clock_cells.py $(4) --port clk --out $(1)/clock_cells_corr_lane.json || failed=1; \
	$(call flat_summary,$(1),$(2),$(3),$(FLAT_SKEW_NS)) || failed=1; \
	test $$failed -eq 0

# Judge the sessions of one run; the lead tolerance at the fast corner is
# the trim's and the list of open items signoff/pending unless given
#   $(call flat_summary,OUTDIR,MODES,CORNERS,SKEW_LIMIT[,LEAD_TOLERANCE[,PENDING]])
flat_summary = python3 checks/flat_summary.py $(foreach mode,$(2),$(foreach corner,$(3),$(1)/$(mode)_$(corner))) \
		--summary $(1)/summary.tsv --report $(1)/report.txt --clock $(FLAT_CLOCK) \
		--insertion $(FLAT_INSERTION_NS) --skew $(4) --skew-modes $(FLAT_SKEW_MODES) \
		--skew-budget $(FLAT_SKEW_BUDGET_NS) --trim $(FLAT_TRIM_NS) --trim-corner $(FLAT_TRIM_CORNER) \
		--lead $(FLAT_LEAD_NS) --levels $(FLAT_LEVELS) \
		$(if $(filter $(FLAT_LEAD_CORNER),$(3)),--lead-corner $(FLAT_LEAD_CORNER) \
		--lead-tolerance $(if $(5),$(5),$(FLAT_TRIM_NS))) \
		--margin $(FLAT_MARGIN_NS) --margin-modes $(FLAT_MARGIN_MODES) \
		--pending $(if $(6),$(6),signoff/pending) --pending-key $(FLAT_PENDING_KEY) \
		--clock-cells corr_lane=$(1)/clock_cells_corr_lane.json osoyoos_corr=$(1)/clock_cells_osoyoos_corr.json \
		--signoff $(FLAT_SIGNOFF_REPORTS)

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

# Fail a skew 0.4 ps over its limit: judge the sessions of the last run
# again with the limit set that far under the skew they measured
FLAT_ROUND_DIR := $(FLAT_DIR)/round_case
FLAT_ROUND_SESSION := func_slow

flat-timing-round-case:
	@test -f $(FLAT_DIR)/$(FLAT_ROUND_SESSION)/figures.tsv || { echo "flat: run make flat-timing first"; exit 1; }
	@rm -rf $(FLAT_ROUND_DIR) && mkdir -p $(FLAT_ROUND_DIR) && cp -r $(FLAT_DIR)/$(FLAT_ROUND_SESSION) $(FLAT_DIR)/clock_cells_*.json $(FLAT_ROUND_DIR)/
	@skew=$$(awk -F'\t' '$$1 == "skew" && $$2 == "$(FLAT_CLOCK)" {print $$3}' $(FLAT_ROUND_DIR)/$(FLAT_ROUND_SESSION)/figures.tsv); \
	test -n "$$skew" || { echo "flat: no skew of $(FLAT_CLOCK) in $(FLAT_ROUND_SESSION)"; exit 1; }; \
	limit=$$(python3 -c "print(f'{$$skew - 0.0004:.4f}')"); \
	echo "flat: skew $$skew ns judged against $$limit ns, which it must fail"; \
	if ( $(call flat_summary,$(FLAT_ROUND_DIR),func,slow,$$limit) ) > $(FLAT_ROUND_DIR)/summary.log 2>&1; then \
		echo "flat: the check passed a skew 0.4 ps over its limit"; exit 1; \
	elif grep -qP '^$(FLAT_CLOCK)\.skew\tfunc\tslow\t.*\tmiss\t' $(FLAT_ROUND_DIR)/summary.tsv; then \
		echo "flat: the check failed the skew 0.4 ps over its limit, as it must"; \
	else \
		echo "flat: the check failed, but not on the skew"; exit 1; \
	fi

# Open a listed miss only up to the figure that its row names: judge the
# function session at the slow corner of the last run again with the skew
# limit 1 ps under the skew that it measured, and a list of open items whose
# row keeps open a skew 0.5 ps smaller, which must fail on the skew; then with
# the row's figure at the skew itself, which must open it
FLAT_PENDING_DIR := $(FLAT_DIR)/pending_case

flat-timing-pending-case:
	@test -f $(FLAT_DIR)/$(FLAT_ROUND_SESSION)/figures.tsv || { echo "flat: run make flat-timing first"; exit 1; }
	@rm -rf $(FLAT_PENDING_DIR) && mkdir -p $(FLAT_PENDING_DIR) && cp -r $(FLAT_DIR)/$(FLAT_ROUND_SESSION) $(FLAT_DIR)/clock_cells_*.json $(FLAT_PENDING_DIR)/
	@skew=$$(awk -F'\t' '$$1 == "skew" && $$2 == "$(FLAT_CLOCK)" {print $$3}' $(FLAT_PENDING_DIR)/$(FLAT_ROUND_SESSION)/figures.tsv); \
	test -n "$$skew" || { echo "flat: no skew of $(FLAT_CLOCK) in $(FLAT_ROUND_SESSION)"; exit 1; }; \
	limit=$$(python3 -c "print(f'{$$skew - 0.001:.4f}')"); \
	shown=$$(python3 -c "print(f'{$$skew:.3f}')"); \
	smaller=$$(python3 -c "print(f'{float(\"$$shown\") - 0.0005:.4f}')"); \
	echo "$(FLAT_PENDING_KEY):$(FLAT_CLOCK).skew  $$smaller ns in func at slow: the case's row, smaller than the miss" \
		> $(FLAT_PENDING_DIR)/pending_smaller; \
	echo "$(FLAT_PENDING_KEY):$(FLAT_CLOCK).skew  $$shown ns in func at slow: the case's row, at the miss" \
		> $(FLAT_PENDING_DIR)/pending_equal; \
	echo "flat: skew $$shown ns judged against $$limit ns, listed open up to $$smaller ns, which must fail"; \
	( $(call flat_summary,$(FLAT_PENDING_DIR),func,slow,$$limit,,$(FLAT_PENDING_DIR)/pending_smaller) ) \
		> $(FLAT_PENDING_DIR)/smaller.log 2>&1; \
	grep -qP '^$(FLAT_CLOCK)\.skew\tfunc\tslow\t.*\tmiss\t' $(FLAT_PENDING_DIR)/summary.tsv \
		|| { echo "flat: the check opened a skew beyond its row's figure"; exit 1; }; \
	echo "flat: the check failed the skew beyond its row's figure, as it must"; \
	echo "flat: the same, listed open up to $$shown ns, which must open it"; \
	( $(call flat_summary,$(FLAT_PENDING_DIR),func,slow,$$limit,,$(FLAT_PENDING_DIR)/pending_equal) ) \
		> $(FLAT_PENDING_DIR)/equal.log 2>&1; \
	grep -qP '^$(FLAT_CLOCK)\.skew\tfunc\tslow\t.*\topen\t' $(FLAT_PENDING_DIR)/summary.tsv \
		|| { echo "flat: the check did not open the skew at its row's figure"; exit 1; }; \
	echo "flat: the check opened the skew at its row's figure"

# Fail a memory's fast lead 0.4 ps further from its proportion than the
# tolerance: judge the function sessions of the last run again with the
# tolerance set that far under the largest deviation of a passing lead
FLAT_LEAD_DIR := $(FLAT_DIR)/lead_case

flat-timing-lead-case:
	@for corner in $(FLAT_TRIM_CORNER) $(FLAT_LEAD_CORNER); do \
		test -f $(FLAT_DIR)/func_$$corner/figures.tsv || { echo "flat: run make flat-timing first"; exit 1; }; \
	done
	@rm -rf $(FLAT_LEAD_DIR) && mkdir -p $(FLAT_LEAD_DIR) && \
		cp -r $(FLAT_DIR)/func_$(FLAT_TRIM_CORNER) $(FLAT_DIR)/func_$(FLAT_LEAD_CORNER) $(FLAT_DIR)/clock_cells_*.json $(FLAT_LEAD_DIR)/
	@deviation=$$(awk -F'\t' '$$1 ~ /\.clock_lead_$(FLAT_LEAD_CORNER)$$/ && $$2 == "func" && $$7 == "pass" { \
		split($$8, words, " "); d = words[3] + 0; if (d > worst) { worst = d; name = $$1 } } \
		END { if (name != "") printf "%.6f %s", worst, name }' $(FLAT_DIR)/summary.tsv); \
	test -n "$$deviation" || { echo "flat: no fast lead in $(FLAT_DIR)/summary.tsv"; exit 1; }; \
	set -- $$deviation; limit=$$(python3 -c "print(f'{max($$1 - 0.0004, 0):.6f}')"); \
	echo "flat: $$2 off its proportion by $$1 ns, judged within $$limit ns, which it must fail"; \
	if ( $(call flat_summary,$(FLAT_LEAD_DIR),func,$(FLAT_TRIM_CORNER) $(FLAT_LEAD_CORNER),$(FLAT_SKEW_NS),$$limit) ) \
		> $(FLAT_LEAD_DIR)/summary.log 2>&1; then \
		echo "flat: the check passed a fast lead 0.4 ps outside its tolerance"; exit 1; \
	elif grep -qP "^$$2\tfunc\t$(FLAT_LEAD_CORNER)\t.*\tmiss\t" $(FLAT_LEAD_DIR)/summary.tsv; then \
		echo "flat: the check failed the fast lead of $$2, as it must"; \
	else \
		echo "flat: the check failed, but not on the fast lead of $$2"; exit 1; \
	fi

# TEST_MODE's release of the tracking reset (checks/test_release.tcl): flat
# timing of the BIST mode with TEST_MODE freed and changed at the falling
# edge of CORE_CLK, as the chip bench changes it. Every register behind the
# tracking reset's bypass must take the release on the next rising edge, at
# both corners. Its case changes TEST_MODE at the rising edge itself, which
# no register can take on that edge, and must fail in every lane.
TR_DIR = $(CHECK_DIR)/test_release
TR_SCRIPT := checks/test_release.tcl
TR_MODE := bist
TR_CORNERS := slow fast
TR_BYPASS := u_core.u_track_reset_sync.u_bypass/X
TR_CASE_LAUNCH_NS := 3.759

.PHONY: test-release test-release-case

#   $(call tr_session,OUTDIR,CORNER,LAUNCH_NS)
tr_session = mkdir -p $(1); KIT=$(KIT) $(VIEW_ENV) TR_CORNER=$(2) TR_OUT=$(1) TR_SDC=$(SDC_osoyoos_corr_$(TR_MODE)) \
	TR_CHIP_NETLIST=$(FLAT_CHIP_NETLIST) TR_CHIP_SPEF=$(FLAT_CHIP_SPEF_$(2)) \
	TR_LANE_NETLIST=$(FLAT_LANE_NETLIST) TR_LANE_SPEF=$(FLAT_LANE_SPEF_$(2)) TR_LANES="$(FLAT_LANES)" \
	TR_BYPASS=$(TR_BYPASS) TR_LAUNCH_NS=$(3) \
	$(FLAT_TIMER) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(TR_SCRIPT) > $(1)/session.log 2>&1

#   $(call tr_corner,CORNER)
tr_corner = status=0; $(call tr_session,$(TR_DIR)/$(1),$(1),0) || status=$$?; \
	grep '^test-release:' $(TR_DIR)/$(1)/session.log; \
	if test $$status -eq 2; then failed=1; \
	elif test $$status -ne 0 || ! grep -q '^test-release: .*: PASS top:' $(TR_DIR)/$(1)/session.log; then \
		echo "test-release: $(1) session ended with status $$status, see $(TR_DIR)/$(1)/session.log"; failed=1; fi;

test-release:
	@failed=0; rm -rf $(TR_DIR); \
	$(foreach corner,$(TR_CORNERS),$(call tr_corner,$(corner))) \
	if test $$failed -ne 0; then echo "test-release: FAIL"; exit 1; fi; \
	echo "test-release: PASS, every register behind $(TR_BYPASS) leaves reset on the first rising edge, corners $(TR_CORNERS)"

test-release-case:
	@dir=$(TR_DIR)/case; rm -rf $$dir; status=0; \
	$(call tr_session,$$dir,slow,$(TR_CASE_LAUNCH_NS)) || status=$$?; \
	grep '^test-release:' $$dir/session.log; \
	if test $$status -ne 2; then echo "test-release: the case ended with status $$status, not as a failed check"; exit 1; fi; \
	for lane in $(FLAT_LANES); do \
		grep -q "^test-release: slow: FAIL $$lane:" $$dir/session.log \
			|| { echo "test-release: the case passed $$lane with TEST_MODE changed at the rising edge"; exit 1; }; \
	done; \
	echo "test-release: the check failed every lane with TEST_MODE changed at the rising edge, as it must"
