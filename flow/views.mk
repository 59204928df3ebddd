# Timing views and extraction corners

# Every step that times the design or writes a view reads these files: the
# kit's own Liberty of the standard cells, the SRAMs and the I/O cells, one
# set for each corner. Sign-off names the same files in its [[corner]] and
# [[macro]] entries.
VIEW_MEMORIES := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
VIEW_SUFFIX_CELLS_slow := slow_1p08V_125C
VIEW_SUFFIX_CELLS_typ := typ_1p20V_25C
VIEW_SUFFIX_CELLS_fast := fast_1p32V_m40C
VIEW_SUFFIX_MEMORIES_slow := slow_1p08V_125C
VIEW_SUFFIX_MEMORIES_typ := typ_1p20V_25C
VIEW_SUFFIX_MEMORIES_fast := fast_1p32V_m55C
VIEW_SUFFIX_PADS_slow := slow_1p08V_3p0V_125C
VIEW_SUFFIX_PADS_typ := typ_1p2V_3p3V_25C
VIEW_SUFFIX_PADS_fast := fast_1p32V_3p6V_m40C

$(foreach corner,slow typ fast,\
	$(eval VIEW_CELLS_$(corner) := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(VIEW_SUFFIX_CELLS_$(corner)).lib)\
	$(eval VIEW_PADS_$(corner) := $(KIT)/sg13g2_io/lib/sg13g2_io_$(VIEW_SUFFIX_PADS_$(corner)).lib)\
	$(foreach memory,$(VIEW_MEMORIES),\
		$(eval VIEW_$(memory)_$(corner) := $(KIT)/sg13g2_sram/lib/$(memory)_$(VIEW_SUFFIX_MEMORIES_$(corner)).lib)))

# Extraction corners scale the extracted capacitance as sign-off does:
# maximum at the slow corner, minimum at the fast one, resistance nominal
RC_SCALE_slow := 1.12
RC_SCALE_typ := 1.0
RC_SCALE_fast := 0.88

VIEW_ENV = $(foreach corner,slow typ fast,VIEW_CELLS_$(corner)=$(VIEW_CELLS_$(corner)) \
	VIEW_PADS_$(corner)=$(VIEW_PADS_$(corner)) RC_SCALE_$(corner)=$(RC_SCALE_$(corner)) \
	$(foreach memory,$(VIEW_MEMORIES),VIEW_$(memory)_$(corner)=$(VIEW_$(memory)_$(corner))))
