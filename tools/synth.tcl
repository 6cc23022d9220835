set top $::env(DESIGN_NAME)
set out $::env(SYNTH_OUT_DIR)

# LIBRARIES
# The slow corner comes first because it sets the units, and the SRAM view last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef -library $lef
}
set_thread_count $::env(SYNTH_THREADS)

# Only flops with a scan twin may be used, so that every register can be swapped later.
set_dont_use {
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dl* sky130_fd_sc_hd__sdlclkp*
}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

# REGISTERS
# Keep every register of the RTL under its own name, so that the layout
# and the equivalence check see the same state.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top -parameter TX_WINDOW=$::env(TX_WINDOW) {*}$defines {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SDC_FILE)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT)
report_results
write_netlist $out/1_2_yosys.v
report_cell_usage > $out/synth_stat.txt
report_estimate > $out/synth_estimate.txt

# INSTANCE COUNT
set cell_count 0
set macro_count 0
set cell_area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    incr macro_count
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + [get_property $cell area]}]
  }
}
puts "SYNTH_INSTANCES [expr {$cell_count + $macro_count}] (cells $cell_count, macros $macro_count)"
set channel [open $out/synth_count.txt w]
puts $channel "instances [expr {$cell_count + $macro_count}]"
puts $channel "macros $macro_count"
puts $channel "cell_area_um2 [format %.1f $cell_area]"
close $channel
