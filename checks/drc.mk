# Metal markers of the chip's DRC against the merged layout

DRC_MARKERS_DIR := $(BUILD)/checks/drc
DRC_MARKERS_SIGNOFF ?= $(BUILD)/signoff/osoyoos_corr
KLAYOUT_PYTHON ?= python3

.PHONY: drc-markers drc-markers-case

drc-markers:
	@mkdir -p $(DRC_MARKERS_DIR)
	@reports=$$(ls $(DRC_MARKERS_SIGNOFF)/drc/*.lyrdb 2> /dev/null); \
	test -n "$$reports" || { echo "drc-markers: no DRC report in $(DRC_MARKERS_SIGNOFF)/drc"; exit 1; }; \
	$(KLAYOUT_PYTHON) checks/drc_markers.py --gds $(LAYOUT_GDS_osoyoos_corr) \
		--report $(DRC_MARKERS_DIR)/drc_markers.rpt $$reports

# Show that a piece below its minimum area, a strip below its width and a
# gap below its space are all confirmed
drc-markers-case:
	@mkdir -p $(DRC_MARKERS_DIR)/case
	@$(KLAYOUT_PYTHON) tests/cases/drc_markers/make_case.py $(DRC_MARKERS_DIR)/case/case.gds $(DRC_MARKERS_DIR)/case/case.lyrdb
	@if $(KLAYOUT_PYTHON) checks/drc_markers.py --gds $(DRC_MARKERS_DIR)/case/case.gds \
		--report $(DRC_MARKERS_DIR)/case/drc_markers.rpt $(DRC_MARKERS_DIR)/case/case.lyrdb; then \
		echo "drc-markers: the check passed planted markers"; exit 1; \
	elif grep -q '^verdict: FAIL, 3 of 3 markers confirmed' $(DRC_MARKERS_DIR)/case/drc_markers.rpt; then \
		echo "drc-markers: the check confirmed all three planted markers, as it must"; \
	else \
		echo "drc-markers: the check failed, but did not confirm both planted markers"; exit 1; \
	fi
