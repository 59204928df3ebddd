# Chip constraints shared by the modes

if {![info exists sdc_mode] || $sdc_mode ni {func shift bist}} {
    error "osoyoos_corr.sdc: set sdc_mode to func, shift or bist first"
}
set shift_mode [expr {$sdc_mode eq "shift"}]
if {$shift_mode} {
    set core_period 40.0
} else {
    set core_period 7.518
}
set sample_period 61.095
set spi_period 40.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports CORE_CLK]
if {!$shift_mode} {
    create_clock -name sample_clk -period $sample_period [get_ports SAMPLE_CLK]
    create_clock -name spi_clk -period $spi_period [get_ports SCLK]
}
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
if {$shift_mode} {
    # Hold TEST_MODE at 1 in scan shift: the clock muxes then feed CORE_CLK to the sample and SPI domains, and every reset synchronizer is bypassed.
    set_case_analysis 1 [get_ports TEST_MODE]
} else {
    # Hold TEST_MODE at 0 outside scan: the clock muxes pass SAMPLE_CLK and SCLK, and the reset synchronizers drive their domains.
    set_case_analysis 0 [get_ports TEST_MODE]
    # Hold SCAN_EN at 0 outside scan: the scan muxes take functional data and the clock gates follow their enables.
    set_case_analysis 0 [get_ports SCAN_EN]
}
if {$sdc_mode eq "bist"} {
    # Hold the BIST enable register at 1, as during a run: the wrappers then block the functional SRAM controls.
    set_case_analysis 1 [get_pins {u_core.u_mbist_ctrl.bist_en_q$_DFF_*/Q}]
}

# Board drive and load
# Every port has a pad, so the budgets below count from the clock at its
# pad (pin timing) and take no reference pin.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Sample interface, source-synchronous to SAMPLE_CLK
set sample_inputs [get_ports {I[*] Q[*]}]
if {!$shift_mode} {
    set_input_delay -clock sample_clk -max 27.0 $sample_inputs
    set_input_delay -clock sample_clk -min 3.0 $sample_inputs
}

# SPI, mode 0 on SCLK
set spi_inputs [get_ports {MOSI CS_N}]
if {!$shift_mode} {
    set_input_delay -clock spi_clk -max 20.0 $spi_inputs
    set_input_delay -clock spi_clk -min 0.0 $spi_inputs
    # MISO leaves on the falling edge and the host takes it on the next rising edge.
    set_output_delay -clock spi_clk -max 8.0 [get_ports MISO]
    set_output_delay -clock spi_clk -min 0.0 [get_ports MISO]
}

# Host outputs on the core clock, at most 12 ns from the CORE_CLK pad
set host_outputs [get_ports {EPOCH IRQ}]
if {!$shift_mode} {
    set_output_delay -clock core_clk -max [expr {$core_period - 12.0}] $host_outputs
    set_output_delay -clock core_clk -min 0.0 $host_outputs
}

# Status and scan outputs outside scan shift
if {!$shift_mode} {
    # BIST_DONE is a level that the host polls, and SCAN_OUT carries chain data that only scan shift reads: bound both to 12 ns from the CORE_CLK pad (clock latency counts), as EPOCH and IRQ.
    set_max_delay 12.0 -to [get_ports {BIST_DONE SCAN_OUT[*]}]
}

# Tester budgets
# The tester drives inputs from a quarter to a half period after CORE_CLK
# rises, and takes outputs a quarter period before the next rising edge.
# Outside scan shift only SCAN_IN keeps a tester budget, and its scan muxes
# are then held on functional data. In scan shift every pin keeps these
# budgets, also in capture, where all domains run on CORE_CLK.
if {$shift_mode} {
    set tester_inputs [get_ports {SCAN_EN SCAN_IN[*] SAMPLE_CLK I[*] Q[*] SCLK MOSI CS_N}]
    set tester_outputs [get_ports {SCAN_OUT[*] MISO EPOCH IRQ BIST_DONE}]
    set_output_delay -clock core_clk -max [expr {0.25 * $core_period}] $tester_outputs
    set_output_delay -clock core_clk -min 0.0 $tester_outputs
} else {
    set tester_inputs [get_ports {SCAN_IN[*]}]
}
set_input_delay -clock core_clk -max [expr {0.5 * $core_period}] $tester_inputs
set_input_delay -clock core_clk -min [expr {0.25 * $core_period}] $tester_inputs

# Chip reset
# RST_N is asynchronous: its assertion must reach every reset synchronizer (every register in scan) within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports RST_N]
# RST_N has no clock, so its paths have no hold check; release is synchronized in each domain.
set_false_path -hold -from [get_ports RST_N]

# Clock-domain crossings
# Each crossing is a word held behind a toggle that sync_2ff brings over,
# or a quasi-static control behind sync_2ff. One core period bounds every
# path between domains, far inside the time for which the word is held.
if {!$shift_mode} {
    # Sample blocks: the word is held for 16 sample cycles while its toggle is synchronized.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
    # Sample blocks: no hold check between asynchronous clocks.
    set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
    # Capture enable and capture reset: a quasi-static control behind sync_2ff, and a soft reset behind reset_sync.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
    # Capture enable: no hold check between asynchronous clocks.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]
    # SPI requests: command, address and data are held while the request toggle is synchronized.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
    # SPI requests: no hold check between asynchronous clocks.
    set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
    # SPI responses: read data are held while the response toggle is synchronized.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
    # SPI responses: no hold check between asynchronous clocks.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
}
