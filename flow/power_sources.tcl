read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# FEED POINTS
# The block is fed where its straps meet the outer edges of the L: met4 at
# the south and north edges, met5 at the west and east edges. Edges that face
# the notch are inner edges and carry no feed. Each point lies half a strap
# width inside the end of its strap.
proc microns {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

set lines {}
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      set half_x [expr {[$sbox getDX] / 2}]
      set half_y [expr {[$sbox getDY] / 2}]
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$layer eq "met4" && [$sbox getDY] > [$sbox getDX]} {
        if {[$sbox yMin] == [$die yMin]} { lappend points [list met4 $x [expr {[$sbox yMin] + $half_x}]] }
        if {[$sbox yMax] == [$die yMax]} { lappend points [list met4 $x [expr {[$sbox yMax] - $half_x}]] }
      } elseif {$layer eq "met5" && [$sbox getDX] > [$sbox getDY]} {
        if {[$sbox xMin] == [$die xMin]} { lappend points [list met5 [expr {[$sbox xMin] + $half_y}] $y] }
        if {[$sbox xMax] == [$die xMax]} { lappend points [list met5 [expr {[$sbox xMax] - $half_y}] $y] }
      }
    }
  }
  set points [lsort -integer -index 2 [lsort -integer -index 1 [lsort -index 0 [lsort -unique $points]]]]
  set entries [lmap point $points {
    lassign $point layer x y
    format {["%s", %s, %s]} $layer [microns $x] [microns $y]
  }]
  lappend lines "sources.$name = \["
  for {set first 0} {$first < [llength $entries]} {incr first 4} {
    lappend lines "  [join [lrange $entries $first [expr {$first + 3}]] {, }],"
  }
  lappend lines "\]"
  utl::info FLW 960 "power sources: [llength $entries] on $name"
}

set channel [open $::env(POWER_SOURCES) w]
puts $channel [join $lines \n]
close $channel
