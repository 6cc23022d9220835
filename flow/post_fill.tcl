# NOTCH FILL
# Metal fill is laid over the whole die, and the chip places the PMS-TC
# framer and deframer in the notch. Fill that comes within the notch
# clearance of it is removed, and the stage's database is written again,
# because this hook runs after the stage has saved it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($::env(NOTCH_CLEARANCE_UM) * $dbu)}]
lassign [lmap value $::env(NOTCH_AREA) {expr {round($value * $dbu)}}] notch_x1 notch_y1 notch_x2 notch_y2

set removed 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  if {[$rect xMax] > $notch_x1 - $clearance && [$rect yMax] > $notch_y1 - $clearance} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "post fill: $removed fill shapes removed from the notch, [llength [$block getFills]] left"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
