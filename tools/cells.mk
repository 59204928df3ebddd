# Standard cells by unit

# Each level is synthesized twice with the words of make synth: flat, as
# make synth does, and with every module kept as an instance.
CELLS_DIR := $(BUILD)/cells_by_unit

# Synthesis of one level for the cell count
#   $(call cells_command,TOP,OUTDIR,SDC,RTL,LIBERTY,LEF,BLACKBOXES,RESET,HIERARCHY)
cells_command = $(SYNTH) --run-record $(2)/run.json tools/cells.tcl threads=$(SYNTH_THREADS) \
	$(call synth_words,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8)) hierarchy=$(9)

.PHONY: cells-by-unit
cells-by-unit:
	@for run in corr_lane/flat corr_lane/kept osoyoos_corr/flat osoyoos_corr/kept; do mkdir -p $(CELLS_DIR)/$$run; done
	@echo "cells: corr_lane flat"
	@$(call cells_command,corr_lane,$(CELLS_DIR)/corr_lane/flat,$(SDC_corr_lane_func),$(LANE_RTL),$(SYNTH_LIBS_corr_lane),$(SYNTH_LEFS),,rst_n,flat) \
		> $(CELLS_DIR)/corr_lane/flat/synth.log 2>&1 || { tail -n 30 $(CELLS_DIR)/corr_lane/flat/synth.log; exit 1; }
	@echo "cells: corr_lane with modules kept"
	@$(call cells_command,corr_lane,$(CELLS_DIR)/corr_lane/kept,$(SDC_corr_lane_func),$(LANE_RTL),$(SYNTH_LIBS_corr_lane),$(SYNTH_LEFS),,rst_n,kept) \
		> $(CELLS_DIR)/corr_lane/kept/synth.log 2>&1 || { tail -n 30 $(CELLS_DIR)/corr_lane/kept/synth.log; exit 1; }
	@echo "cells: osoyoos_corr flat"
	@$(call cells_command,osoyoos_corr,$(CELLS_DIR)/osoyoos_corr/flat,$(SDC_osoyoos_corr_func),$(CHIP_RTL),$(SYNTH_LIBS_osoyoos_corr),$(SYNTH_LEFS),corr_lane,RST_N,flat) \
		> $(CELLS_DIR)/osoyoos_corr/flat/synth.log 2>&1 || { tail -n 30 $(CELLS_DIR)/osoyoos_corr/flat/synth.log; exit 1; }
	@echo "cells: osoyoos_corr with modules kept"
	@$(call cells_command,osoyoos_corr,$(CELLS_DIR)/osoyoos_corr/kept,$(SDC_osoyoos_corr_func),$(CHIP_RTL),$(SYNTH_LIBS_osoyoos_corr),$(SYNTH_LEFS),corr_lane,RST_N,kept) \
		> $(CELLS_DIR)/osoyoos_corr/kept/synth.log 2>&1 || { tail -n 30 $(CELLS_DIR)/osoyoos_corr/kept/synth.log; exit 1; }
	@grep -h '^cells:' $(CELLS_DIR)/*/*/synth.log
	python3 scripts/cells_by_unit.py --folder $(CELLS_DIR) --lanes 4 --out $(CELLS_DIR)/cells.tsv
