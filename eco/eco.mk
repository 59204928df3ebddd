# Functional ECO on the released chip

ECO_NAME := sample_lost
ECO_PATCH_DIR := eco/$(ECO_NAME)
ECO_PATCHES := $(ECO_PATCH_DIR)/rtl.patch $(ECO_PATCH_DIR)/model.patch $(ECO_PATCH_DIR)/tb.patch
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_COPIED := rtl model tb design.json designs

ECO_LEVEL := eco/osoyoos_corr
ECO_CHIP_DIR := $(BUILD)/$(ECO_LEVEL)
ECO_SYNTH_DIR := $(ECO_CHIP_DIR)/synth
ECO_NETLIST ?= $(ECO_SYNTH_DIR)/osoyoos_corr.v
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_FROZEN_FILES := design.json designs/corr_lane.json $(CHIP_RTL) \
	$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)

# Registers whose next state the patch changes; the new ones are found by name
ECO_CHANGED := u_core.u_reg_file.irq_q$$_DFF_PN0_ u_core.u_reg_file.xfer_q[5]$$_DFF_PN0_

.PHONY: eco-src eco-synth eco-chip

# Copy the frozen sources and apply the patches to the copy
# The copy's design files name the copy, so that the bench and sign-off
# read the patched RTL, model and testbench.
eco-src: $(ECO_DESIGN)

$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(ECO_SRC)
	@$(HASH_STAMP) $@ --text "$(ECO_COPIED)" $(ECO_PATCHES) eco/relocate_design.py $(ECO_FROZEN_FILES)

$(ECO_DESIGN): $(ECO_SRC)/inputs.sha
	@for patch in $(ECO_PATCHES); do test -f $$patch || { echo "eco: FAIL, $$patch is missing"; exit 1; }; done
	@find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: apply $$patch"; \
		patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@python3 eco/relocate_design.py --prefix $(ECO_SRC) design.json $(ECO_SRC)/design.json
	@echo "eco: patched sources in $(ECO_SRC)"

# Synthesize the patched chip as the release synthesizes the frozen one
eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_DESIGN) FORCE
	@mkdir -p $(ECO_SYNTH_DIR)
	@$(HASH_STAMP) $@ --text "$(SYNTH_VERSION)" $(ECO_DESIGN) $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)) \
		constraints/osoyoos_corr.sdc $(SDC_osoyoos_corr_func) $(SYNTH_SCRIPT) $(SYNTH_LIBS_osoyoos_corr) $(SYNTH_LEFS)

$(ECO_SYNTH_DIR)/osoyoos_corr.v: $(ECO_SYNTH_DIR)/inputs.sha
	@$(MAKE) --no-print-directory eco-synth-run \
		ECO_RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))"

.PHONY: eco-synth-run
eco-synth-run:
	@echo "synthesis: osoyoos_corr with the ECO"
	$(call synth_command,osoyoos_corr,$(ECO_SYNTH_DIR),$(SDC_osoyoos_corr_func),$(ECO_RTL_FILES),$(SYNTH_LIBS_osoyoos_corr),$(SYNTH_LEFS),corr_lane,RST_N) \
		> $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep '^synth:' $(ECO_SYNTH_DIR)/synth.log

# Cones of the changed and new registers
$(ECO_CHIP_DIR)/cones.tcl: $(ECO_NETLIST) $(SYNTH_NETLIST_osoyoos_corr) flow/eco_cones.py
	@mkdir -p $(ECO_CHIP_DIR)
	python3 flow/eco_cones.py --netlist $(ECO_NETLIST) --released $(SYNTH_NETLIST_osoyoos_corr) --top osoyoos_corr \
		$(foreach register,$(ECO_CHANGED),--changed '$(register)') --out $@

# The ECO stage on the released routed chip
$(ECO_CHIP_DIR)/route.odb $(ECO_CHIP_DIR)/final.def &: $(ECO_CHIP_DIR)/cones.tcl $(CHIP_DIR)/trim.odb $(CHIP_SETUP) \
		$(FLOW)/osoyoos_corr/eco.tcl $(foreach corner,slow fast,$(CHIP_DIR)/views/bondpad_70x70_$(corner).lib)
	@start=$$(date +%s); \
	mkdir -p $(ECO_CHIP_DIR)/logs && echo "flow: osoyoos_corr ECO" && \
	$(FLOW_ENV) ECO_LEVEL=$(ECO_LEVEL) ECO_CONES=$(ECO_CHIP_DIR)/cones.tcl \
		$(call pnr_command,$(FLOW)/osoyoos_corr/eco.tcl,$(ECO_CHIP_DIR)/logs/eco.log) > $(ECO_CHIP_DIR)/logs/eco.out 2>&1 \
		|| { tail -n 20 $(ECO_CHIP_DIR)/logs/eco.out; exit 1; }; \
	echo "stage_seconds                $$(( $$(date +%s) - start ))" >> $(ECO_CHIP_DIR)/eco.rpt
	@grep '^wns\|^tns' $(ECO_CHIP_DIR)/route_timing.rpt

# Merge the ECO chip, then add the seal ring and fill as the release does
$(ECO_CHIP_DIR)/final.gds: $(ECO_CHIP_DIR)/final.def $(LAYOUT_GDS_corr_lane) $(FLOW)/merge_gds.py $(FLOW)/finish_gds.py $(FLOW)/gds_fill.py
	@echo "flow: osoyoos_corr ECO GDS"
	@klayout -zz -rd design=$(ECO_CHIP_DIR)/final.def -rd top=osoyoos_corr \
		-rd lefs="$(CHIP_MERGE_LEFS)" -rd gds="$(CHIP_MERGE_GDS)" -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd layers=$(PLATFORM_DIR)/sg13g2.map \
		-rd empty='RM_IHPSG13_1P_BITKIT_.*' -rd out=$(ECO_CHIP_DIR)/merged.gds -r $(FLOW)/merge_gds.py \
		> $(ECO_CHIP_DIR)/logs/merge.out 2>&1 || { tail -n 20 $(ECO_CHIP_DIR)/logs/merge.out; exit 1; }
	@$(CHIP_FINISH_ENV) klayout -n sg13g2 -zz -rd input=$(ECO_CHIP_DIR)/merged.gds -rd output=$@ -r $(FLOW)/finish_gds.py \
		> $(ECO_CHIP_DIR)/logs/finish.out 2>&1 || { tail -n 20 $(ECO_CHIP_DIR)/logs/finish.out; exit 1; }
	@grep '^finish: wrote' $(ECO_CHIP_DIR)/logs/finish.out

eco-chip: $(ECO_CHIP_DIR)/final.def $(ECO_CHIP_DIR)/final.gds
