# One corner for each Liberty set, so that the reference pin of the port
# delays is the register nearest the mean clock arrival at every corner.
define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner $::env(VIEWS_CORNERS) {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -digits 6 $::env(VIEWS_SDC_OUT)
