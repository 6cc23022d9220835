# Delays of the final database at one corner, written as SDF for the
# timing simulation. Only that corner's libraries are loaded: with several
# corners in one session the fast view has been seen to take slow delays.
# TIMING_SDF_CORNER is slow or fast, TIMING_SDF_LIBS its libraries,
# TIMING_SDF_SPEF its sign-off extraction and TIMING_SDF_OUT the SDF file.
set corner $::env(TIMING_SDF_CORNER)
if {$corner ni {slow fast}} { error "timing sdf: unknown corner $corner" }

# A run that stops leaves no SDF behind, not even an earlier one.
set out_file $::env(TIMING_SDF_OUT)
file delete $out_file

# LIBRARIES
define_corners $corner
foreach lib $::env(TIMING_SDF_LIBS) {
  if {![file isfile $lib]} { error "timing sdf: no library $lib" }
  read_liberty -corner $corner $lib
}

# DESIGN AND PARASITICS
foreach name {TIMING_SDF_ODB TIMING_SDF_SPEF} {
  if {![file isfile $::env($name)]} { error "timing sdf: no file $::env($name) ($name)" }
}
read_db $::env(TIMING_SDF_ODB)
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner $corner $::env(TIMING_SDF_SPEF)

set ::env(MRTX_SDC_MODE) func
set ::env(MRTX_CORE_PERIOD) $::env(TIMING_SDF_PERIOD)
set ::clock_tree_built 1
read_sdc $::env(MRTX_SDC_FILE)
set_propagated_clock [all_clocks]

# Nets without extracted parasitics are written without wire delay, so
# they are listed in the log. Unused pins and tie cells are among them.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
puts $text

# SDF
write_sdf -corner $corner -digits 4 -no_version -compute_unused_arcs $out_file
puts "timing sdf: wrote $out_file for the $corner corner"
