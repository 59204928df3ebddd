# Pin order and bond diagram

PADS_DIR := $(BUILD)/checks/pads
PADS_CASE_DIR := $(BUILD)/checks/pads_case
PADS_SCRIPTS := flow/pad_list.py flow/bond_diagram.py
built_if_missing ?= $(if $(wildcard $(1)),,$(1))

.PHONY: pads pads-case

# Check the routed chip's pin order and draw its bond diagram
pads: $(PADS_SCRIPTS) $(call built_if_missing,$(LAYOUT_DEF_osoyoos_corr))
	@mkdir -p $(PADS_DIR)
	python3 flow/pad_list.py $(LAYOUT_DEF_osoyoos_corr) $(PADS_DIR)/pads.rst
	python3 flow/bond_diagram.py $(LAYOUT_DEF_osoyoos_corr) $(PADS_DIR)/bond_diagram.png

# Show that a signal moved to another side fails. The case swaps the bond
# pads of SCLK (north) and SCAN_IN[0] (east) in a copy of the routed DEF.
PADS_CASE_DEF := $(PADS_CASE_DIR)/swapped_sides.def
PADS_CASE_LOG := $(PADS_CASE_DIR)/pad_list.log

pads-case: $(PADS_SCRIPTS) $(call built_if_missing,$(LAYOUT_DEF_osoyoos_corr))
	@mkdir -p $(PADS_CASE_DIR)
	@sed -e 's/^\( *- \)IO_BOND_u_pad_SCLK /\1SWAPPED /' \
		-e 's/^\( *- \)IO_BOND_u_pad_SCAN_IN_0 /\1IO_BOND_u_pad_SCLK /' \
		-e 's/^\( *- \)SWAPPED /\1IO_BOND_u_pad_SCAN_IN_0 /' \
		$(LAYOUT_DEF_osoyoos_corr) > $(PADS_CASE_DEF)
	@if cmp -s $(LAYOUT_DEF_osoyoos_corr) $(PADS_CASE_DEF); then \
		echo "pads: the case DEF is the routed DEF, no bond pad was swapped"; exit 1; \
	fi
	@echo "pads: $(PADS_CASE_DEF), which must fail"
	@if python3 flow/pad_list.py $(PADS_CASE_DEF) $(PADS_CASE_DIR)/pads.rst > $(PADS_CASE_LOG) 2>&1; then \
		cat $(PADS_CASE_LOG); echo "pads: the check passed SCLK on the east side"; exit 1; \
	fi
	@cat $(PADS_CASE_LOG)
	@if ! grep -q 'SCLK is on the east side, but belongs on the north side' $(PADS_CASE_LOG) \
		|| ! grep -q 'FAIL, the pin order does not keep the sides' $(PADS_CASE_LOG); then \
		echo "pads: the check failed the case, but not on the sides"; exit 1; \
	fi
	@echo "pads: the check failed the swapped sides, as it must"
