# osoyoos-corr build

# Interface with flow/flow.mk
# The layout flow reads these variables and writes the layout files below.
#   BUILD                        build folder; every output lies under it
#   LEVELS                       levels in build order, lane first
#   MODES                        sign-off modes; the first is the main one
#   PDK_ROOT, KIT                process kit and its libs.ref folder
#   SYNTH_NETLIST_<level>        synthesized netlist, $(BUILD)/<level>/synth/<level>.v
#   SDC_<level>_<mode>           constraints of one mode; each sources the level's common file
#   SDC_FILES_<level>            every SDC file of the level
#   LAYOUT_DEF_<level>           routed layout as DEF, written by the flow
#   LAYOUT_GDS_<level>           final GDS, written by the flow
#   LANE_VIEWS                   the lane's hand-off views, written by the flow:
#   LANE_LEF, LANE_LIB_<corner>  corr_lane.lef and corr_lane_{slow,typ,fast}.lib
#   CORNERS                      view corners: slow typ fast
#   HASH_STAMP                   content stamp helper; FORCE is the always-run prerequisite
# tools/tools.mk adds the tool commands: synth_command, pnr_command,
# sim_command, equiv_command, and their thread counts and versions.
BUILD ?= build
LEVELS := corr_lane osoyoos_corr
MODES := func shift bist
CORNERS := slow typ fast

PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
include flow/views.mk

SYNTH_NETLIST_corr_lane := $(BUILD)/corr_lane/synth/corr_lane.v
SYNTH_NETLIST_osoyoos_corr := $(BUILD)/osoyoos_corr/synth/osoyoos_corr.v

$(foreach level,$(LEVELS),$(foreach mode,$(MODES),\
	$(eval SDC_$(level)_$(mode) := constraints/$(level)_$(mode).sdc)))
SDC_FILES_corr_lane := constraints/corr_lane.sdc $(foreach mode,$(MODES),$(SDC_corr_lane_$(mode)))
SDC_FILES_osoyoos_corr := constraints/osoyoos_corr.sdc $(foreach mode,$(MODES),$(SDC_osoyoos_corr_$(mode)))

LAYOUT_DEF_corr_lane := $(BUILD)/corr_lane/final.def
LAYOUT_GDS_corr_lane := $(BUILD)/corr_lane/final.gds
LAYOUT_DEF_osoyoos_corr := $(BUILD)/osoyoos_corr/final.def
LAYOUT_GDS_osoyoos_corr := $(BUILD)/osoyoos_corr/final.gds

LANE_VIEWS := $(BUILD)/corr_lane/views
LANE_LEF := $(LANE_VIEWS)/corr_lane.lef
$(foreach corner,$(CORNERS),$(eval LANE_LIB_$(corner) := $(LANE_VIEWS)/corr_lane_$(corner).lib))

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
HASH_STAMP := scripts/hash_stamp

export BUILD PDK_ROOT

.DEFAULT_GOAL := all

include tools/tools.mk

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif

include tests/tests.mk

# The project's own sign-off scripts
include $(wildcard checks/*.mk)

# RTL file lists, as the design files give them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call design_files,designs/corr_lane.json)
CHIP_RTL := $(call design_files,design.json)

# Slow-corner views for synthesis, standard cells first and macros last
SYNTH_LIBS_corr_lane := $(VIEW_CELLS_slow) $(VIEW_RM_IHPSG13_1P_64x64_c2_bm_bist_slow)
SYNTH_LIBS_osoyoos_corr := $(VIEW_CELLS_slow) $(VIEW_PADS_slow) $(VIEW_RM_IHPSG13_1P_256x64_c2_bm_bist_slow)
SYNTH_LEFS := \
	$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# The functional ECO on the released chip
include eco/eco.mk eco/signoff.mk
include eco/metal.mk eco/metal_handoff.mk

.PHONY: all synth lane chip test signoff early docs clean FORCE
.DELETE_ON_ERROR:

all: synth

synth: $(SYNTH_NETLIST_corr_lane) $(SYNTH_NETLIST_osoyoos_corr)

# Lane synthesis
LANE_SYNTH_DIR := $(BUILD)/corr_lane/synth
LANE_SYNTH_WORDS = $(call synth_words,corr_lane,$(LANE_SYNTH_DIR),$(SDC_corr_lane_func),$(LANE_RTL),$(SYNTH_LIBS_corr_lane),$(SYNTH_LEFS),,rst_n)

$(LANE_SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(LANE_RTL)" || { echo "make: designs/corr_lane.json lists no RTL" >&2; exit 1; }
	@$(HASH_STAMP) $@ --text "$(SYNTH_VERSION) $(LANE_SYNTH_WORDS)" \
		designs/corr_lane.json $(LANE_RTL) constraints/corr_lane.sdc $(SDC_corr_lane_func) /opt/signoff/sdc.tcl $(SYNTH_SCRIPT) $(SYNTH_LIBS_corr_lane) $(SYNTH_LEFS)

$(SYNTH_NETLIST_corr_lane): $(LANE_SYNTH_DIR)/inputs.sha
	@mkdir -p $(LANE_SYNTH_DIR)
	@echo "synthesis: corr_lane"
	$(call synth_command,corr_lane,$(LANE_SYNTH_DIR),$(SDC_corr_lane_func),$(LANE_RTL),$(SYNTH_LIBS_corr_lane),$(SYNTH_LEFS),,rst_n) \
		> $(LANE_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(LANE_SYNTH_DIR)/synth.log; exit 1; }
	@grep '^synth:' $(LANE_SYNTH_DIR)/synth.log

# Chip synthesis, with the lane as a black box
CHIP_SYNTH_DIR := $(BUILD)/osoyoos_corr/synth
CHIP_SYNTH_WORDS = $(call synth_words,osoyoos_corr,$(CHIP_SYNTH_DIR),$(SDC_osoyoos_corr_func),$(CHIP_RTL),$(SYNTH_LIBS_osoyoos_corr),$(SYNTH_LEFS),corr_lane,RST_N)

$(CHIP_SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(CHIP_RTL)" || { echo "make: design.json lists no RTL" >&2; exit 1; }
	@$(HASH_STAMP) $@ --text "$(SYNTH_VERSION) $(CHIP_SYNTH_WORDS)" \
		design.json $(CHIP_RTL) constraints/osoyoos_corr.sdc $(SDC_osoyoos_corr_func) $(SYNTH_SCRIPT) $(SYNTH_LIBS_osoyoos_corr) $(SYNTH_LEFS)

$(SYNTH_NETLIST_osoyoos_corr): $(CHIP_SYNTH_DIR)/inputs.sha | $(SYNTH_NETLIST_corr_lane)
	@mkdir -p $(CHIP_SYNTH_DIR)
	@echo "synthesis: osoyoos_corr"
	$(call synth_command,osoyoos_corr,$(CHIP_SYNTH_DIR),$(SDC_osoyoos_corr_func),$(CHIP_RTL),$(SYNTH_LIBS_osoyoos_corr),$(SYNTH_LEFS),corr_lane,RST_N) \
		> $(CHIP_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(CHIP_SYNTH_DIR)/synth.log; exit 1; }
	@grep '^synth:' $(CHIP_SYNTH_DIR)/synth.log

# Levels: synthesis, then the flow's layout and views where flow/flow.mk is present
LANE_OUTPUTS := $(SYNTH_NETLIST_corr_lane)
CHIP_OUTPUTS := $(SYNTH_NETLIST_osoyoos_corr)
ifneq ($(wildcard flow/flow.mk),)
LANE_OUTPUTS += $(LAYOUT_DEF_corr_lane) $(LAYOUT_GDS_corr_lane) $(LANE_LEF) $(foreach corner,$(CORNERS),$(LANE_LIB_$(corner)))
CHIP_OUTPUTS += $(LAYOUT_DEF_osoyoos_corr) $(LAYOUT_GDS_osoyoos_corr) $(BONDPAD_LIBS)
endif

lane: $(LANE_OUTPUTS)

chip: lane $(CHIP_OUTPUTS)

# Constraints and taps of each level on the layout that it placed
early: $(BUILD)/corr_lane/place.odb $(BUILD)/osoyoos_corr/place.odb $(BONDPAD_LIBS) $(foreach corner,$(CORNERS),$(LANE_LIB_$(corner)))
	$(SIGNOFF) run signoff/corr_lane.toml -j $(SIGNOFF_CORES) --early $(BUILD)/corr_lane/place.def --out $(BUILD)/signoff/corr_lane.early
	$(SIGNOFF) run signoff/osoyoos_corr.toml -j $(SIGNOFF_CORES) --early $(BUILD)/osoyoos_corr/place.def --out $(BUILD)/signoff/osoyoos_corr.early

# Continuous integration: sources, bench, mutants and coverage, then the
# flow through global placement, the floorplan check, equivalence, the
# four-state check and the early sign-off of each level. Each own check is
# also run on its bad input, which it must fail.
test: export LANE_VIEW_STAGE := place
test:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/corr_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/corr_lane.ci
	$(SIGNOFF) run signoff/osoyoos_corr.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/osoyoos_corr.ci
	$(MAKE) flow-place
	$(MAKE) flow-check flow-check-case
	$(MAKE) equiv-lane equiv-lane-case equiv-lane-rule-case equiv-spare-case equiv-chip
	$(MAKE) xcheck xcheck-case
	$(MAKE) utilization-case current-density-case
	$(MAKE) early

# Committed views of the routed chip: the README picture, the pad list and
# the bond diagram
docs: $(LAYOUT_DEF_osoyoos_corr) $(LAYOUT_DEF_corr_lane) flow/picture.tcl flow/pad_list.py flow/bond_diagram.py
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) LEVEL=osoyoos_corr STAGE=final WIDTH=480 NAME=readme \
		$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/osoyoos_corr/logs/readme_picture.out 2>&1 \
		|| { tail -n 20 $(BUILD)/osoyoos_corr/logs/readme_picture.out; exit 1; }
	cp $(BUILD)/osoyoos_corr/readme.png doc/chip_layout.png
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) LEVEL=corr_lane STAGE=final WIDTH=640 NAME=readme \
		$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/corr_lane/logs/readme_picture.out 2>&1 \
		|| { tail -n 20 $(BUILD)/corr_lane/logs/readme_picture.out; exit 1; }
	cp $(BUILD)/corr_lane/readme.png doc/lane_layout.png
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) LEVEL=osoyoos_corr STAGE=final WIDTH=800 NAME=clock CLOCK=1 \
		$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/osoyoos_corr/logs/clock_picture.out 2>&1 \
		|| { tail -n 20 $(BUILD)/osoyoos_corr/logs/clock_picture.out; exit 1; }
	cp $(BUILD)/osoyoos_corr/clock.png doc/chip_clock.png
	python3 flow/pad_list.py $(LAYOUT_DEF_osoyoos_corr) doc/pads.rst
	python3 flow/bond_diagram.py $(LAYOUT_DEF_osoyoos_corr) doc/bond_diagram.png

# Sign-off of every level, lane first; the chip runs also when the lane
# fails. The ECO chip, made on the released chip's routed database, is built
# and signed off beside the chip's sign-off, then the metal-only chip made on
# the ECO chip; their own checks run beside the chip's last own checks. The project's own checks follow, each with the bad input that it
# must fail: those that read only the layouts run beside the chip's
# sign-off, and those that read its reports run after it. An own check
# whose name stands in signoff/pending is reported open and does not fail
# the target.
OWN_BESIDE := scan-sim xcheck xcheck-gates utilization antenna pads
OWN_BESIDE_CASES := scan-sim-case xcheck-case xcheck-gates-case utilization-case antenna-case pads-case
OWN_AFTER := flat-timing current-density sdf-sim test-release
OWN_AFTER_CASES := flat-timing-case flat-timing-round-case flat-timing-lead-case flat-timing-pending-case current-density-case sdf-sim-case test-release-case
OWN_CHECKS := $(OWN_BESIDE) $(OWN_AFTER)
OWN_CASES := $(OWN_BESIDE_CASES) $(OWN_AFTER_CASES)
CHIP_SIGNOFF_LOG := $(BUILD)/signoff_osoyoos_corr.log
ECO_RUN_LOG := $(BUILD)/eco_signoff_run.log
ECO_CHECKS_LOG := $(BUILD)/eco_checks.log
METAL_CHECKS_LOG := $(BUILD)/metal_checks.log

# Run each own check, and note whether it passed
#   $(call own_checks,CHECKS,STATUS_FILE)
own_checks = for check in $(1); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$check; then \
			echo "own: PASS $$check ($$(( $$(date +%s) - start )) s)"; \
		elif grep -q "^$$check " signoff/pending; then \
			echo "own: OPEN $$check, listed in signoff/pending"; \
		else \
			echo "own: FAIL $$check"; echo 1 > $(2); \
		fi; \
	done

signoff: chip
	@lane=0; chip=0; eco=0; eco_checks=0; metal=0; metal_checks=0; rm -f $(BUILD)/own.status; \
	$(SIGNOFF) run signoff/corr_lane.toml -j $(SIGNOFF_CORES) || lane=$$?; \
	( $(SIGNOFF) run signoff/osoyoos_corr.toml -j $(SIGNOFF_CORES) > $(CHIP_SIGNOFF_LOG) 2>&1; \
		echo $$? > $(CHIP_SIGNOFF_LOG).status ) & \
	( $(MAKE) --no-print-directory eco-signoff-run > $(ECO_RUN_LOG) 2>&1; echo $$? > $(ECO_RUN_LOG).status; \
		$(MAKE) --no-print-directory metal-signoff-run > $(METAL_SIGNOFF_LOG) 2>&1; echo $$? > $(METAL_SIGNOFF_LOG).status ) & \
	$(call own_checks,$(OWN_BESIDE) $(OWN_BESIDE_CASES),$(BUILD)/own.status); \
	wait; cat $(CHIP_SIGNOFF_LOG); chip=$$(cat $(CHIP_SIGNOFF_LOG).status); \
	cat $(ECO_RUN_LOG); eco=$$(cat $(ECO_RUN_LOG).status); \
	cat $(METAL_SIGNOFF_LOG); metal=$$(cat $(METAL_SIGNOFF_LOG).status); \
	echo "make: sign-off exit codes: corr_lane $$lane, osoyoos_corr $$chip, osoyoos_corr_eco $$eco, osoyoos_corr_metal $$metal"; \
	( $(MAKE) --no-print-directory eco-checks > $(ECO_CHECKS_LOG) 2>&1; echo $$? > $(ECO_CHECKS_LOG).status; \
		$(MAKE) --no-print-directory metal-checks > $(METAL_CHECKS_LOG) 2>&1; echo $$? > $(METAL_CHECKS_LOG).status ) & \
	$(call own_checks,$(OWN_AFTER) $(OWN_AFTER_CASES),$(BUILD)/own.status); \
	wait; cat $(ECO_CHECKS_LOG); eco_checks=$$(cat $(ECO_CHECKS_LOG).status); \
	cat $(METAL_CHECKS_LOG); metal_checks=$$(cat $(METAL_CHECKS_LOG).status); \
	echo "make: ECO chip own checks exit code $$eco_checks, metal-only chip own checks exit code $$metal_checks"; \
	test $$lane -eq 0 && test $$chip -eq 0 && test ! -e $(BUILD)/own.status && test $$eco -eq 0 && test $$eco_checks -eq 0 \
		&& test $$metal -eq 0 && test $$metal_checks -eq 0

clean:
	rm -rf $(BUILD)/corr_lane $(BUILD)/osoyoos_corr $(BUILD)/signoff

FORCE:
