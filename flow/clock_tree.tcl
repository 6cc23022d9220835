source $::env(PROJECT_DIR)/flow/cell_padding.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A point a few microns outside the macro, across from its pin.
proc beside_macro {macro iterm} {
  set box [$macro getBBox]
  lassign [centre [$iterm getBBox]] x y
  set reach [expr {round(4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
    west  { list [expr {[$box xMin] - $reach}] $y }
    east  { list [expr {[$box xMax] + $reach}] $y }
    south { list $x [expr {[$box yMin] - $reach}] }
    north { list $x [expr {[$box yMax] + $reach}] }
  }
}

# A clock gate whose only load is an SRAM clock pin.
proc sram_clock_gate {inst} {
  set loads [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
  expr {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq [[ord::get_db] findMaster $::env(SRAM_MASTER)]}
}

# CLOCK GATES
# Timing-driven placement leaves a gate near its enable logic, up to 0.7 mm
# from the registers it clocks. Each gate is moved to the centre of its
# registers, so that its branch of the tree starts among them and the builder
# balances a short gated branch against the free ones. Detailed placement
# after the tree legalizes the moved gates.
set moved 0
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  set output [$inst findITerm GCLK]
  if {[sram_clock_gate $inst]} continue
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    lassign [centre [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  incr moved
}
utl::info FLW 951 "clock tree: $moved clock gates moved to the centre of their registers"

# SRAM CLOCK PINS
# The builder would take the SRAM clock pins as macro sinks and balance them
# on a tree of their own, apart from the registers. Each pin gets its own
# buffer beside it instead, which the builder balances like any other sink
# of the register tree, and the wire into the pin stays a few microns long.
set hung 0
set gated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
    lassign [beside_macro $inst $iterm] x y

    # A gated pin has its gate beside it in place of a buffer.
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match $::env(CLOCK_GATE_CELLS) [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set master [$gate getMaster]
      $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $gate setPlacementStatus PLACED
      incr gated
      continue
    }
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [list [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_clock_buffer -net_name sram_clock
    incr hung
  }
}
utl::info FLW 952 "clock tree: $hung SRAM clock pins on buffers of their own, $gated on gates of their own"
