# READ CLOCK REPORT
# Each read SRAM clock pin of the final database against the capture flops
# of its reads, at one corner with that corner's libraries and parasitics
# alone (a session a corner): the rising-edge arrival at the pin and at the
# flops, and the hold and setup paths into and out of the pin's port.
# Functional mode. READ_CLOCK_CORNER is slow or fast, READ_CLOCK_LIBS the
# corner's libraries, READ_REPORT_SPEF its parasitics and
# READ_CLOCK_EXTRACTION the words that name where they come from.
set corner $::env(READ_CLOCK_CORNER)
if {$corner ni {slow fast}} { error "read clock report: unknown corner $corner" }
define_corners $corner
foreach lib $::env(READ_CLOCK_LIBS) {
  read_liberty -corner $corner $lib
}

# A run that stops leaves no report behind, not even an earlier one.
set out_file $::env(READ_REPORT_OUT)
file delete $out_file

# DESIGN AND PARASITICS
foreach name {READ_REPORT_ODB READ_REPORT_SPEF} {
  if {![file isfile $::env($name)]} { error "read clock report: no file $::env($name) ($name)" }
}
read_db $::env(READ_REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner $corner $::env(READ_REPORT_SPEF)

set period $::env(READ_REPORT_PERIOD)
set ::env(MRTX_SDC_MODE) func
set ::env(MRTX_CORE_PERIOD) $period
set ::clock_tree_built 1
read_sdc $::env(MRTX_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A hold path closer than this to its limit is a finding.
set hold_margin 0.050

source $::env(PROJECT_DIR)/flow/read_captures.tcl

# Every driver on a reported path must have its parasitics, or the timer
# would time its net without wires. Unused pins and tie cells are left
# unannotated and lie on no path. The annotation report escapes the
# brackets of instance names, and the timer's pin names do not.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [lrange [split $text \n] 1 end] {
  if {[string trim $line] ne ""} { dict set unannotated [string map {\\ {}} [string trim $line]] 1 }
}

proc check_annotated {path} {
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[dict exists $::unannotated $name]} {
      error "read clock report: $::env(READ_REPORT_SPEF) has no parasitics for the net of $name"
    }
  }
}

# CLOCK PINS AND THEIR CAPTURE FLOPS
# Port 0 reads on clk0 and port 1 on clk1.
set clock_flops {}
set clock_captures {}
dict for {key capture} $captures {
  set macro [[dict get $capture macro] getName]
  set port [expr {[string match dout0* [dict get $capture pin]] ? 0 : 1}]
  set flop_pin [get_pins "[[dict get $capture flop] getName]/CLK"]
  if {$flop_pin eq ""} { error "read clock report: no CLK pin on the capture flop of $key" }
  dict lappend clock_flops "$macro/clk$port" $flop_pin
  dict lappend clock_captures "$macro/clk$port" $key
}

# READ DATA HOLD BOUND
# The bound on a read pin's lead over its latest capture flop, at this
# corner, and whether a pin that breaks it or the earliest-flop rule is a
# finding. The block's revisions are reported against it but not held to it.
set hold_bound $::env(READ_HOLD_BOUND)
if {![string is double -strict $hold_bound] || $hold_bound <= 0} {
  error "read clock report: READ_HOLD_BOUND is not a positive time ($hold_bound)"
}
set window_findings [expr {![info exists ::env(READ_WINDOW_REPORT_ONLY)] || !$::env(READ_WINDOW_REPORT_ONLY)}]

# Rising edge of clk_core, early and late and midway, as the clock and read
# reports take it.
proc arrival {pin} {
  with_output_to_variable text { report_arrival -scene $::corner -digits 4 $pin }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    error "read clock report: no arrival of clk_core at [get_full_name $pin]"
  }
  list $early $late [expr {($early + $late) / 2.0}]
}

# Worst slack of the paths that end at or pass through the pins, with the
# pin where the worst one does.
proc worst {kind side pins} {
  if {![llength $pins]} { return [list "" ""] }
  if {$kind eq "to"} {
    set paths [find_timing_paths -to $pins -path_delay $side -scenes $::corner \
      -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -through $pins -path_delay $side -scenes $::corner \
      -group_path_count 100000 -endpoint_path_count 1]
  }
  if {![llength $paths]} { error "read clock report: no $side path $kind [get_full_name [lindex $pins 0]] and the rest" }
  set found ""
  set where ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "read clock report: a $side path $kind the port of [get_full_name [lindex $pins 0]] has no slack"
    }
    if {$found eq "" || $slack < $found} {
      check_annotated $path
      set found $slack
      set where [get_full_name [get_property $path endpoint]]
    }
  }
  list $found $where
}

# Least delay from a dout pin to the data pin of its capture flop, through
# the enable mux, and the flop's library hold time on that path.
proc read_data_path {key} {
  set capture [dict get $::captures $key]
  set dout [get_pins $key]
  set data [get_pins "[[dict get $capture flop] getName]/[dict get $capture data]"]
  if {$dout eq "" || $data eq ""} { error "read clock report: no pins for the read $key" }
  set paths [find_timing_paths -through $dout -to $data -path_delay min -scenes $::corner]
  if {![llength $paths]} { error "read clock report: no min path from $key to its capture flop" }
  set path [lindex $paths 0]
  check_annotated $path
  set start ""
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $dout]} { set start [get_property $point arrival] }
    set end [get_property $point arrival]
  }
  if {$start eq ""} { error "read clock report: the min path of $key does not pass its pin" }
  set delay [expr {$end - $start}]
  with_output_to_variable text { report_checks -through $dout -to $data -path_delay min -scenes $::corner -format full -digits 4 }
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+library hold time} $text - hold]} {
    error "read clock report: no library hold time on the path of $key"
  }
  list $delay $hold
}

# The pins of a macro's port that have a net: inputs checked at the port's
# clock, and read data launched from it.
proc port_pins {macro port direction} {
  set inst [$::block findInst $macro]
  set names [expr {$direction eq "in" ? [list addr$port csb$port web$port wmask$port din$port] : [list dout$port]}]
  set found {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [regsub {\[.*} $name {}] ni $names} continue
    lappend found [get_pins "$macro/$name"]
  }
  return $found
}

# REPORT
set lines {}
proc line {{text ""}} {
  lappend ::lines $text
}

line "Read SRAM clock pins of [file tail $::env(READ_REPORT_ODB)], func at $period ns, $corner corner alone"
line "Database $::env(READ_REPORT_ODB)"
line "Libraries $::env(READ_CLOCK_LIBS)"
line "Parasitics $::env(READ_REPORT_SPEF) ($::env(READ_CLOCK_EXTRACTION))"
line "Arrivals: rising edge of clk_core, propagated, midway between early and late (ns);"
line "lead = capture flop - clock pin, positive where the pin arrives first, over the earliest and the latest flop;"
line "spread = latest - earliest; data = least delay from a dout pin of the port to its flop's data pin,"
line "hold = library hold time of that flop on that path; bound = [format %.3f $hold_bound] ns on the lead over the latest flop."
line [format "Slacks (ns) of the worst path at the port: hold and setup into its inputs, hold from its read data;\
a hold slack under %.3f ns is a finding." $hold_margin]
line ""
line [format "%-50s %5s %7s %8s %8s %7s %7s %7s %7s %7s %5s %8s %8s %8s" "clock pin" reads pin earliest latest \
  lead "lead l" spread data hold bound "hold in" "setup in" "hold out"]

set no_later 0
set under_bound 0
set findings {}
set window {}
set worst_hold ""
set widest ""
set largest ""
set least_data ""
set largest_hold ""
dict for {name flop_pins} $clock_flops {
  lassign [split $name /] macro pin_name
  set port [string index $pin_name end]
  set macro_arrival [lindex [arrival [get_pins $name]] 2]
  set flop_arrivals [lmap pin $flop_pins { lindex [arrival $pin] 2 }]
  set earliest [tcl::mathfunc::min {*}$flop_arrivals]
  set latest [tcl::mathfunc::max {*}$flop_arrivals]
  set lead [expr {$earliest - $macro_arrival}]
  set lead_latest [expr {$latest - $macro_arrival}]
  set spread [expr {$latest - $earliest}]
  if {$lead >= 0} {
    incr no_later
  } else {
    lappend window "$name arrives [format %.3f [expr {-$lead}]] ns after its earliest capture flop"
  }
  if {$lead_latest < $hold_bound} {
    incr under_bound
  } else {
    lappend window [format "%s leads its latest capture flop by %.3f ns, at or over the bound of %.3f ns" $name $lead_latest $hold_bound]
  }
  if {$widest eq "" || $spread > [lindex $widest 0]} { set widest [list $spread $name] }
  if {$largest eq "" || $lead_latest > [lindex $largest 0]} { set largest [list $lead_latest $name] }

  set data ""
  set hold ""
  foreach key [dict get $clock_captures $name] {
    lassign [read_data_path $key] delay library_hold
    if {$data eq "" || $delay < $data} { set data $delay; set hold $library_hold; set data_at $key }
    if {$largest_hold eq "" || $library_hold > [lindex $largest_hold 0]} { set largest_hold [list $library_hold $key] }
  }
  if {$least_data eq "" || $data < [lindex $least_data 0]} { set least_data [list $data $data_at] }

  set inputs [port_pins $macro $port in]
  set outputs [port_pins $macro $port out]
  lassign [worst to min $inputs] hold_in hold_in_at
  lassign [worst to max $inputs] setup_in setup_in_at
  lassign [worst through min $outputs] hold_out hold_out_at
  foreach {slack at} [list $hold_in $hold_in_at $hold_out $hold_out_at] {
    if {$slack eq ""} continue
    if {$slack < $hold_margin} { lappend findings [format "hold %.3f ns at %s, through %s" $slack $at $name] }
    if {$worst_hold eq "" || $slack < [lindex $worst_hold 0]} { set worst_hold [list $slack $at $name] }
  }
  line [format "%-50s %5d %7.3f %8.3f %8.3f %7.3f %7.3f %7.3f %7.3f %7.3f %5s %8s %8s %8s" $name [llength $flop_pins] \
    $macro_arrival $earliest $latest $lead $lead_latest $spread $data $hold [expr {$lead_latest < $hold_bound ? "under" : "OVER"}] \
    [format %.3f $hold_in] [format %.3f $setup_in] [format %.3f $hold_out]]
}

line ""
line "SUMMARY"
line "corner: $corner"
line [format "read clock pins no later than their earliest capture flop: %d of %d" $no_later [dict size $clock_flops]]
line [format "read clock pins under the bound of %.3f ns over their latest capture flop: %d of %d" $hold_bound $under_bound [dict size $clock_flops]]
line [format "largest lead over the latest capture flop: %.3f ns (%s)" {*}$largest]
line [format "widest capture flop spread: %.3f ns (%s)" {*}$widest]
line [format "least read data delay to a capture flop: %.3f ns (%s)" {*}$least_data]
line [format "largest library hold time of a capture flop: %.3f ns (%s)" {*}$largest_hold]
line [format "worst hold slack through a read clock pin's port: %.3f ns at %s (%s)" {*}$worst_hold]
if {$window_findings} {
  lappend findings {*}$window
  line [format "findings (a later pin, a lead at or over the bound, or hold under %.3f ns): %d" $hold_margin [llength $findings]]
} else {
  line [format "findings (hold under %.3f ns): %d" $hold_margin [llength $findings]]
  line [format "outside the window, reported only for this level: %d" [llength $window]]
  foreach item $window { line "  $item" }
}
foreach finding $findings {
  line "  $finding"
}

set report [open $out_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# A finding fails the report, once it is written.
if {[llength $findings]} {
  puts "read clock report: FAIL, [llength $findings] findings at the $corner corner, see $out_file"
  error "read clock report: [llength $findings] findings at the $corner corner"
}
puts "read clock report: PASS, no findings at the $corner corner"
