source $::env(PROJECT_DIR)/flow/cell_padding.tcl

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

# Inversions from the clock port to a net, or nothing behind a clock gate.
proc clock_parity {net} {
  set parity 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {[regexp {__(clk)?inv} [$master getName]]} {
      set parity [expr {!$parity}]
    } elseif {![regexp {__(clkbuf|buf|clkdlybuf)} [$master getName]]} {
      return ""
    }
    set net [[input_of [$driver getInst]] getNet]
  }
  return $parity
}

# An SRAM clock pin onto a tree net. Its own buffer stays beside the macro,
# and a strong buffer, or an inverter where the net is inverted, beside the
# net's driver carries the long wire between them, so that the tree net takes
# only a pin load and the macro pin a short wire.
proc hang_sram_clock {macro port net} {
  set block [ord::get_db_block]
  set buffer [[[[$macro findITerm clk$port] getNet] getFirstOutput] getInst]
  set input [input_of $buffer]
  set name "[$buffer getName]_driver"
  set old [$block findInst $name]
  if {$old ne "NULL"} {
    set link [$input getNet]
    odb::dbInst_destroy $old
  } else {
    set link [odb::dbNet_create $block "[$buffer getName]_branch"]
    $link setSigType CLOCK
    $input disconnect
    $input connect $link
  }

  set master [[ord::get_db] findMaster [expr {[clock_parity $net] ? $::env(SRAM_CLOCK_INVERTER) : $::env(SRAM_CLOCK_DRIVER)}]]
  set driver [odb::dbInst_create $block $master $name]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $link }
    if {[$iterm isInputSignal]} { $iterm connect $net }
  }
}

# Late arrival of the rising clock edge at a pin, at the slow corner.
proc clock_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# The flop that captures a dout pin, through repeaters and its enable mux.
proc capture_flop {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 6} {incr level} {
    set next ""
    foreach sink [$net getITerms] {
      if {$sink eq $iterm || ![$sink isInputSignal]} continue
      set inst [$sink getInst]
      if {[[$inst getMaster] isSequential]} { return $inst }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set next [$pin getNet] }
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# CLOCKS WITHOUT A TREE
# The tree builder can leave a clock with few registers on the bare port net.
# Such a clock gets one clock buffer after its port, so that every clock has
# a built tree.
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set net [get_nets -of_objects $port]
  set direct 0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input" && [get_property [get_cells -of_objects $pin] is_sequential]} {
      incr direct
    }
  }
  if {$direct} {
    set name [get_name $clock]
    insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net $net -buffer_name ${name}_root -net_name ${name}_root
    utl::info FLW 950 "clock tree: $name drove $direct registers from its port and got a root buffer"
  }
}

# SRAM CLOCK PINS ON THE CAPTURE BRANCH
# A read has only the half period after the falling edge, and a macro clock
# pin that arrives after its capture flops' takes that time from the read.
# Each SRAM clock pin whose port is read is moved onto the net above the
# leaf that clocks most of the port's capture flops, and one level higher at
# a time until the pin arrives a little ahead of the earliest of them, so
# that the macro shares their branch as far down as it can. The lead covers
# the change from placement estimates to the routed wires.
if {[info exists ::env(SRAM_CLOCK_ON_CAPTURE_BRANCH)] && $::env(SRAM_CLOCK_ON_CAPTURE_BRANCH)} {
  set ::clock_tree_built 1
  read_sdc $::env(MRTX_SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} { lappend macros $inst }
  }
  foreach macro $macros {
    foreach port {0 1} {
      set captures {}
      set leaves {}
      foreach iterm [$macro getITerms] {
        if {![string match "dout${port}\\\[*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set capture [capture_flop $iterm]
        if {$capture eq ""} continue
        lappend captures "[$capture getName]/CLK"
        set leaf [[[$capture findITerm CLK] getNet] getFirstOutput]
        if {$leaf ne "NULL"} { dict incr leaves [$leaf getInst] }
      }
      if {![dict size $leaves]} continue
      set earliest [tcl::mathfunc::min {*}[lmap pin $captures { clock_arrival $pin }]]
      set stage [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]
      set clock_pin "[$macro getName]/clk$port"
      for {set level 1} {$level <= $::env(SRAM_CLOCK_LEVELS)} {incr level} {
        set branch [[input_of $stage] getNet]
        set parity [clock_parity $branch]
        if {$parity eq ""} {
          utl::warn FLW 954 "clock tree: $clock_pin stops below a clock gate"
          break
        }
        hang_sram_clock $macro $port $branch
        estimate_parasitics -placement
        set arrival [clock_arrival $clock_pin]
        if {$arrival <= $earliest - $::env(SRAM_CLOCK_LEAD_NS)} break
        set driver [$branch getFirstOutput]
        if {$driver eq "NULL"} break
        set stage [$driver getInst]
      }
      utl::info FLW 953 [format "clock tree: %s %d levels above its capture leaf, %.3f ns against %.3f ns at the earliest capture flop" \
        $clock_pin [expr {min($level, $::env(SRAM_CLOCK_LEVELS))}] $arrival $earliest]
    }
  }
  global_connect
}

# PORT DELAYS FROM THE TREE
# The constraints are read again with the tree built, so that port delays
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(MRTX_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/slew_limit.tcl

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
