# corr_lane: the correlator lane, hardened once and placed four times
include = "signoff/corr_lane.limits.toml"
design = "designs/corr_lane.json"

[files]
synth = "build/corr_lane/synth/corr_lane.v"
def = "build/corr_lane/final.def"
gds = "build/corr_lane/final.gds"


# corners: the kit's own Liberty, which flow/views.mk names for every step
# of the flow too; extraction at maximum RC for slow, minimum for fast

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# modes

[[mode]]
name = "func"
sdc = ["constraints/corr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_lane_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/corr_lane_bist.sdc"]

# memories: the lane's own, and the top's, which the chip bench around the lane holds

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# the pad ring of the chip bench around the lane

[[macro]]
name = "sg13g2_IOPadIn"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/models/sg13g2_io_pads.sv"]

[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/models/sg13g2_io_pads.sv"]

[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/models/sg13g2_io_pads.sv"]

[[macro]]
name = "sg13g2_IOPadVss"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/models/sg13g2_io_pads.sv"]

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/models/sg13g2_io_pads.sv"]

[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/models/sg13g2_io_pads.sv"]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL declares the ports and ties scan_out low"

# crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n comes from the top's tracking reset synchronizer and is synchronized again by u_reset_sync, asserted at once and released on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode at 1 the lane's reset synchronizer is bypassed to rst_n, which the tester holds inactive while it shifts and captures"

# lane port budgets: the top gets 40% of the period on each side, since
# every lane port is registered in the lane and at the top

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0
