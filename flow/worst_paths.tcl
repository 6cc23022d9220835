package require json

set signoff_dir $::env(WORST_PATHS_SIGNOFF)
set mode $::env(WORST_PATHS_MODE)
set corner $::env(WORST_PATHS_CORNER)
set out_dir $::env(WORST_PATHS_OUT)
set figures_file $::env(WORST_PATHS_FIGURES)

# SESSION INPUTS
# The sign-off keeps each session's libraries, layout, parasitics, SDC files
# and variables in its own sta.tcl. Only those lines are taken, in a safe
# interpreter, so that the session here times exactly what the sign-off timed.
set session_file $signoff_dir/timing/$mode/$corner/sta.tcl
set reader [interp create -safe]
$reader eval { namespace eval ::so {} }
set source [open $session_file]
foreach line [split [read $source] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root) } $line]} { $reader eval $line }
}
close $source
foreach name {libs odb spef sdc vars root} {
  if {![$reader eval [list info exists ::so::$name]]} { error "worst paths: no ::so::$name in $session_file" }
  set session($name) [$reader eval [list set ::so::$name]]
}
interp delete $reader
if {$session(spef) eq ""} { error "worst paths: $session_file names no parasitics" }

# DESIGN
# The two clocks are asynchronous, and the timer warns of their missing
# common period on every search.
suppress_message STA 1010
foreach lib $session(libs) { read_liberty $lib }
read_db $session(odb)
read_spef $session(spef)

# CONSTRAINTS
# As in the sign-off: the port delays count from the built tree, so the SDC is
# read after the parasitics, and these are read again once the loads are set.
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
set sta_gated_clock_checks_enabled 1
read_spef $session(spef)
set_cmd_units -time ns -capacitance fF

# PIN SETS
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] ne ""} { lappend sram_masters [$master getName] }
  }
}
proc on_sram {pin} {
  expr {[get_property [get_cells -of_objects $pin] ref_name] in $::sram_masters}
}

set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[on_sram $pin]} { lappend sram_clock_pins $pin }
}
set sram_input_pins {}
set flop_data_pins {}
foreach pin [all_registers -data_pins] {
  if {[on_sram $pin]} { lappend sram_input_pins $pin } else { lappend flop_data_pins $pin }
}
foreach clock {clk_core clk_reg} {
  set flop_clock_pins($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![on_sram $pin]} { lappend flop_clock_pins($clock) $pin }
  }
}
set sram_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] in $::sram_masters} { incr sram_count }
}
if {!$sram_count || [llength $sram_clock_pins] != 2 * $sram_count} {
  error "worst paths: [llength $sram_clock_pins] SRAM clock pins, where $sram_count macros have [expr {2 * $sram_count}]"
}

proc ports {pattern direction} {
  lmap port [get_ports -quiet $pattern] {
    if {[get_property $port direction] ne $direction} continue
    set port
  }
}

# PATH SEARCH
set summary_file $out_dir/${mode}_$corner.txt
set paths_file $out_dir/${mode}_${corner}_paths.rpt
set summary [open $summary_file w]
close [open $paths_file w]

proc row {side group label args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 2 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    puts $::summary [format "%-12s %-26s %9s" $group $label "no path"]
    return
  }
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    puts $::summary [format "%-12s %-26s %9.4f  %s  from  %s" $group $label [get_property $end slack] $stop $start]
  }

  # Full path of the worst endpoint
  set at [lsearch -exact $args -to]
  if {$at >= 0} { set args [lreplace $args $at $at+1] }
  set file [open $::paths_file a]
  puts $file "\n==== $side, $group, $label\n"
  close $file
  report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args \
    -to [get_property [lindex $ends 0] endpoint] -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
    >> $::paths_file
}

# Port rows take their group from the capture or launch clock.
proc port_rows {side} {
  foreach prefix {tps_tx tps_rx pms_tx pms_rx rrc reg} {
    set group [expr {$prefix eq "reg" ? "clk_reg" : "clk_core"}]
    set inputs [ports ${prefix}_* input]
    set outputs [ports ${prefix}_* output]
    if {[llength $inputs]} { row $side $group "${prefix}_* inputs" -path_group $group -from $inputs }
    if {[llength $outputs]} { row $side $group "${prefix}_* outputs" -path_group $group -to $outputs }
  }
}

set core_period [get_property [get_clocks clk_core] period]
set reg_period [get_property [get_clocks clk_reg] period]
puts $summary "Worst paths of $mode at $corner: clk_core [format %.2f $core_period] ns, clk_reg [format %.2f $reg_period] ns"
puts $summary "Session inputs from [file normalize $session_file]"
puts $summary "Variables: $session(vars)"

# SETUP
puts $summary "\nSETUP\n"
puts $summary [format "%-12s %-26s %9s  %s" group paths slack "endpoint  from  startpoint"]
row max clk_core "register to register" -path_group clk_core -from $flop_clock_pins(clk_core) -to $flop_data_pins
row max clk_core "SRAM read" -path_group clk_core -from $sram_clock_pins
row max clk_core "register to SRAM" -path_group clk_core -to $sram_input_pins
row max clk_reg "register to register" -path_group clk_reg -from $flop_clock_pins(clk_reg) -to $flop_data_pins
port_rows max
row max "path delay" "clock crossings" -path_group [list {path delay}] -from [get_clocks {clk_core clk_reg}]
row max "path delay" "reset pins" -path_group [list {path delay}] -from [get_ports {rst_core_n rst_reg_n}]
row max asynchronous "recovery" -path_group asynchronous
row max "gated clock" "clock gating setup" -path_group [list {gated clock}]

# HOLD
puts $summary "\nHOLD\n"
puts $summary [format "%-12s %-26s %9s  %s" group paths slack "endpoint  from  startpoint"]
row min clk_core "all" -path_group clk_core
row min clk_reg "all" -path_group clk_reg
port_rows min
row min "path delay" "all" -path_group [list {path delay}]
row min asynchronous "removal" -path_group asynchronous
row min "gated clock" "clock gating hold" -path_group [list {gated clock}]

# INPUT CONE
# An input that is not registered at its pin (tps_rx_ready, or the port
# named in WORST_PATHS_CONE) passes gates before its registers. The table
# gives the paths from the port, the gates on them, and the other paths that
# run through those gates: these share the port's gates and, with them, its
# budget. Setup only; a register group is a register's name without its bit.
set cone_name [expr {[info exists ::env(WORST_PATHS_CONE)] ? $::env(WORST_PATHS_CONE) : "tps_rx_ready"}]
set cone_port [ports $cone_name input]
if {[llength $cone_port] != 1} { error "worst paths: no single input port $cone_name" }
set from_port [find_timing_paths -from $cone_port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
if {![llength $from_port]} { error "worst paths: no setup path from $cone_name" }

proc register_group {pin} {
  if {[get_property $pin is_port]} { return [get_full_name $pin] }
  regsub -all {\\?\[[0-9]+\\?\]} [get_full_name [get_cells -of_objects $pin]] {[*]}
}

set cone_pins {}
set worst_from ""
set deepest 0
foreach path $from_port {
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    dict set cone_pins [get_full_name $pin] $pin
    incr levels
  }
  set deepest [expr {max($deepest, $levels)}]
  if {$worst_from eq "" || [get_property $path slack] < [get_property $worst_from slack]} { set worst_from $path }
}
# A new search frees the paths of the last one, so their figures are kept.
set end_groups {}
foreach path $from_port { dict incr end_groups [register_group [get_property $path endpoint]] }
set from_count [llength $from_port]
set from_worst [list [get_property $worst_from slack] [get_full_name [get_property $worst_from endpoint]]]
set shared [find_timing_paths -through [dict values $cone_pins] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1000 -unique_paths_to_endpoint]
set groups {}
foreach path $shared {
  set group [register_group [get_property $path startpoint]]
  set slack [get_property $path slack]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 $slack [get_full_name [get_property $path endpoint]]]
  }
  lassign [dict get $groups $group] count worst end
  if {$slack < $worst} { set worst $slack; set end [get_full_name [get_property $path endpoint]] }
  dict set groups $group [list [incr count] $worst $end]
}

puts $summary "\nINPUT CONE OF $cone_name (setup)\n"
puts $summary [format "paths from the port: %d endpoints in %d register groups, worst slack %.4f ns to %s" \
  $from_count [dict size $end_groups] {*}$from_worst]
puts $summary [format "gates on them: %d, at most %d on one path" [dict size $cone_pins] $deepest]
puts $summary "endpoint register groups: [join [lsort [dict keys $end_groups]] {, }]"
puts $summary [format "\n%-48s %6s %9s  %s" "startpoints through these gates" paths slack "worst endpoint"]
set rows {}
dict for {group row} $groups { lappend rows [list $group {*}$row] }
foreach row [lsort -real -index 2 $rows] {
  puts $summary [format "%-48s %6d %9.4f  %s" {*}$row]
}

# CLOCK ARRIVAL
# Rising clock edge at each clock pin, midway between the early and the late
# arrival, which is how the sign-off takes the mean. Every flop of the block
# takes the rising edge. The SRAMs take it for writes and give read data after
# the falling one, so their insertion delay is also that of the rising edge.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text - early late]} {
    error "worst paths: no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  list [llength $times] $low $mean $high [expr {$high - $low}]
}

set figures [json::json2dict [read [set source [open $figures_file]]][close $source]]
set figures [dict get $figures figures]
set misses {}
proc agree {what measured key} {
  if {![dict exists $::figures $key]} { error "worst paths: no figure $key in $::figures_file" }
  set expected [dict get $::figures $key]
  set verdict [expr {abs($measured - $expected) <= 0.0005 ? "agrees" : "DIFFERS"}]
  if {$verdict eq "DIFFERS"} { lappend ::misses $what }
  puts $::summary [format "%-28s %9.4f  sign-off %9.4f  %s" $what $measured $expected $verdict]
}

puts $summary "\nCLOCK ARRIVAL (ns, rising edge, midway between early and late)\n"
puts $summary [format "%-9s %-20s %6s %8s %8s %8s %8s" clock "clock pins" count min mean max spread]
foreach clock {clk_core clk_reg} {
  set times [lmap pin $flop_clock_pins($clock) { arrival $pin $clock }]
  set mean($clock) [lindex [spread $times] 2]
  puts $summary [format "%-9s %-20s %6d %8.4f %8.4f %8.4f %8.4f" $clock registers {*}[spread $times]]
}
set sram_times [lmap pin $sram_clock_pins { arrival $pin clk_core }]
puts $summary [format "%-9s %-20s %6d %8.4f %8.4f %8.4f %8.4f" clk_core "SRAM clk0 and clk1" {*}[spread $sram_times]]
puts $summary ""
foreach pin $sram_clock_pins time $sram_times {
  puts $summary [format "  %-52s %8.4f" [get_full_name $pin] $time]
}

# ELECTRICAL
# The SRAM view limits its address and mask pins to a slew that no cell of
# the kit meets. Those pins are held to the SDC's design-wide limit instead,
# as the sign-off's configuration lists them.
set constraints_copy [file tempfile constraints_name .sdc]
close $constraints_copy
write_sdc -no_timestamp $constraints_name
set source [open $constraints_name]
set text [read $source]
close $source
file delete $constraints_name
if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text - design_slew_limit]} {
  error "worst paths: the constraints set no design-wide max transition"
}

proc checks {kind count} {
  with_output_to_variable text [list report_check_types -$kind -max_count $count -no_line_splits -digits 4]
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line - pin limit value slack]} {
      lappend rows [list $pin $limit $value $slack]
    }
  }
  if {![llength $rows]} { error "worst paths: no rows in report_check_types -$kind" }
  return $rows
}

set sram_cells {}
foreach pin $sram_clock_pins { dict set sram_cells [get_full_name [get_cells -of_objects $pin]] 1 }
proc sram_pin {name} {
  dict exists $::sram_cells [string range $name 0 [string last / $name]-1]
}

puts $summary "\nELECTRICAL (ns, fF)\n"
puts $summary [format "%-16s %-52s %9s %9s %9s" check pin limit value slack]
set held {}
set own {}
foreach row [checks max_slew 1000] {
  lassign $row pin limit value
  if {$limit < $design_slew_limit && [sram_pin $pin]} {
    if {$held eq ""} { set held [list $pin $design_slew_limit $value [expr {$design_slew_limit - $value}]] }
  } elseif {$own eq ""} {
    set own $row
  }
  if {$held ne "" && $own ne ""} break
}
if {$own eq "" || $held eq ""} { error "worst paths: max_slew report without a cell pin or a listed SRAM pin" }
puts $summary [format "%-16s %-52s %9.4f %9.4f %9.4f" "max slew" {*}$own]
puts $summary [format "%-16s %-52s %9.4f %9.4f %9.4f" "max slew, SRAM" {*}$held]
puts $summary [format "%-16s %-52s %9.4f %9.4f %9.4f" "max capacitance" {*}[lindex [checks max_capacitance 1] 0]]
puts $summary [format "%-16s %-52s %9.0f %9.0f %9.0f" "max fanout" {*}[lindex [checks max_fanout 1] 0]]

# AGREEMENT WITH THE SIGN-OFF
# A session that does not reproduce the sign-off's own figures was set up
# differently, and its tables would explain another run.
puts $summary "\nAGREEMENT WITH $figures_file\n"
agree "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]] setup_slack_${mode}_${corner}_ns
agree "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]] hold_slack_${mode}_${corner}_ns
foreach clock {clk_core clk_reg} {
  agree "$clock mean arrival" $mean($clock) clock_arrival_${clock}_${mode}_${corner}_ns
}
close $summary
set source [open $summary_file]
puts [read $source]
close $source
if {[llength $misses]} {
  puts "worst paths FAIL: these differ from the sign-off's figures: [join $misses {, }]"
  exit 1
}
