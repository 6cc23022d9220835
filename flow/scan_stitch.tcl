set block [ord::get_db_block]
set db [ord::get_db]

# RELEASE MACRO REGISTERS
# They were fixed beside the SRAM pins for global placement only, so that
# legalization can still move them onto rows.
if {[info exists ::held_registers]} {
  foreach name $::held_registers {
    [$block findInst $name] setPlacementStatus PLACED
  }
}

proc scan_flops {clock edge} {
  set flops {}
  foreach cell [all_registers -${edge}_clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  $bterm getNet
}

# Serpentine order in horizontal strips, so that each link is short.
proc by_location {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A chain must not end on a synchronizer first stage, whose output the
# crossing check would then see leave the block.
proc fix_chain_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} {
    utl::error FLW 920 "scan chain holds only synchronizer first stages"
  }
  set last [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $last]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
}

# Every switching port gets a buffer of its own, placed at the pin.
proc input_buffer {port index} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_in_buffer_$index]
  [$buffer findITerm A] connect [port_net $port]
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm X] connect $net
  set box [lindex [[$block findBTerm $port] getBPins] 0]
  set box [lindex [$box getBoxes] 0]
  $buffer setLocation [$box xMin] [expr {max([$box yMax], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc stitch {chain index} {
  set block [ord::get_db_block]
  set previous [input_buffer scan_in\[$index\] $index]
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Follow the tied-off scan output back through its port buffer to the tie cell.
  set out_net [port_net scan_out\[$index\]]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    set out_net [input_net [$driver getInst]]
    set driver [$out_net getFirstOutput]
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    $driver disconnect
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $tie }
  }

  # The chain end reaches its port through an AND with scan_en, so that the
  # scan outputs stay 0 in functional mode, as the RTL's tie-off does.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2] scan_out_gate_$index]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [port_net scan_en]
  [$gate findITerm X] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# Falling-edge flops go last in their chain, so that no lockup latch is needed.
proc order_chain {flops strip falling} {
  set rising_part {}
  set falling_part {}
  foreach inst [by_location $flops $strip] {
    if {[$inst getName] in $falling} {
      lappend falling_part $inst
    } else {
      lappend rising_part $inst
    }
  }
  fix_chain_end [concat $rising_part $falling_part]
}

# CORE CHAINS
set falling [lmap inst [concat [scan_flops clk_core fall] [scan_flops clk_reg fall]] { $inst getName }]
set core_flops [concat [scan_flops clk_core rise] [scan_flops clk_core fall]]
set core_count $::env(SCAN_CORE_CHAINS)
set strip [expr {round($::env(SCAN_STRIP_UM) * [$block getDbUnitsPerMicron])}]

# Bands of equal count from south to north, one chain each.
set sorted [lmap entry [lsort -integer -index 0 [lmap inst $core_flops {
  list [lindex [$inst getLocation] 1] $inst
}]] { lindex $entry 1 }]
set per_chain [expr {([llength $sorted] + $core_count - 1) / $core_count}]
for {set index 0} {$index < $core_count} {incr index} {
  set band [lrange $sorted [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  set chain [order_chain $band $strip $falling]
  stitch $chain $index
  utl::info FLW 921 "scan chain $index: [llength $chain] flops, clk_core"
}

# REGISTER PORT CHAIN
set reg_flops [concat [scan_flops clk_reg rise] [scan_flops clk_reg fall]]
set chain [order_chain $reg_flops $strip $falling]
stitch $chain $core_count
utl::info FLW 921 "scan chain $core_count: [llength $chain] flops, clk_reg"

set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr total }
}
set stitched [expr {[llength $core_flops] + [llength $reg_flops]}]
if {$stitched != $total} {
  utl::error FLW 922 "scan: $stitched of $total scan flops are on a chain, the rest have no clock of their own"
}

# The new output buffers join the supply nets.
global_connect
