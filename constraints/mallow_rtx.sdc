# MODE AND PERIOD
# The sign-off run names the mode; the layout flow leaves scan_en and scan_mode
# free, so that shift paths are timed at the functional period and get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MRTX_SDC_MODE)]} {
  set sdc_mode $::env(MRTX_SDC_MODE)
} else {
  set sdc_mode flow
}

set core_period 13.16
if {[info exists ::env(MRTX_CORE_PERIOD)]} {
  set core_period $::env(MRTX_CORE_PERIOD)
}
set reg_period 20.0
if {$sdc_mode eq "shift"} {
  set core_period 40.0
  set reg_period 40.0
}

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.4 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]

# CASE ANALYSIS
if {$sdc_mode eq "func"} {
  # Functional mode: scan shift and test mode are off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: SRAM selects and reset synchronizers work normally.
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: SRAMs deselected and resets taken straight from the pins.
  set_case_analysis 1 [get_ports scan_mode]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.015 [all_outputs]
set_load 0.040 [get_ports {tps_rx_data[*] tps_rx_valid tps_rx_sop tps_tx_ready}]
set_load 0.020 [get_ports {reg_ack reg_rdata[*]}]
# The SRAM views' own 0.04 ns limit on address and mask pins is met by no
# cell, so those pins are held to this design-wide limit instead.
set_max_transition 0.75 [current_design]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival clk_core]
set reg_io [at_mean_arrival clk_reg]

# Outside shift, interfaces keep the specification's budgets; in shift they get a quarter of the period.
if {$sdc_mode eq "shift"} {
  set tps_budget 10.0
  set pms_budget 10.0
  set reg_budget 10.0
} else {
  set tps_budget 6.3
  set pms_budget 4.7
  set reg_budget 10.0
}

# TPS-TC TRANSMIT INPUT AND RECEIVE OUTPUT
set tps_inputs [get_ports {tps_tx_data[*] tps_tx_valid tps_tx_sop tps_rx_ready}]
set tps_outputs [get_ports {tps_tx_ready tps_rx_data[*] tps_rx_valid tps_rx_sop}]
set_input_delay {*}$core_io -max $tps_budget $tps_inputs
set_input_delay {*}$core_io -min 0.0 $tps_inputs
set_output_delay {*}$core_io -max $tps_budget $tps_outputs
set_output_delay {*}$core_io -min 0.0 $tps_outputs

# PMS-TC FRAMER AND DEFRAMER
set pms_inputs [get_ports {pms_tx_req pms_tx_sym pms_rx_data[*] pms_rx_valid pms_rx_sod pms_rx_sym}]
set pms_outputs [get_ports {pms_tx_ready pms_tx_data[*] pms_tx_valid pms_tx_sod}]
set_input_delay {*}$core_io -max $pms_budget $pms_inputs
set_input_delay {*}$core_io -min 0.0 $pms_inputs
set_output_delay {*}$core_io -max $pms_budget $pms_outputs
set_output_delay {*}$core_io -min 0.0 $pms_outputs

# RRC
set rrc_inputs [get_ports {rrc_rx_word[*] rrc_rx_valid}]
set rrc_outputs [get_ports {rrc_tx_word[*] rrc_tx_valid}]
set_input_delay {*}$core_io -max $pms_budget $rrc_inputs
set_input_delay {*}$core_io -min 0.0 $rrc_inputs
set_output_delay {*}$core_io -max $pms_budget $rrc_outputs
set_output_delay {*}$core_io -min 0.0 $rrc_outputs

# REGISTER PORT
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_io -max $reg_budget $reg_inputs
set_input_delay {*}$reg_io -min 0.0 $reg_inputs
set_output_delay {*}$reg_io -max $reg_budget $reg_outputs
set_output_delay {*}$reg_io -min 0.0 $reg_outputs

# SCAN
# Chains 0 to 7 shift on clk_core and chain 8 on clk_reg; the tester drives and
# samples them with a quarter of the shift period.
set scan_budget [expr {$sdc_mode eq "shift" ? 10.0 : 2.0}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_io -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_io -min 0.0 $core_scan_inputs
set_output_delay {*}$core_io -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_io -min 0.0 $core_scan_outputs
set_input_delay {*}$reg_io -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$reg_io -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_io -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$reg_io -min 0.0 [get_ports {scan_out[8]}]
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_io -max $scan_budget [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core_io -min 0.0 [get_ports {scan_en scan_mode}]
}

# CLOCK DOMAIN CROSSINGS
# clk_core and clk_reg are asynchronous. Every path between them goes through a
# two-flop synchronizer or a held register qualified by one, so it is bounded by
# one core period for latency and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $core_period
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# ASYNCHRONOUS RESETS
# Both resets are asserted asynchronously and released through a synchronizer in
# their own domain, so the pin needs only a bounded delay to the synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}] $core_period
# An asynchronous reset pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
