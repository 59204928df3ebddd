# Metal-only change of release 1.3: pin polarity

METAL_PATCH_DIR := eco/pin_polarity
METAL_PATCHES := $(ECO_PATCHES) $(METAL_PATCH_DIR)/rtl.patch $(METAL_PATCH_DIR)/model.patch $(METAL_PATCH_DIR)/tb.patch
METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_DESIGN := $(METAL_SRC)/design.json

METAL_CHIP_DIR := $(BUILD)/metal/osoyoos_corr
METAL_SYNTH_DIR := $(METAL_CHIP_DIR)/synth
METAL_NETLIST ?= $(METAL_SYNTH_DIR)/osoyoos_corr.v
metal_rtl_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_DESIGN))

.PHONY: metal-src metal-synth metal-synth-run

# Copy the frozen sources and apply the ECO's patches, then this change's
# The copy's design file names the copy, as the ECO's does.
metal-src: $(METAL_DESIGN)

$(METAL_SRC)/inputs.sha: FORCE
	@for patch in $(METAL_PATCHES); do test -f $$patch || { echo "metal: FAIL, $$patch is missing"; exit 1; }; done
	@mkdir -p $(METAL_SRC)
	@$(HASH_STAMP) $@ --text "$(ECO_COPIED)" $(METAL_PATCHES) eco/relocate_design.py $(ECO_FROZEN_FILES)

$(METAL_DESIGN): $(METAL_SRC)/inputs.sha
	@find $(METAL_SRC) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	@cp -r $(ECO_COPIED) $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
		echo "metal: apply $$patch"; \
		patch --no-backup-if-mismatch -s -p1 -d $(METAL_SRC) < $$patch || { echo "metal: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@python3 eco/relocate_design.py --prefix $(METAL_SRC) design.json $(METAL_SRC)/design.json
	@echo "metal: patched sources in $(METAL_SRC)"

# Synthesize the patched chip as the ECO synthesizes its own
metal-synth: $(METAL_NETLIST)

$(METAL_SYNTH_DIR)/inputs.sha: $(METAL_DESIGN) FORCE
	@mkdir -p $(METAL_SYNTH_DIR)
	@$(HASH_STAMP) $@ --text "$(SYNTH_VERSION)" $(METAL_DESIGN) $(metal_rtl_files) \
		constraints/osoyoos_corr.sdc $(SDC_osoyoos_corr_func) $(SYNTH_SCRIPT) $(SYNTH_LIBS_osoyoos_corr) $(SYNTH_LEFS)

$(METAL_SYNTH_DIR)/osoyoos_corr.v: $(METAL_SYNTH_DIR)/inputs.sha
	@$(MAKE) --no-print-directory metal-synth-run METAL_RTL_FILES="$(metal_rtl_files)"

metal-synth-run:
	@echo "synthesis: osoyoos_corr with POLARITY"
	$(call synth_command,osoyoos_corr,$(METAL_SYNTH_DIR),$(SDC_osoyoos_corr_func),$(METAL_RTL_FILES),$(SYNTH_LIBS_osoyoos_corr),$(SYNTH_LEFS),corr_lane,RST_N) \
		> $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	@grep '^synth:' $(METAL_SYNTH_DIR)/synth.log

# Mutants of the new logic: each patch in eco/pin_polarity/mutants changes
# one operator, condition or constant of the fully patched RTL, and the
# patched bench must fail on it. The ECO's mutant run serves, pointed at
# this copy, so the overrun run, which holds the POLARITY part, goes first.
METAL_MUTANT_DIR := $(CHECK_DIR)/metal/mutants
METAL_MUTANTS = $(sort $(wildcard $(METAL_PATCH_DIR)/mutants/*.patch))
METAL_MUTANT_CASE := tests/cases/metal/comment_only.patch

# Run the bench on one mutant of this copy until a run fails
#   $(call metal_mutant_run,PATCH,FOLDER), leaving caught or survived in FOLDER/verdict
metal_mutant_run = $(let ECO_SRC ECO_DESIGN,$(METAL_SRC) $(METAL_DESIGN),$(call eco_mutant_run,$(1),$(2)))

.PHONY: metal-mutants metal-mutants-case

metal-mutants: $(METAL_DESIGN)
	@test -n "$(METAL_MUTANTS)" || { echo "metal: FAIL, no mutant in $(METAL_PATCH_DIR)/mutants"; exit 1; }
	@survivors=0; \
	for patch in $(METAL_MUTANTS); do \
		name=$$(basename $$patch .patch); \
		$(call metal_mutant_run,$$patch,$(METAL_MUTANT_DIR)/$$name); \
		echo "metal: mutant $$name: $$(cat $(METAL_MUTANT_DIR)/$$name/verdict)"; \
		grep -q '^caught' $(METAL_MUTANT_DIR)/$$name/verdict || survivors=$$((survivors + 1)); \
	done; \
	if test $$survivors -gt 0; then echo "metal: FAIL, $$survivors mutants of the new logic survive"; exit 1; fi; \
	echo "metal: PASS, the bench catches every mutant of the new logic"

# A patch that changes only a comment must survive, and the check must say so
metal-mutants-case: $(METAL_DESIGN)
	@$(call metal_mutant_run,$(METAL_MUTANT_CASE),$(METAL_MUTANT_DIR)/case); \
	if grep -q '^survived' $(METAL_MUTANT_DIR)/case/verdict; then \
		echo "metal: the comment-only patch survived, and the check reports it, as it must"; \
	else \
		echo "metal: the check caught a patch that changes nothing: $$(cat $(METAL_MUTANT_DIR)/case/verdict)"; exit 1; \
	fi

# The metal-only chip: the patched RTL synthesized again with only the kinds
# that the spares hold, the smallest patch against the product chip (the
# ECO chip), the edit on the spares, the changed nets routed alone with
# every other net held, and the GDS with the product's base layers
METAL_LEVEL := metal/osoyoos_corr
METAL_MAP_DIR := $(METAL_CHIP_DIR)/map
METAL_MAP_NETLIST := $(METAL_MAP_DIR)/osoyoos_corr.v
METAL_KINDS := $(shell python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	mix = re.search(r"register \{(.*?)\}", text, re.S).group(1).split(); \
	print(" ".join(k for k in mix[::2] if not k.startswith(("sg13g2_sdf", "sg13g2_antenna", "sg13g2_tie", "sg13g2_dlygate"))))' \
	flow/osoyoos_corr/setup.tcl)
METAL_KEPT_KINDS := $(METAL_KINDS) sg13g2_dfrbpq_1 sg13g2_tielo sg13g2_tiehi
metal_paren := (
METAL_DONT_USE := $(filter-out $(METAL_KEPT_KINDS),$(shell grep -o 'cell *[$(metal_paren)] *"*sg13g2_[a-z0-9_]*' $(VIEW_CELLS_slow) | grep -o 'sg13g2_[a-z0-9_]*'))
METAL_PATCH_LIBS := $(VIEW_CELLS_typ) $(VIEW_PADS_typ)
METAL_PATCH_LEFS := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(LANE_LEF)
# Scan is stitched by the layout flow, so its endpoints are not the RTL's
METAL_SCAN_ENDS := u_core.u_lane*/scan_in u_pad_SCAN_OUT_*/c2p
METAL_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

.PHONY: metal-map metal-chip

metal-map: $(METAL_MAP_NETLIST)

$(METAL_MAP_DIR)/inputs.sha: $(METAL_DESIGN) FORCE
	@mkdir -p $(METAL_MAP_DIR)
	@$(HASH_STAMP) $@ --text "$(SYNTH_VERSION) $(METAL_DONT_USE)" $(METAL_DESIGN) $(metal_rtl_files) \
		constraints/osoyoos_corr.sdc $(SDC_osoyoos_corr_func) $(SYNTH_SCRIPT) $(SYNTH_LIBS_osoyoos_corr) $(SYNTH_LEFS)

$(METAL_MAP_NETLIST): $(METAL_MAP_DIR)/inputs.sha
	@$(MAKE) --no-print-directory metal-map-run METAL_RTL_FILES="$(metal_rtl_files)"

.PHONY: metal-map-run
metal-map-run:
	@echo "synthesis: osoyoos_corr with POLARITY, spare kinds only"
	$(call synth_command,osoyoos_corr,$(METAL_MAP_DIR),$(SDC_osoyoos_corr_func),$(METAL_RTL_FILES),$(SYNTH_LIBS_osoyoos_corr),$(SYNTH_LEFS),corr_lane,RST_N,$(METAL_DONT_USE)) \
		> $(METAL_MAP_DIR)/synth.log 2>&1 || { tail -n 30 $(METAL_MAP_DIR)/synth.log; exit 1; }
	@grep '^synth:' $(METAL_MAP_DIR)/synth.log

# The patch: new and changed endpoints, the product chip's nets reused
$(METAL_CHIP_DIR)/patch.tcl $(METAL_CHIP_DIR)/patch.rpt &: $(METAL_MAP_NETLIST) $(ECO_CHIP_DIR)/final.def $(FLOW)/metal_patch.py
	@echo "flow: osoyoos_corr metal-only patch"
	@python3 $(FLOW)/metal_patch.py --patched $(METAL_MAP_NETLIST) --layout $(ECO_CHIP_DIR)/final.def --top osoyoos_corr \
		$(addprefix --liberty ,$(METAL_PATCH_LIBS)) $(addprefix --lef ,$(METAL_PATCH_LEFS)) --kinds "$(METAL_KINDS)" \
		$(addprefix --ignore ,$(METAL_SCAN_ENDS)) --out $(METAL_CHIP_DIR)/patch.tcl --report $(METAL_CHIP_DIR)/patch.rpt \
		> $(METAL_CHIP_DIR)/patch.log 2>&1 || { tail -n 20 $(METAL_CHIP_DIR)/patch.log; exit 1; }
	@grep '^metal_patch: patch' $(METAL_CHIP_DIR)/patch.log

# The edit on the product chip's routed database, then the changed nets
# routed alone with every other net held as special wiring. Where the held
# wiring shuts in a spare's pin, or where the route leaves a violation beside
# a used spare (within 20 um of its origin), that spare is left out and the
# edit made again, at most six times.
METAL_ROUNDS := 1 2 3 4 5 6
$(METAL_CHIP_DIR)/routed.def $(METAL_CHIP_DIR)/patched.def $(METAL_CHIP_DIR)/changed_nets.txt &: $(METAL_CHIP_DIR)/patch.tcl \
		$(ECO_CHIP_DIR)/route.odb $(CHIP_SETUP) $(FLOW)/osoyoos_corr/metal_setup.tcl $(FLOW)/osoyoos_corr/metal.tcl $(FLOW)/def_hold.py $(FLOW)/osoyoos_corr/metal_route.tcl \
		$(FLOW)/metal_blame.py
	@rm -f $(METAL_CHIP_DIR)/excluded_spares.txt $(METAL_CHIP_DIR)/routed.def
	@for round in $(METAL_ROUNDS); do \
		$(MAKE) --no-print-directory metal-round || exit 1; \
		test -f $(METAL_CHIP_DIR)/routed.def && break; \
		spare=$$(grep -o 'No access point for spare_[^/]*' $(METAL_CHIP_DIR)/logs/metal_route.log | head -n 1 | awk '{print $$NF}'); \
		if test -n "$$spare"; then \
			echo "flow: $$spare has a pin that the held wiring shuts in; edit again without it"; \
		else \
			spare=$$(test -f $(METAL_CHIP_DIR)/metal_route_drc.rpt && python3 $(FLOW)/metal_blame.py \
				--violations $(METAL_CHIP_DIR)/metal_route_drc.rpt --spares $(METAL_CHIP_DIR)/spares_used.rpt --within 20); \
			test -n "$$spare" || { tail -n 20 $(METAL_CHIP_DIR)/logs/metal_route.out; exit 1; }; \
			echo "flow: $$spare lies beside a violation that the route left; edit again without it"; \
		fi; \
		echo $$spare >> $(METAL_CHIP_DIR)/excluded_spares.txt; \
	done; \
	test -f $(METAL_CHIP_DIR)/routed.def || { echo "flow: FAIL, the changed nets did not route in $(words $(METAL_ROUNDS)) rounds"; exit 1; }

.PHONY: metal-round
metal-round:
	$(call flow_run,$(METAL_LEVEL),metal,$(FLOW)/osoyoos_corr/metal.tcl)
	@grep '^spares_used\|^nets_touched' $(METAL_CHIP_DIR)/metal.rpt
	@echo "flow: osoyoos_corr metal-only nets held"
	@python3 $(FLOW)/def_hold.py --def $(METAL_CHIP_DIR)/patched.def --nets $(METAL_CHIP_DIR)/changed_nets.txt \
		--lef $(METAL_TECH_LEF) --out $(METAL_CHIP_DIR)/held.def --report $(METAL_CHIP_DIR)/held.rpt > $(METAL_CHIP_DIR)/held.log 2>&1 \
		|| { tail -n 20 $(METAL_CHIP_DIR)/held.log; exit 1; }
	@mkdir -p $(METAL_CHIP_DIR)/logs && echo "flow: $(METAL_LEVEL) metal_route" && \
	$(FLOW_ENV) $(call pnr_command,$(FLOW)/osoyoos_corr/metal_route.tcl,$(METAL_CHIP_DIR)/logs/metal_route.log) \
		> $(METAL_CHIP_DIR)/logs/metal_route.out 2>&1 || rm -f $(METAL_CHIP_DIR)/routed.def

$(METAL_CHIP_DIR)/final.def: $(METAL_CHIP_DIR)/routed.def $(METAL_CHIP_DIR)/patched.def $(FLOW)/def_splice.py
	@echo "flow: osoyoos_corr metal-only wiring spliced"
	@python3 $(FLOW)/def_splice.py --routed $(METAL_CHIP_DIR)/routed.def --patched $(METAL_CHIP_DIR)/patched.def \
		--nets $(METAL_CHIP_DIR)/changed_nets.txt --out $@

metal-chip: $(METAL_CHIP_DIR)/final.def

# The spliced layout as a database, for the hand-off and the checks
$(METAL_CHIP_DIR)/final.odb: $(METAL_CHIP_DIR)/final.def $(CHIP_SETUP) $(FLOW)/osoyoos_corr/metal_final.tcl
	$(call flow_run,$(METAL_LEVEL),final,$(FLOW)/osoyoos_corr/metal_final.tcl)

# Equivalence of the metal-only chip's netlist with the patched RTL, the
# lanes as black boxes, in functional mode (SCAN_EN low, the scan outputs
# taken off both sides with their pads, which the reference drops with the
# ports). The bond pads, plates with one pin between each pad cell and its
# port, have no logic and are left out of the netlist. The lanes' scan
# inputs, which the chains drive in the layout, are tied low on both sides,
# and the scan enable is held low behind its pad on both sides, since the
# checker takes the pad as a box.
METAL_EQUIV_DIR := $(CHECK_DIR)/metal_equiv
METAL_SCAN_OUTS := SCAN_OUT

# Prove one chip's routed database against the patched RTL
#   $(call metal_equiv_run,DATABASE,FOLDER,EXPECTED_EXIT)
define metal_equiv_run
	@echo "equiv: osoyoos_corr netlist of $(1)"
	@$(call stage_netlist,$(1),$(2)/prep/final.v)
	@awk '/^ *bondpad_70x70 |^ *sg13g2_IOPadOut16mA u_pad_SCAN_OUT_/{skip = 1} !skip {print} skip && /\);/{skip = 0}' \
		$(2)/prep/final.v > $(2)/prep/no_bond.v
	@tests/equiv/drop_ports.py $(2)/prep/no_bond.v $(2)/prep/no_scan_out.v --top osoyoos_corr --port $(METAL_SCAN_OUTS)
	@tests/equiv/tie_pin.py $(2)/prep/no_scan_out.v $(2)/prep/netlist.v --pin u_pad_SCAN_EN/p2c --value 0
	@echo "equiv: osoyoos_corr reference from the patched RTL, corr_lane a black box"
	@$(call equiv_ref_command,osoyoos_corr,$(2)/prep/reference.v,$(SYNTH_LIBS_osoyoos_corr),$(metal_rtl_files),corr_lane,$(METAL_SCAN_OUTS)) \
		> $(2)/prep/reference.log 2>&1 || { tail -n 20 $(2)/prep/reference.log; exit 1; }
	@tests/equiv/tie_pin.py $(2)/prep/reference.v $(2)/prep/reference.v --pin u_pad_SCAN_EN/p2c --value 0
	@sed -i "s/\.scan_in([^)]*)/.scan_in(1'b0)/" $(2)/prep/reference.v $(2)/prep/netlist.v
	@$(call equiv_job_command,$(2),osoyoos_corr,$(2)/prep/reference.v,$(2)/prep/netlist.v,\
		$(SYNTH_LIBS_osoyoos_corr),CORE_CLK SAMPLE_CLK SCLK,SCAN_EN=0,$(METAL_SYNTH_DIR)/stages,$(EQUIV_GUARD_OFF) $(EQUIV_KEYS),$(3))
endef

.PHONY: metal-equiv metal-equiv-case
metal-equiv: $(METAL_CHIP_DIR)/final.odb $(METAL_NETLIST)
	$(call metal_equiv_run,$(METAL_CHIP_DIR)/final.odb,$(METAL_EQUIV_DIR),0)

# The product chip, which lacks POLARITY, against the same RTL must give exit 1
metal-equiv-case: $(ECO_CHIP_DIR)/route.odb $(METAL_NETLIST)
	@echo "equiv: the product chip against the patched RTL, which must give exit 1"
	$(call metal_equiv_run,$(ECO_CHIP_DIR)/route.odb,$(METAL_EQUIV_DIR)_case,1)

# The GDS: the spliced layout merged as the chip's is, then the product
# chip's GDS with the altered layers' wiring taken from it and their metal
# fill made again; every other layer, fill and cell stays the product's.
# The altered layers are METAL_CHANGE_LAYERS of checks/gds_xor.mk.
$(METAL_CHIP_DIR)/final.gds: $(METAL_CHIP_DIR)/final.def $(ECO_CHIP_DIR)/final.gds $(LAYOUT_GDS_corr_lane) \
		$(FLOW)/merge_gds.py $(FLOW)/finish_metal_gds.py $(FLOW)/gds_fill.py
	@echo "flow: osoyoos_corr metal-only GDS"
	@klayout -zz -rd design=$(METAL_CHIP_DIR)/final.def -rd top=osoyoos_corr \
		-rd lefs="$(CHIP_MERGE_LEFS)" -rd gds="$(CHIP_MERGE_GDS)" -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd layers=$(PLATFORM_DIR)/sg13g2.map \
		-rd empty='RM_IHPSG13_1P_BITKIT_.*' -rd out=$(METAL_CHIP_DIR)/merged.gds -r $(FLOW)/merge_gds.py \
		> $(METAL_CHIP_DIR)/logs/merge.out 2>&1 || { tail -n 20 $(METAL_CHIP_DIR)/logs/merge.out; exit 1; }
	@$(CHIP_FINISH_ENV) klayout -n sg13g2 -zz -rd product=$(ECO_CHIP_DIR)/final.gds -rd merged=$(METAL_CHIP_DIR)/merged.gds \
		-rd layers="$(METAL_CHANGE_LAYERS)" -rd output=$@ -r $(FLOW)/finish_metal_gds.py \
		> $(METAL_CHIP_DIR)/logs/finish.out 2>&1 || { tail -n 20 $(METAL_CHIP_DIR)/logs/finish.out; exit 1; }
	@grep '^finish' $(METAL_CHIP_DIR)/logs/finish.out | tail -n 3

metal-chip: $(METAL_CHIP_DIR)/final.gds $(METAL_CHIP_DIR)/final.odb

# Sign-off of the metal-only chip and its own checks: those that run on the
# ECO chip, the mutants of the new logic, the XOR against the product chip
# and the equivalence of its netlist with the patched RTL
METAL_SIGNOFF_DIR := $(BUILD)/signoff/osoyoos_corr_metal
METAL_SIGNOFF_LOG := $(BUILD)/signoff_osoyoos_corr_metal.log
METAL_CHECK_DIR := $(CHECK_DIR)/metal
METAL_SIGNOFF_CORES ?= $(ECO_SIGNOFF_CORES)
METAL_OWN := $(ECO_OWN)
metal_design_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_DESIGN))
METAL_OWN_VARS = CHECK_DIR=$(METAL_CHECK_DIR) CHIP_DIR=$(METAL_CHIP_DIR) CHIP_RTL="$(metal_design_files)" \
	SYNTH_NETLIST_osoyoos_corr=$(METAL_SIGNOFF_DIR)/layout/final.v \
	SYNTH_NETLIST_corr_lane=$(BUILD)/signoff/corr_lane/layout/final.v XCHECK_EXTRA_MODELS=tb/models/bondpad_70x70.sv \
	XCHECK_ARGS=+id_revision=2 XCHECK_GATES_ARGS="+stitched +id_revision=2" \
	SCAN_CHIP_STAGE=final SCAN_REPORTS="$(ECO_CHIP_DIR)/scan.rpt $(LANE_DIR)/scan.rpt" \
	LAYOUT_GDS_osoyoos_corr=$(METAL_CHIP_DIR)/final.gds \
	FLAT_CHIP_NETLIST=$(METAL_SIGNOFF_DIR)/layout/final.v FLAT_PENDING_KEY=metal-flat-timing \
	$(foreach corner,slow fast,FLAT_CHIP_SPEF_$(corner)=$(METAL_SIGNOFF_DIR)/parasitics/$(FLAT_CORNER_$(corner)).spef) \
	FLAT_SIGNOFF_REPORTS="corr_lane=$(BUILD)/signoff/corr_lane/report.json osoyoos_corr=$(METAL_SIGNOFF_DIR)/report.json" \
	SDF_CHIP_SIGNOFF=$(METAL_SIGNOFF_DIR) SDF_CHIP_SCAN_REPORT=$(ECO_CHIP_DIR)/scan.rpt SDF_DESIGN=$(METAL_DESIGN) \
	CURRENT_SIGNOFF_osoyoos_corr=$(METAL_SIGNOFF_DIR)

.PHONY: metal-signoff metal-signoff-run metal-own metal-checks

metal-signoff-run: metal-chip $(METAL_NETLIST)
	@metal=0; \
	$(SIGNOFF) run signoff/osoyoos_corr_metal.toml -j $(METAL_SIGNOFF_CORES) > $(METAL_SIGNOFF_LOG) 2>&1 || metal=$$?; \
	cat $(METAL_SIGNOFF_LOG); \
	echo "make: sign-off exit code: osoyoos_corr_metal $$metal"; \
	test $$metal -eq 0

# Run each own check on the metal-only chip, and note whether it passed
metal-own:
	@rm -f $(BUILD)/metal_own.status; \
	for check in $(METAL_OWN); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$check $(METAL_OWN_VARS); then \
			echo "own: PASS metal $$check ($$(( $$(date +%s) - start )) s)"; \
		elif grep -q "^metal-$$check " signoff/pending; then \
			echo "own: OPEN metal $$check, listed in signoff/pending"; \
		else \
			echo "own: FAIL metal $$check"; echo 1 > $(BUILD)/metal_own.status; \
		fi; \
	done; \
	test ! -e $(BUILD)/metal_own.status

metal-checks:
	@own=0; $(MAKE) --no-print-directory metal-own || own=1; \
	for check in metal-mutants metal-mutants-case metal-xor metal-xor-case metal-equiv metal-equiv-case; do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$check; then echo "own: PASS $$check ($$(( $$(date +%s) - start )) s)"; \
		elif grep -q "^$$check " signoff/pending; then echo "own: OPEN $$check, listed in signoff/pending"; \
		else echo "own: FAIL $$check"; own=1; fi; \
	done; \
	test $$own -eq 0

metal-signoff:
	@metal=0; $(MAKE) --no-print-directory metal-signoff-run || metal=1; \
	own=0; $(MAKE) --no-print-directory metal-checks || own=1; \
	test $$metal -eq 0 && test $$own -eq 0
