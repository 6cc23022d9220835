define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HOLD_ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)

set margin $::env(HOLD_ECO_MARGIN)
set corner $::env(HOLD_ECO_CORNER)
set block [ord::get_db_block]

# Extraction and timing set-up, run before and after the change. The
# constraints are read again with each extraction, because the port delays
# count from the clock arrivals of the layout in hand.
proc time_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(MRTX_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Register data pins reached from an input port with less hold slack than
# the margin at the given corner, with their slack.
proc port_hold_misses {corner margin} {
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  set misses {}
  set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -scenes $corner \
    -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {![dict exists $data_pins $name]} continue
    set slack [get_property $end slack]
    if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
      dict set misses $name $slack
    }
  }
  return $misses
}

# BEFORE
time_routed $::env(HOLD_ECO_SPEF)
set misses [port_hold_misses $corner $margin]
puts "hold eco: [dict size $misses] port register pin(s) under $margin ns of hold slack at $corner"
dict for {name slack} $misses {
  puts [format "  before  %8.4f ns  %s" $slack $name]
}

# LATE PORT REGISTERS
# Where the settings ask for it, a port register that the routed tree clocks
# more than PORT_REGISTER_LATE_NS after the registers' mean arrival at the
# slow corner loses the first single-load buffer above its leaf, whose input
# net then drives the leaf directly. Repair and routing after the tree can
# leave a far branch late, and the port budgets count from the mean.
proc slow_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {![regexp {\(clk_[a-z]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    error "hold eco: no arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set bypasses {}
if {[info exists ::env(PORT_REGISTER_LATE_NS)]} {
  source $::env(PROJECT_DIR)/flow/port_registers.tcl
  foreach clock [all_clocks] {
    set times [lmap pin [all_registers -clock_pins -clock $clock -edge_triggered] { slow_arrival $pin }]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    foreach pin [port_registers $clock] {
      set arrival [slow_arrival $pin]
      if {$arrival <= $mean + $::env(PORT_REGISTER_LATE_NS)} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      set found ""
      for {set level 0} {$level < 4 && $found eq ""} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input ""
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq ""} break
        set above [$input getNet]
        if {$level > 0 && [llength [$net getITerms]] == 2 && [regexp {__(clkbuf|buf)_} [[$cell getMaster] getName]]} {
          set found [list $cell $above $net [expr {[slow_arrival [pin_of $driver]] - [slow_arrival [pin_of $input]]}]]
        }
        set net $above
      }
      if {$found eq ""} {
        error [format "hold eco: port register %s is %.3f ns after the mean, with no single-load buffer above its leaf" [get_full_name $pin] [expr {$arrival - $mean}]]
      }
      if {[lsearch -exact -index 0 $bypasses [lindex $found 0]] >= 0} continue
      lappend bypasses [list {*}$found [get_full_name $pin] $mean]
      puts [format "hold eco: port register %s %.3f ns after the mean at slow, bypassing %s (%s, %.3f ns)" \
        [get_full_name $pin] [expr {$arrival - $mean}] [[lindex $found 0] getName] [[[lindex $found 0] getMaster] getName] [lindex $found 3]]
    }
  }
}

# READ CLOCK LEADS
# Where the settings ask for it, a read SRAM clock pin that leads its latest
# capture flop by more than SRAM_READ_LEAD_MAX_SLOW_NS at ss or
# SRAM_READ_LEAD_MAX_FAST_NS at ff on this extraction gets a delay cell in
# front of its own clock gate: the first of SRAM_READ_TRIM_CELLS that brings
# it under both and keeps its lead over the earliest flop at
# SRAM_CLOCK_LEAD_NS or more at ss.
proc read_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    error "hold eco: no arrival of clk_core at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Leads over the earliest and the latest capture flop, at ss then at ff
proc read_leads {name} {
  set leads {}
  foreach scene {slow fast} {
    set pin_arrival [read_arrival [get_pins $name] $scene]
    set flop_arrivals [lmap pin [dict get $::read_flops $name] { read_arrival $pin $scene }]
    lappend leads [expr {[tcl::mathfunc::min {*}$flop_arrivals] - $pin_arrival}] \
      [expr {[tcl::mathfunc::max {*}$flop_arrivals] - $pin_arrival}]
  }
  return $leads
}

# The cell takes the gate's place and the legalizer moves it beside the
# gate. Its output net takes no brackets, which the parasitics writer mangles.
proc insert_read_trim {name cell} {
  lassign [split $name /] macro_name pin_name
  set macro [$::block findInst $macro_name]
  set gate [[[[$macro findITerm $pin_name] getNet] getFirstOutput] getInst]
  if {![string match $::env(CLOCK_GATE_CELLS) [[$gate getMaster] getName]]} {
    error "hold eco: $name is driven by [$gate getName], not by a clock gate"
  }
  set input [$gate findITerm CLK]
  set trim_name "[string map {\\ {} [ _ ] _} [$gate getName]]_read_trim"
  set net [odb::dbNet_create $::block "${trim_name}_clock"]
  $net setSigType CLOCK
  set trim [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $trim_name]
  lassign [$gate getLocation] x y
  $trim setLocation $x $y
  $trim setPlacementStatus PLACED
  foreach iterm [$trim getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect [$input getNet] }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $input disconnect
  $input connect $net
  return $trim
}

proc remove_read_trim {trim} {
  foreach iterm [$trim getITerms] {
    if {[$iterm isInputSignal]} { set branch [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $trim} continue
    $iterm disconnect
    $iterm connect $branch
  }
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $net
}

proc leads_fit {leads} {
  lassign $leads - slow_latest - fast_latest
  if {![info exists ::env(SRAM_READ_LEAD_MAX_SLOW_NS)] || $::env(SRAM_READ_LEAD_MAX_SLOW_NS) eq ""} { return 1 }
  expr {$slow_latest <= $::env(SRAM_READ_LEAD_MAX_SLOW_NS) && $fast_latest <= $::env(SRAM_READ_LEAD_MAX_FAST_NS)}
}

# LATE READ CLOCK PINS
# Where the settings ask for it, a read SRAM clock pin that leads its
# earliest capture flop by less than SRAM_READ_LEAD_MIN_SLOW_NS at ss on
# this extraction has the clock buffers of its own line, from the driver at
# its branch to its gate, swapped for SRAM_READ_FAST_REPEATER. The line's
# wire delay is what the placement estimates foretell worst.
proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc fast_line {name} {
  lassign [split $name /] macro_name pin_name
  set macro [$::block findInst $macro_name]
  set gate [[[[$macro findITerm $pin_name] getNet] getFirstOutput] getInst]
  set input [$gate findITerm CLK]
  if {$input eq "NULL"} { set input [first_input $gate] }
  set prefix "[$gate getName]_"
  set line {}
  set net [$input getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inst_name [$inst getName]
    if {[string first $prefix $inst_name] != 0 || \
        ![regexp {^(driver|repeater[0-9]+)$} [string range $inst_name [string length $prefix] end]]} break
    if {[[$inst getMaster] getName] in [list $::env(SRAM_CLOCK_DRIVER) $::env(SRAM_CLOCK_REPEATER)]} { lappend line $inst }
    set net [[first_input $inst] getNet]
  }
  return $line
}

set trims {}
set fast {}
set read_before {}
set read_limits [expr {[info exists ::env(SRAM_READ_LEAD_MAX_SLOW_NS)] && $::env(SRAM_READ_LEAD_MAX_SLOW_NS) ne ""}]
set read_floor [expr {[info exists ::env(SRAM_READ_LEAD_MIN_SLOW_NS)] && $::env(SRAM_READ_LEAD_MIN_SLOW_NS) ne ""}]
if {$read_limits || $read_floor} {
  set dbu [$block getDbUnitsPerMicron]
  source $::env(PROJECT_DIR)/flow/read_captures.tcl
  set read_flops {}
  dict for {key capture} $captures {
    set port [expr {[string match dout0* [dict get $capture pin]] ? 0 : 1}]
    dict lappend read_flops "[[dict get $capture macro] getName]/clk$port" [get_pins "[[dict get $capture flop] getName]/CLK"]
  }

  foreach name [dict keys $read_flops] {
    set leads [read_leads $name]
    dict set read_before $name $leads
    puts [format "hold eco: %s leads %.3f to %.3f ns at ss, %.3f to %.3f ns at ff" $name {*}$leads]
    if {$read_floor && [lindex $leads 0] < $::env(SRAM_READ_LEAD_MIN_SLOW_NS)} {
      set line [fast_line $name]
      if {![llength $line]} { error "hold eco: $name leads its earliest capture flop by [lindex $leads 0] ns, with no clock buffer on its line" }
      lappend fast [list $name $line]
    } elseif {$read_limits && ![leads_fit $leads]} {
      lappend trims [list $name 0]
    }
  }
}

# NOTHING TO MEND
if {![dict size $misses] && ![llength $bypasses] && ![llength $trims] && ![llength $fast]} {
  file copy -force $::env(HOLD_ECO_INPUT) $::env(HOLD_ECO_OUTPUT)
  exit
}

# FILLERS OUT
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} { dict set filler_masters [$master getName] 1 }
}
remove_fillers

# DELAY CELLS
source $::env(PROJECT_DIR)/flow/routing_layers.tcl
source $::env(PROJECT_DIR)/flow/global_route.tcl
global_route -start_incremental

set touched {}
foreach bypass $bypasses {
  lassign $bypass cell above below
  foreach iterm [$below getITerms] {
    if {[$iterm getInst] eq $cell} continue
    $iterm disconnect
    $iterm connect $above
  }
  dict set touched [$above getName] $above
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $below
}

set added {}
dict for {name slack} $misses {
  set inst [insert_buffer -buffer_cell $::env(HOLD_ECO_CELL) -load_pins [get_pins $name] \
    -buffer_name hold_eco -net_name hold_eco]
  lappend added [$block findInst [get_full_name $inst]]
}

set placed {}
foreach trim $trims {
  lassign $trim name index
  set cell [lindex $::env(SRAM_READ_TRIM_CELLS) $index]
  set inst [insert_read_trim $name $cell]
  lappend added $inst
  lappend placed [list $name $index $inst]
  puts "hold eco: $cell in front of the clock gate of $name"
}
set trims $placed

foreach entry $fast {
  lassign $entry name line
  foreach inst $line {
    $inst swapMaster [[ord::get_db] findMaster $::env(SRAM_READ_FAST_REPEATER)]
    lappend added $inst
  }
  puts "hold eco: [llength $line] clock buffers of the line of $name now $::env(SRAM_READ_FAST_REPEATER)"
}

# LEGALIZE NEW CELLS ONLY
# Every other placed cell is locked, so that detailed placement moves only
# the new delay cells and no routed neighbour loses its wires.
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE TOUCHED NETS
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "hold eco: rerouting $name"
}
global_route -end_incremental
detailed_route -output_drc $::env(HOLD_ECO_DRC) -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(HOLD_ECO_DRC) -verbose 1
}
check_antennas

# READ TRIMS ON THE ROUTED EXTRACTION
# A trimmed pin still over its limits on the routed extraction takes the
# next cell of the list in place of its own. Each cell is judged routed,
# because clkdlybuf4s15_1 timed beside the unrouted gate came out 0.08 ns
# short of its routed delay at ss (run R54).
while {[llength $trims]} {
  time_routed $::env(HOLD_ECO_SPEF)
  set swaps {}
  foreach trim $trims {
    lassign $trim name index
    set leads [read_leads $name]
    puts [format "hold eco: %s behind %s leads %.3f to %.3f ns at ss, %.3f to %.3f ns at ff" \
      $name [lindex $::env(SRAM_READ_TRIM_CELLS) $index] {*}$leads]
    if {[lindex $leads 0] < $::env(SRAM_CLOCK_LEAD_NS)} {
      error [format "hold eco: %s leads its earliest capture flop by %.3f ns, under %.3f ns" $name [lindex $leads 0] $::env(SRAM_CLOCK_LEAD_NS)]
    }
    if {[leads_fit $leads]} continue
    if {$index + 1 >= [llength $::env(SRAM_READ_TRIM_CELLS)]} {
      error "hold eco: no delay cell brings $name within its read lead limits"
    }
    lappend swaps $name
  }
  if {![llength $swaps]} break

  global_route -start_incremental
  set placed {}
  set swapped {}
  foreach trim $trims {
    lassign $trim name index inst
    if {$name in $swaps} {
      remove_read_trim $inst
      incr index
      set inst [insert_read_trim $name [lindex $::env(SRAM_READ_TRIM_CELLS) $index]]
      lappend swapped $inst
    }
    lappend placed [list $name $index $inst]
  }
  set trims $placed

  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $swapped} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $swapped {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "hold eco: rerouting [$net getName]"
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(HOLD_ECO_DRC) -verbose 1
  check_antennas
}

# FILLERS BACK
filler_placement [dict keys $filler_masters]
global_connect
check_placement -verbose

# AFTER
time_routed $::env(HOLD_ECO_SPEF)
dict for {name slack} $misses {
  set end [find_timing_paths -to [get_pins $name] -path_delay min -scenes $corner]
  puts [format "  after   %8.4f ns  %s" [get_property $end slack] $name]
}
foreach bypass $bypasses {
  lassign $bypass - - - - name mean
  puts [format "  after   %8.4f ns after the mean  %s" [expr {[slow_arrival [get_pins $name]] - $mean}] $name]
}
dict for {name before} $read_before {
  set after [read_leads $name]
  puts [format "  before  %.3f to %.3f ns at ss, %.3f to %.3f ns at ff  %s" {*}$before $name]
  puts [format "  after   %.3f to %.3f ns at ss, %.3f to %.3f ns at ff  %s" {*}$after $name]
  set trimmed [expr {[lsearch -exact -index 0 $trims $name] >= 0}]
  if {![leads_fit $after] || ($trimmed && [lindex $after 0] < $::env(SRAM_CLOCK_LEAD_NS))} {
    error "hold eco: $name is outside its read lead limits after the change"
  }
  if {$read_floor && [lindex $after 0] < $::env(SRAM_READ_LEAD_MIN_SLOW_NS)} {
    error [format "hold eco: %s leads its earliest capture flop by %.3f ns at ss after the change, under %.3f ns" \
      $name [lindex $after 0] $::env(SRAM_READ_LEAD_MIN_SLOW_NS)]
  }
}
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
set left [port_hold_misses $corner $margin]
if {[dict size $left]} {
  error "hold eco: [dict size $left] port register pin(s) still under $margin ns of hold slack"
}

write_db $::env(HOLD_ECO_OUTPUT)
