# Scratch routing session of a metal-only ECO. The input is the scratch DEF
# of metal_route.py hold, in which only the changed nets are regular nets and
# every other net's wiring is held as special wiring.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# The DEF is read, not the .odb: the router crashes on the ECO from the .odb.
read_def $::env(ECO_INPUT)

set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend nets [$net getName]
  }
}
puts "metal route: [llength $nets] nets to route: [lsort $nets]"

# ROUTING
# The changed nets stay on met1 to met3, so that via3, met4 and up keep the
# released masks. Antennas are cured by metal bridges alone, because a diode
# would change the base layers.
set_routing_layers -signal met1-met3 -clock met1-met3
global_route

detailed_route -bottom_routing_layer met1 -top_routing_layer met3 -bridge_antennas -no_timing \
  -output_drc $::env(ECO_DRC)

# ANTENNAS
# A rerouted long net can break the antenna rules again, so a repair is
# followed by another detailed route and check.
set antenna_nets [check_antennas -report_file $::env(ECO_ANTENNA)]
if {$antenna_nets > 0} {
  puts "metal route: $antenna_nets nets break the antenna rules, repairing with bridges"
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer met1 -top_routing_layer met3 -bridge_antennas -no_timing \
    -output_drc $::env(ECO_DRC)
  set antenna_nets [check_antennas -report_file $::env(ECO_ANTENNA)]
  if {$antenna_nets > 0} {
    error "metal route: $antenna_nets nets still break the antenna rules, see $::env(ECO_ANTENNA)"
  }
}
puts "metal route: antenna check clean"

# CHECKS
if {[llength [$block getInsts]] != $instances} {
  error "metal route: the instance count went from $instances to [llength [$block getInsts]]"
}

set faults [check_wiring]
if {$faults > 0} {
  error "metal route: $faults wiring faults on the routed nets"
}

# The check returns no count, so the violations are counted in its report.
detailed_route -check_only -output_drc $::env(ECO_DRC)
set report [open $::env(ECO_DRC)]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations > 0} {
  error "metal route: $violations routing violations left, see $::env(ECO_DRC)"
}
puts "metal route: $violations routing violations"

write_def $::env(ECO_OUTPUT)
