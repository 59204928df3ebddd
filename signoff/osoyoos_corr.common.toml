# osoyoos_corr: corners, modes, macros, port budgets, scan and crossings of the chip,
# shared by the released chip and its ECO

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
sdc = ["constraints/osoyoos_corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osoyoos_corr_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/osoyoos_corr_bist.sdc"]

# macros: the kit's SRAMs, and the lane hardened at its own level

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "corr_lane"
lef = "build/corr_lane/views/corr_lane.lef"
gds = "build/corr_lane/final.gds"
lib = { slow = "build/corr_lane/views/corr_lane_slow.lib", typical = "build/corr_lane/views/corr_lane_typ.lib", fast = "build/corr_lane/views/corr_lane_fast.lib" }

# pad ring: the kit's I/O cells and the flow's bond pad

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

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "build/osoyoos_corr/views/bondpad_70x70_slow.lib", typical = "build/osoyoos_corr/views/bondpad_70x70_typ.lib", fast = "build/osoyoos_corr/views/bondpad_70x70_fast.lib" }
model = ["tb/models/bondpad_70x70.sv"]

# port budgets that the specification leaves to the design

# In scan shift the tester drives every input from a quarter to a half
# period after CORE_CLK rises and takes every output a quarter period before
# the next rising edge.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [25.0, 50.0]
output_pct = [0.0, 25.0]

# SCAN_IN keeps the tester budget in the other modes, where its scan muxes
# are held on functional data.
[[timing.port]]
name = ["SCAN_IN"]
modes = ["func", "bist"]
input_pct = [25.0, 50.0]

# A board driver of a buffer's strength on every input, and the 10 pF
# board load on every output
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# board loads on the output pads

[[timing.macro_pin]]
name = ["u_pad_MISO/pad", "u_pad_IRQ/pad", "u_pad_EPOCH/pad", "u_pad_BIST_DONE/pad", "u_pad_SCAN_OUT_0/pad", "u_pad_SCAN_OUT_1/pad", "u_pad_SCAN_OUT_2/pad", "u_pad_SCAN_OUT_3/pad"]
reason = "the 10 pF board load lies above the output pad's Liberty capacitance limit, and inside its delay tables"

# scan

[[inserted]]
hold = { SCAN_EN = 0, "corr_lane/scan_in" = 0 }
ports = ["SCAN_IN*", "SCAN_OUT*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL declares the ports and ties SCAN_OUT low. Each lane's scan_in comes from SCAN_IN[k] in the RTL and from its chain's lockup latch in the layout; with scan_en at 0 it reaches nothing inside the lane, which the lane's own equivalence check (make equiv-lane) shows"

# crossings

[[crossing]]
scheme = "reset"
from = ["RST_N"]
modes = ["func", "bist"]
reason = "RST_N is synchronized by reset_sync in every domain, asserted at once and released on the domain's clock"

[[crossing]]
scheme = "other"
from = ["RST_N"]
modes = ["shift"]
reason = "with TEST_MODE at 1 every reset synchronizer and soft reset is bypassed to RST_N, which the tester holds inactive while it shifts and captures"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_capture.toggle_q"]
reason = "the block toggle enters the core through u_block_receiver.u_toggle_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_capture.block_q"]
reason = "the block is held for 16 sample cycles and taken when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_file.capture_en_q"]
reason = "the capture enable is a quasi-static control, synchronized by u_sample_capture.u_enable_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_port.toggle_q"]
reason = "the SPI request toggle enters the core through u_reg_file.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_port.write_q", "u_core.u_spi_port.addr_q", "u_core.u_spi_port.data_q"]
reason = "command, address and data are held while the request toggle is synchronized, and taken when it changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_file.rsp_toggle_q"]
reason = "the response toggle enters the SPI domain through u_spi_port.u_rsp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.xfer_q"]
reason = "read data are held while the response toggle is synchronized, and loaded into the shift register when it has changed"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reg_file.capture_reset_q"]
reason = "the capture soft reset enters the sample domain through u_capture_reset_sync, asserted at once and released on the sample clock"

# scan lockups

[[allow]]
what = "latch"
names = ["chain*_lockup*"]
reason = "a lockup latch (sg13g2_dllrq_1) holds the shift data for half a cycle wherever a chain passes from one clock root to another"
