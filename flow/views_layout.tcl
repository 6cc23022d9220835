read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# ABSTRACT
# The routed database keeps the router's keep-outs over the notch. They are
# no metal, so they are taken out before the abstract is written, as the
# final stage takes them out of its DEF.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef $::env(VIEWS_LEF)

# NETLISTS
# The plain netlist leaves out the cells with supply pins only (taps and
# fill). Unlike the final stage's netlist it keeps the antenna diodes,
# because the SPEF names their pins. The netlist with supplies keeps every
# instance, for LVS.
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set signal_pins [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  if {![llength $signal_pins]} { lappend physical_only $master }
}
puts "views: [llength $physical_only] supply-only masters left out of the plain netlist: $physical_only"
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)
