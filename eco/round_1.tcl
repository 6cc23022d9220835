define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set spef_dir $::env(ECO_SPEF_DIR)
file mkdir $spef_dir

# The functional mode at the new period. Shift runs at 40 ns and is not
# touched by the faster core clock.
set ::env(MRTX_SDC_MODE) func
set ::env(MRTX_CORE_PERIOD) $::env(ECO_PERIOD)

# EXTRACTION AND TIMING
# Each corner gets its own extraction, the slow one with the kit's maximum
# rules and the fast one with its minimum rules, as sign-off extracts them.
# The constraints are read again after each extraction, because the port
# delays count from the clock arrivals of the layout in hand.
proc time_routed {tag} {
  foreach corner {slow fast} rules [list $::env(ECO_RCX_MAX) $::env(ECO_RCX_MIN)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::spef_dir/${tag}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef_dir/${tag}_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(MRTX_SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc worst {delay corner} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  if {![llength $slacks]} { error "eco round 1: no $delay path at $corner" }
  format %.3f [tcl::mathfunc::min {*}$slacks]
}

proc count_below {delay corner margin} {
  llength [find_timing_paths -path_delay $delay -scenes $corner -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]
}

# Slew, load and fanout violators at the slow corner.
proc electrical_violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {\(VIOLATED\)} $line]} { incr count }
  }
  return $count
}

proc summary {tag} {
  set figures [dict create \
    setup_slow [worst max slow] setup_fast [worst max fast] \
    hold_slow [worst min slow] hold_fast [worst min fast] \
    setup_below [count_below max slow $::setup_margin] \
    hold_below [expr {[count_below min slow $::hold_margin] + [count_below min fast $::hold_margin]}] \
    electrical [electrical_violators]]
  puts "eco round 1, $tag: setup [dict get $figures setup_slow] ns (slow) [dict get $figures setup_fast] ns (fast),\
    hold [dict get $figures hold_slow] ns (slow) [dict get $figures hold_fast] ns (fast),\
    [dict get $figures setup_below] setup endpoints under $::setup_margin ns,\
    [dict get $figures hold_below] hold endpoints under $::hold_margin ns,\
    [dict get $figures electrical] slew, load or fanout violators"
  return $figures
}

# Worst setup paths of each group, for the record.
proc report_groups {} {
  report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
    -format end -digits 3
  report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 \
    -format end -digits 3
}

# BEFORE
time_routed before
set before [summary before]
report_groups

# NOTHING CALLED FOR
# The round changes the layout only where a report calls for it: a setup
# endpoint under its margin at the new period, a hold endpoint under its
# margin, or a slew, load or fanout violation.
if {[dict get $before setup_below] == 0 && [dict get $before hold_below] == 0 && [dict get $before electrical] == 0} {
  puts "eco round 1: no endpoint under its margin and no electrical violation, so no cell is changed"
  write_db $::env(ECO_OUTPUT)
  exit
}

# HELD OBJECTS
# Clock tree cells and nets, macros and port nets stay as the base left them.
set_dont_touch [get_nets -of_objects [get_pins -of_objects [all_registers] -filter "is_clock == 1"]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *clkbuf* [$master getName]] || [string match *clkinv* [$master getName]] \
      || [string match *dlclkp* [$master getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach port [all_inputs] { set_dont_touch [get_nets -of_objects $port] }
foreach port [all_outputs] { set_dont_touch [get_nets -of_objects $port] }

# SNAPSHOT
# Masters and places before the change, so that only new and resized
# cells are legalized and only their nets are routed again.
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# FILLERS OUT
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} { dict set filler_masters [$master getName] 1 }
}
remove_fillers

# METAL FILL OUT
# Fill would stand in the way of rerouted nets; it is laid again at the end.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# REPAIR
source $::env(PROJECT_DIR)/flow/routing_layers.tcl
source $::env(PROJECT_DIR)/flow/global_route.tcl
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {[dict get $before setup_below]} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
}
if {[dict get $before hold_below]} {
  repair_timing -hold -hold_margin $hold_margin
}

# LEGALIZE CHANGED CELLS ONLY
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco round 1: [llength $changed] cells added or resized"

# REROUTE TOUCHED NETS
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco round 1: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_DRC) -verbose 1
}
if {[check_antennas]} {
  error "eco round 1: antenna violations remain"
}

# FILLERS AND METAL FILL BACK
filler_placement [dict keys $filler_masters]
global_connect
check_placement -verbose
density_fill -rules $::env(ECO_FILL_CONFIG)
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($::env(NOTCH_CLEARANCE_UM) * $dbu)}]
lassign [lmap value $::env(NOTCH_AREA) {expr {round($value * $dbu)}}] notch_x1 notch_y1 notch_x2 notch_y2
foreach fill [$block getFills] {
  set rect [$fill getRect]
  if {[$rect xMax] > $notch_x1 - $clearance && [$rect yMax] > $notch_y1 - $clearance} {
    odb::dbFill_destroy $fill
  }
}

# AFTER
time_routed after
set after [summary after]
report_groups
# Endpoints left under the margin are for sign-off to judge; a miss here fails.
if {[dict get $after setup_slow] < 0 || [dict get $after hold_fast] < 0 || [dict get $after hold_slow] < 0 \
    || [dict get $after electrical]} {
  error "eco round 1: timing still missed or [dict get $after electrical] electrical violators remain"
}

write_db $::env(ECO_OUTPUT)
