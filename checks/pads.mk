# Pin order and bond diagram

PADS_DIR := $(CHECK_DIR)/pads
PADS_CASE_DIR := $(CHECK_DIR)/pads_case
PADS_SCRIPTS := flow/pad_list.py flow/bond_diagram.py
built_if_missing ?= $(if $(wildcard $(1)),,$(1))

.PHONY: pads pads-case

# Check the routed chip's pin order and bonds, and draw its bond diagram
pads: $(PADS_SCRIPTS) $(call built_if_missing,$(LAYOUT_DEF_osoyoos_corr))
	@mkdir -p $(PADS_DIR)
	python3 flow/pad_list.py $(LAYOUT_DEF_osoyoos_corr) $(PADS_DIR)/pads.rst
	python3 flow/bond_diagram.py $(LAYOUT_DEF_osoyoos_corr) $(PADS_DIR)/bond_diagram.png

# Show that a signal moved to another side fails. The case swaps the bond
# pads of SCLK (north) and SCAN_IN[0] (east) in a copy of the routed DEF.
# Then show that the package check fails on the routed DEF itself, once in
# the 8 x 8 mm body, whose corner wires are over the limit, and once on a
# 2.7 mm paddle, which leaves the die less than its margin.
PADS_CASE_DEF := $(PADS_CASE_DIR)/swapped_sides.def
PADS_CASE_LOG := $(PADS_CASE_DIR)/pad_list.log
PADS_CASE_BODY_LOG := $(PADS_CASE_DIR)/body_8x8.log
PADS_CASE_PADDLE_LOG := $(PADS_CASE_DIR)/paddle_2700.log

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
	@echo "pads: $(LAYOUT_DEF_osoyoos_corr) in the 8 x 8 mm body, which must fail"
	@if python3 flow/pad_list.py --package 8x8 $(LAYOUT_DEF_osoyoos_corr) $(PADS_CASE_DIR)/pads_8x8.rst \
		> $(PADS_CASE_BODY_LOG) 2>&1; then \
		cat $(PADS_CASE_BODY_LOG); echo "pads: the check passed the wires of the 8 x 8 mm body"; exit 1; \
	fi
	@cat $(PADS_CASE_BODY_LOG)
	@if ! grep -q 'to lead 43 is 3513 um, over 3000 um' $(PADS_CASE_BODY_LOG) \
		|| ! grep -q 'FAIL, the die does not bond in the 8x8 mm package' $(PADS_CASE_BODY_LOG); then \
		echo "pads: the check failed the 8 x 8 mm body, but not on the wire length"; exit 1; \
	fi
	@echo "pads: the check failed the long wires, as it must"
	@echo "pads: $(LAYOUT_DEF_osoyoos_corr) on a 2.7 mm paddle, which must fail"
	@if python3 flow/pad_list.py --paddle 2700 $(LAYOUT_DEF_osoyoos_corr) $(PADS_CASE_DIR)/pads_2700.rst \
		> $(PADS_CASE_PADDLE_LOG) 2>&1; then \
		cat $(PADS_CASE_PADDLE_LOG); echo "pads: the check passed a die with too little paddle round it"; exit 1; \
	fi
	@cat $(PADS_CASE_PADDLE_LOG)
	@if ! grep -q 'the die leaves 154 um of the paddle round it, less than 200 um' $(PADS_CASE_PADDLE_LOG); then \
		echo "pads: the check failed the 2.7 mm paddle, but not on the die margin"; exit 1; \
	fi
	@echo "pads: the check failed the small paddle, as it must"
