# ANTENNAS
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)

# SLEW AFTER REPAIRS
# Timing repair and the antenna diodes can leave a net over a millimetre long
# that the estimates pass and the extraction does not, because the estimates
# take too little resistance along it. The design rules are repaired once
# more with the diodes in place and long wires are cut as well. Timing is
# repaired after the new buffers, and the rules once more after that, because
# timing repair keeps to the limits without the margin.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH_UM)
repair_timing_helper
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH_UM)
detailed_placement
global_route -end_incremental

check_placement -verbose

# FINAL ROUTE
# Incremental updates after repairs can leave a few gcells over capacity that
# a full route clears, so the nets are routed once more from scratch. Its
# report must be empty before detailed routing, and the markers of earlier
# routes are cleared first, or the report repeats them.
set block [ord::get_db_block]
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
write_guides $::env(RESULTS_DIR)/route.guide
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
