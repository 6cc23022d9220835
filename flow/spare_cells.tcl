set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Spares go into free sites of the legalized rows, so that no placed cell
# moves and the clock tree is built on the same placement as without them.

# ROWS AND THEIR USE
# Each row segment keeps the intervals that placed cells and placement
# blockages take, so the notch, the macros and their cut rows drop out
# without being named.
set ::row_height 0
set ::site_width 0
set ::segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set ::row_height [expr {[$box yMax] - [$box yMin]}]
  set ::site_width [[$row getSite] getWidth]
  lappend ::segments [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}

set ::used [dict create]
proc take {y x1 x2} {
  dict lappend ::used $y [list $x1 $x2]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
    take $y [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach segment $::segments {
    lassign $segment x1 y x2
    if {$y >= [$box yMin] && $y < [$box yMax]} { take $y [$box xMin] [$box xMax] }
  }
}

# KEEP-OUTS
# No cluster lies within the keep-out of a macro or of the notch, whose
# rows the chip's framer and deframer need for their own wiring.
set keepout [expr {round($::env(SPARE_MACRO_KEEPOUT_UM) * $dbu)}]
set ::keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::keepouts [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}
lassign [lmap value $::env(NOTCH_AREA) {expr {round($value * $dbu)}}] notch_x1 notch_y1 notch_x2 notch_y2
lappend ::keepouts [list [expr {$notch_x1 - $keepout}] [expr {$notch_y1 - $keepout}] $notch_x2 $notch_y2]

proc inside_keepout {x y keepouts} {
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return 1 }
  }
  return 0
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FREE SITE NEAREST A POINT
# A gap of the row segments within reach of the point and inside the box is
# searched for the cell's width and padding, outside every keep-out, and
# the site nearest the point is taken.
proc free_site {cx cy width pad reach box} {
  lassign $box bx1 by1 bx2 by2
  set best {}
  set best_distance inf
  foreach segment $::segments {
    lassign $segment sx1 sy sx2 orient
    if {abs($sy - $cy) > $reach || $sy < $by1 || $sy + $::row_height > $by2} continue
    if {$sx2 < $cx - $reach || $sx1 > $cx + $reach} continue
    set taken [lsort -integer -index 0 [expr {[dict exists $::used $sy] ? [dict get $::used $sy] : {}}]]
    set start $sx1
    foreach interval [concat $taken [list [list $sx2 $sx2]]] {
      lassign $interval x1 x2
      set low [expr {max($start + $pad, $bx1)}]
      set high [expr {min($x1, $sx2, $bx2) - $pad - $width}]
      if {$high >= $low} {
        set x [expr {min(max($cx, $low), $high)}]
        set x [expr {$sx1 + (($x - $sx1 + $::site_width - 1) / $::site_width) * $::site_width}]
        if {$x > $high} { set x [expr {$x - $::site_width}] }
        if {$x >= $low && ![inside_keepout $x $sy $::keepouts] && ![inside_keepout [expr {$x + $width}] $sy $::keepouts]} {
          set distance [expr {abs($x - $cx) + abs($sy - $cy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $x $sy $orient]
          }
        }
      }
      set start [expr {max($start, $x2)}]
    }
  }
  return $best
}

# CLUSTER CONTENT
set masters {}
foreach entry $::env(SPARE_CLUSTER_CELLS) {
  lassign [split $entry :] name count
  set master [$db findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} {
    utl::error FLW 940 "spare cells: no cell sky130_fd_sc_hd__$name"
  }
  lappend masters [list $name $master $count]
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

# SQUARE CENTROIDS
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
set core [$block getCoreArea]
set sums [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  if {[dict exists $sums $key]} {
    lassign [dict get $sums $key] count sum_x sum_y
  } else {
    lassign {0 0 0} count sum_x sum_y
  }
  dict set sums $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# CLUSTERS
# Each square of the grid from the core's south-west corner has its cluster
# at its centre. Where the centre falls in a keep-out or off the rows, the
# cluster moves to the free position in the square nearest the centroid of
# the square's cells, because the transmit macros cover the centres along
# the south edge. Every input is tied low by the cluster's own tie cell,
# RESET_B included, so a spare flop holds 0 and never starts unknown.
# Outputs are left open. Spares are kept out of repair, and the flops stay
# off the scan chains and the clock tree.
# One cluster: its tie cell and the mix, on the free sites nearest a point
# inside a box.
proc make_cluster {index cx cy box reach} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block $::tie_master spare_${index}_tie]
  set low [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm LO] connect $low
  set cells [list [list $tie $::tie_master $::site_width]]
  foreach entry $::masters {
    lassign $entry name master count
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${index}_${name}_$copy]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm connect $low
        }
      }
      lappend cells [list $inst $master 0]
    }
  }
  set spares 0
  foreach cell $cells {
    lassign $cell inst master pad
    set site [free_site $cx $cy [$master getWidth] $pad $reach $box]
    if {$site eq {}} {
      utl::error FLW 942 "spare cells: no free site for [$inst getName] within reach of its cluster"
    }
    lassign $site x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    take $y [expr {$x - $pad}] [expr {$x + [$master getWidth] + $pad}]
    if {$inst ne $tie} { incr spares }
  }
  $low setDoNotTouch 1
  return $spares
}
set ::masters $masters
set ::tie_master $tie_master

set reach [expr {round($::env(SPARE_CLUSTER_REACH_UM) * $dbu)}]
set index 0
set moved 0
set spare_count 0
set centres {}
foreach key [lsort -dictionary [dict keys $sums]] {
  lassign $key column line
  set x1 [expr {[$core xMin] + $column * $pitch}]
  set y1 [expr {[$core yMin] + $line * $pitch}]
  set square [list $x1 $y1 [expr {min($x1 + $pitch, [$core xMax])}] [expr {min($y1 + $pitch, [$core yMax])}]]
  set cx [expr {$x1 + $pitch / 2}]
  set cy [expr {$y1 + $pitch / 2}]
  set probe [free_site $cx $cy $::site_width 0 $reach $square]
  if {[inside_keepout $cx $cy $::keepouts] || $probe eq {}} {
    lassign [dict get $sums $key] count sum_x sum_y
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set probe [free_site $cx $cy $::site_width 0 $pitch $square]
    if {$probe eq {}} continue
    lassign $probe cx cy
    incr moved
  }
  lappend centres [list $cx $cy]
  incr spare_count [make_cluster $index $cx $cy $square $reach]
  incr index
}

# UNIT CLUSTERS
# A patch taps registers of the unit that it changes, and a tapped net
# keeps its driver, which reaches only about 160 um more at the slow corner.
# The units most likely to change therefore get clusters of their own among
# their registers. A unit's registers are split into groups by k-means
# (Manhattan distance, started from the quantiles of their x), and each
# group gets its clusters at its centroid, as many groups and clusters as
# the setting gives.
proc kmeans {points count} {
  set sorted [lsort -integer -index 0 $points]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    lappend centres [lindex $sorted [expr {int(($group + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      set best 0
      set best_distance inf
      for {set group 0} {$group < $count} {incr group} {
        set distance [distance_um $point [lindex $centres $group]]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] n sum_x sum_y
      lset sums $best [list [incr n] [expr {$sum_x + [lindex $point 0]}] [expr {$sum_y + [lindex $point 1]}]]
    }
    for {set group 0} {$group < $count} {incr group} {
      lassign [lindex $sums $group] n sum_x sum_y
      if {$n} { lset centres $group [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]] }
    }
  }
  return $centres
}

proc distance_um {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set unit_reach [expr {round($::env(SPARE_UNIT_REACH_UM) * $dbu)}]
set grid_clusters $index
foreach entry $::env(SPARE_UNIT_CLUSTERS) {
  lassign [split $entry :] unit groups copies
  set points {}
  foreach inst [$block getInsts] {
    if {[string match [expr {[string match {*\**} $unit] ? $unit : "$unit.*"}] [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend points [centre_of $inst]
    }
  }
  if {[llength $points] < $groups} {
    utl::error FLW 945 "spare cells: unit $unit has [llength $points] registers for $groups groups"
  }
  foreach centre [kmeans $points $groups] {
    lassign $centre cx cy
    for {set copy 0} {$copy < $copies} {incr copy} {
      lappend centres [list $cx $cy]
      incr spare_count [make_cluster $index $cx $cy [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $unit_reach]
      incr index
    }
    utl::info FLW 946 [format "spare cells: %d clusters for %s at (%.1f, %.1f) um, a centroid of its %d registers" \
      $copies $unit [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $points]]
  }
}

# REACH
# The farthest standard cell from its nearest cluster, in Manhattan distance.
set farthest 0
set farthest_cell ""
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set nearest inf
  foreach centre $centres {
    lassign $centre cx cy
    set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}

global_connect
utl::info FLW 941 "spare cells: $spare_count cells and $index tie cells in $index clusters, $grid_clusters at a pitch of $::env(SPARE_PITCH_UM) um ($moved moved off their centre) and [expr {$index - $grid_clusters}] for units"
utl::info FLW 944 [format "spare cells: farthest cell %.1f um from its nearest cluster (%s)" [expr {double($farthest) / $dbu}] $farthest_cell]
check_placement -verbose
