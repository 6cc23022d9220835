read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  utl::error FLW 960 "metal eco: [$inst getName] has no output"
}

# FREE SPARES
# A spare is free while every input is on its cluster's tie net and its
# output is open. A cluster stands where its tie cell is.
set ::clusters [dict create]
set ::free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)_(\d+)$} [$inst getName] -> cluster cell copy]} {
    if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster]} {
      dict set ::clusters $cluster [centre $inst]
    }
    continue
  }
  set low [$block findNet spare_${cluster}_low]
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne $low} { set open 0 }
  }
  if {$open} {
    dict lappend ::free $cluster [list $cell $inst]
  }
}
utl::info FLW 961 "metal eco: [llength [join [dict values $::free]]] free spares in [dict size $::clusters] clusters"

# IMPLEMENTATIONS
# Each function of the patch and the spare cells that can take it, with the
# pin of the function on each spare pin, or a tie level. A cell of its own
# kind comes first, and others are taken only where it is used up nearby.
set ::implementations [dict create \
  inv   {{inv_1 {A A}} {xor2_1 {A A B 1}} {mux2_1 {S A A0 1 A1 0}} {nand2_1 {A A B A}} {nor2_1 {A A B A}}} \
  buf   {{buf_4 {A A}} {buf_2 {A A}}} \
  nand2 {{nand2_1 {A A B B}} {a21oi_1 {A1 A A2 B B1 0}} {o21ai_1 {A1 A A2 0 B1 B}}} \
  nor2  {{nor2_1 {A A B B}} {o21ai_1 {A1 A A2 B B1 1}} {a21oi_1 {A1 A A2 1 B1 B}}} \
  and2  {{and2_1 {A A B B}} {mux2_1 {S A A1 B A0 0}}} \
  or2   {{or2_1 {A A B B}} {mux2_1 {S A A1 1 A0 B}}} \
  xor2  {{xor2_1 {A A B B}}} \
  mux2  {{mux2_1 {A0 A0 A1 A1 S S}}} \
  a21oi {{a21oi_1 {A1 A1 A2 A2 B1 B1}}} \
  o21ai {{o21ai_1 {A1 A1 A2 A2 B1 B1}}}]
set ::penalty [expr {round($::env(ECO_OTHER_CELL_PENALTY_UM) * $dbu)}]
set ::stick [expr {round($::env(ECO_CLUSTER_STICK_UM) * $dbu)}]

proc function_of {master} {
  regsub {^sky130_fd_sc_hd__} $master {} name
  regsub {_\d+$} $name {} name
  return $name
}

# The free spare nearest a point that can take a function. With a limit,
# only clusters within that distance of another point are taken.
proc take_spare {function point {from {}} {limit inf} {preferred {}}} {
  set best {}
  set best_cost inf
  set rank 0
  foreach implementation [dict get $::implementations $function] {
    lassign $implementation cell pins
    dict for {cluster spares} $::free {
      set place [dict get $::clusters $cluster]
      if {$from ne {} && [distance $from $place] > $limit} continue
      foreach spare $spares {
        if {[lindex $spare 0] ne $cell} continue
        set cost [expr {[distance $point $place] + $rank * $::penalty}]
        if {[llength $preferred] && $cluster ni $preferred} {
          # A part spills to the cluster nearest those that it already uses.
          set nearest inf
          foreach other $preferred {
            set nearest [expr {min($nearest, [distance [dict get $::clusters $other] $place])}]
          }
          set cost [expr {$nearest + $rank * $::penalty + $::stick}]
        }
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $cluster [lindex $spare 1] $pins]
        }
        break
      }
    }
    incr rank
  }
  if {$best eq {}} {
    utl::error FLW 962 "metal eco: no free spare can take a $function there"
  }
  lassign $best cluster inst
  $inst setDoNotTouch 0
  [[ord::get_db_block] findNet spare_${cluster}_low] setDoNotTouch 0
  set spares [dict get $::free $cluster]
  set index [lsearch -exact -index 1 $spares $inst]
  dict set ::free $cluster [lreplace $spares $index $index]
  return $best
}

# GATES OF THE PATCH
# A source is a pin of a placed instance, a port, a tie level or the output
# of another gate of the patch.
set gates [dict create]
set group_of [dict create]
set targets {}
foreach entry $::metal_patch {
  switch [lindex $entry 0] {
    gate {
      lassign $entry - name master inputs group
      dict set gates $name [list $master $inputs]
      dict set group_of $name $group
    }
    rectify {
      lassign $entry - register pin master source
      set inst [$block findInst $register]
      if {$inst eq "NULL"} {
        utl::error FLW 963 "metal eco: no register $register"
      }
      set name rectify_[llength $targets]
      dict set gates $name [list $master [list A [list net [[$inst findITerm $pin] getNet]] B $source]]
      dict set group_of $name $name
      lappend targets [list $name $inst $pin]
    }
  }
}

proc source_net {source} {
  set block [ord::get_db_block]
  switch [lindex $source 0] {
    pin {
      set inst [$block findInst [lindex $source 1]]
      if {$inst eq "NULL"} {
        utl::error FLW 964 "metal eco: no instance [lindex $source 1]"
      }
      return [[$inst findITerm [lindex $source 2]] getNet]
    }
    port {
      return [[$block findBTerm [lindex $source 1]] getNet]
    }
    wire {
      lassign $source - name driver pin
      set net [$block findNet $name]
      set output [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$output eq "NULL" || [[$output getInst] getName] ne $driver || [[$output getMTerm] getName] ne $pin} {
        utl::error FLW 970 "metal eco: net $name is not driven by $driver/$pin in the layout"
      }
      return $net
    }
    net {
      return [lindex $source 1]
    }
  }
  return ""
}

# ANCHORS
# A gate whose inputs come from one place goes to the cluster nearest the
# centre of the patch inputs behind it. A gate that joins inputs from
# places farther apart than a cluster pitch goes where its load is, and a
# rectifying gate goes to its register, so that one net crosses between
# places.
set loads [dict create]
dict for {name gate} $gates {
  foreach {pin source} [lindex $gate 1] {
    if {[lindex $source 0] eq "gate"} { dict lappend loads [lindex $source 1] $name }
  }
}

proc leaf_places {name gates cache} {
  upvar $cache known
  if {[dict exists $known $name]} { return [dict get $known $name] }
  set places {}
  foreach {pin source} [lindex [dict get $gates $name] 1] {
    switch [lindex $source 0] {
      pin { lappend places [centre [[ord::get_db_block] findInst [lindex $source 1]]] }
      wire { lappend places [centre [[ord::get_db_block] findInst [lindex $source 2]]] }
      gate { lappend places {*}[leaf_places [lindex $source 1] $gates known] }
    }
  }
  dict set known $name $places
  return $places
}

set place_reach [expr {round($::env(ECO_PLACE_REACH_UM) * $dbu)}]
set known [dict create]

# Places: the patch inputs joined by single linkage within a pitch. A gate
# whose inputs lie in one place is anchored at that place's centre, so the
# gates of one part share their clusters.
set points {}
dict for {name gate} $gates { lappend points {*}[leaf_places $name $gates known] }
set points [lsort -unique $points]
set place_of [dict create]
set groups {}
foreach point $points {
  set joined {}
  set rest {}
  foreach group $groups {
    set near 0
    foreach other $group { if {[distance $point $other] <= $place_reach} { set near 1; break } }
    if {$near} { lappend joined {*}$group } else { lappend rest $group }
  }
  set groups [concat $rest [list [concat $joined [list $point]]]]
}
foreach group $groups {
  set sum_x 0
  set sum_y 0
  foreach point $group {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  foreach point $group { dict set place_of $point $centre }
}
set anchors [dict create]
foreach target $targets {
  lassign $target name inst
  dict set anchors $name [centre $inst]
}
set pending [dict keys $gates]
while {[llength $pending]} {
  set waiting {}
  foreach name $pending {
    if {[dict exists $anchors $name]} continue
    set centres [lsort -unique [lmap place [leaf_places $name $gates known] { dict get $place_of $place }]]
    if {[llength $centres] == 1} {
      dict set anchors $name [lindex $centres 0]
    } elseif {[dict exists $loads $name] && [dict exists $anchors [lindex [dict get $loads $name] 0]]} {
      dict set anchors $name [dict get $anchors [lindex [dict get $loads $name] 0]]
    } else {
      lappend waiting $name
    }
  }
  if {[llength $waiting] == [llength $pending]} {
    utl::error FLW 968 "metal eco: no place found for [lindex $waiting 0]"
  }
  set pending $waiting
}

# SPARES FOR THE GATES
set used [dict create]
set report {}
set anchor_clusters [dict create]
# Within a place, gates are taken from the part's root towards its inputs,
# so that a cluster holds a connected piece and few nets cross between
# clusters.
proc part_order {name gates anchors seen} {
  upvar $seen visited
  if {[dict exists $visited $name]} { return {} }
  dict set visited $name 1
  set order [list $name]
  foreach {pin source} [lindex [dict get $gates $name] 1] {
    if {[lindex $source 0] eq "gate" && [dict get $anchors [lindex $source 1]] eq [dict get $anchors $name]} {
      lappend order {*}[part_order [lindex $source 1] $gates $anchors visited]
    }
  }
  return $order
}
set visited [dict create]
set order {}
foreach target $targets { lappend order {*}[part_order [lindex $target 0] $gates $anchors visited] }
dict for {name gate} $gates {
  set root 1
  if {[dict exists $loads $name]} {
    foreach load [dict get $loads $name] {
      if {[dict get $anchors $load] eq [dict get $anchors $name]} { set root 0 }
    }
  }
  if {$root} { lappend order {*}[part_order $name $gates $anchors visited] }
}
foreach name [dict keys $gates] {
  if {$name ni $order} { lappend order $name }
}
# Each group of the patch, a part that fits one cluster, goes whole to the
# cluster nearest its anchor that can take all of its gates. The gates of a
# group then stay there, and spill to a second cluster only where no such
# cluster was found.
# The spares of a cluster that are left after the groups already placed.
proc fits_in {cluster functions} {
  set spares [expr {[dict exists $::reserve $cluster] ? [dict get $::reserve $cluster] : {}}]
  foreach function $functions {
    set taken 0
    foreach implementation [dict get $::implementations $function] {
      set index [lsearch -exact $spares [lindex $implementation 0]]
      if {$index >= 0} {
        set spares [lreplace $spares $index $index]
        set taken 1
        break
      }
    }
    if {!$taken} { return {} }
  }
  return [list $spares]
}
set ::reserve [dict create]
dict for {cluster spares} $::free { dict set ::reserve $cluster [lmap spare $spares { lindex $spare 0 }] }
set group_members [dict create]
foreach name $order { dict lappend group_members [dict get $group_of $name] $name }
set group_cluster [dict create]
dict for {group members} $group_members {
  set functions [lmap name $members { function_of [lindex [dict get $gates $name] 0] }]
  set anchor [dict get $anchors [lindex $members 0]]
  set ranked [lsort -integer -index 1 [lmap cluster [dict keys $::clusters] {
    list $cluster [distance $anchor [dict get $::clusters $cluster]] }]]
  foreach entry $ranked {
    set left [fits_in [lindex $entry 0] $functions]
    if {[llength $left]} {
      dict set group_cluster $group [lindex $entry 0]
      dict set ::reserve [lindex $entry 0] [lindex $left 0]
      break
    }
  }
}
foreach name $order {
  set gate [dict get $gates $name]
  set function [function_of [lindex $gate 0]]
  set anchor [dict get $anchors $name]
  set group [dict get $group_of $name]
  if {[dict exists $group_cluster $group]} {
    set preferred [list [dict get $group_cluster $group]]
  } else {
    set preferred [expr {[dict exists $anchor_clusters $group] ? [dict get $anchor_clusters $group] : {}}]
  }
  dict set used $name [take_spare $function $anchor {} inf $preferred]
  lassign [dict get $used $name] cluster inst
  if {$cluster ni $preferred} { dict lappend anchor_clusters $group $cluster }
  utl::info FLW 969 [format "metal eco: %s (%s) on %s, %.1f um from its anchor" $name $function [$inst getName] \
    [expr {double([distance [centre $inst] [dict get $anchors $name]]) / $dbu}]]
}

# NETS
# Every changed net is listed for the router, and its wiring is removed.
set changed [dict create]
proc changed {net} {
  upvar changed changed
  if {$net ne "NULL" && $net ne ""} { dict set changed [$net getName] $net }
}

# A tapped net of the layout is taken where its driver is nearest the
# spare: at the net itself or at the output of a buffer that it feeds, which
# carries the same value and spares a weak driver a long wire.
proc tap_point {net near} {
  set best $net
  set driver [$net getFirstOutput]
  set best_distance [expr {$driver eq "NULL" ? inf : [distance [centre [$driver getInst]] $near]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} continue
    set output [output_pin $inst]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} continue
    set distance [distance [centre $inst] $near]
    if {$distance < $best_distance} {
      set best [$output getNet]
      set best_distance $distance
    }
  }
  return $best
}

proc level_net {cluster level} {
  set block [ord::get_db_block]
  if {$level == 0} { return [$block findNet spare_${cluster}_low] }
  set net [$block findNet spare_${cluster}_high]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block spare_${cluster}_high]
    set tie [$block findInst spare_${cluster}_tie]
    $tie setDoNotTouch 0
    [$tie findITerm HI] connect $net
  }
  return $net
}

set outputs [dict create]
dict for {name choice} $used {
  dict set outputs $name [odb::dbNet_create $block eco_$name]
}

dict for {name choice} $used {
  lassign $choice cluster inst pins
  set inputs [lindex [dict get $gates $name] 1]
  foreach {spare_pin value} $pins {
    set iterm [$inst findITerm $spare_pin]
    changed [$iterm getNet]
    if {$value in {0 1}} {
      set net [level_net $cluster $value]
    } else {
      set source [dict get $inputs $value]
      if {[lindex $source 0] eq "gate"} {
        set net [dict get $outputs [lindex $source 1]]
      } elseif {[lindex $source 0] eq "const"} {
        set net [level_net $cluster [lindex $source 1]]
      } elseif {[lindex $source 0] eq "net"} {
        set net [source_net $source]
      } else {
        set net [tap_point [source_net $source] [centre $inst]]
      }
    }
    $iterm disconnect
    $iterm connect $net
    changed $net
  }
  set net [dict get $outputs $name]
  [output_pin $inst] connect $net
  changed $net
  lappend report [format "%-22s %-26s %-22s %8.1f %8.1f" $name [$inst getName] [[$inst getMaster] getName] \
    [expr {double([lindex [centre $inst] 0]) / $dbu}] [expr {double([lindex [centre $inst] 1]) / $dbu}]]
}

# RECTIFIED REGISTERS
foreach target $targets {
  lassign $target name inst pin
  set iterm [$inst findITerm $pin]
  changed [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $outputs $name]
}

# REPEATERS
# A patch net longer than its driver's reach gets repeaters from the
# clusters on its way: the first within the gate's reach of its driver,
# each next within a buffer's reach of the last and nearest the load.
set gate_reach [expr {round($::env(ECO_GATE_REACH_UM) * $dbu)}]
set buffer_reach [expr {round($::env(ECO_BUFFER_REACH_UM) * $dbu)}]
set repeaters 0
dict for {name net} $outputs {
  set from [centre [lindex [dict get $used $name] 1]]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set span 0
  foreach sink $sinks { set span [expr {max($span, [distance $from [centre [$sink getInst]]])}] }
  if {$span <= $gate_reach} continue
  if {[llength $sinks] != 1} {
    utl::warn FLW 966 [format "metal eco: eco_%s has %d loads over %.1f um, left without repeaters" \
      $name [llength $sinks] [expr {double($span) / $dbu}]]
    continue
  }
  set sink [lindex $sinks 0]
  set far [centre [$sink getInst]]
  set reach $gate_reach
  set current $net
  while {[distance $from $far] > $reach} {
    set choice [take_spare buf $far $from $reach]
    lassign $choice cluster inst pins
    set place [centre $inst]
    if {$reach == $buffer_reach && [distance $place $far] >= [distance $from $far]} {
      utl::error FLW 967 [format "metal eco: no repeater brings eco_%s nearer its load, %.1f um away at (%.1f, %.1f)" $name [expr {double([distance $from $far]) / $dbu}] [expr {double([lindex $far 0]) / $dbu}] [expr {double([lindex $far 1]) / $dbu}]]
    }
    set next [odb::dbNet_create $block eco_${name}_repeat_$repeaters]
    foreach {spare_pin value} $pins {
      set iterm [$inst findITerm $spare_pin]
      changed [$iterm getNet]
      $iterm disconnect
      $iterm connect $current
    }
    [output_pin $inst] connect $next
    $sink disconnect
    $sink connect $next
    changed $next
    lappend report [format "%-22s %-26s %-22s %8.1f %8.1f" "$name repeater" [$inst getName] \
      [[$inst getMaster] getName] [expr {double([lindex $place 0]) / $dbu}] [expr {double([lindex $place 1]) / $dbu}]]
    set from $place
    set current $next
    set reach $buffer_reach
    incr repeaters
  }
}

# WIRING OF THE CHANGED NETS
set names {}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend names $name
}

set channel [open $::env(ECO_NETS) w]
puts $channel [join [lsort $names] "\n"]
close $channel
set channel [open $::env(ECO_REPORT) w]
puts $channel "Spare cells of the metal revision, places in um"
puts $channel [format "%-22s %-26s %-22s %8s %8s" gate spare cell x y]
puts $channel [join $report "\n"]
puts $channel "\n[dict size $used] gates, $repeaters repeaters, [llength $names] nets to route"
close $channel
utl::info FLW 965 "metal eco: [dict size $used] gates and $repeaters repeaters on spares, [llength $names] nets to route"

write_def $::env(ECO_DEF)
