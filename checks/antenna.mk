# Antennas of the chip's GDS with the stricter deck, across the lanes' edges

ANTENNA_DIR := $(CHECK_DIR)/antenna
ANTENNA_THREADS ?= 4
KLAYOUT_PYTHON ?= python3

.PHONY: antenna antenna-case

antenna:
	@test -s $(LAYOUT_GDS_osoyoos_corr) || { echo "antenna: no chip GDS $(LAYOUT_GDS_osoyoos_corr)"; exit 1; }
	python3 checks/antenna_strict.py --gds $(LAYOUT_GDS_osoyoos_corr) --top osoyoos_corr \
		--threads $(ANTENNA_THREADS) --out $(ANTENNA_DIR)

# A diode that only Metal2 joins leaves the gate's Metal1 unprotected
antenna-case:
	@mkdir -p $(ANTENNA_DIR)/case
	@$(KLAYOUT_PYTHON) tests/cases/antenna/make_case.py $(ANTENNA_DIR)/case/case.gds
	@if python3 checks/antenna_strict.py --gds $(ANTENNA_DIR)/case/case.gds --top antenna_case \
		--threads 1 --out $(ANTENNA_DIR)/case; then \
		echo "antenna: the check passed a gate with 400 times its area of unprotected Metal1"; exit 1; \
	elif grep -q '^rule Ant.b_Metal1: 1 markers' $(ANTENNA_DIR)/case/antenna.rpt; then \
		echo "antenna: the check found the unprotected gate, as it must"; \
	else \
		echo "antenna: the check failed, but not on rule Ant.b at Metal1"; exit 1; \
	fi
