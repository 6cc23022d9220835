# The clock leaf of a metal revision's spare flop in a sign-off run's own
# session: the driver's load and transition, each sink's arrival and
# transition, and the worst slack at the listed endpoints.
set signoff_dir $::env(LEAF_SIGNOFF)
set corner $::env(LEAF_CORNER)
set leaf $::env(LEAF_NET)
set endpoints $::env(LEAF_ENDPOINTS)

# SESSION INPUTS
set session_file $signoff_dir/timing/func/$corner/sta.tcl
set reader [interp create -safe]
$reader eval { namespace eval ::so {} }
set source [open $session_file]
foreach line [split [read $source] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root) } $line]} { $reader eval $line }
}
close $source
foreach name {libs odb spef sdc vars root} {
  if {![$reader eval [list info exists ::so::$name]]} { error "leaf report: no ::so::$name in $session_file" }
  set session($name) [$reader eval [list set ::so::$name]]
}
interp delete $reader
if {$session(spef) eq ""} { error "leaf report: $session_file names no parasitics" }

# DESIGN AND CONSTRAINTS
suppress_message STA 1010
foreach lib $session(libs) { read_liberty $lib }
read_db $session(odb)
read_spef $session(spef)
set ::clock_tree_built 1
foreach {name value} $session(vars) {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $session(root)
foreach sdc $session(sdc) { source $sdc }
cd $here
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
read_spef $session(spef)
set_cmd_units -time ns -capacitance fF

# LEAF
set net [get_nets $leaf]
if {[llength $net] != 1} { error "leaf report: no net $leaf" }
set driver [get_pins -of_objects $net -filter "direction == output"]
puts "leaf $leaf at $corner, driver [get_full_name $driver]"
report_net $leaf
puts [format "driver transition %.4f ns" [get_property $driver slew_max_rise]]
foreach pin [get_pins -of_objects $net -filter "direction == input"] {
  puts [format "sink %-48s arrival %.4f ns transition %.4f ns" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# ENDPOINTS
# The D pins of the leaf's sinks and the listed pins, setup and hold.
set pins {}
foreach pin [get_pins -of_objects $net -filter "direction == input"] {
  set data [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/D]
  if {[llength $data]} { lappend pins $data }
}
foreach name $endpoints { lappend pins [get_pins $name] }
foreach pin $pins {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "endpoint %-48s setup slack %s hold slack %s" [get_full_name $pin] $setup $hold]
}
