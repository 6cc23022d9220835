set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set dbu [$block getDbUnitsPerMicron]
set half_strap [expr {round(0.8 * $dbu)}]

proc is_supply {iterm} {
  expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}
}

# A via of the core grid between two 1.6 um straps, to reuse on the bars.
proc strap_via {net} {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL"} {
        set via [$sbox getBlockVia]
        if {[[$via getBottomLayer] getName] eq "met4" && [[$via getTopLayer] getName] eq "met5"} {
          return $via
        }
      }
    }
  }
  utl::error FLW 940 "no met4 to met5 via on [$net getName]"
}

# Vertical met4 straps of the net that span the height y1..y2.
proc met4_straps {net y1 y2} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met4"} continue
      if {[$sbox getDY] <= [$sbox getDX] || [$sbox yMin] > $y1 || [$sbox yMax] < $y2} continue
      lappend straps [list [$sbox xMin] [$sbox xMax]]
    }
  }
  return $straps
}

# R90 MACRO STRAPS
# At R90 the ring's met4 bars run parallel to met5 and no chip strap lands
# on both rails. A met5 strap is laid on each bar and carried out to the
# nearest met4 strap of its net on either side.
set laid 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [$inst getOrient] ne "R90"} continue
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {![is_supply $iterm]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 941 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
    set via [strap_via $net]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $met4} continue
        set rect [$shape getBox]
        $transform apply $rect
        if {[$rect dx] < [$rect dy]} continue
        set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
        set west [$rect xMin]
        set east [$rect xMax]
        set reach_west {}
        set reach_east {}
        foreach strap [met4_straps $net [expr {$y - $half_strap}] [expr {$y + $half_strap}]] {
          lassign $strap x1 x2
          if {$x2 <= $west && ($reach_west eq {} || $x1 > [lindex $reach_west 0])} { set reach_west $strap }
          if {$x1 >= $east && ($reach_east eq {} || $x1 < [lindex $reach_east 0])} { set reach_east $strap }
        }
        if {$reach_west eq {} || $reach_east eq {}} {
          utl::error FLW 942 "no met4 strap of [$net getName] beside [$inst getName]"
        }
        odb::dbSBox_create $swire $met5 [lindex $reach_west 0] [expr {$y - $half_strap}] \
          [lindex $reach_east 1] [expr {$y + $half_strap}] STRIPE
        foreach strap [list $reach_west $reach_east] {
          odb::dbSBox_create $swire $via [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}] $y STRIPE
        }
        set step [expr {round($::env(BAR_VIA_PITCH_UM) * $dbu)}]
        for {set x [expr {$west + $step / 2}]} {$x < $east} {incr x $step} {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
        incr laid
      }
    }
  }
}
utl::info FLW 943 "grid: $laid met5 straps on R90 macro bars"

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[is_supply $iterm] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 944 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
