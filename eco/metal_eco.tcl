read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
# A later revision names its nets apart from those of the revisions before it.
set ::prefix [expr {[info exists ::env(ECO_NET_PREFIX)] ? $::env(ECO_NET_PREFIX) : "eco"}]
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
  # A spare that the router cannot reach under held wiring is left out.
  if {$open && [info exists ::env(ECO_AVOID_SPARES)] && [$inst getName] in $::env(ECO_AVOID_SPARES)} {
    utl::info FLW 977 "metal eco: [$inst getName] left out, its pins have no access under the held wiring"
    set open 0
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
  inv   {{inv_1 {A A}} {xor2_1 {A A B 1}} {mux2_1 {S A A0 1 A1 0}} {nand2_1 {A A B A}} {nor2_1 {A A B A}} {a21oi_1 {A1 A A2 1 B1 0}} {o21ai_1 {A1 A A2 0 B1 1}}} \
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
set ::flops [dict create]
foreach entry $::metal_patch {
  switch [lindex $entry 0] {
    flop {
      # A new register on a spare flop, with its clock leaf and reset net.
      lassign $entry - register spare clock reset source
      set inst [$block findInst $spare]
      if {$inst eq "NULL"} {
        utl::error FLW 971 "metal eco: no spare flop $spare"
      }
      dict set ::flops $register [list $inst $clock $reset $source [odb::dbNet_create $block ${::prefix}_flop_[dict size $::flops]]]
    }
    gate {
      lassign $entry - name master inputs group
      dict set gates $name [list $master $inputs]
      dict set group_of $name $group
    }
    rectify {
      lassign $entry - register pin master source group
      set inst [$block findInst $register]
      if {$inst eq "NULL"} {
        utl::error FLW 963 "metal eco: no register $register"
      }
      set name rectify_[llength $targets]
      dict set gates $name [list $master [list A [list net [[$inst findITerm $pin] getNet]] B $source]]
      dict set group_of $name [expr {$group ne "" ? $group : $name}]
      # From the second revision on, the rectifying gate joins the group of
      # the gate that drives it, so that the two share a cluster.
      if {[info exists ::env(ECO_RECTIFY_GROUP)] && [lindex $source 0] eq "gate" && [dict exists $group_of [lindex $source 1]]} {
        dict set group_of $name [dict get $group_of [lindex $source 1]]
      }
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
    flop {
      return [lindex [dict get $::flops [lindex $source 1]] 4]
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
      flop { lappend places [centre [lindex [dict get $::flops [lindex $source 1]] 0]] }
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
# The gates of a spare flop's own cone and the gates that read its output
# go to the flop, so that its output stays short and the nets that leave
# its cluster come from gates, which take repeaters.
dict for {register flop} $::flops {
  set source [lindex $flop 3]
  set place [centre [lindex $flop 0]]
  if {[lindex $source 0] eq "gate"} {
    dict set anchors [lindex $source 1] $place
    regexp {^(p\d+_)} [lindex $source 1] -> cone
  }
  dict for {name gate} $gates {
    if {[info exists cone] && [string first $cone $name] == 0} { dict set anchors $name $place }
    foreach {pin input} [lindex $gate 1] {
      if {$input eq [list flop $register]} { dict set anchors $name $place }
    }
  }
}
# The inverter of Delta that feeds the rectifiers at an old D driver's inputs
# goes with them.
dict for {name gate} $gates {
  if {[string match *_not_delta $name] && [dict exists $loads $name]} {
    dict set anchors $name [dict get $anchors [lindex [dict get $loads $name] 0]]
  }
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
  # From the second revision on, the functions with the fewest spares that can
  # take them are fitted first, so that an inverter does not take the MUX that
  # an AND needs.
  if {[info exists ::env(ECO_FIT_CONSTRAINED_FIRST)]} {
    set functions [lsort -command {apply {{a b} {
      expr {[llength [dict get $::implementations $a]] - [llength [dict get $::implementations $b]]}}}} $functions]
  }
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
set ::gates_all $gates
set group_cluster [dict create]
# The groups anchored at a spare flop are placed first, so that the flop's
# cone finds room in the flop's own cluster.
set flop_places [lmap flop [dict values $::flops] { centre [lindex $flop 0] }]
set first {}
set rest {}
dict for {group members} $group_members {
  if {[dict get $anchors [lindex $members 0]] in $flop_places} { lappend first $group $members } else { lappend rest $group $members }
}
set group_members [dict create {*}$first {*}$rest]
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
# From the second revision on, the gates are taken in the same order as
# they were fitted: fewest spares that can take them first.
if {[info exists ::env(ECO_FIT_CONSTRAINED_FIRST)]} {
  set order [lsort -command {apply {{a b} {
    expr {[llength [dict get $::implementations [function_of [lindex [dict get $::gates_all $a] 0]]]] -
          [llength [dict get $::implementations [function_of [lindex [dict get $::gates_all $b] 0]]]]}}}} $order]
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

# A tapped net is routed again whole on met1 to met3, so a net with wire
# on via3 or above cannot take a tap.
proc held_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} { return 0 }
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in {via3 met4 via4 met5}} { return 1 }
    if {$op == $odb::dbWireDecoder_TECH_VIA && [regexp {^M[345]M[45]} [[$decoder getTechVia] getName]]} { return 1 }
    if {$op == $odb::dbWireDecoder_VIA && [regexp {^M[345]M[45]} [[$decoder getVia] getName]]} { return 1 }
  }
}

# A tapped net of the layout is taken where its driver is nearest the
# spare: at the net itself or at the output of a buffer that it feeds, which
# carries the same value and spares a weak driver a long wire.
# From the second revision on, the walk follows a chain of buffers further,
# such as the first revision's repeaters (ECO_TAP_DEPTH).
proc tap_point {net near} {
  set best $net
  set driver [$net getFirstOutput]
  set usable [expr {![held_wire $net]}]
  set best_distance [expr {$driver eq "NULL" || !$usable ? inf : [distance [centre [$driver getInst]] $near]}]
  set depth [expr {[info exists ::env(ECO_TAP_DEPTH)] ? $::env(ECO_TAP_DEPTH) : 1}]
  set frontier [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set following {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} continue
        set output [output_pin $inst]
        if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} continue
        lappend following [$output getNet]
        set distance [distance [centre $inst] $near]
        if {$distance < $best_distance && ![held_wire [$output getNet]]} {
          set best [$output getNet]
          set best_distance $distance
          set usable 1
        }
      }
    }
    set frontier $following
  }
  if {!$usable} {
    utl::error FLW 978 "metal eco: [$net getName] and its buffered copies are wired on held layers, so none can be tapped"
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
  dict set outputs $name [odb::dbNet_create $block ${::prefix}_$name]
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

# SPARE FLOPS
# The flop's pins leave the tie net for the patch, the clock leaf and the
# reset net, which are routed again whole.
dict for {register flop} $::flops {
  lassign $flop inst clock reset source q_net
  $inst setDoNotTouch 0
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  [$block findNet spare_${cluster}_low] setDoNotTouch 0
  set d_net [expr {[lindex $source 0] eq "gate" ? [dict get $outputs [lindex $source 1]] : [source_net $source]}]
  foreach {pin net} [list CLK [$block findNet $clock] RESET_B [$block findNet $reset] D $d_net] {
    if {$net eq "NULL" || $net eq ""} {
      utl::error FLW 972 "metal eco: no net for $pin of [$inst getName]"
    }
    $net setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    changed [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    changed $net
  }
  [$inst findITerm Q] connect $q_net
  changed $q_net
  set name flop_[dict size $used]
  dict set used $name [list $cluster $inst {}]
  dict set outputs $name $q_net
  lappend report [format "%-22s %-26s %-22s %8.1f %8.1f" $register [$inst getName] [[$inst getMaster] getName] \
    [expr {double([lindex [centre $inst] 0]) / $dbu}] [expr {double([lindex [centre $inst] 1]) / $dbu}]]
  utl::info FLW 973 "metal eco: $register on [$inst getName], clock $clock, reset $reset"
}

# RECTIFIED REGISTERS
foreach target $targets {
  lassign $target name inst pin
  set iterm [$inst findITerm $pin]
  changed [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $outputs $name]
}

# A spare taken by name, as a repeater chain plans it.
proc take_instance {cluster inst} {
  $inst setDoNotTouch 0
  [[ord::get_db_block] findNet spare_${cluster}_low] setDoNotTouch 0
  set spares [dict get $::free $cluster]
  set index [lsearch -exact -index 1 $spares $inst]
  dict set ::free $cluster [lreplace $spares $index $index]
}

# The chain with the fewest hops, and the shortest of those, from a patch
# gate to its load over the free buffer spares: the first within the gate's
# reach, each next within a hop of the last and the load within a hop of the
# final one. A cluster that the macros have moved can lie more than a hop
# from every neighbour on the straight way to the load, so the chain may
# leave that way.
proc repeater_chain {from far first_reach hop_reach} {
  set nodes {}
  dict for {cluster spares} $::free {
    foreach spare $spares {
      if {[lindex $spare 0] eq "buf_4"} {
        lappend nodes [list $cluster [lindex $spare 1] [centre [lindex $spare 1]]]
        break
      }
    }
  }
  set hop_cost 1000000000
  set cost [dict create]
  set back [dict create]
  set open {}
  foreach node $nodes {
    lassign $node cluster inst place
    set length [distance $from $place]
    if {$length <= $first_reach} {
      dict set cost $cluster [expr {$hop_cost + $length}]
      dict set back $cluster {}
      lappend open $cluster
    }
  }
  set place_of [dict create]
  set inst_of [dict create]
  foreach node $nodes {
    lassign $node cluster inst place
    dict set place_of $cluster $place
    dict set inst_of $cluster $inst
  }
  set done [dict create]
  set best {}
  set best_cost inf
  while {[llength $open]} {
    set current {}
    set current_cost inf
    foreach cluster $open {
      if {[dict get $cost $cluster] < $current_cost} {
        set current $cluster
        set current_cost [dict get $cost $cluster]
      }
    }
    set open [lsearch -all -inline -not -exact $open $current]
    dict set done $current 1
    if {$current_cost >= $best_cost} break
    set here [dict get $place_of $current]
    set last [distance $here $far]
    if {$last <= $hop_reach && $current_cost + $last < $best_cost} {
      set best $current
      set best_cost [expr {$current_cost + $last}]
    }
    foreach node $nodes {
      lassign $node cluster inst place
      if {[dict exists $done $cluster]} continue
      set length [distance $here $place]
      if {$length > $hop_reach} continue
      set next_cost [expr {$current_cost + $hop_cost + $length}]
      if {![dict exists $cost $cluster] || $next_cost < [dict get $cost $cluster]} {
        dict set cost $cluster $next_cost
        dict set back $cluster $current
        if {$cluster ni $open} { lappend open $cluster }
      }
    }
  }
  set chain {}
  for {set cluster $best} {$cluster ne {}} {set cluster [dict get $back $cluster]} {
    set chain [linsert $chain 0 [list $cluster [dict get $inst_of $cluster]]]
  }
  return $chain
}

# REPEATERS
# A patch net longer than its driver's reach gets the chain of repeaters
# that repeater_chain plans over the clusters' free buffers.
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
  # From the second revision on (ECO_STAGED_REACH_UM), a spare whose output
  # comes through a buffer stage of its own reaches further than a
  # single-stage gate.
  set reach_here $gate_reach
  if {[info exists ::env(ECO_STAGED_REACH_UM)] && [regexp {__(and2|or2|mux2|buf)_} [[[lindex [dict get $used $name] 1] getMaster] getName]]} {
    set reach_here [expr {round($::env(ECO_STAGED_REACH_UM) * $dbu)}]
  }
  if {$span <= $reach_here} continue
  if {[llength $sinks] != 1} {
    utl::warn FLW 966 [format "metal eco: %s_%s has %d loads over %.1f um, left without repeaters" \
      $::prefix $name [llength $sinks] [expr {double($span) / $dbu}]]
    continue
  }
  set sink [lindex $sinks 0]
  set far [centre [$sink getInst]]
  if {[distance $from $far] <= $gate_reach} continue
  set chain [repeater_chain $from $far $gate_reach $buffer_reach]
  if {![llength $chain]} {
    utl::error FLW 967 [format "metal eco: no chain of repeaters takes %s_%s to its load, %.1f um away at (%.1f, %.1f)" \
      $::prefix $name [expr {double([distance $from $far]) / $dbu}] [expr {double([lindex $far 0]) / $dbu}] \
      [expr {double([lindex $far 1]) / $dbu}]]
  }
  set current $net
  foreach hop $chain {
    lassign $hop cluster inst
    utl::info FLW 974 [format "metal eco: repeater for %s_%s, %.1f um from its load" $::prefix $name \
      [expr {double([distance $from $far]) / $dbu}]]
    take_instance $cluster $inst
    set place [centre $inst]
    set next [odb::dbNet_create $block ${::prefix}_${name}_repeat_$repeaters]
    set iterm [$inst findITerm A]
    changed [$iterm getNet]
    $iterm disconnect
    $iterm connect $current
    [output_pin $inst] connect $next
    $sink disconnect
    $sink connect $next
    changed $next
    lappend report [format "%-22s %-26s %-22s %8.1f %8.1f" "$name repeater" [$inst getName] \
      [[$inst getMaster] getName] [expr {double([lindex $place 0]) / $dbu}] [expr {double([lindex $place 1]) / $dbu}]]
    set from $place
    set current $next
    incr repeaters
  }
}

# TAP BUFFERS
# From the second revision on (ECO_TAP_BUFFER), a net of the layout whose
# driver is a logic gate of drive 1 or less and that now feeds patch spares
# beyond a gate's reach of that driver gets a spare buffer within that reach
# of the driver, and the far spares move onto the buffer's output, so that
# the driver does not carry the wire to a far cluster. The buffers near a
# unit are few and the repeaters take theirs first, so the nets with the
# farthest spare come first. A register's output keeps its tap, as in the
# first revision (finding K1), unless ECO_REGISTER_REACH_UM is set, and a
# driver of drive 2 keeps its tap unless ECO_DRIVE2_REACH_UM is set; beyond
# those reaches their taps get a buffer in the same way.
set tap_buffers 0
set tap_report {}
if {[info exists ::env(ECO_TAP_BUFFER)]} {
  set register_reach [expr {[info exists ::env(ECO_REGISTER_REACH_UM)] ? round($::env(ECO_REGISTER_REACH_UM) * $dbu) : inf}]
  set drive2_reach [expr {[info exists ::env(ECO_DRIVE2_REACH_UM)] ? round($::env(ECO_DRIVE2_REACH_UM) * $dbu) : inf}]
  set patch_insts [lmap choice [dict values $used] { lindex $choice 1 }]
  set far [dict create]
  set reach_of [dict create]
  foreach inst $patch_insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] getName] in [lmap i $patch_insts { $i getName }]} continue
      set master [[[$driver getInst] getMaster] getName]
      if {![regexp {_([0-9]+)$} $master -> drive] || $drive > 2 || [regexp {__(dl|conb)} $master]} continue
      if {$drive == 2} {
        set reach $drive2_reach
      } else {
        set reach [expr {[regexp {__s?df} $master] ? $register_reach : $gate_reach}]
      }
      set span [distance [centre [$driver getInst]] [centre $inst]]
      if {$span <= $reach} continue
      dict lappend far [$net getName] [list $span $iterm]
      dict set reach_of [$net getName] $reach
    }
  }
  set order [lsort -integer -decreasing -index 0 [lmap name [dict keys $far] {
    list [tcl::mathfunc::max {*}[lmap entry [dict get $far $name] { lindex $entry 0 }]] $name }]]
  foreach entry $order {
    lassign $entry span name
    set net [$block findNet $name]
    set from [centre [[$net getFirstOutput] getInst]]
    set reach [dict get $reach_of $name]
    if {[catch {take_spare buf $from $from $reach} choice]} {
      utl::warn FLW 976 [format "metal eco: no buffer within reach of the driver of %s, tapped %.1f um away" \
        $name [expr {double($span) / $dbu}]]
      continue
    }
    lassign $choice cluster inst pins
    set output [odb::dbNet_create $block ${::prefix}_tap_$tap_buffers]
    foreach {spare_pin value} $pins {
      set iterm [$inst findITerm $spare_pin]
      changed [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    }
    [output_pin $inst] connect $output
    foreach load [dict get $far $name] {
      set iterm [lindex $load 1]
      if {[lindex $load 0] <= $reach} continue
      $iterm disconnect
      $iterm connect $output
    }
    changed $output
    changed $net
    incr tap_buffers
    lappend tap_report [format "%-22s %-26s %-22s %8.1f %8.1f" "tap of $name" [$inst getName] \
      [[$inst getMaster] getName] [expr {double([lindex [centre $inst] 0]) / $dbu}] \
      [expr {double([lindex [centre $inst] 1]) / $dbu}]]
    utl::info FLW 975 [format "metal eco: %s tapped through %s, %.1f um from its driver, for a spare %.1f um away" \
      $name [$inst getName] [expr {double([distance [centre $inst] $from]) / $dbu}] [expr {double($span) / $dbu}]]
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
puts $channel [join [concat $report $tap_report] "\n"]
set flop_count [dict size $::flops]
set gate_count [expr {[dict size $used] - $flop_count}]
puts $channel "\n$gate_count gates, [expr {$flop_count ? "$flop_count flops, " : ""}]$repeaters repeaters, [llength $names] nets to route"
close $channel
utl::info FLW 965 "metal eco: $gate_count gates, $flop_count flops and $repeaters repeaters on spares, [llength $names] nets to route"

write_def $::env(ECO_DEF)
