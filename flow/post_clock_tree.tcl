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
    if {[regexp {__(clk|buf)?inv} [$master getName]]} {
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
# only a pin load and the macro pin a short wire. Where SRAM_CLOCK_REPEATER_UM
# is set, clock buffers repeat that wire so that no stretch of it is longer:
# a long wire on one buffer has a slow edge, whose delay the placement
# estimates foretell badly.
proc hang_sram_clock {macro port net} {
  set block [ord::get_db_block]
  set buffer [[[[$macro findITerm clk$port] getNet] getFirstOutput] getInst]
  set input [input_of $buffer]
  if {[string match $::env(CLOCK_GATE_CELLS) [[$buffer getMaster] getName]]} { set input [$buffer findITerm CLK] }
  set name "[$buffer getName]_driver"
  set link [$block findNet "[$buffer getName]_branch"]
  if {$link ne "NULL"} {
    odb::dbInst_destroy [$block findInst $name]
    for {set i 1} {[set old [$block findInst "[$buffer getName]_repeater$i"]] ne "NULL"} {incr i} {
      odb::dbInst_destroy $old
      odb::dbNet_destroy [$block findNet "[$buffer getName]_repeat$i"]
    }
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
    if {[$iterm isInputSignal]} { $iterm connect $net }
  }

  # Repeaters on the line from the driver to the own buffer
  set reach [expr {[info exists ::env(SRAM_CLOCK_REPEATER_UM)] ? $::env(SRAM_CLOCK_REPEATER_UM) : 0}]
  lassign [$buffer getLocation] x1 y1
  set dbu [$block getDbUnitsPerMicron]
  set length [expr {(abs($x1 - $x) + abs($y1 - $y)) / double($dbu)}]
  set count [expr {$reach > 0 ? int(ceil($length / $reach)) - 1 : 0}]
  set from $driver
  for {set i 1} {$i <= $count} {incr i} {
    set hop [odb::dbNet_create $block "[$buffer getName]_repeat$i"]
    $hop setSigType CLOCK
    foreach iterm [$from getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $hop }
    }
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_REPEATER)] \
      "[$buffer getName]_repeater$i"]
    lassign [free_point [expr {$x + ($x1 - $x) * $i / ($count + 1)}] [expr {$y + ($y1 - $y) * $i / ($count + 1)}]] rx ry
    $repeater setLocation $rx $ry
    $repeater setPlacementStatus PLACED
    foreach iterm [$repeater getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $hop }
    }
    set from $repeater
  }
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $link }
  }
  return $count
}

# A delay cell between an SRAM clock pin's branch and its own buffer or gate,
# beside that buffer, or none where cell is empty. The nets take no brackets,
# which the parasitics writer would mangle.
proc trim_sram_clock {macro port cell} {
  set block [ord::get_db_block]
  set buffer [[[[$macro findITerm clk$port] getNet] getFirstOutput] getInst]
  set input [input_of $buffer]
  if {[string match $::env(CLOCK_GATE_CELLS) [[$buffer getMaster] getName]]} { set input [$buffer findITerm CLK] }
  set name "[string map {\\ {} [ _ ] _} [$buffer getName]]_trim"
  set trim [$block findInst $name]
  if {$trim ne "NULL"} {
    set link [[input_of $trim] getNet]
    if {$cell ne ""} {
      $trim swapMaster [[ord::get_db] findMaster $cell]
      return
    }
    $input disconnect
    $input connect $link
    odb::dbInst_destroy $trim
    odb::dbNet_destroy [$block findNet "${name}_clock"]
    return
  }
  if {$cell eq ""} return
  set link [$input getNet]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  set trim [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  lassign [$buffer getLocation] x y
  $trim setLocation $x $y
  $trim setPlacementStatus PLACED
  [input_of $trim] connect $link
  foreach iterm [$trim getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $input disconnect
  $input connect $net
}

# A point out of every macro and out of the notch: a point inside one moves
# to the nearest of its edges, with a margin, so that the legalizer finds
# rows beside it.
proc free_point {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {10 * $dbu}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[info exists ::env(NOTCH_AREA)] && [llength $::env(NOTCH_AREA)] == 4} {
    lappend boxes [lmap value $::env(NOTCH_AREA) { expr {round($value * $dbu)} }]
  }
  foreach box $boxes {
    lassign $box x0 y0 x2 y2
    if {$x <= $x0 - $margin || $x >= $x2 + $margin || $y <= $y0 - $margin || $y >= $y2 + $margin} continue
    set moves [list [list [expr {$x0 - $margin - $x}] 0] [list [expr {$x2 + $margin - $x}] 0] \
      [list 0 [expr {$y0 - $margin - $y}]] [list 0 [expr {$y2 + $margin - $y}]]]
    set best [lindex [lsort -integer -index 2 [lmap move $moves { list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] }]] 0]
    set x [expr {$x + [lindex $best 0]}]
    set y [expr {$y + [lindex $best 1]}]
  }
  list [expr {int($x)}] [expr {int($y)}]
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
  # Bound on a read pin's lead over its latest capture flop, and the delay
  # cells that may trim a pin to it
  set lead_max [expr {[info exists ::env(SRAM_CLOCK_LEAD_MAX_NS)] ? $::env(SRAM_CLOCK_LEAD_MAX_NS) : ""}]
  set trim_cells [expr {[info exists ::env(SRAM_CLOCK_TRIM_CELLS)] ? $::env(SRAM_CLOCK_TRIM_CELLS) : ""}]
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
      set latest [tcl::mathfunc::max {*}[lmap pin $captures { clock_arrival $pin }]]
      set stage [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]
      set clock_pin "[$macro getName]/clk$port"
      set repeaters 0
      set arrival [clock_arrival $clock_pin]
      set used 0
      set best {}
      set trim ""
      for {set level 1} {$level <= $::env(SRAM_CLOCK_LEVELS)} {incr level} {
        set branch [[input_of $stage] getNet]
        set parity [clock_parity $branch]
        if {$parity eq ""} {
          utl::warn FLW 954 "clock tree: $clock_pin stops below a clock gate"
          break
        }
        set repeaters [hang_sram_clock $macro $port $branch]
        estimate_parasitics -placement
        set arrival [clock_arrival $clock_pin]
        utl::info FLW 955 [format "clock tree: %s on level %d, %d repeaters, %.3f ns, leads %.3f to %.3f ns" \
          $clock_pin $level $repeaters $arrival [expr {$earliest - $arrival}] [expr {$latest - $arrival}]]
        set used $level
        if {$lead_max eq ""} {
          if {![llength $best] || $arrival < [lindex $best 1]} { set best [list $branch $arrival $level ""] }
          if {$arrival <= $earliest - $::env(SRAM_CLOCK_LEAD_NS)} break
        } else {
          # A level that leads the latest capture flop by more than the
          # bound is tried with each delay cell in front of the pin's own
          # buffer, which brings the pin nearer the flops' arrival.
          set fits {}
          if {$latest - $arrival <= $lead_max} { lappend fits [list "" $arrival] }
          foreach cell $trim_cells {
            if {$latest - $arrival <= $lead_max} break
            trim_sram_clock $macro $port $cell
            estimate_parasitics -placement
            set trimmed [clock_arrival $clock_pin]
            utl::info FLW 957 [format "clock tree: %s on level %d behind %s, %.3f ns, leads %.3f to %.3f ns" \
              $clock_pin $level $cell $trimmed [expr {$earliest - $trimmed}] [expr {$latest - $trimmed}]]
            if {$latest - $trimmed <= $lead_max} { lappend fits [list $cell $trimmed] }
          }
          trim_sram_clock $macro $port ""
          foreach fit $fits {
            lassign $fit cell fit_arrival
            if {![llength $best] || $fit_arrival < [lindex $best 1]} { set best [list $branch $fit_arrival $level $cell] }
          }
          if {[llength $best] && [lindex $best 1] <= $earliest - $::env(SRAM_CLOCK_LEAD_NS)} break
        }
        set driver [$branch getFirstOutput]
        if {$driver eq "NULL"} break
        set stage [$driver getInst]
      }
      # A higher branch farther away can arrive later, for the longer wire
      # and its repeaters. Short of the lead, the pin goes back to the level
      # where it arrived earliest, within the bound where one is set.
      if {[llength $best] && ([lindex $best 2] != $used || [lindex $best 3] ne "" || $lead_max ne "")} {
        lassign $best branch - used trim
        set repeaters [hang_sram_clock $macro $port $branch]
        trim_sram_clock $macro $port $trim
        estimate_parasitics -placement
        set arrival [clock_arrival $clock_pin]
      } elseif {$lead_max ne ""} {
        utl::warn FLW 958 "clock tree: $clock_pin has no level within [format %.3f $lead_max] ns of its latest capture flop"
      }
      utl::info FLW 953 [format "clock tree: %s %d levels above its capture leaf%s, %d repeaters, %.3f ns against %.3f to %.3f ns at its capture flops" \
        $clock_pin $used [expr {$trim ne "" ? " behind $trim" : ""}] $repeaters $arrival $earliest $latest]

      # A pin that no level brings to its lead has its capture flops clocked
      # later instead: each leaf net of them gets a clock buffer in front of
      # those flops alone, beside the leaf's driver, which gives the read the
      # buffer's delay. A delay cell in front of that buffer adds to it, and
      # the buffer keeps the clock pins' edges fast. The new names carry no
      # brackets, which the parasitics writer would mangle.
      if {$arrival > $earliest - $::env(SRAM_CLOCK_LEAD_NS) && [info exists ::env(SRAM_CAPTURE_DELAY_CELL)]} {
        set groups {}
        foreach pin $captures {
          dict lappend groups [[[$block findInst [file dirname $pin]] findITerm CLK] getNet] $pin
        }
        set index 0
        dict for {net pins} $groups {
          set name "[string map {\\ {} [ _ ] _} [$macro getName]]_capture${port}_[incr index]"
          set delay [insert_buffer -buffer_cell $::env(SRAM_CAPTURE_DELAY_CELL) -load_pins [lmap pin $pins { get_pins $pin }] \
            -buffer_name ${name}_delay -net_name $name]
          set delay [$block findInst [get_full_name $delay]]
          lassign [[[$net getFirstOutput] getInst] getLocation] x y
          $delay setLocation $x $y
          $delay setPlacementStatus PLACED
          if {[info exists ::env(SRAM_CAPTURE_DELAY_FRONT)]} {
            set front [insert_buffer -buffer_cell $::env(SRAM_CAPTURE_DELAY_FRONT) \
              -load_pins [get_pins "[get_full_name [get_cells [$delay getName]]]/A"] -buffer_name ${name}_front -net_name ${name}_front]
            set front [$block findInst [get_full_name $front]]
            $front setLocation $x $y
            $front setPlacementStatus PLACED
          }
        }
        estimate_parasitics -placement
        set earliest [tcl::mathfunc::min {*}[lmap pin $captures { clock_arrival $pin }]]
        utl::info FLW 956 [format "clock tree: %s capture flops on %d delayed leaf nets, earliest now %.3f ns, pin %.3f ns" \
          $clock_pin $index $earliest $arrival]
      }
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

# SPARE CELLS
# They go in after the tree and its repair, into free sites, so that the
# tree is built and timed on the same placement as without them.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  source $::env(PROJECT_DIR)/flow/spare_cells.tcl
}
