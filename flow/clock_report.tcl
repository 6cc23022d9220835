define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# A routed layout comes with its extracted parasitics, an earlier one is
# estimated from placement.
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# Latency of the rising edge at a clock pin, midway between early and late.
proc latency {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text - early late]} {
    return {}
  }
  expr {($early + $late) / 2.0}
}

# Registers one flop away from a port, by their clock pins. Test and reset
# inputs reach every register and are left out.
proc port_registers {clock} {
  set found {}
  foreach port [all_inputs -no_clocks] {
    if {[regexp {^(scan_en|scan_mode|rst_.*)$} [get_name $port]]} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential]} { dict set found [get_full_name $cell] 1 }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential]} { dict set found [get_full_name $cell] 1 }
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
    if {[dict exists $found [get_full_name [get_cells -of_objects $pin]]]} { lappend pins $pin }
  }
  return $pins
}

set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend block_masters [$master getName] }
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock tree of [file tail $::env(CHECK_ODB)], latencies in ns at the clock pins\n"
puts $report [format "%-9s %-6s %6s %7s %7s %7s %6s %7s %6s %8s %6s" \
  clock corner sinks min mean max skew macros spread ports offset]

foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  set period [get_property [get_clocks $clock] period]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $block_masters} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  set ports [port_registers $clock]

  foreach corner $::env(CORNERS) {
    set flop_times [lmap pin $registers { latency $pin $clock $corner }]
    set macro_times [lmap pin $macros { latency $pin $clock $corner }]
    set average [mean $flop_times]
    set low [tcl::mathfunc::min {*}$flop_times]
    set high [tcl::mathfunc::max {*}$flop_times]

    # Macro spread is the farthest macro clock pin from the mean of the flops.
    set spread 0.0
    foreach time $macro_times { set spread [expr {max($spread, abs($time - $average))}] }

    set offset 0.0
    set worst ""
    foreach pin $ports {
      set gap [expr {abs([latency $pin $clock $corner] - $average)}]
      if {$gap > $offset} {
        set offset $gap
        set worst [get_full_name $pin]
      }
    }
    puts $report [format "%-9s %-6s %6d %7.3f %7.3f %7.3f %6.3f %7d %6.3f %8d %6.3f" \
      $clock $corner [llength $registers] $low $average $high [expr {$high - $low}] \
      [llength $macros] $spread [llength $ports] $offset]
    dict set farthest $clock $corner $worst
  }
}

puts $report "\nPort register farthest from the mean"
dict for {clock corners} $farthest {
  dict for {corner pin} $corners {
    puts $report "  $clock $corner: $pin"
  }
}
close $report
puts [exec cat $::env(CLOCK_REPORT)]
