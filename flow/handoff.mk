# Hand-off views

HANDOFF_FOLDER ?= handoff
HANDOFF_LOG_FOLDER ?= handoff_logs
HANDOFF := $(BUILD)/$(HANDOFF_FOLDER)
HANDOFF_LOGS := $(BUILD)/$(HANDOFF_LOG_FOLDER)
# The chip's routed level: the release's, or an ECO's
HANDOFF_CHIP_LEVEL ?= osoyoos_corr
HANDOFF_CHIP_DIR := $(BUILD)/$(HANDOFF_CHIP_LEVEL)
# The chip level's last database: the trim stage's, route for an ECO chip
HANDOFF_CHIP_STAGE ?= trim
HANDOFF_CHIP_SIGNOFF ?= $(BUILD)/signoff/osoyoos_corr
HANDOFF_COMMANDS := $(HANDOFF_LOGS)/commands
HANDOFF_SCRIPT := $(FLOW)/handoff.tcl
HANDOFF_MANIFEST := $(FLOW)/handoff_manifest.py

HANDOFF_SDC := $(foreach level,$(LEVELS),$(level).sdc $(foreach mode,$(MODES),$(level)_$(mode).sdc))
HANDOFF_VIEWS := \
	$(foreach level,$(LEVELS),$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef $(HANDOFF)/$(level).v $(HANDOFF)/$(level)_pg.v) \
	$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(HANDOFF)/$(level)_$(corner).lib $(HANDOFF)/$(level)_$(corner).spef)) \
	$(addprefix $(HANDOFF)/sdc/,$(HANDOFF_SDC)) \
	$(HANDOFF)/pads.rst

# Copy a finished view, and keep the command for the manifest
handoff_copy = @mkdir -p $(dir $@) $(HANDOFF_COMMANDS) && cp $< $@ && \
	printf '%s\n' 'cp $< $@' > $(HANDOFF_COMMANDS)/$(notdir $@)

# Run one hand-off session with its log, and keep the command for each file
#   $(call handoff_run,COMMAND,LOG,FILES)
handoff_run = @mkdir -p $(HANDOFF) $(HANDOFF_COMMANDS) && \
	{ $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }; } && \
	for file in $(notdir $(3)); do printf '%s\n' '$(subst ','\'',$(strip $(1)))' > $(HANDOFF_COMMANDS)/$$file; done

# Name a file of the built layout by its full path, which no flow rule makes,
# so that the hand-off never starts the flow and packs the layout that
# sign-off read. Run make chip first.
built = $(abspath $(1))

handoff_session = HANDOFF_STEP=$(1) LEVEL=$(2) CORNER=$(3) HANDOFF_FOLDER=$(HANDOFF_FOLDER) \
	HANDOFF_LOG_FOLDER=$(HANDOFF_LOG_FOLDER) HANDOFF_CHIP_LEVEL=$(HANDOFF_CHIP_LEVEL) HANDOFF_CHIP_STAGE=$(HANDOFF_CHIP_STAGE) $(FLOW_ENV) \
	$(call pnr_command,$(HANDOFF_SCRIPT),$(HANDOFF_LOGS)/$(2)_$(or $(3),$(1)).log)

.PHONY: handoff handoff-case

# Layouts, the lane's views and the pad list, as the flow wrote them
$(HANDOFF)/osoyoos_corr.gds: $(call built,$(HANDOFF_CHIP_DIR)/final.gds)
	$(handoff_copy)

$(HANDOFF)/corr_lane.gds: $(call built,$(LAYOUT_GDS_corr_lane))
	$(handoff_copy)

$(HANDOFF)/corr_lane.lef: $(call built,$(LANE_LEF))
	$(handoff_copy)

$(HANDOFF)/corr_lane_%.lib: $(call built,$(LANE_VIEWS))/corr_lane_%.lib
	$(handoff_copy)

$(HANDOFF)/pads.rst: doc/pads.rst
	$(handoff_copy)

# Constraints, each mode beside the common file that it sources
$(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	$(handoff_copy)

# Netlists of both levels and the chip's abstract
$(HANDOFF)/corr_lane.v $(HANDOFF)/corr_lane_pg.v &: $(call built,$(LANE_DIR)/route.odb) $(LANE_SETUP) $(HANDOFF_SCRIPT)
	@echo "handoff: corr_lane netlists"
	$(call handoff_run,$(call handoff_session,netlist,corr_lane),$(HANDOFF_LOGS)/corr_lane_netlist.out,$(HANDOFF)/corr_lane.v $(HANDOFF)/corr_lane_pg.v)

$(HANDOFF)/osoyoos_corr.v $(HANDOFF)/osoyoos_corr_pg.v $(HANDOFF)/osoyoos_corr.lef &: \
		$(call built,$(HANDOFF_CHIP_DIR)/$(HANDOFF_CHIP_STAGE).odb $(LANE_LEF)) $(CHIP_SETUP) $(HANDOFF_SCRIPT)
	@echo "handoff: osoyoos_corr netlists and abstract"
	$(call handoff_run,$(call handoff_session,netlist,osoyoos_corr),$(HANDOFF_LOGS)/osoyoos_corr_netlist.out,$(HANDOFF)/osoyoos_corr.v $(HANDOFF)/osoyoos_corr_pg.v $(HANDOFF)/osoyoos_corr.lef)

# Parasitics of each corner, and the chip's timing view, one session a corner
$(HANDOFF)/corr_lane_%.spef: $(call built,$(LANE_DIR)/route.odb) $(LANE_SETUP) $(HANDOFF_SCRIPT)
	@echo "handoff: corr_lane $* parasitics"
	$(call handoff_run,$(call handoff_session,corner,corr_lane,$*),$(HANDOFF_LOGS)/corr_lane_$*.out,$@)

$(HANDOFF)/osoyoos_corr_%.lib $(HANDOFF)/osoyoos_corr_%.spef: $(call built,$(HANDOFF_CHIP_DIR)/$(HANDOFF_CHIP_STAGE).odb $(LANE_LEF)) \
		$(call built,$(LANE_VIEWS))/corr_lane_%.lib $(call built,$(CHIP_DIR)/views)/bondpad_70x70_%.lib \
		$(SDC_FILES_osoyoos_corr) $(CHIP_SETUP) $(HANDOFF_SCRIPT)
	@echo "handoff: osoyoos_corr $* view and parasitics"
	$(call handoff_run,$(call handoff_session,corner,osoyoos_corr,$*),$(HANDOFF_LOGS)/osoyoos_corr_$*.out,$(HANDOFF)/osoyoos_corr_$*.lib $(HANDOFF)/osoyoos_corr_$*.spef)

# The manifest is written afresh on every call, since it names the commit
HANDOFF_NOTES := \
	--note '*.spef=extracted by the flow with the platform rules rcx_patterns.rules (the file that sign-off reads), pad nets without wires at zero; each corner is the one extraction with its capacitance unit scaled as sign-off scales its corners: slow 1.12, typ 1.0, fast 0.88, resistance nominal' \
	--note '*.lib=written in a session with this corner alone, on the same corner SPEF as the hand-off, from the constraints less set_driving_cell' \
	--note 'sdc/corr_lane.sdc=sources /opt/signoff/sdc.tcl for at_mean_arrival, which is not part of the hand-off' \
	--note '*_pg.v=with supply pins'

HANDOFF_SIGNOFF_CORNER_slow := slow_1p08V_125C
HANDOFF_SIGNOFF_CORNER_typ := typ_1p20V_25C
HANDOFF_SIGNOFF_CORNER_fast := fast_1p32V_m40C
HANDOFF_CHECKS = --def osoyoos_corr=$(HANDOFF_CHIP_DIR)/final.def --def corr_lane=$(LAYOUT_DEF_corr_lane) \
	$(foreach corner,$(CORNERS),--scale $(corner)=$(RC_SCALE_$(corner)) \
		--signoff-spef corr_lane_$(corner)=$(BUILD)/signoff/corr_lane/parasitics/$(HANDOFF_SIGNOFF_CORNER_$(corner)).spef \
		--signoff-spef osoyoos_corr_$(corner)=$(HANDOFF_CHIP_SIGNOFF)/parasitics/$(HANDOFF_SIGNOFF_CORNER_$(corner)).spef)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_MANIFEST)
	python3 $(HANDOFF_MANIFEST) --dir $(HANDOFF) --commands $(HANDOFF_COMMANDS) $(HANDOFF_NOTES) $(HANDOFF_CHECKS) \
		--out $(HANDOFF)/manifest.json $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS))

# Show that the manifest check fails on a broken hand-off: each case links
# the built views into a folder of its own and spoils one of them.
HANDOFF_CASE := $(BUILD)/handoff_case
HANDOFF_CASE_RUN = python3 $(HANDOFF_MANIFEST) --dir $(HANDOFF_CASE) --commands $(HANDOFF_COMMANDS) $(HANDOFF_CHECKS) \
	--out $(HANDOFF_CASE)/manifest.json $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)) > $(HANDOFF_CASE).out 2>&1

#   $(call handoff_case,NAME,VIEW,COMMAND,FAILURE), where COMMAND writes $$spoilt from
#   $$built, and FAILURE is the text of the failure that the case must give
handoff_case = rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)/sdc && \
	for view in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)); do ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_CASE)/$$view; done && \
	built=$(HANDOFF)/$(2) && spoilt=$(HANDOFF_CASE)/$(2) && rm $$spoilt && $(3) && \
	if $(HANDOFF_CASE_RUN); then \
		echo "handoff: the check passed $(1)"; exit 1; \
	else \
		grep 'FAIL.*$(4)' $(HANDOFF_CASE).out || { tail -n 5 $(HANDOFF_CASE).out; echo "handoff: $(1) failed otherwise"; exit 1; }; \
		echo "handoff: the check failed $(1), as it must"; \
	fi

handoff-case: handoff
	@$(call handoff_case,an empty pad list,pads.rst,: > $$spoilt,pads.rst is empty)
	@$(call handoff_case,a lane abstract with a renamed pin,corr_lane.lef,sed 's/\(PIN\|END\) scan_in$$/\1 scan_input/' $$built > $$spoilt,LEF pins equal)
	@$(call handoff_case,a chip abstract with a wider SIZE,osoyoos_corr.lef,sed 's/^\(  SIZE [0-9.]*\) BY/\11 BY/' $$built > $$spoilt,LEF SIZE)
	@$(call handoff_case,a chip netlist short of one instance,osoyoos_corr.v,awk '!gone && /sg13g2_antennanp/ { gone = 1; next } 1' $$built > $$spoilt,netlist instances equal)
	@$(call handoff_case,a fast chip view that is the slow one,osoyoos_corr_fast.lib,sed 's/osoyoos_corr_slow/osoyoos_corr_fast/' $(HANDOFF)/osoyoos_corr_slow.lib > $$spoilt,views of the corners differ)
	@$(call handoff_case,a fast lane SPEF at the nominal scale,corr_lane_fast.spef,sed 's/^\*C_UNIT .*/*C_UNIT 1 PF/' $$built > $$spoilt,capacitance scale)
	@rm -rf $(HANDOFF_CASE) $(HANDOFF_CASE).out
