# Flow and sign-off timing of the routed chip

CORRELATE_DIR := $(CHIP_DIR)/correlate
CORRELATE_SIGNOFF := $(BUILD)/signoff/osoyoos_corr/timing
CORRELATE_LIMIT_NS := 0.050

# One timing session of the routed chip for one mode and corner
#   $(call correlate_session,MODE,CORNER)
correlate_session = echo "correlate: $(1) mode, $(2) corner" && \
	CORRELATE_MODE=$(1) CORNER=$(2) CORRELATE_SDC=$(SDC_osoyoos_corr_$(1)) $(FLOW_ENV) \
	$(call pnr_command,$(FLOW)/osoyoos_corr/correlate.tcl,$(CORRELATE_DIR)/logs/$(1)_$(2).log) \
	> $(CORRELATE_DIR)/logs/$(1)_$(2).out 2>&1 \
	|| { tail -n 20 $(CORRELATE_DIR)/logs/$(1)_$(2).out; exit 1; }; \
	grep '^flow: correlate: .* worst' $(CORRELATE_DIR)/logs/$(1)_$(2).out;

.PHONY: correlate

# Setup at the slow corner and hold at the fast corner, in every mode. The
# routed chip is read as it stands and never rebuilt from here.
correlate:
	@rm -rf $(CORRELATE_DIR) && mkdir -p $(CORRELATE_DIR)/logs
	@$(foreach mode,$(MODES),$(call correlate_session,$(mode),slow) $(call correlate_session,$(mode),fast))
	@python3 $(FLOW)/correlate.py --flow $(CORRELATE_DIR) --signoff $(CORRELATE_SIGNOFF) \
		--layout $(LAYOUT_DEF_osoyoos_corr) --limit $(CORRELATE_LIMIT_NS) \
		--setup $(foreach mode,$(MODES),$(mode)_slow) --hold $(foreach mode,$(MODES),$(mode)_fast) \
		--out $(CORRELATE_DIR)/report.txt
