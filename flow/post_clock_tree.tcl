source $::env(PROJECT_DIR)/flow/cell_padding.tcl

# CLOCKS WITHOUT A TREE
# The tree builder can leave a clock with few registers on the bare port net.
# Such a clock gets one clock buffer after its port, so that every clock has
# a built tree.
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set net [get_nets -of_objects $port]
  set direct 0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input" && [get_property [get_cells -of_objects $pin] is_sequential]} {
      incr direct
    }
  }
  if {$direct} {
    set name [get_name $clock]
    insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net $net -buffer_name ${name}_root -net_name ${name}_root
    utl::info FLW 950 "clock tree: $name drove $direct registers from its port and got a root buffer"
  }
}

# PORT DELAYS FROM THE TREE
# The constraints are read again with the tree built, so that port delays
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(MRTX_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/slew_limit.tcl

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
