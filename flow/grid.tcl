set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Stripe offsets count from the core, the chip's straps from the block origin.
proc offset_from_core {origin_offset core pitch} {
  set offset [expr {fmod($origin_offset - $core, $pitch)}]
  expr {$offset < 0 ? $offset + $pitch : $offset}
}

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The straps line up with the chip's: met4 VDD and VSS centred 13.8 and 41.4 um
# from the block origin at a 55.2 um pitch, met5 at 13.6 and 40.8 um at 54.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins {met4 met5}
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -spacing 26.0 -starts_with POWER \
  -offset [offset_from_core 13.8 $core_x 55.2] -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 54.4 -spacing 25.6 -starts_with POWER \
  -offset [offset_from_core 13.6 $core_y 54.4] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# Over the SRAMs only met5 runs. At R0 it crosses the met4 bars of their
# rings, and the R90 macros get straps of their own after pdngen.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) -orient {R0 R180 MX MY} \
  -halo "$::env(MACRO_ROW_HALO_UM) $::env(MACRO_ROW_HALO_UM) $::env(MACRO_ROW_HALO_UM) $::env(MACRO_ROW_HALO_UM)"
add_pdn_connect -grid sram -layers {met4 met5}
