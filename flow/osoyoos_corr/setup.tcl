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

# Spare cells, by cluster kind: master and count. A register cluster holds
# a quarter of a change of SAMPLE_LOST's size and mix, a general one a few
# gates of each kind; doc/specification.rst derives both.
set ::spare(mix) {
  register {
    sg13g2_sdfrbpq_1 3 sg13g2_inv_1 7 sg13g2_nor2_1 5 sg13g2_nand2_1 3 sg13g2_a22oi_1 3
    sg13g2_nor3_1 2 sg13g2_and2_1 2 sg13g2_nor2b_1 2 sg13g2_nand2b_1 2 sg13g2_xnor2_1 1
    sg13g2_xor2_1 1 sg13g2_nand3_1 1 sg13g2_nand3b_1 1 sg13g2_nand4_1 1 sg13g2_nor4_1 1
    sg13g2_and4_1 1 sg13g2_or2_1 1 sg13g2_or3_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
    sg13g2_mux2_1 1 sg13g2_buf_2 3 sg13g2_buf_8 1 sg13g2_dlygate4sd3_1 1
    sg13g2_antennanp 2 sg13g2_tiehi 1
  }
  general {
    sg13g2_sdfrbpq_1 1 sg13g2_inv_1 2 sg13g2_nor2_1 1 sg13g2_nand2_1 1 sg13g2_nor2b_1 1
    sg13g2_nand2b_1 1 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_nor3_1 1 sg13g2_nand3_1 1
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_a22oi_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1
    sg13g2_xnor2_1 1 sg13g2_buf_2 1 sg13g2_buf_8 1 sg13g2_dlygate4sd3_1 1
    sg13g2_antennanp 1 sg13g2_tiehi 1
  }
}
set ::spare(tie_cell) sg13g2_tielo
set ::spare(tie_fanout) 8
# Clusters at the register file, the SPI, the IRQ and EPOCH pin registers
# and each memory's read registers, by anchor, kind, count and the register
# whose clock and reset their flops take ("-": the register file's)
set ::spare(anchored) {
  u_core.u_reg_file.* register 4 -
  u_core.u_spi_port.* general 1 -
  u_core.u_reg_file.irq_q* general 1 -
  u_core.u_epoch_timer.pin_* general 1 u_core.u_epoch_timer.pin_q*
  u_core.u_param_ram.* general 1 -
  u_core.u_epoch_ram0.* general 1 -
  u_core.u_epoch_ram1.* general 1 -
}
set ::spare(register) u_core.u_reg_file.irq_q*
# General clusters on a grid over the rest of the rows, at points at least
# the margin from every macro and lane
set ::spare(grid) {6 6}
set ::spare(grid_margin) 30.0
# Each cluster's cells lie within this of its point, Manhattan
set ::spare(radius) 60.0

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

# Clock distribution in the west channel
set ::clock(channel_share) 0.5
set ::clock(entry_cell) sg13g2_buf_16
set ::clock(root_cell) sg13g2_buf_16
set ::clock(pair_cell) sg13g2_buf_16
set ::clock(branch_cell) sg13g2_buf_16
set ::clock(top_tap_cell) sg13g2_buf_16
set ::clock(split_tap_cell) sg13g2_buf_16
# The domains behind the clock muxes hold about 150 registers each
set ::clock(mux_split_tap_cell) sg13g2_buf_8
set ::clock(tap_cell) sg13g2_buf_8
# The feed from the entry to each clock mux's tap, an inverter after the
# NAND that stops it outside the test modes, and the buffer that brings the
# NAND TEST_MODE from a mux's select; no trim resizes them
set ::clock(mux_gate_cell) sg13g2_nand2_2
set ::clock(mux_feed_cell) sg13g2_inv_8
set ::clock(mux_enable_cell) sg13g2_buf_4
set ::clock(tap_offset) 8.0
set ::clock(distribution_layers) Metal4-Metal5
# Delay cells and their delay at the slow corner, longest first: one
# delay cell costs a fraction of the clock power of the buffers it replaces
set ::clock(delay_cells) {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.12}
# Leave this much to buffers, whose steps the trim can size, since a delay
# cell's delay is known only to some 0.06 ns before it is placed
set ::clock(delay_reserve) 0.15
set ::clock(split_cell) sg13g2_buf_4
set ::clock(tap_trim_cells) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# A clock mux's tap at the tree stage may also be a buf_1: a domain that
# needs less delay than one delay buffer gives has only the tap's size to
# reach the target with
set ::clock(mux_tap_trim_cells) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock(lane_tap_trim_cells) {sg13g2_buf_8 sg13g2_buf_16}
set ::clock(delay_trim_cells) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
# The top memories' taps are delayed by buffers alone, and their feed is
# repeated. On the routed layout, repeaters every 400, 560 and 800 um left
# the memories 0.10, 0.12 and 0.09 ns of lead at the fast corner for 0.30 ns
# at the slow corner; the unrepeated feed left 0.02 to 0.05 ns.
set ::clock(memory_delay_cells) {sg13g2_buf_2 0.12}
set ::clock(memory_feed_cell) sg13g2_buf_8
set ::clock(memory_feed_span) 560.0
set ::clock(memory_tap_trim_cells) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# A trim keeps the smallest cells whose arrival is within this of the best
set ::clock(trim_resolution) 0.005
# Buffers of a delay chain that a trim may size, from the tap back
set ::clock(trim_depth) 2
# Buffers of a top memory's chain that the routed trim may size, from the
# tap back: two reached 0.02 to 0.03 ns, short of a lead 0.05 ns off
set ::clock(memory_trim_depth) 4
# Delay cells of a clock mux tap's chain that the routed trim may swap for
# one another, since a tap's and two buffers' sizes reach some 0.05 ns
set ::clock(delay_cell_trim_cells) {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ::clock(memory_lead) 0.30
set ::clock(lead_tolerance) 0.02
set ::clock(shift_allowance) 0.0
set ::clock(offsets) {
  top 0.018
  u_core.u_block_issue.u_drop_gate.u_cell 0.032
  u_core.u_block_receiver.u_data_gate.u_cell 0.025
  u_core.u_block_receiver.u_index_gate.u_cell 0.022
  u_core.u_dump_stage.g_lane\[0\].u_gate.u_cell -0.028
  u_core.u_dump_stage.g_lane\[1\].u_gate.u_cell -0.030
  u_core.u_dump_stage.g_lane\[3\].u_gate.u_cell -0.006
  u_core.u_epoch_ram0.u_capture_gate.u_cell -0.040
  u_core.u_epoch_ram1.u_capture_gate.u_cell -0.045
  u_core.u_epoch_timer.u_enable_gate.u_cell 0.026
  u_core.u_lane0 -0.012
  u_core.u_lane1 -0.012
  u_core.u_lane3 0.007
  u_core.u_param_ram.u_capture_gate.u_cell 0.035
  u_core.u_reg_file.u_chan_gate.u_cell 0.039
  u_core.u_reg_file.u_cmd_gate.u_cell 0.032
  u_core.u_reg_file.u_gains_gate.u_cell 0.034
  u_core.u_reg_file.u_setup_gate.u_cell 0.053
  u_core.u_reg_file.u_xfer_gate.u_cell 0.045
  u_core.u_sample_capture.u_block_gate.u_cell -0.006
  u_core.u_sample_capture.u_pack_gate.u_cell -0.019
  u_core.u_spi_port.u_addr_gate.u_cell -0.023
  u_core.u_spi_port.u_data_gate.u_cell 0.033
  u_core.u_vector_engine.u_accumulate_gate.u_cell -0.024
  u_core.u_vector_engine.u_block_gate.u_cell 0.022
  u_core.u_vector_engine.u_depth_gate.u_cell 0.023
  u_core.u_vector_engine.u_discriminator.g_entry\[0\].u_error_gate.u_cell -0.038
  u_core.u_vector_engine.u_discriminator.g_entry\[1\].u_error_gate.u_cell -0.019
  u_core.u_vector_engine.u_discriminator.g_entry\[1\].u_prompt_gate.u_cell 0.025
  u_core.u_vector_engine.u_discriminator.g_entry\[2\].u_error_gate.u_cell -0.058
  u_core.u_vector_engine.u_discriminator.g_entry\[2\].u_prompt_gate.u_cell 0.017
  u_core.u_vector_engine.u_discriminator.u_capture_gate.u_cell 0.051
  u_core.u_vector_engine.u_doppler_gate.u_cell 0.007
  u_core.u_vector_engine.u_dump_writer.u_skid_gate.u_cell 0.042
  u_core.u_vector_engine.u_mask_gate.u_cell 0.025
  u_core.u_vector_engine.u_multiplier0.u_operand_gate.u_cell 0.021
  u_core.u_vector_engine.u_multiplier1.u_operand_gate.u_cell -0.054
  u_core.u_vector_engine.u_multiplier1.u_product_gate.u_cell 0.010
  u_core.u_vector_engine.u_rate_bus.u_word_gate.u_cell 0.062
  u_core.u_vector_engine.u_residual_gate.u_cell -0.020
  u_core.u_vector_engine.u_stage_b_gate.u_cell -0.014
  u_core.u_vector_engine.u_sum_b_gate.u_cell 0.009
  u_core.u_vector_engine.u_sum_x_gate.u_cell -0.014
  u_core.u_vector_engine.u_sum_y_gate.u_cell -0.036
  u_core.u_vector_engine.u_sum_z_gate.u_cell -0.033
  u_epoch_ram0 0.013
  u_epoch_ram1 0.017
  u_param_ram 0.007
  u_sample_clock_mux -0.115
  u_sample_clock_mux_free -0.016
  u_spi_clock_mux -0.182
}

# Clock tree and repair
set ::cts(options) {-sink_clustering_size 7 -sink_clustering_buffer sg13g2_buf_2}
set ::cts(fanout_limit) 8
# Build the top's trees to one load under the cells' fanout limit, so that
# the parent of every leaf keeps a slot for the ECO script's leaf taps
set ::cts(tree_fanout) 7
set ::cts(gate_share) 0.9
set ::cts(hoist_rounds) 3
set ::cts(hoist_tolerance) 0.05
set ::cts(balance_rounds) 3
set ::cts(leaf_tolerance) 0.06
# Feed the read-data gates of the top memories from a tap of their own:
# their 64 registers stretch along the 784 um pin edge of the macro, and
# behind the gates' tree they came 0.15 to 0.3 ns after the top's median
# The tree behind each express gate, built again after the builder's
# (cts.tcl): a root buffer at the gate, branch buffers and leaf buffers. The
# leaves are buf_8: the registers stand in two rows 140 um apart along the
# macro's edge, and a buf_4 leaf with 175 fF came to 213 ps of slew at the
# typical corner (limit 150 ps)
set ::clock(express_tree) {root sg13g2_buf_16 branch sg13g2_buf_8 leaf sg13g2_buf_8}
set ::cts(express_gates) {*u_param_ram.u_capture_gate.u_cell *u_epoch_ram0.u_capture_gate.u_cell *u_epoch_ram1.u_capture_gate.u_cell}
set ::repair(corners) {slow fast}
# Keep 0.13 ns of hold slack in hand at the estimate: the SRAM data inputs
# behind the dump writer's skid gate came 0.05 ns lower in sign-off than the
# flow's figure, and the chip keeps 0.08 ns at the fast corner
set ::repair(hold_margin) 0.13
# Keep 0.2 ns in scan shift, where the sample and SPI registers take the
# test clock over a long wire from the spine's entry: their capture paths
# into the core lost 0.1 ns of hold from the tree to the routed layout
set ::repair(shift_hold_margin) 0.2
# Keep a fifth of each slew and load limit in hand in scan shift, which is
# repaired only at the clock stage and on the global routes: routed and
# extracted at the slow corner, a scan enable net came to 324 fF on a 300 fF
# limit. Loads that the global routes still underestimate are repaired on the
# detailed routes (route.tcl)
set ::repair(shift_design_margin) 20
# Setup slack that the repair after the clock trim aims for: the lockup
# latches' half-cycle paths into the lanes' scan inputs are the chip's
# worst, and their buffers came 0.1 to 0.2 ns short on the routed wires
set ::repair(routed_setup_margin) 0.35

# Routing
set ::route(signal_layers) Metal2-Metal5
set ::route(clock_layers) Metal4-Metal5
set ::route(adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ::route(end_iteration) 64
set ::route(diode) sg13g2_antennanp

# Feeds of the lanes' reset pins, built at the clock stage (reset_feed.tcl). Each root
# buffer stands beside the tracking reset's bypass and drives a trunk of
# about 0.7 mm to a buffer in the west channel at the middle of the four
# lane pins, 0.77 mm apart end to end; the sizes take each wire at the slow
# corner in about 0.2 ns. The TEST_MODE feed starts from a buffer of its own
# at the pad and also drives the bypass's select through a small buffer
# beside the root, off the trunk's load; a second buffer at the pad takes
# the rest of the pad's net of 1.4 mm, which the pad's output took with a
# slew of 0.74 ns at the slow corner.
set ::reset_feed(anchor) u_core.u_track_reset_sync.u_bypass
set ::reset_feed(channel_offset) 12
set ::reset_feed(local_cell) sg13g2_buf_4
# The feeds' long nets run on the distribution's metal, as the clock does
set ::reset_feed(layers) Metal4-Metal5
set ::reset_feed(feeds) {
  {track_reset_feed u_core.u_track_reset_sync.u_bypass X rst_n {} sg13g2_buf_8 sg13g2_buf_16 {}}
  {test_mode_feed u_pad_TEST_MODE p2c test_mode {u_core.u_track_reset_sync.u_bypass S} sg13g2_buf_8 sg13g2_buf_16
    sg13g2_buf_16}
}
# The release to the lanes' pins is bounded by half a period, from the
# falling edge at which TEST_MODE changes, plus the clock target, less the
# lane's own path from its pins to its latest register (2.80 ns at the slow
# corner, recovery included, the bound of the lane's scan-shift constraints
# in constraints/corr_lane.sdc, which the lane's timing view does not hold)
# and a margin for the setup uncertainty, the lane registers' recovery and
# the derates over that path
set ::reset_feed(lane_release_path) 2.80
set ::reset_feed(release_margin) 1.00
