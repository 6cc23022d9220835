foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Metal fill, the supply grid and physical cells hide the placement at this
# size, so only cells, macros and signal routing are drawn.
foreach fill [[ord::get_db_block] getFills] {
  odb::dbFill_destroy $fill
}
# Spare clusters, where a layout has them, are marked by a box round each
# tie cell, drawn as a placement blockage in this copy of the layout only.
set block [ord::get_db_block]
set margin [expr {40 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[string match spare_*_tie [$inst getName]]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
}
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Blockages/Placement true} \
  $::env(PICTURE_PNG)
