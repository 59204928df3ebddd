# Hand-off of the metal-only chip

METAL_LEVEL := metal/osoyoos_corr
METAL_CHIP_DIR := $(BUILD)/$(METAL_LEVEL)
METAL_SIGNOFF_DIR := $(BUILD)/signoff/osoyoos_corr_metal
METAL_PRODUCT_GDS := $(BUILD)/eco/osoyoos_corr/final.gds
METAL_HANDOFF := $(BUILD)/handoff_metal
METAL_HANDOFF_COMMANDS := $(BUILD)/handoff_metal_logs/commands
METAL_MASK_LIST := $(METAL_HANDOFF)/masks.txt

# The release's views with the mask list among them, so that the manifest
# lists the mask list and accepts it in the folder
METAL_HANDOFF_VIEWS = $(patsubst $(HANDOFF)/%,$(METAL_HANDOFF)/%,$(HANDOFF_VIEWS)) $(METAL_MASK_LIST)

# Name each mask that the change alters, from the XOR of the product chip
# and the handed-off GDS
METAL_MASK_COMMAND = $(KLAYOUT_PYTHON) checks/gds_xor.py masks --xor $(XOR_DIR)/xor.json \
	--gds $(METAL_HANDOFF)/osoyoos_corr.gds --product $(METAL_PRODUCT_GDS) --out $(METAL_MASK_LIST)

$(METAL_MASK_LIST): $(XOR_DIR)/xor.json $(METAL_HANDOFF)/osoyoos_corr.gds checks/gds_xor.py
	@mkdir -p $(METAL_HANDOFF_COMMANDS)
	$(METAL_MASK_COMMAND)
	@printf '%s\n' '$(METAL_MASK_COMMAND)' > $(METAL_HANDOFF_COMMANDS)/$(notdir $@)

# Check the change against the product chip first: the hand-off stops on
# any difference outside METAL_CHANGE_LAYERS
.PHONY: metal-handoff
metal-handoff:
	$(MAKE) --no-print-directory metal-xor XOR_BASE_GDS=$(METAL_PRODUCT_GDS) XOR_NEW_GDS=$(METAL_CHIP_DIR)/final.gds
	$(MAKE) --no-print-directory handoff HANDOFF_FOLDER=handoff_metal HANDOFF_LOG_FOLDER=handoff_metal_logs \
		HANDOFF_CHIP_LEVEL=$(METAL_LEVEL) HANDOFF_CHIP_STAGE=final HANDOFF_CHIP_SIGNOFF=$(METAL_SIGNOFF_DIR) HANDOFF_VIEWS="$(METAL_HANDOFF_VIEWS)"
