set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(MACRO_REGISTER_REACH_UM) * $dbu)}]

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

# Registers behind a macro pin, through at most two buffers or inverters.
proc registers_at {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        set inst [$other getInst]
        set toward [expr {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]}]
        if {!$toward} continue
        if {[is_register $inst]} {
          lappend found $inst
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
}
utl::info FLW 930 "macro registers: [llength $::held_registers] placed beside SRAM pins"
