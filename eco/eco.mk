# Functional ECO on the released chip

ECO_NAME := sample_lost
ECO_PATCH_DIR := eco/$(ECO_NAME)
ECO_PATCHES := $(ECO_PATCH_DIR)/rtl.patch $(ECO_PATCH_DIR)/model.patch $(ECO_PATCH_DIR)/tb.patch
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_COPIED := rtl model tb design.json designs

.PHONY: eco-src

# Copy the frozen sources and apply the patches to the copy
# The copy's design files name the copy, so that the bench and sign-off
# read the patched RTL, model and testbench.
eco-src:
	@for patch in $(ECO_PATCHES); do test -f $$patch || { echo "eco: FAIL, $$patch is missing"; exit 1; }; done
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: apply $$patch"; \
		patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@python3 eco/relocate_design.py --prefix $(ECO_SRC) design.json $(ECO_SRC)/design.json
	@echo "eco: patched sources in $(ECO_SRC)"
