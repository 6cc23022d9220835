define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_ODB)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# WORST ENDPOINT BY UNIT
# A unit is the first level of the register's name, as in u_tx_window.
set worst {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack > 1e20} continue
  set name [get_full_name $pin]
  set owner [expr {[get_property $pin is_port] ? "" : [get_full_name [get_cells -of_objects $pin]]}]
  if {![regexp {^([^.]+)\.} $owner - unit]} { set unit top }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name $pin]
  }
}
puts "\nworst setup slack by unit (slow corner)"
foreach entry [lsort -real -index 1 [lmap {unit value} $worst { list $unit [lindex $value 0] [lindex $value 1] }]] {
  lassign $entry unit slack endpoint
  puts [format "  %-24s %8.3f ns  %s" $unit $slack $endpoint]
}

# WORST PATHS
foreach entry [lrange [lsort -real -index 1 [lmap {unit value} $worst { list $unit {*}$value }]] 0 9] {
  lassign $entry unit slack name endpoint
  puts "\n$unit"
  report_checks -path_delay max -corner slow -to $endpoint -format full -digits 3 -fields {fanout cap slew}
}
