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

# The part of a rectangle outside y1..y2 (upright) or x1..x2 (flat).
proc outside_pieces {box x1 y1 x2 y2} {
  lassign $box bx1 by1 bx2 by2
  set pieces {}
  if {$by2 - $by1 > $bx2 - $bx1} {
    if {$by1 < $y1} { lappend pieces [list $bx1 $by1 $bx2 $y1] }
    if {$by2 > $y2} { lappend pieces [list $bx1 $y2 $bx2 $by2] }
  } else {
    if {$bx1 < $x1} { lappend pieces [list $bx1 $by1 $x1 $by2] }
    if {$bx2 > $x2} { lappend pieces [list $x2 $by1 $bx2 $by2] }
  }
  return $pieces
}

proc overlaps {shape x1 y1 x2 y2} {
  expr {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2}
}

# Removes the part of each supply wire and supply pin on the layer that lies
# in the box, with the vias there, and keeps what sticks out on either end.
proc clip_supply {layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set removed 0
  foreach name {VDD VSS} {
    foreach bterm [[$block findNet $name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set kept {}
        set clipped 0
        foreach box [$bpin getBoxes] {
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[[$box getTechLayer] getName] eq $layer && [overlaps $box $x1 $y1 $x2 $y2]} {
            foreach piece [outside_pieces $rect $x1 $y1 $x2 $y2] { lappend kept [$box getTechLayer] $piece }
            incr clipped
          } else {
            lappend kept [$box getTechLayer] $rect
          }
        }
        if {!$clipped} continue
        odb::dbBPin_destroy $bpin
        incr removed $clipped
        if {![llength $kept]} continue
        set new_pin [odb::dbBPin_create $bterm]
        foreach {tech_layer rect} $kept {
          odb::dbBox_create $new_pin $tech_layer {*}$rect
        }
        $new_pin setPlacementStatus FIRM
      }
    }
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![overlaps $sbox $x1 $y1 $x2 $y2]} continue
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} { set via [$sbox getTechVia] }
          if {$layer ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
          odb::dbSBox_destroy $sbox
          incr removed
          continue
        }
        if {[[$sbox getTechLayer] getName] ne $layer} continue
        set kind [$sbox getWireShapeType]
        set pieces [outside_pieces [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $x1 $y1 $x2 $y2]
        set tech_layer [$sbox getTechLayer]
        odb::dbSBox_destroy $sbox
        incr removed
        foreach piece $pieces {
          odb::dbSBox_create $swire $tech_layer {*}$piece $kind
        }
      }
    }
  }
  return $removed
}

# CLEARANCES
# The core grid has no macro grid over the R90 SRAMs to cut it back, so a met4
# strap can run a fraction of a micron beside their met4 pins and close them
# off. Straps inside the row halo of those macros are removed.
set halo [expr {round($::env(MACRO_ROW_HALO_UM) * $dbu)}]
set cleared 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [$inst getOrient] ne "R90"} continue
  set box [$inst getBBox]
  incr cleared [clip_supply met4 [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Straps stop short of the notch obstructions by the width of the notch
# inset, because a strap end closer than that breaks the wide-metal spacing.
set clearance [expr {round($::env(NOTCH_CLEARANCE_UM) * $dbu)}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {met4 met5}} continue
  incr cleared [clip_supply $layer [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
utl::info FLW 945 "grid: $cleared supply shapes cut back at R90 macros and the notch"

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
