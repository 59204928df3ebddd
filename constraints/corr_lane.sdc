# Lane constraints shared by the modes

if {![info exists sdc_mode] || $sdc_mode ni {func shift bist}} {
    error "corr_lane.sdc: set sdc_mode to func, shift or bist first"
}
set shift_mode [expr {$sdc_mode eq "shift"}]
if {$shift_mode} {
    set core_period 40.0
} else {
    set core_period 7.518
}

# Clock
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
if {$shift_mode} {
    # Hold test_mode at 1 in scan shift: the lane's reset synchronizer is then bypassed to rst_n.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Hold test_mode at 0 outside scan: the lane's reset synchronizer drives the lane.
    set_case_analysis 0 [get_ports test_mode]
    # Hold scan_en at 0 outside scan: the scan muxes take functional data and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "bist"} {
    # Hold the lane's BIST enable register at 1, as during a run: the wrappers then block the functional SRAM controls.
    set_case_analysis 1 [get_pins {u_bist_collar.enable_q$_DFF_*/Q}]
}

# Drive and load at the lane edge
# A top register or repeater drives each input, and each output goes into
# the west channel with about 20 fF of wire and repeater input.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets
# Every lane port is registered on both sides, so a top path is register
# to register. The top gets 40% of the period for its flop, the west
# channel wire and repeaters; the lane keeps 60% for its pin wire and its
# edge register. Budgets count from the mean clock arrival at the lane's
# registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.4 * $core_period}]

set data_inputs [get_ports {lane_id[*] smp_* rate_* cfg_enable[*] bist_en bist_addr[*] bist_we bist_re bist_data bist_expect bist_clear scan_in}]
set data_outputs [get_ports {dump_* bist_fail[*] stat_* scan_out}]
if {$shift_mode} {
    lappend data_inputs [get_ports scan_en]
}
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Lane reset
# rst_n is asynchronous here: it comes from the top's reset synchronizer on another tree, and its assertion must reach the lane's synchronizer (every register in scan) within one period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n release is synchronized again inside the lane, so its paths have no hold check.
set_false_path -hold -from [get_ports rst_n]
# In scan shift the lane's reset bypass passes rst_n to every register, and
# this path also carries TEST_MODE's release of the tracking reset, which
# every lane register must take on the rising edge after TEST_MODE changes
# (doc/specification.rst, Test, "TEST_MODE and the resets"). The chip's
# reset feeds take the rest of that half period and leave the lane 2.80 ns
# from rst_n to its latest register's reset pin, recovery time included
# (::reset_feed(lane_release_path) in flow/osoyoos_corr/setup.tcl).
if {$shift_mode} {
    set_max_delay 2.80 -ignore_clock_latency -from [get_ports rst_n] -through [get_pins u_reset_sync.u_bypass/X]
}
