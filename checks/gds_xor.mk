# Metal-only change: XOR of the product chip and the metal-only chip

XOR_DIR := $(CHECK_DIR)/metal_xor
XOR_BASE_GDS ?= $(BUILD)/eco/osoyoos_corr/final.gds
XOR_NEW_GDS ?= $(BUILD)/metal/osoyoos_corr/final.gds
METAL_CHANGE_LAYERS ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
XOR_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
XOR_THREADS ?= 4
KLAYOUT_PYTHON ?= python3

.PHONY: metal-xor metal-xor-case

#   $(call xor_run,BASE_GDS,NEW_GDS,OUTDIR)
xor_run = $(KLAYOUT_PYTHON) checks/gds_xor.py compare --base $(1) --new $(2) --layers $(XOR_LAYER_PROPERTIES) \
	--allow "$(METAL_CHANGE_LAYERS)" --threads $(XOR_THREADS) --out $(3)

# Every layer outside METAL_CHANGE_LAYERS must be identical in both chips
metal-xor:
	@echo "xor: $(XOR_NEW_GDS) against $(XOR_BASE_GDS), allowed to differ: $(METAL_CHANGE_LAYERS)"
	@$(call xor_run,$(XOR_BASE_GDS),$(XOR_NEW_GDS),$(XOR_DIR))

# Move one Activ shape of the base's top cell 0.5 um east, keeping it inside
# the top cell's box so that only the layer can fail
XOR_CASE_DIR := $(XOR_DIR)/case
XOR_CASE_GDS := $(XOR_CASE_DIR)/activ_moved.gds
XOR_CASE_SHIFT_UM := 0.5
xor_case_shift = $(KLAYOUT_PYTHON) -c 'import sys; import klayout.db as db; \
	layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	step = db.Trans(round(float(sys.argv[3]) / layout.dbu), 0); \
	shape = next(shape for shape in top.shapes(layout.layer(1, 0)).each() \
		if not shape.is_text() and shape.bbox().transformed(step).inside(top.bbox())); \
	print(f"xor: moved the Activ shape at {shape.dbbox()} um of {top.name} by {sys.argv[3]} um"); \
	shape.transform(step); layout.write(sys.argv[2])' $(1) $(2) $(XOR_CASE_SHIFT_UM)

metal-xor-case:
	@test -s $(XOR_BASE_GDS) || { echo "xor: no product chip GDS $(XOR_BASE_GDS)"; exit 1; }
	@rm -rf $(XOR_CASE_DIR) && mkdir -p $(XOR_CASE_DIR)
	@$(call xor_case_shift,$(XOR_BASE_GDS),$(XOR_CASE_GDS))
	@echo "xor: $(XOR_CASE_GDS) against $(XOR_BASE_GDS), which must fail"
	@if $(call xor_run,$(XOR_BASE_GDS),$(XOR_CASE_GDS),$(XOR_CASE_DIR)); then \
		echo "xor: the check passed an Activ shape moved $(XOR_CASE_SHIFT_UM) um"; exit 1; \
	elif grep -q '^FAIL Activ.drawing 1/0 differs' $(XOR_CASE_DIR)/xor.rpt \
		&& grep -q '^layers compared: [0-9]*, differing: 1,' $(XOR_CASE_DIR)/xor.rpt; then \
		echo "xor: the check failed the moved Activ shape, and no other layer, as it must"; \
	else \
		echo "xor: the check failed, but not on the moved Activ shape alone"; exit 1; \
	fi
	@rm -f $(XOR_CASE_GDS)
