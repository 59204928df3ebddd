# Chip settings

source [file join [file dirname [file normalize [info script]]] .. common.tcl]

set ::level osoyoos_corr
set ::macros {RM_IHPSG13_1P_256x64_c2_bm_bist pads}
set ::netlist [env_or OSOYOOS_CORR_NETLIST [file join $::build_dir osoyoos_corr synth osoyoos_corr.v]]
set ::sdc [env_or OSOYOOS_CORR_SDC constraints/osoyoos_corr_func.sdc]
set ::shift_sdc [env_or OSOYOOS_CORR_SHIFT_SDC constraints/osoyoos_corr_shift.sdc]
set ::lane_views [file join $::build_dir corr_lane views]
set ::lane_lef [file join $::lane_views corr_lane.lef]
set ::bondpad_views [file join $::build_dir osoyoos_corr views]
set ::dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dllr* sg13g2_sdfbbp_1}

# Chip plan
set ::chip(start_utilization) 0.53
set ::chip(ring_gap) 40.0
set ::chip(io_cell) 180.0
set ::chip(bond_pad) 70.0
set ::chip(seal_ring) 70.0
set ::chip(west_channel) 250.0
set ::chip(lane_east_margin) 10.0
set ::chip(lane_gap) 10.0
set ::chip(lane_count) 4
set ::chip(top_region_min) 560.0
set ::chip(top_density_max) 0.70
set ::chip(top_growth) 1.20

# Top macros, from the south: pins face the band named last
set ::chip(param_band) 40.0
set ::chip(epoch_band) 100.0
set ::chip(macro_gap_min) 20.0
set ::chip(param_ram) {*u_param_ram* R0 south}
set ::chip(epoch_ram0) {*u_epoch_ram0* MX north}
set ::chip(epoch_ram1) {*u_epoch_ram1* R0 south}
set ::chip(halo_x) 4.8
set ::chip(halo_y) 3.78

# Pads, west and east from the south, north and south from the west
set ::pads(west) {CORE_CLK VDD RST_N VSS IOVDD SAMPLE_CLK I[0] I[1] Q[0] Q[1] IOVSS VSS VDD VSS}
set ::pads(north) {VDD VSS SCLK CS_N MOSI MISO IRQ EPOCH IOVDD IOVSS VDD VSS IOVDD IOVSS}
set ::pads(east) {SCAN_IN[0] SCAN_OUT[0] SCAN_IN[1] SCAN_OUT[1] VDD SCAN_IN[2] SCAN_OUT[2] SCAN_IN[3] SCAN_OUT[3] IOVDD TEST_MODE SCAN_EN BIST_DONE IOVSS}
set ::pads(south) {VDD VSS IOVDD VDD VSS IOVSS VDD VSS VDD VSS IOVDD VDD VSS IOVSS}
set ::pads(supply_masters) {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# Scan
set ::scan(enable) SCAN_EN
set ::scan(chains) 4
set ::scan(out_buffer) sg13g2_buf_8
set ::scan(first_stage) *meta_q*
set ::scan(enable_budget) {core_clk 0.0 0.0}

# Keep the MISO register out of scan. It takes the falling SCLK edge, which
# in shift is the falling CORE_CLK edge, so in a chain it would shorten the
# chain by one shift and time SCAN_EN against half a period.
set ::scan(keep_out) {u_core.u_spi_port.miso_q*}

# Power grid
set ::grid(ring_width) 10.0
set ::grid(ring_spacing) 5.0
set ::grid(ring_offset) 4.0
set ::grid(rail_width) 0.44
set ::grid(topmetal1_width) 6.0
set ::grid(topmetal1_pitch) 100.8
set ::grid(topmetal2_width) 6.0
set ::grid(topmetal2_pitch) 50.4
set ::grid(macro_metal5_width) 2.0
set ::grid(macro_metal5_pitch) 8.0

# Placement
set ::place(density) 0.55
set ::place(derate) 0.05

# Clock spine, half way across the west channel
set ::clock(spine_share) 0.5
set ::clock(spine_cell) sg13g2_buf_16
set ::clock(tap_cell) sg13g2_buf_8
set ::clock(tap_offset) 8.0
set ::clock(delay_cell) sg13g2_buf_2
set ::clock(delay_step) 0.12
# Registers split off a net that also feeds a later gate get their own
# driver; a delay cell there gave 184 ps of clock slew at seven registers
set ::clock(split_cell) sg13g2_buf_4
set ::clock(tap_trim_cells) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock(delay_trim_cells) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
# Lead the registers' mean by 0.27 ns at the placement estimate. Flat
# timing of the extracted layout reads the lead about 0.09 ns longer (0.35
# gave 0.43 ns, 0.30 gave 0.39 to 0.42 ns), and the memories set the chip's
# earliest clock arrival.
set ::clock(memory_lead) 0.27
# Aim the lanes 0.03 ns after the top's mean less their insertion. Flat
# timing read the lane registers' medians 0.02 to 0.09 ns before the top's
# with the taps aimed at the mean, and 0.07 to 0.10 ns after with 0.08
set ::clock(lane_lag) 0.03

# Clock tree and repair
set ::cts(cluster_size) 8
set ::cts(max_skew) 0.6
set ::cts(leaf_tolerance) 0.08
set ::cts(balance_share) 0.95
set ::cts(hoist_rounds) 3
set ::cts(hoist_tolerance) 0.0
set ::cts(fanout_limit) 8
set ::repair(corners) {slow fast}
# Keep 0.1 ns of hold slack in hand, which the SRAM inputs needed
set ::repair(hold_margin) 0.1
# Keep 0.2 ns in scan shift, where the sample and SPI registers take the
# test clock over a long wire from the spine's entry: their capture paths
# into the core lost 0.1 ns of hold from the tree to the routed layout
set ::repair(shift_hold_margin) 0.2
# Keep a fifth of each slew and load limit in hand in scan shift, which is
# repaired only here: routed and extracted at the slow corner, a scan enable
# net came to 324 fF on a 300 fF limit
set ::repair(shift_design_margin) 20

# Routing
set ::route(signal_layers) Metal2-Metal5
set ::route(clock_layers) Metal4-Metal5
set ::route(adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ::route(end_iteration) 64
set ::route(diode) sg13g2_antennanp
