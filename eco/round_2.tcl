set corners {slow fast typical}
define_corners {*}$corners
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# TYPICAL CORNER
# The clock pin slew limit is stated at the typical corner. The SRAM has
# only a typical view, and the timer drops a second library of the same
# name, so this corner reads a renamed copy.
read_liberty -corner typical $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set source [open $::env(SRAM_LIB)]
set text [read $source]
close $source
if {![regsub {^library *\(([^)]*)\)} $text {library (\1_typical)} text]} {
  error "eco round 2: no library name in $::env(SRAM_LIB)"
}
set copy [file tempfile sram_typical .lib]
puts -nonewline $copy $text
close $copy
read_liberty -corner typical $sram_typical
file delete $sram_typical

read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef_dir $::env(ECO_SPEF_DIR)
file mkdir $spef_dir
set report [open $::env(ECO_READ_REPORT) w]

set reach_limit $::env(ECO_CAPTURE_REACH_UM)
set read_budget $::env(ECO_READ_BUDGET_NS)
set read_target $::env(ECO_READ_TARGET_NS)
set slew_limit $::env(ECO_CLOCK_SLEW_LIMIT)
set latency_limit $::env(ECO_CLOCK_LATENCY_LIMIT)
set offset_limit $::env(ECO_CLOCK_OFFSET_LIMIT)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

set ::env(MRTX_SDC_MODE) func
set ::env(MRTX_CORE_PERIOD) $::env(ECO_PERIOD)

proc note {text} {
  puts "eco round 2: $text"
  puts $::report $text
}

# EXTRACTION AND TIMING
# The slow corner takes the kit's maximum rules and the fast one its
# minimum rules. The typical corner, which only the clock slew limit reads,
# takes the slow extraction, as the clock report does.
proc time_routed {tag} {
  foreach corner {slow fast} rules [list $::env(ECO_RCX_MAX) $::env(ECO_RCX_MIN)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::spef_dir/${tag}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef_dir/${tag}_$corner.spef
  }
  read_spef -corner typical $::spef_dir/${tag}_slow.spef
  read_constraints
}

# The port delays count from the clock arrivals of the layout in hand, so
# the constraints are read again whenever the parasitics change.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(MRTX_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Placement estimates, used only to compare a trial placement with the
# present one.
proc time_estimated {} {
  estimate_parasitics -placement
  read_constraints
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst point} {
  lassign [center [$inst getBBox]] x y
  um [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# SRAM READ CAPTURE
# Each used dout pin of a macro is followed, through buffers and inverters,
# to the enable mux of its capture flop. The mux's other data input is the
# flop's own output.
# Repair also uses the clock inverters and the delay cells of the kit as
# repeaters on data nets.
proc is_inverter {inst} {
  regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} { return 0 }
  expr {[is_inverter $inst]
    || [regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [$master getName]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc is_diode {inst} {
  regexp {__diode_[0-9]+$} [[$inst getMaster] getName]
}

# Logic loads of a net, antenna diodes aside.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { lappend found $iterm }
  }
  return $found
}

# A net and the nets that buffers and inverter pairs copy it to.
proc repeated {net {inverted 0}} {
  set nets [expr {$inverted ? {} : [list $net]}]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
      lappend nets {*}[repeated [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}]]
    }
  }
  return $nets
}

proc capture_of {pin_iterm} {
  set chain {}
  set net [$pin_iterm getNet]
  while 1 {
    set sinks [loads $net]
    if {[llength $sinks] != 1} { return {} }
    set inst [[lindex $sinks 0] getInst]
    if {![is_repeater $inst]} break
    lappend chain $inst
    set net [output_net $inst]
    if {$net eq "NULL"} { return {} }
  }
  set mux $inst
  set mux_net [output_net $mux]
  if {$mux_net eq "NULL"} { return {} }
  set flops {}
  foreach iterm [loads $mux_net] {
    if {[[[$iterm getInst] getMaster] isSequential]} { lappend flops [$iterm getInst] }
  }
  if {[llength $flops] != 1} { return {} }
  set flop [lindex $flops 0]
  set feedback 0
  set held [repeated [output_net $flop]]
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] in $held} { set feedback 1 }
  }
  if {!$feedback} { return {} }
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] eq $mux_net} { set data [[$iterm getMTerm] getName] }
  }
  set inverters [llength [lmap inst $chain { if {[is_inverter $inst]} { set inst } else continue }]]
  dict create mux $mux flop $flop data $data chain $chain inverters $inverters
}

set captures {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match dout* $pin] || [$iterm getNet] eq "NULL" || ![llength [loads [$iterm getNet]]]} continue
    set capture [capture_of $iterm]
    if {![dict size $capture]} {
      error "eco round 2: no capture flop behind [$macro getName]/$pin"
    }
    dict set capture macro $macro
    dict set capture pin $pin
    dict set capture iterm $iterm
    dict set capture point [center [$iterm getBBox]]
    dict set capture port "[$macro getName] [regsub {\[.*} $pin {}]"
    dict set capture group "[dict get $capture port] [[[[dict get $capture flop] findITerm CLK] getNet] getName]"
    dict set captures "[$macro getName]/$pin" $capture
  }
}
note "[dict size $captures] SRAM read capture flops found"

# Late arrival of the falling edge at the macro clock pin of a read port,
# from which the macro launches its read data.
proc read_clock_pin {capture} {
  set port [expr {[string match dout0* [dict get $capture pin]] ? "clk0" : "clk1"}]
  get_pins "[[dict get $capture macro] getName]/$port"
}

proc read_clock_arrival {capture} {
  set pin [read_clock_pin $capture]
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {![regexp {\(clk_core v\) r [-0-9.:]+ f [-0-9.]+:([-0-9.]+)} $text - late]} {
    error "eco round 2: no falling edge of clk_core at [get_full_name $pin]"
  }
  return $late
}

# The read path of a capture: setup slack at the slow corner, the macro's
# derated read arc within it, and the slack with the specification's
# derated read budget in place of that arc.
proc read_figures {capture} {
  set flop [dict get $capture flop]
  set data_pin "[$flop getName]/[dict get $capture data]"
  set macro_pin [get_pins "[[dict get $capture macro] getName]/[dict get $capture pin]"]
  set path [find_timing_paths -through $macro_pin -to [get_pins $data_pin] -path_delay max -scenes slow]
  if {![llength $path]} { error "eco round 2: no read path from [get_full_name $macro_pin]" }
  set arc ""
  foreach point [get_property $path points] {
    if {[get_property $point pin] eq $macro_pin} {
      set arc [expr {[get_property $point arrival] - [read_clock_arrival $capture]}]
    }
  }
  if {$arc eq ""} { error "eco round 2: the read path does not start at [get_full_name $macro_pin]" }
  set slack [get_property $path slack]
  list $slack $arc [expr {$slack + $arc - $::read_budget}]
}

# Cells on the read path between the macro pin and the flop.
proc read_path_cells {capture} {
  set flop [dict get $capture flop]
  set macro_pin [get_pins "[[dict get $capture macro] getName]/[dict get $capture pin]"]
  set data_pin [get_pins "[$flop getName]/[dict get $capture data]"]
  set path [find_timing_paths -through $macro_pin -to $data_pin -path_delay max -scenes slow]
  set cells {}
  foreach point [get_property $path points] {
    set inst [$::block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
    if {$inst eq "NULL" || $inst eq $flop || [[$inst getMaster] isBlock]} continue
    dict set cells $inst 1
  }
  dict keys $cells
}

proc report_reads {tag} {
  puts $::report "\nSRAM reads $tag, func at [set ::env(ECO_PERIOD)] ns, slow corner"
  puts $::report [format "%-44s %-10s %8s %8s %8s %9s" macro pin distance slack arc budgeted]
  set worst {}
  dict for {key capture} $::captures {
    lassign [read_figures $capture] slack arc budgeted
    set reach [distance [dict get $capture flop] [dict get $capture point]]
    dict set ::captures $key ${tag}_figures [list $reach $slack $budgeted]
    puts $::report [format "%-44s %-10s %6.1f um %8.3f %8.3f %9.3f" \
      [[dict get $capture macro] getName] [dict get $capture pin] $reach $slack $arc $budgeted]
    set group [dict get $capture port]
    if {![dict exists $worst $group]} { dict set worst $group [list 0 0.0 1e9 1e9] }
    lassign [dict get $worst $group] far farthest least least_budgeted
    if {$reach > $::reach_limit} { incr far }
    dict set worst $group [list $far [expr {max($farthest, $reach)}] \
      [expr {min($least, $slack)}] [expr {min($least_budgeted, $budgeted)}]]
  }
  dict for {group figures} $worst {
    lassign $figures far farthest least least_budgeted
    note [format "%s %s: %2d flops beyond %s um (farthest %.0f um), read slack %.3f ns, budgeted %.3f ns" \
      $tag $group $far $::reach_limit $farthest $least $least_budgeted]
  }
  return $worst
}

# CLOCK FIGURES
# Latency of the rising edge, midway between early and late, and the
# greater of rise and fall slew at a clock pin, as the clock report takes them.
proc latency {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    error "eco round 2: no arrival of clk_core at [get_full_name $pin] ($corner)"
  }
  expr {($early + $late) / 2.0}
}

proc slew {pin corner} {
  with_output_to_variable text { report_slews -scenes $corner -digits 4 $pin }
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text - rise fall]} {
    error "eco round 2: no slew at [get_full_name $pin] ($corner)"
  }
  expr {max($rise, $fall)}
}

# Latency of every flop at each corner, and slew at typical of the given pins.
proc clock_state {slew_pins} {
  set state {}
  foreach corner {slow fast typical} {
    foreach pin $::clock_pins {
      dict set state latency $corner $pin [latency $pin $corner]
    }
  }
  foreach pin $slew_pins {
    dict set state slew $pin [slew $pin typical]
  }
  return $state
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean latency at the slow corner, the farthest port register from the mean
# at each corner, and the greatest slew among the pins.
proc clock_limits {state slew_pins} {
  set figures {}
  foreach corner {slow fast typical} {
    set values [dict values [dict get $state latency $corner]]
    set average [mean $values]
    set offset 0.0
    foreach pin $::port_clock_pins {
      set offset [expr {max($offset, abs([dict get $state latency $corner $pin] - $average))}]
    }
    dict set figures mean_$corner $average
    dict set figures offset_$corner $offset
  }
  set worst 0.0
  set worst_pin ""
  foreach pin $slew_pins {
    if {[dict get $state slew $pin] > $worst} {
      set worst [dict get $state slew $pin]
      set worst_pin [get_full_name $pin]
    }
  }
  dict set figures slew $worst
  dict set figures slew_pin $worst_pin
  return $figures
}

# Worst hold slack at the slow and fast corners over the given endpoints.
proc hold_state {endpoints} {
  set state {}
  foreach corner {slow fast} {
    set worst 1e9
    foreach path [find_timing_paths -to $endpoints -path_delay min -scenes $corner \
        -group_path_count [llength $endpoints] -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    dict set state $corner $worst
  }
  return $state
}

proc worst {delay corner} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  if {![llength $slacks]} { error "eco round 2: no $delay path at $corner" }
  format %.3f [tcl::mathfunc::min {*}$slacks]
}

proc count_below {delay corner margin} {
  llength [find_timing_paths -path_delay $delay -scenes $corner -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]
}

proc total_negative {corner} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -scenes $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  format %.3f $total
}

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
    setup_slow [worst max slow] setup_fast [worst max fast] tns_slow [total_negative slow] \
    hold_slow [worst min slow] hold_fast [worst min fast] \
    setup_below [count_below max slow $::setup_margin] \
    hold_below [expr {[count_below min slow $::hold_margin] + [count_below min fast $::hold_margin]}] \
    electrical [electrical_violators]]
  note "$tag: setup [dict get $figures setup_slow] ns (slow) [dict get $figures setup_fast] ns (fast),\
    TNS [dict get $figures tns_slow] ns, hold [dict get $figures hold_slow] ns (slow) [dict get $figures hold_fast] ns (fast),\
    [dict get $figures setup_below] setup endpoints under $::setup_margin ns,\
    [dict get $figures hold_below] hold endpoints under $::hold_margin ns,\
    [dict get $figures electrical] slew, load or fanout violators"
  return $figures
}

# BEFORE
time_routed before

# Flop clock pins of clk_core, and those of registers one flop from a port.
set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend block_masters [$master getName] }
  }
}
set clock_pins {}
foreach pin [all_registers -clock_pins -clock clk_core -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $block_masters} { lappend clock_pins $pin }
}
set port_flops {}
foreach port [all_inputs -no_clocks] {
  if {[regexp {^(scan_en|scan_mode|rst_.*)$} [get_name $port]]} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set port_flops [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    dict set port_flops [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set port_clock_pins [lmap pin $clock_pins {
  if {[dict exists $port_flops [get_full_name [get_cells -of_objects $pin]]]} { set pin } else continue
}]
if {![llength $port_clock_pins]} { error "eco round 2: no port registers found" }

set before [summary before]
set reads_before [report_reads before]

# CALLED FOR
# A capture is moved when its flop lies beyond the reach limit of its pin,
# or its budgeted read misses the target. The captures of one macro port
# on one leaf clock net make a group.
set candidates {}
dict for {key capture} $captures {
  lassign [dict get $capture before_figures] reach slack budgeted
  if {$reach > $reach_limit || $budgeted < $read_target} { dict lappend candidates [dict get $capture group] $key }
}
note "[llength [concat {*}[dict values $candidates]]] captures in [dict size $candidates] groups called for"

# TARGETS
# The mux goes just outside the macro edge, across from the pin, and the
# flop beside it on the far side; the legalizer then finds free sites near
# these points.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc target {capture} {
  set box [[dict get $capture macro] getBBox]
  lassign [dict get $capture point] x y
  set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  set mux [dict get $capture mux]
  set flop [dict get $capture flop]
  set mux_width [[$mux getMaster] getWidth]
  set flop_width [[$flop getMaster] getWidth]
  set gap [expr {2 * $::row_height}]
  switch $side {
    west  {
      set mux_at [list [expr {[$box xMin] - $gap - $mux_width}] $y]
      set flop_at [list [expr {[$box xMin] - $gap - $mux_width - $flop_width}] $y]
    }
    east  {
      set mux_at [list [expr {[$box xMax] + $gap}] $y]
      set flop_at [list [expr {[$box xMax] + $gap + $mux_width}] $y]
    }
    south {
      set mux_at [list [expr {$x - $mux_width / 2}] [expr {[$box yMin] - $gap - $::row_height}]]
      set flop_at [list [expr {$x - $flop_width / 2}] [expr {[$box yMin] - $gap - 2 * $::row_height}]]
    }
    north {
      set mux_at [list [expr {$x - $mux_width / 2}] [expr {[$box yMax] + $gap}]]
      set flop_at [list [expr {$x - $flop_width / 2}] [expr {[$box yMax] + $gap + $::row_height}]]
    }
  }
  list $mux_at $flop_at
}

proc move_group {keys} {
  foreach key $keys {
    set capture [dict get $::captures $key]
    lassign [target $capture] mux_at flop_at
    [dict get $capture mux] setLocation {*}$mux_at
    [dict get $capture flop] setLocation {*}$flop_at
  }
}

# Where the tree rules a flop's move out, its mux alone goes to the pin, so
# that the mux drives the route to the flop and the pin drives a short wire.
proc move_mux {keys} {
  foreach key $keys {
    set capture [dict get $::captures $key]
    [dict get $capture mux] setLocation {*}[lindex [target $capture] 0]
  }
}

proc restore_flops {keys} {
  foreach key $keys {
    set flop [dict get $::captures $key flop]
    $flop setLocation {*}[dict get $::start [$flop getName] location]
  }
}

proc restore_group {keys} {
  foreach key $keys {
    set capture [dict get $::captures $key]
    foreach role {mux flop} {
      set inst [dict get $capture $role]
      $inst setLocation {*}[dict get $::start [$inst getName] location]
    }
  }
}

# SNAPSHOT
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [dict create master [[$inst getMaster] getName] location [$inst getLocation]]
}

# WHAT THE FROZEN TREE ALLOWS
# The clock tree keeps every cell, place and sink, so a moved flop keeps its
# leaf buffer and only the leaf wire grows. Before anything is changed, each
# group's moves are judged on placement estimates: the change that the
# estimate gives, from the present placement to the trial one, is added to
# the routed figures. The clock pin slew of every sink on a touched leaf
# net, the port registers' spread about the mean, the mean insertion delay
# and hold at every endpoint the moved flops launch or capture must hold.
set pin_leaf {}
proc leaf_pins {keys} {
  set pins {}
  foreach key $keys {
    set flop [dict get $::captures $key flop]
    set net [[$flop findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        foreach pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] {
          dict set pins $pin 1
          dict set ::pin_leaf $pin [$net getName]
        }
      }
    }
  }
  dict keys $pins
}

proc hold_endpoints {keys} {
  set ends {}
  foreach pin [leaf_pins $keys] {
    foreach data [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      if {[get_property $data is_clock]} continue
      dict set ends $data 1
    }
  }
  foreach key $keys {
    set flop [get_cells [[dict get $::captures $key flop] getName]]
    foreach pin [get_fanout -from [get_pins -of_objects $flop -filter "direction == output"] -endpoints_only -flat] {
      dict set ends $pin 1
    }
  }
  dict keys $ends
}

set all_keys [concat {*}[dict values $candidates]]
set slew_pins [leaf_pins $all_keys]
set endpoints [hold_endpoints $all_keys]
set routed_clock [clock_state $slew_pins]
set routed_hold [hold_state $endpoints]
time_estimated
set estimated_clock [clock_state $slew_pins]
set estimated_hold [hold_state $endpoints]

proc predicted {trial_clock trial_hold} {
  set state $::routed_clock
  foreach corner {slow fast typical} {
    foreach pin $::clock_pins {
      dict set state latency $corner $pin [expr {[dict get $::routed_clock latency $corner $pin] \
        + [dict get $trial_clock latency $corner $pin] - [dict get $::estimated_clock latency $corner $pin]}]
    }
  }
  foreach pin $::slew_pins {
    dict set state slew $pin [expr {[dict get $::routed_clock slew $pin] \
      + [dict get $trial_clock slew $pin] - [dict get $::estimated_clock slew $pin]}]
  }
  set figures [clock_limits $state $::slew_pins]
  foreach corner {slow fast} {
    dict set figures hold_$corner [expr {[dict get $::routed_hold $corner] \
      + [dict get $trial_hold $corner] - [dict get $::estimated_hold $corner]}]
  }
  return $figures
}

proc breaks {figures} {
  set broken {}
  if {[dict get $figures slew] > $::slew_limit} {
    lappend broken "clock pin slew [format %.3f [dict get $figures slew]] ns at typical ([dict get $figures slew_pin])"
  }
  if {[dict get $figures mean_slow] > $::latency_limit} { lappend broken "mean insertion delay [format %.3f [dict get $figures mean_slow]] ns at slow" }
  foreach corner {slow fast typical} {
    if {[dict get $figures offset_$corner] > $::offset_limit} {
      lappend broken "port registers [format %.3f [dict get $figures offset_$corner]] ns from the mean at $corner"
    }
  }
  foreach corner {slow fast} {
    if {[dict get $figures hold_$corner] < $::hold_margin} {
      lappend broken "hold [format %.3f [dict get $figures hold_$corner]] ns at $corner"
    }
  }
  return $broken
}

set routed_figures [clock_limits $routed_clock $slew_pins]
note [format "routed tree: clock pin slew %.3f ns (typical) on the touched leaves, mean insertion delay %.3f ns (slow), port registers within %.3f ns of the mean (slow), hold %.3f ns (slow) %.3f ns (fast) at the touched endpoints" \
  [dict get $routed_figures slew] [dict get $routed_figures mean_slow] [dict get $routed_figures offset_slow] \
  [dict get $routed_hold slow] [dict get $routed_hold fast]]

# Groups are tried one at a time on top of those already allowed, so that
# groups on shared leaf nets are judged together.
set allowed {}
set ruled_out {}
dict for {group keys} $candidates {
  move_group $keys
  time_estimated
  set figures [predicted [clock_state $slew_pins] [hold_state $endpoints]]
  set broken [breaks $figures]
  set line [format "%s: %d moves, predicted clock pin slew %.3f ns, mean %.3f ns, port spread %.3f/%.3f/%.3f ns (slow/fast/typical), hold %.3f/%.3f ns (slow/fast)" \
    $group [llength $keys] [dict get $figures slew] [dict get $figures mean_slow] \
    [dict get $figures offset_slow] [dict get $figures offset_fast] [dict get $figures offset_typical] \
    [dict get $figures hold_slow] [dict get $figures hold_fast]]
  if {[llength $broken]} {
    restore_group $keys
    dict set ruled_out $group $keys
    note "ruled out $line: [join $broken {, }]"
  } else {
    dict set allowed $group $keys
    note "allowed $line"
  }
}
restore_group $all_keys
# HELD OBJECTS
# The clock tree (every clock net and its driver), the macros and the port
# nets stay as the base left them. The database's own flags are put back
# before it is written.
set held_flags {}
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { lappend held_flags $inst } }
set held_net_flags {}
foreach net [$block getNets] { if {[$net isDoNotTouch]} { lappend held_net_flags $net } }
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} { set_dont_touch [get_cells [$inst getName]] }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set_dont_touch [get_cells [$inst getName]] }
}
foreach port [all_inputs] { set_dont_touch [get_nets -of_objects $port] }
foreach port [all_outputs] { set_dont_touch [get_nets -of_objects $port] }

# FILLERS OUT
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} { dict set filler_masters [$master getName] 1 }
}
remove_fillers

# METAL FILL OUT
# Fill would stand in the way of rerouted nets; each routed pass lays it again.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

source $::env(PROJECT_DIR)/flow/routing_layers.tcl
source $::env(PROJECT_DIR)/flow/global_route.tcl

# REPEATERS OFF THE SHORTENED NETS
# With the mux beside its pin the dout net is a short wire, and the buffers
# and inverter pairs that carried it around the macro are taken out: the
# mux input goes back on the pin's own net. Antenna diodes on the removed
# nets go with them.
set removed {}
proc remove_chain {key} {
  set capture [dict get $::captures $key]
  set chain [dict get $capture chain]
  dict set ::captures $key chain {}
  if {![llength $chain]} return
  if {[dict get $capture inverters] % 2} {
    error "eco round 2: $key passes an odd number of inverters"
  }
  set pin_net [[dict get $capture iterm] getNet]
  set last_net [output_net [lindex $chain end]]
  foreach iterm [[dict get $capture mux] getITerms] {
    if {[$iterm getNet] eq $last_net && [$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $pin_net
    }
  }
  set nets {}
  foreach inst $chain { lappend nets [output_net $inst] }
  foreach inst $chain {
    lappend ::removed "[$inst getName] [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_diode $inst]} { error "eco round 2: [$net getName] still has a load" }
      lappend ::removed "[$inst getName] [[$inst getMaster] getName]"
      foreach other [$inst getITerms] { $other disconnect }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  dict set ::shortened [$pin_net getName] $pin_net
}

# DATA-SIDE REPAIR
# Reads still under the target, those that the tree keeps from moving among
# them, are timed with the budgeted read in place of the macro's arc, raised
# by the target: with that arc a read meets the target where its slack is
# positive. Setup repair may then size, buffer and unbuffer only the
# repeaters and muxes of those reads; every other cell is held for it.
proc assign_budget {} {
  set probe [dict get $::captures [lindex [dict keys $::captures] 0]]
  set probe_pin [get_pins "[[dict get $probe macro] getName]/[dict get $probe pin]"]
  set_assigned_delay -cell -scene slow -max -from [read_clock_pin $probe] -to $probe_pin 1.0
  set derate [lindex [read_figures $probe] 1]
  set assigned [expr {($::read_budget + $::read_target) / $derate}]
  dict for {key capture} $::captures {
    set_assigned_delay -cell -scene slow -max -from [read_clock_pin $capture] \
      -to [get_pins "[[dict get $capture macro] getName]/[dict get $capture pin]"] $assigned
  }
  return $derate
}

proc repair_reads {} {
  time_estimated
  set derate [assign_budget]
  set short {}
  dict for {key capture} $::captures {
    if {[lindex [read_figures $capture] 0] < 0} { lappend short $key }
  }
  note [format "%d reads under the target on placement estimates (derate %.3f on the macro arc)" [llength $short] $derate]
  if {[llength $short]} {
    set free {}
    foreach key $short {
      foreach inst [read_path_cells [dict get $::captures $key]] { dict set free $inst 1 }
    }
    set frozen {}
    foreach inst [$::block getInsts] {
      if {![dict exists $free $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend frozen $inst
      }
    }
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
      {*}$::env(ECO_REPAIR_OPTIONS)
    foreach inst $frozen { $inst setDoNotTouch 0 }
  }
  sta::remove_delay_slew_annotations
  read_constraints
}

# ELECTRICAL REPAIR
# Moved flops and muxes lengthen their other nets (outputs, enables, scan),
# which may then break the slew, load or fanout limits.
proc repair_electrical {} {
  time_estimated
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}

# LEGALIZE AND ROUTE
# Only cells that are new, resized or away from their start place are
# legalized, and only their nets and the shortened read nets are routed again.
proc changed_cells {} {
  set changed {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $::start $name] || [dict get $::start $name master] ne [[$inst getMaster] getName]
        || [dict get $::start $name location] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc legalize_and_route {changed} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $changed { $inst setPlacementStatus PLACED }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched $::shortened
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
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC) -verbose 1
  return [dict size $touched]
}

# ROUTED CHECK OF THE MOVES
# The placement estimates miss the detours of leaf wires around the macros,
# so each pass is routed and extracted, and the tree's targets are read on
# the routed result. On a leaf net that breaks one, the group whose flops
# lie farthest from the leaf buffer is put back and the pass is repeated.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco round 2: [$net getName] has no driver"
}

proc group_reach {group} {
  set farthest 0.0
  foreach key [dict get $::allowed $group] {
    set flop [dict get $::captures $key flop]
    set driver [leaf_driver [[$flop findITerm CLK] getNet]]
    set farthest [expr {max($farthest, [distance $flop [center [$driver getBBox]]])}]
  }
  return $farthest
}

# FILLERS AND METAL FILL
# Each pass is measured with its fill, since the fill adds to the leaf wires'
# capacitance.
proc lay_fill {} {
  filler_placement [dict keys $::filler_masters]
  density_fill -rules $::env(ECO_FILL_CONFIG)
  set dbu $::dbu
  set clearance [expr {round($::env(NOTCH_CLEARANCE_UM) * $dbu)}]
  lassign [lmap value $::env(NOTCH_AREA) {expr {round($value * $dbu)}}] notch_x1 notch_y1 notch_x2 notch_y2
  foreach fill [$::block getFills] {
    set rect [$fill getRect]
    if {[$rect xMax] > $notch_x1 - $clearance && [$rect yMax] > $notch_y1 - $clearance} {
      odb::dbFill_destroy $fill
    }
  }
}

set shortened {}
set revisit {}
set pass 0
set moved_keys {}
dict for {group keys} $allowed { move_group $keys }
dict for {group keys} $ruled_out { move_mux $keys }
foreach key $all_keys { remove_chain $key }
while 1 {
  incr pass
  global_route -start_incremental
  set moved_keys [concat {*}[dict values $allowed]]
  repair_reads
  repair_electrical
  set changed [lsort -unique [concat [changed_cells] $revisit]]
  set revisit {}
  set rerouted [legalize_and_route $changed]
  note "pass $pass: [llength $moved_keys] captures moved, [llength $changed] cells moved, added or resized, $rerouted nets routed again"
  if {[check_antennas]} {
    global_route -start_incremental
    repair_antennas
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DRC) -verbose 1
  }
  if {[check_antennas]} {
    error "eco round 2: antenna violations remain"
  }
  lay_fill

  time_routed pass_$pass
  set slew_pins [leaf_pins $moved_keys]
  set state [clock_state $slew_pins]
  set figures [clock_limits $state $slew_pins]
  set hold [hold_state [hold_endpoints $moved_keys]]
  dict set figures hold_slow [dict get $hold slow]
  dict set figures hold_fast [dict get $hold fast]
  set broken [breaks $figures]
  note [format "pass %d: clock pin slew %.3f ns (typical, %s), mean insertion delay %.3f ns (slow), port spread %.3f/%.3f/%.3f ns (slow/fast/typical), hold %.3f/%.3f ns (slow/fast) at the touched endpoints" \
    $pass [dict get $figures slew] [dict get $figures slew_pin] [dict get $figures mean_slow] [dict get $figures offset_slow] \
    [dict get $figures offset_fast] [dict get $figures offset_typical] [dict get $figures hold_slow] [dict get $figures hold_fast]]
  if {![llength $broken]} break
  remove_fillers
  foreach fill [$block getFills] { odb::dbFill_destroy $fill }
  if {$pass == 4} { error "eco round 2: the tree's targets still break after $pass passes: [join $broken {, }]" }

  # Leaf nets with a pin over the slew limit, and the farthest group on each.
  set broken_leaves {}
  foreach pin $slew_pins {
    if {[dict get $state slew $pin] > $slew_limit} { dict set broken_leaves [dict get $pin_leaf $pin] 1 }
  }
  if {![dict size $broken_leaves]} { error "eco round 2: [join $broken {, }], which no leaf net explains" }
  dict for {leaf -} $broken_leaves {
    set worst ""
    set worst_reach -1
    dict for {group keys} $allowed {
      if {[lindex $group end] ne $leaf} continue
      set reach [group_reach $group]
      if {$reach > $worst_reach} { set worst $group; set worst_reach $reach }
    }
    if {$worst eq ""} { error "eco round 2: leaf net $leaf breaks the slew limit with no moved group on it" }
    note [format "pass %d: ruled out %s, flops up to %.0f um from the leaf buffer" $pass $worst $worst_reach]
    dict set ruled_out $worst [dict get $allowed $worst]
    restore_flops [dict get $allowed $worst]
    foreach key [dict get $allowed $worst] {
      lappend revisit [dict get $captures $key mux] [dict get $captures $key flop]
    }
    dict unset allowed $worst
  }
}
note "[llength $removed] repeaters and diodes removed from shortened read nets"

# ROUTED LIMITS
# A moved flop's other nets can detour round the macros, which the
# placement estimates behind repair_electrical miss, so limits that the
# routed extraction shows broken are repaired on it and routed again.
set routed_violators [electrical_violators]
if {$routed_violators} {
  note "$routed_violators slew, load or fanout violators on the routed extraction, repaired on it"
  remove_fillers
  foreach fill [$block getFills] { odb::dbFill_destroy $fill }
  repair_routed_timing -rounds 2 -skip_hold -skip_layers -extract_args [list -ext_model_file $::env(ECO_RCX_MAX)] \
    -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
  lay_fill
}

# LIMITS WITH FILL
# The routed repair extracts without the fill, whose coupling can still
# take a long net over a limit: an enable net of muxes moved alone to
# their pins ended 0.02 ns over the slew limit this way. Such nets are
# repaired on the filled extraction, with the fill taken out only for the
# routing, at most three times.
set fill_tries 0
while 1 {
  time_routed limits_$fill_tries
  set fill_violators [electrical_violators]
  if {!$fill_violators || $fill_tries == 3} break
  incr fill_tries
  note "$fill_violators slew, load or fanout violators on the filled extraction, repaired on it (try $fill_tries)"
  remove_fillers
  foreach fill [$block getFills] { odb::dbFill_destroy $fill }
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] ||
        [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  if {![llength $changed]} {
    global_route -end_incremental
    note "limits with fill, try $fill_tries: the repair changed no cell"
    lay_fill
    time_routed limits_$fill_tries
    break
  }
  set saved_shortened $::shortened
  set ::shortened {}
  set rerouted [legalize_and_route $changed]
  set ::shortened $saved_shortened
  note "limits with fill, try $fill_tries: [llength $changed] cells added or changed, $rerouted nets routed again"
  lay_fill
}
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 } }
foreach net [$block getNets] { if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } }
foreach inst $held_flags { $inst setDoNotTouch 1 }
foreach net $held_net_flags { $net setDoNotTouch 1 }

global_connect
check_placement -verbose

# AFTER
time_routed after
set after [summary after]
set reads_after [report_reads after]
set slew_pins [leaf_pins $moved_keys]
set after_clock [clock_limits [clock_state $slew_pins] $slew_pins]
set after_hold [hold_state [hold_endpoints $moved_keys]]
dict set after_clock hold_slow [dict get $after_hold slow]
dict set after_clock hold_fast [dict get $after_hold fast]
note [format "after tree: clock pin slew %.3f ns (typical, %s) on the touched leaves, mean insertion delay %.3f ns (slow), port spread %.3f/%.3f/%.3f ns (slow/fast/typical), hold %.3f/%.3f ns (slow/fast) at the touched endpoints" \
  [dict get $after_clock slew] [dict get $after_clock slew_pin] [dict get $after_clock mean_slow] [dict get $after_clock offset_slow] \
  [dict get $after_clock offset_fast] [dict get $after_clock offset_typical] \
  [dict get $after_clock hold_slow] [dict get $after_clock hold_fast]]
dict for {group keys} $ruled_out {
  note "not moved, data-side repair only: $group ([llength $keys] captures)"
}

set misses [breaks $after_clock]
if {[dict get $after setup_slow] < 0} { lappend misses "setup [dict get $after setup_slow] ns" }
if {[dict get $after hold_slow] < 0 || [dict get $after hold_fast] < 0} { lappend misses "hold" }
if {[dict get $after electrical]} {
  lappend misses "[dict get $after electrical] electrical violators"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
dict for {key capture} $captures {
  if {$key ni $moved_keys} continue
  set reach [lindex [dict get $capture after_figures] 0]
  if {$reach > $reach_limit} { lappend misses "$key [format %.0f $reach] um from its pin" }
}
close $report
if {[llength $misses]} {
  error "eco round 2: [join $misses {; }]"
}

write_db $::env(ECO_OUTPUT)
