# Slow corner libraries
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}

# A run that stops leaves no report behind, not even an earlier one.
set out_file $::env(READ_REPORT_OUT)
file delete $out_file

# DESIGN AND PARASITICS
# A database of an earlier stage is read with placement estimates in place
# of an extraction (READ_REPORT_SPEF=placement), for triage.
set estimated [expr {$::env(READ_REPORT_SPEF) eq "placement"}]
foreach name [expr {$estimated ? {READ_REPORT_ODB} : {READ_REPORT_ODB READ_REPORT_SPEF}}] {
  if {![file isfile $::env($name)]} { error "read report: no file $::env($name) ($name)" }
}
read_db $::env(READ_REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)
if {$estimated} {
  estimate_parasitics -placement
} else {
  read_spef -corner slow $::env(READ_REPORT_SPEF)
}

# Functional constraints
# The port delays count from the clock arrivals, so the constraints are
# read after the parasitics.
set period $::env(READ_REPORT_PERIOD)
set ::env(MRTX_SDC_MODE) func
set ::env(MRTX_CORE_PERIOD) $period
set propagated [expr {!$estimated || [file rootname [file tail $::env(READ_REPORT_ODB)]] ni {3_place 3_3_place_gp}}]
set ::clock_tree_built $propagated
read_sdc $::env(MRTX_SDC_FILE)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TARGETS
# The specification gives read data 3 ns after the falling clock edge, and
# sign-off derates the macro by 10%, so the budget is 3.3 ns. A capture flop
# belongs within 50 um of its pin.
set read_budget 3.3
set read_target 1.5
set reach_limit 50

source $::env(PROJECT_DIR)/flow/read_captures.tcl

# PARASITICS OF THE READS
# A parasitics file of another revision leaves the nets it does not know
# bare, and the timer would time them without wires. Every driver on a read
# path must have its parasitics. The annotation report escapes the brackets
# of instance names, and the timer's pin names do not.
proc plain {name} {
  string map {\\ {}} $name
}

set unannotated {}
if {!$estimated} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  foreach line [lrange [split $text \n] 1 end] {
    if {[string trim $line] ne ""} { dict set unannotated [plain [string trim $line]] 1 }
  }
}

# READ FIGURES
# Port 0 reads on clk0 and port 1 on clk1. The macro launches read data
# from the falling edge at its clock pin.
proc read_clock_name {capture} {
  set port [expr {[string match dout0* [dict get $capture pin]] ? "clk0" : "clk1"}]
  return "[[dict get $capture macro] getName]/$port"
}

proc read_clock_pin {capture} {
  get_pins [read_clock_name $capture]
}

proc read_clock_arrival {capture} {
  set pin [read_clock_pin $capture]
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {![regexp {\(clk_core v\) r [-0-9.:]+ f [-0-9.]+:([-0-9.]+)} $text - late]} {
    error "read report: no falling edge of clk_core at [get_full_name $pin]"
  }
  return $late
}

# Read slack and derated read arc
proc read_figures {capture} {
  set flop [dict get $capture flop]
  set data_pin "[$flop getName]/[dict get $capture data]"
  set macro_pin [get_pins "[[dict get $capture macro] getName]/[dict get $capture pin]"]
  set path [find_timing_paths -through $macro_pin -to [get_pins $data_pin] -path_delay max -scenes slow]
  if {![llength $path]} { error "read report: no read path from [get_full_name $macro_pin]" }
  set arc ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[dict exists $::unannotated [plain [get_full_name $pin]]]} {
      error "read report: $::env(READ_REPORT_SPEF) has no parasitics for the net of [get_full_name $pin]"
    }
    if {$pin eq $macro_pin} {
      set arc [expr {[get_property $point arrival] - [read_clock_arrival $capture]}]
    }
  }
  if {$arc eq ""} { error "read report: the read path does not start at [get_full_name $macro_pin]" }
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "read report: no setup slack on the read from [get_full_name $macro_pin]"
  }
  list $slack $arc
}

# Liberty read arcs
dict for {key capture} $captures {
  lassign [read_figures $capture] slack arc
  dict set captures $key slack $slack
  dict set captures $key arc $arc
  dict set captures $key reach [distance [dict get $capture flop] [dict get $capture point]]
}

# BUDGETED READS
# The budget goes in place of each read arc as an assigned delay. The timer
# derates an assigned delay too, so a probe of 1 ns first gives the derate
# and the assigned value is the budget over it.
set probe [dict get $captures [lindex [dict keys $captures] 0]]
set probe_pin [get_pins "[[dict get $probe macro] getName]/[dict get $probe pin]"]
set_assigned_delay -cell -scene slow -max -from [read_clock_pin $probe] -to $probe_pin 1.0
set derate [lindex [read_figures $probe] 1]
set assigned [expr {$read_budget / $derate}]

# Budget in place of every read arc
dict for {key capture} $captures {
  set_assigned_delay -cell -scene slow -max -from [read_clock_pin $capture] \
    -to [get_pins "[[dict get $capture macro] getName]/[dict get $capture pin]"] $assigned
}

# Budgeted slack
dict for {key capture} $captures {
  lassign [read_figures $capture] budgeted arc
  if {abs($arc - $read_budget) > 0.001} {
    error [format "read report: %s times a read arc of %.4f ns with the budget in place" $key $arc]
  }
  dict set captures $key budgeted $budgeted
}
sta::remove_delay_slew_annotations

# CLOCK PINS
# Latency of the rising edge, midway between early and late, as the clock
# report takes it.
proc latency {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    error "read report: no arrival of clk_core at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Capture flops of each read clock pin
set clock_flops {}
dict for {key capture} $captures {
  set name [read_clock_name $capture]
  set flop_pin [get_pins "[[dict get $capture flop] getName]/CLK"]
  if {$flop_pin eq ""} { error "read report: no CLK pin on the capture flop of $key" }
  dict lappend clock_flops $name $flop_pin
}

# TRANSMIT PICK LOOP
# Synthesis flattens the pick unit, and only its registers keep the
# u_tx_pick name. The search starts at the gates that take the registered
# eligible vector, with live_not_acked from the window, so the paths through
# the pick unit are those through these gates. The scan chain that also runs
# from the eligible register is left out.
set eligible_pins {}
set search_gates {}
foreach inst [$block getInsts] {
  if {![string match {u_tx_pick.eligible\\\[*} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  lappend eligible_pins [get_pins "[$inst getName]/CLK"]
  foreach net [repeated [output_net $inst]] {
    foreach iterm [loads $net] {
      set gate [$iterm getInst]
      if {[[$gate getMaster] isSequential] || [is_repeater $gate]} continue
      dict set search_gates [output_pin $gate] 1
    }
  }
}
if {![llength $eligible_pins] || ![dict size $search_gates]} {
  error "read report: no u_tx_pick.eligible register with search gates behind it"
}

# Paths through the search
set search_pins [dict keys $search_gates]
set pick_paths [find_timing_paths -through $search_pins -path_delay max -scenes slow \
  -group_path_count 100000 -endpoint_path_count 1]
set loop_paths [find_timing_paths -from $eligible_pins -through $search_pins -path_delay max -scenes slow \
  -group_path_count 100000 -endpoint_path_count 1]
if {![llength $pick_paths] || ![llength $loop_paths]} { error "read report: no setup path through the pick unit" }

proc register_group {pin} {
  regsub -all {\\?\[[0-9]+\\?\]} [get_full_name [get_cells -of_objects $pin]] {[*]}
}

proc worst_path {paths} {
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

# REPORT
set lines {}
proc line {{text ""}} {
  lappend ::lines $text
}

# Read table
line "SRAM reads of [file tail $::env(READ_REPORT_ODB)], func at $period ns, slow corner"
line "Database $::env(READ_REPORT_ODB)"
line "Parasitics [expr {$estimated ? "placement estimates" : $::env(READ_REPORT_SPEF)}]"
line [format "Budgeted: the macro's read arc replaced by the %.1f ns read budget (derate %.3f on the macro arc)" $read_budget $derate]
line ""
line [format "%-44s %-10s %8s %8s %8s %9s" macro pin distance slack arc budgeted]
set ports {}
dict for {key capture} $captures {
  line [format "%-44s %-10s %6.1f um %8.3f %8.3f %9.3f" [[dict get $capture macro] getName] [dict get $capture pin] \
    [dict get $capture reach] [dict get $capture slack] [dict get $capture arc] [dict get $capture budgeted]]
  dict lappend ports [dict get $capture port] $key
}

# Per macro port
line ""
dict for {port keys} $ports {
  set far 0
  set farthest 0.0
  set least 1e9
  set least_budgeted 1e9
  foreach key $keys {
    set reach [dict get $captures $key reach]
    if {$reach > $reach_limit} { incr far }
    set farthest [expr {max($farthest, $reach)}]
    set least [expr {min($least, [dict get $captures $key slack])}]
    set least_budgeted [expr {min($least_budgeted, [dict get $captures $key budgeted])}]
  }
  line [format "%s: %2d flops beyond %s um (farthest %.0f um), read slack %.3f ns, budgeted %.3f ns" \
    $port $far $reach_limit $farthest $least $least_budgeted]
}

# Summary
proc least {field} {
  set found ""
  dict for {key capture} $::captures {
    if {$found eq "" || [dict get $capture $field] < [dict get $::captures $found $field]} { set found $key }
  }
  return $found
}
set worst_slack [least slack]
set worst_budgeted [least budgeted]
set reaching 0
set far 0
set farthest ""
# Reads are counted on their figures as printed, to the picosecond.
dict for {key capture} $captures {
  if {[format %.3f [dict get $capture budgeted]] >= $read_target} { incr reaching }
  if {[dict get $capture reach] > $reach_limit} { incr far }
  if {$farthest eq "" || [dict get $capture reach] > [dict get $captures $farthest reach]} { set farthest $key }
}
set count [dict size $captures]
line ""
line "SUMMARY"
line "reads: $count"
line [format "worst read slack on the macro's arc: %.3f ns (%s)" [dict get $captures $worst_slack slack] $worst_slack]
line [format "worst budgeted read slack: %.3f ns (%s)" [dict get $captures $worst_budgeted budgeted] $worst_budgeted]
line [format "reads with budgeted slack of %.1f ns or more: %d of %d" $read_target $reaching $count]
line [format "capture flops beyond %s um of their pin: %d of %d" $reach_limit $far $count]
line [format "largest distance: %.1f um (%s)" [dict get $captures $farthest reach] $farthest]

# Floors. A revision may hold its worst budgeted read and its count of
# reads at the target to the figures that it gave before (READ_REPORT_FLOOR
# in ns, READ_REPORT_MIN_REACHING), and the report then fails below either,
# after it is written.
set floor_misses {}
foreach {name text} {READ_REPORT_FLOOR {worst budgeted read} READ_REPORT_MIN_REACHING {reads at the target}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} continue
  if {![string is double -strict $::env($name)]} { error "read report: $name is not a number: $::env($name)" }
}
if {[info exists ::env(READ_REPORT_FLOOR)] && $::env(READ_REPORT_FLOOR) ne ""} {
  set worst_figure [format %.3f [dict get $captures $worst_budgeted budgeted]]
  set verdict [expr {$worst_figure >= $::env(READ_REPORT_FLOOR) ? "PASS" : "FAIL"}]
  line [format "read floor %s: worst budgeted read %.3f ns against a floor of %.3f ns (%s)" \
    $verdict $worst_figure $::env(READ_REPORT_FLOOR) $worst_budgeted]
  if {$verdict eq "FAIL"} { lappend floor_misses "worst budgeted read" }
}
if {[info exists ::env(READ_REPORT_MIN_REACHING)] && $::env(READ_REPORT_MIN_REACHING) ne ""} {
  set verdict [expr {$reaching >= $::env(READ_REPORT_MIN_REACHING) ? "PASS" : "FAIL"}]
  line [format "read floor %s: %d of %d reads at %.1f ns or more against at least %d" \
    $verdict $reaching $count $read_target $::env(READ_REPORT_MIN_REACHING)]
  if {$verdict eq "FAIL"} { lappend floor_misses "reads at the target" }
}

# Clock pins
line ""
line "CLOCK PINS"
line "Rising edge of clk_core, midway between early and late, slow corner, propagated (ns)"
line [format "%-52s %5s %8s %8s %8s %8s %15s" "clock pin" reads macro earliest mean latest "macro-earliest"]
set no_later 0
set no_later_mean 0
dict for {name flop_pins} $clock_flops {
  set macro [latency [get_pins $name]]
  set times [lmap pin $flop_pins { latency $pin }]
  set earliest [tcl::mathfunc::min {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set latest [tcl::mathfunc::max {*}$times]
  if {$macro <= $earliest} { incr no_later }
  if {$macro <= $mean} { incr no_later_mean }
  line [format "%-52s %5d %8.3f %8.3f %8.3f %8.3f %15.3f" $name [llength $times] $macro $earliest $mean $latest \
    [expr {$macro - $earliest}]]
}
line [format "read clock pins no later than their earliest capture flop: %d of %d, no later than the mean: %d of %d" \
  $no_later [dict size $clock_flops] $no_later_mean [dict size $clock_flops]]

# Pick loop, one row for each register that the pick result loads
set groups {}
foreach path $pick_paths {
  dict lappend groups [register_group [get_property $path endpoint]] $path
}
set rows {}
dict for {group paths} $groups {
  set path [worst_path $paths]
  lappend rows [list $group [llength $paths] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
set worst [worst_path $pick_paths]
set worst_loop [worst_path $loop_paths]
line ""
line "TRANSMIT PICK LOOP"
line "Setup paths through the search gates behind u_tx_pick.eligible, func at $period ns, slow corner"
line [format "%-48s %5s %8s  %s" "endpoint registers" ends slack "worst startpoint"]
foreach row [lsort -real -index 2 $rows] {
  line [format "%-48s %5d %8.3f  %s" {*}$row]
}
line [format "worst through the pick unit: %.3f ns, %s to %s" [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
line [format "worst from the registered eligible vector: %.3f ns, %s to %s" [get_property $worst_loop slack] \
  [get_full_name [get_property $worst_loop startpoint]] [get_full_name [get_property $worst_loop endpoint]]]

# Worst pick path
line ""
with_output_to_variable text {
  report_checks -through $search_pins -to [get_property $worst endpoint] -path_delay max -format full -digits 3
}
line [string trimright $text]

# Report file
set report [open $out_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $floor_misses]} {
  error "read report: below the floor on [join $floor_misses { and }], see $out_file"
}
