# Lane settings

source [file join [file dirname [file normalize [info script]]] .. common.tcl]

set ::level corr_lane
set ::macros {RM_IHPSG13_1P_64x64_c2_bm_bist}
set ::netlist [env_or CORR_LANE_NETLIST [file join $::build_dir corr_lane synth corr_lane.v]]
set ::sdc [env_or CORR_LANE_SDC constraints/corr_lane_func.sdc]
set ::dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dllr* sg13g2_sdfbbp_1}

# Floorplan
set ::lane(row_density) 0.70
# Allow for the tree, hold and repair cells on top of the scan netlist
set ::lane(growth) 1.20
set ::lane(margin_x) 1.92
set ::lane(margin_y) 3.78
set ::lane(macro_west) 40.0
set ::lane(memory_band_min) 100.0
set ::lane(halo_x) 4.8
set ::lane(halo_y) 3.78
set ::lane(state_ram) {*u_state_ram* RM_IHPSG13_1P_64x64_c2_bm_bist R0 north}
set ::lane(acc_ram) {*u_acc_ram* RM_IHPSG13_1P_64x64_c2_bm_bist MX south}
set ::lane(pin_layer) Metal3
set ::lane(pin_side) left
set ::lane(clock_port) clk
set ::lane(port_buffer) sg13g2_buf_4

# Scan
set ::scan(enable) scan_en
set ::scan(in) scan_in
set ::scan(out) scan_out
set ::scan(first_stage) *meta_q*
set ::scan(enable_budget) {core_clk 0.0 0.0}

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
# Clusters at the sequencer and the dump, by anchor, kind, count and the
# register whose clock and reset their flops take ("-": the sequencer's)
set ::spare(anchored) {
  u_sequencer.* register 1 -
  u_dump.* general 2 -
}
set ::spare(register) u_sequencer.running_q*
# General clusters on a grid over the rest of the rows, at points at least
# the margin from both memories
set ::spare(grid) {6 2}
set ::spare(grid_margin) 10.0
# Each cluster's cells lie within this of its point, Manhattan
set ::spare(radius) 50.0

# Power grid
set ::grid(rail_width) 0.44
set ::grid(macro_metal5_width) 2.0
set ::grid(macro_metal5_pitch) 8.0
set ::grid(topmetal1_width) 3.2
set ::grid(topmetal1_pitch) 50.4

# Placement
set ::place(density) 0.70
set ::place(derate) 0.05

# Memory clock taps
set ::clock(tap_cell) sg13g2_buf_8
set ::clock(tap_offset) 8.0
# Delay cells and their delay at the slow corner, longest first: one
# delay cell costs a fraction of the clock power of the buffers it replaces
set ::clock(delay_cells) {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.12}
# Leave this much to buffers, whose steps the trim can size, since a delay
# cell's delay is known only to some 0.06 ns before it is placed
set ::clock(delay_reserve) 0.15
set ::clock(tap_trim_cells) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock(delay_trim_cells) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
# A trim keeps the smallest cells whose arrival is within this of the best
set ::clock(trim_resolution) 0.005
# Lead the registers' median by the budget's share, less each memory's
# offset between this estimate and flat timing of the routed layout
set ::clock(memory_lead) 0.30
set ::clock(memory_offsets) {u_acc_ram 0.089 u_state_ram 0.086}

# Clock tree and repair
set ::cts(options) {-sink_clustering_size 8}
set ::repair(corners) {slow fast}
# Keep 0.11 ns of hold slack in hand: the SRAM inputs needed 0.1, and with
# 0.1 the lane's input ports came to 0.092 ns in sign-off
set ::repair(hold_margin) 0.11
# Keep a fifth of each slew limit and half of each load limit in hand at
# the route stage: extracted at the slow corner, a 630 um wire that the
# global routes gave under 240 fF came to 328 fF on a 300 fF limit
set ::repair(slew_margin) 20
set ::repair(cap_margin) 50

# TEST_MODE's release of the tracking reset runs from rst_n through the
# lane's reset bypass and its reset tree to every register, and scan shift
# bounds it to 2.80 ns (constraints/corr_lane.sdc), the share that the chip's
# reset feeds leave the lane. The functional constraints hold test_mode at
# 0, so from the clock tree on the repair bounds the same tree from the
# synchronizer's register through the bypass to the same figure; placement
# sees the functional constraints alone.
set ::lane(release_path) 2.80
# The reset tree that the clock stage builds for it (reset_tree.tcl)
set ::lane(reset_bypass) u_reset_sync.u_bypass
set ::lane(reset_leaf_fanout) 16
set ::lane(reset_branch_fanout) 4
set ::lane(reset_leaf_cell) sg13g2_buf_4
set ::lane(reset_branch_cell) sg13g2_buf_8
set ::lane(reset_root_cell) sg13g2_buf_16
proc bound_lane_release {} {
  set_max_delay $::lane(release_path) -ignore_clock_latency -through [get_pins u_reset_sync.u_bypass/X]
}

# Routing
set ::route(signal_layers) Metal2-Metal5
set ::route(clock_layers) Metal2-Metal5
set ::route(adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Memory outputs loaded at the estimate with more than 56% of their limit get
# a buffer at the pin, in pF: one at 70% came to 64.2 fF extracted
set ::route(memory_output_load) 0.036
set ::route(memory_output_buffer) sg13g2_buf_4
set ::route(end_iteration) 64
