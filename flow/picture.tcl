foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Metal fill, the supply grid and physical cells hide the placement at this
# size, so only cells, macros and signal routing are drawn.
foreach fill [[ord::get_db_block] getFills] {
  odb::dbFill_destroy $fill
}
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
