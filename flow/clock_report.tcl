set corners [concat $::env(CORNERS) typical]
define_corners {*}$corners
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# TYPICAL CORNER
# The clock pin slew target is stated at the typical corner. The SRAM's
# only view is typical, and the timer drops a second read of a library
# under the same name, so the corner reads a renamed copy of it.
read_liberty -corner typical $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set source [open $::env(SRAM_LIB)]
set text [read $source]
close $source
if {![regsub {^library *\(([^)]*)\)} $text {library (\1_typical)} text]} {
  error "clock report: no library name in $::env(SRAM_LIB)"
}
set copy [file tempfile sram_typical .lib]
puts -nonewline $copy $text
close $copy
read_liberty -corner typical $sram_typical
file delete $sram_typical

read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# A routed layout comes with its extracted parasitics or is extracted here,
# an earlier one is estimated from placement and not judged.
set judged 1
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} elseif {[info exists ::env(CHECK_EXTRACT)]} {
  # The flow's final stage extracts with the notch obstructions deleted.
  foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(CHECK_EXTRACT)
  read_spef $::env(CHECK_EXTRACT)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  set judged 0
}

# LIMITS
# The specification's clock tree targets. The bad case tightens them.
set latency_limit 4.0                    ;# mean at the slow corner, ns
set slew_limit 0.150                     ;# clock pins at the typical corner, ns
set offset_limit 0.3                     ;# port registers from the mean, ns, or 2% of the period
set offset_share 0.02
foreach {name variable} {CLOCK_LATENCY_LIMIT latency_limit CLOCK_SLEW_LIMIT slew_limit
    CLOCK_OFFSET_LIMIT offset_limit CLOCK_OFFSET_SHARE offset_share} {
  if {[info exists ::env($name)]} { set $variable $::env($name) }
}

# Latency of the rising edge at a clock pin, midway between early and late.
proc latency {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text - early late]} {
    error "clock report: no arrival of $clock at [get_full_name $pin] ($corner)"
  }
  expr {($early + $late) / 2.0}
}

# Greatest rising or falling slew at a pin.
proc slew {pin corner} {
  with_output_to_variable text { report_slews -scenes $corner -digits 4 $pin }
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text - rise fall]} {
    error "clock report: no slew at [get_full_name $pin] ($corner)"
  }
  expr {max($rise, $fall)}
}

source $::env(PROJECT_DIR)/flow/port_registers.tcl

set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend block_masters [$master getName] }
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# MEASURE
set rows {}
set results {}
set misses 0
proc judge {text value limit} {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL" && $::judged} { incr ::misses }
  lappend ::results [format "%-4s %-48s %6.3f ns, limit %.3f ns" $verdict $text $value $limit]
}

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
  if {![llength $registers] || ![llength $ports]} {
    error "clock report: $clock reaches [llength $registers] registers, [llength $ports] of them on port paths"
  }
  set clock_offset_limit [expr {max($offset_limit, $offset_share * $period)}]

  foreach corner $corners {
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

    set worst_slew 0.0
    foreach pin [concat $registers $macros] { set worst_slew [expr {max($worst_slew, [slew $pin $corner])}] }

    lappend rows [format "%-9s %-8s %6d %7.3f %7.3f %7.3f %6.3f %7d %6.3f %8d %6.3f %6.3f" \
      $clock $corner [llength $registers] $low $average $high [expr {$high - $low}] \
      [llength $macros] $spread [llength $ports] $offset $worst_slew]
    dict set farthest $clock $corner $worst

    judge "$clock $corner, port registers from the mean" $offset $clock_offset_limit
    if {$corner eq "slow"} { judge "$clock slow, mean insertion delay" $average $latency_limit }
    if {$corner eq "typical"} { judge "$clock typical, clock pin slew" $worst_slew $slew_limit }
  }
}

# SRAM CLOCK GATES
# Each gate that clocks one SRAM pin, its distance from the pin and its
# delay from its clock input to the pin.
set gates {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  set load [lindex $loads 0]
  set gate_box [$inst getBBox]
  set pin_box [$load getBBox]
  set distance [expr {(abs(([$gate_box xMin] + [$gate_box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2) \
    + abs(([$gate_box yMin] + [$gate_box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2)) / double($dbu)}]
  set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
  set delays {}
  foreach corner $::env(CORNERS) {
    lappend delays [expr {[latency [get_pins $pin] clk_core $corner] - [latency [get_pins [$inst getName]/CLK] clk_core $corner]}]
  }
  lappend gates [format "  %-48s %-44s %7.1f %s" $pin [$inst getName] $distance [join [lmap delay $delays { format %6.3f $delay }] " "]]
}

# REPORT
set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock tree of [file tail $::env(CHECK_ODB)], latencies and slews in ns at the clock pins"
puts $report "(the typical corner is timed with the slow corner's extraction)\n"
puts $report [format "%-9s %-8s %6s %7s %7s %7s %6s %7s %6s %8s %6s %6s" \
  clock corner sinks min mean max skew macros spread ports offset slew]
puts $report [join $rows "\n"]

puts $report "\nPort register farthest from the mean"
dict for {clock by_corner} $farthest {
  dict for {corner pin} $by_corner {
    puts $report "  $clock $corner: $pin"
  }
}

if {[llength $gates]} {
  puts $report "\nSRAM clock gates, distance from gate centre to pin in um and delay to the pin in ns ([join $::env(CORNERS) {, }])"
  puts $report [join [lsort $gates] "\n"]
}

puts $report "\nTargets"
foreach line $results { puts $report "  $line" }
if {!$judged} {
  puts $report "\nclock tree not judged: parasitics estimated from placement"
} elseif {$misses} {
  puts $report "\nclock tree FAIL: $misses of [llength $results] targets missed"
} else {
  puts $report "\nclock tree PASS: [llength $results] targets met"
}
close $report
puts [exec cat $::env(CLOCK_REPORT)]
if {$misses} { exit 1 }
