set failures {}

# DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS MATCH THE DESIGN
with_output_to_variable sdc_text { read_sdc $::env(SDC_FILE) }
foreach line [split $sdc_text \n] {
  if {[regexp {not found|does nothing} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# EVERY ENDPOINT CONSTRAINED
# Input delays are not asked for, because the asynchronous resets are bounded
# by set_max_delay alone.
with_output_to_variable setup_text {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
    -loops -generated_clocks -clock_gating
}
if {[string trim $setup_text] ne ""} {
  puts $setup_text
  lappend failures "check_setup is not clean"
}

# MACRO LEGALITY
proc apart {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax2 <= $bx1 || $bx2 <= $ax1 || $ay2 <= $by1 || $by2 <= $ay1}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set core [$block getCoreArea]
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blockages [corners [$blockage getBBox]] }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [corners [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $blockages {
    if {![apart $box $other]} { lappend failures "macro $name lies on a hard blockage" }
  }
  foreach other $macros {
    if {[string compare $name [$other getName]] < 0 && ![apart $box [corners [$other getBBox]]]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES CONNECTED
# The grid check needs cells on rows, so it is left out after global placement.
if {$::env(CHECK_GRID)} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "supply $net: $message"
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "CHECK FAILED: $failure" }
  exit 1
}
puts "checks passed: constraints, endpoints, [llength $macros] macros, supplies"

if {[info exists ::env(CHECK_DEF)]} {
  write_def $::env(CHECK_DEF)
}
