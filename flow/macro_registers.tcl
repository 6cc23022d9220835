set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(MACRO_REGISTER_REACH_UM) * $dbu)}]

# Read captures are followed through their enable muxes at every macro
# (MACRO_REGISTER_ENABLE_MUX = 1) or at the macros whose instance names,
# without escapes, match one of its patterns, and at none where it is unset
# or 0.
set ::enable_mux_macros [expr {[info exists ::env(MACRO_REGISTER_ENABLE_MUX)] ? $::env(MACRO_REGISTER_ENABLE_MUX) : 0}]
if {$::enable_mux_macros eq "1"} { set ::enable_mux_macros * } elseif {$::enable_mux_macros eq "0"} { set ::enable_mux_macros {} }
set ::follow_enables 0
set ::enable_muxes {}

proc is_register {inst} {
  [$inst getMaster] isSequential
}

proc is_signal {iterm} {
  expr {[$iterm getSigType] eq "SIGNAL"}
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && [regexp {__(buf|inv|clkbuf)_} [$master getName]]}
}

# A gate that drives the data pin of one register and takes back its
# output, as synthesis builds a load enable, is followed to that register.
proc enable_register {inst} {
  if {[is_register $inst]} { return "" }
  set output ""
  set inputs {}
  foreach pin [$inst getITerms] {
    if {![is_signal $pin] || [$pin getNet] eq "NULL"} continue
    if {[$pin isOutputSignal]} { set output [$pin getNet] } else { lappend inputs [$pin getNet] }
  }
  if {$output eq "" || [llength [$output getITerms]] != 2} { return "" }
  foreach sink [$output getITerms] {
    set register [$sink getInst]
    if {$register eq $inst || ![is_register $register] || ![$sink isInputSignal]} continue
    foreach pin [$register getITerms] {
      if {[$pin isOutputSignal] && [lsearch -exact $inputs [$pin getNet]] >= 0} { return $register }
    }
  }
  return ""
}

# Registers behind a macro pin, through at most two buffers or inverters.
proc registers_at {iterm} {
  registers_behind [$iterm getNet] $iterm [$iterm isOutputSignal]
}

# Registers on a net that a pin drives (outward 1) or reads, through at
# most two buffers or inverters; clock pins are not followed.
proc registers_behind {net iterm outward} {
  set found {}
  set nets [list $net]
  for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {$other eq $iterm || [$other isClocked]} continue
        set inst [$other getInst]
        set toward [expr {$outward ? [$other isInputSignal] : [$other isOutputSignal]}]
        if {!$toward} continue
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {$::follow_enables && $outward &&
                  [set register [enable_register $inst]] ne ""} {
          lappend found $register
          dict set ::enable_muxes [$register getName] $inst
        } elseif {[is_buffer $inst]} {
          foreach pin [$inst getITerms] {
            if {[is_signal $pin] && [$pin getIoType] ne [$other getIoType]} { lappend next [$pin getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# A point just outside the macro, across from the pin, and the outward direction.
proc outside {macro iterm reach} {
  set box [$macro getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [list \
    [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  switch $side {
    west  { list [expr {[$box xMin] - $reach}] $y -1 0 }
    east  { list [expr {[$box xMax] + $reach}] $y 1 0 }
    south { list $x [expr {[$box yMin] - $reach}] 0 -1 }
    north { list $x [expr {[$box yMax] + $reach}] 0 1 }
  }
}

# PIN REGISTERS
set targets {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} continue
  set ::follow_enables 0
  foreach pattern $::enable_mux_macros {
    if {[string match $pattern [string map {\\ {}} [$macro getName]]]} { set ::follow_enables 1 }
  }
  foreach iterm [$macro getITerms] {
    if {![is_signal $iterm] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
    foreach inst [registers_at $iterm] {
      dict lappend targets [$inst getName] [outside $macro $iterm $reach]
    }
  }
}

# A register that serves pins far apart is left to the placer.
set ::held_registers {}
set spread [expr {round($::env(MACRO_REGISTER_SPREAD_UM) * $dbu)}]
set taken {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {name points} $targets {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $spread ||
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $spread} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # Registers at one pin stack up outward, a row height apart.
  lassign [lindex $points 0] - - dx dy
  set key "[expr {$x / $dbu}],[expr {$y / $dbu}]"
  set count [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0}]
  dict set taken $key [expr {$count + 1}]
  set x [expr {$x + $count * $row_height * $dx}]
  set y [expr {$y + $count * $row_height * $dy}]

  set inst [$block findInst $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus FIRM
  lappend ::held_registers $name

  # The enable mux of a read capture sits beside its register, along the face.
  if {[dict exists $::enable_muxes $name]} {
    set mux [dict get $::enable_muxes $name]
    if {$dx == 0} {
      $mux setLocation [expr {$x + [[$inst getMaster] getWidth] / 2}] $y
    } else {
      $mux setLocation [expr {$x - [[$mux getMaster] getWidth] / 2}] [expr {$y + $row_height}]
    }
    $mux setPlacementStatus FIRM
    lappend ::held_registers [$mux getName]
  }
}
# Port registers follow enable muxes wherever any macro's captures do.
set ::follow_enables [expr {[llength $::enable_mux_macros] > 0}]
utl::info FLW 930 "macro registers: [llength $::held_registers] placed beside SRAM pins"

# SRAM CLOCK GATES
# A gate on an SRAM clock pin stands beside the pin from the start.
set gates 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match $::env(CLOCK_GATE_CELLS) [[[$driver getInst] getMaster] getName]]} continue
    set gate [$driver getInst]
    lassign [outside $macro $iterm $reach] x y
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
    $gate setPlacementStatus FIRM
    lappend ::held_registers [$gate getName]
    incr gates
  }
}
utl::info FLW 932 "macro registers: $gates SRAM clock gates placed beside their pins"

# PORT REGISTERS
# The register of each port goes a little inside the outline across from
# its pin, and registers at one pin stack up inward.
if {[info exists ::env(PORT_REGISTER_REACH_UM)] && [info exists ::env(PORT_REGISTER_PORTS)]} {
  set port_reach [expr {round($::env(PORT_REGISTER_REACH_UM) * $dbu)}]
  set die [$block getDieArea]
  lassign [lmap value $::env(NOTCH_AREA) {expr {round($value * $dbu)}}] notch_x1 notch_y1
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $::env(PORT_REGISTER_PORTS) {
      if {[string match $pattern $name]} { set wanted 1 }
    }
    if {!$wanted} continue
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bterm getNet] eq "NULL"} continue
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Inward from the nearest edge of the L.
    set gaps [list [expr {$x - [$die xMin]}] {1 0} [expr {$y - [$die yMin]}] {0 1}]
    if {$x > $notch_x1} { lappend gaps [expr {abs($y - $notch_y1)}] {0 -1} }
    if {$y > $notch_y1} { lappend gaps [expr {abs($x - $notch_x1)}] {-1 0} }
    lassign [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] dx dy
    if {$dx > 0} { set x [expr {[$die xMin] + $port_reach}] }
    if {$dy > 0} { set y [expr {[$die yMin] + $port_reach}] }
    if {$dx < 0} { set x [expr {$notch_x1 - $port_reach}] }
    if {$dy < 0} { set y [expr {$notch_y1 - $port_reach}] }

    set outward [expr {[$bterm getIoType] eq "INPUT"}]
    set count 0
    foreach inst [registers_behind [$bterm getNet] "" $outward] {
      if {[lsearch -exact $::held_registers [$inst getName]] >= 0} continue
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$x + $count * $row_height * $dx - ($dx < 0 ? $width : ($dx > 0 ? 0 : $width / 2))}] \
        [expr {$y + $count * $row_height * $dy}]
      $inst setPlacementStatus FIRM
      lappend ::held_registers [$inst getName]
      incr count
      incr placed
    }
  }
  utl::info FLW 931 "port registers: $placed placed beside their pins"
}
