set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# SWAP
# Every flop takes its scan twin. SCD is tied to the flop's own Q until the
# chains are stitched after global placement, so function is unchanged.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[rsx][bt][pn])_(\d+)$} $master_name - kind size]} {
    if {[regexp {^sky130_fd_sc_hd__(df|edf|dl[rx])} $master_name]} {
      lappend unscanned [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
  if {$scan_master eq "NULL"} {
    lappend unscanned [$inst getName]
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block ${name}_scan_q]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  [$scan_inst findITerm SCD] connect [dict get $nets Q]
  incr swapped
}

utl::info FLW 910 "scan swap: $swapped flops take their scan twin"
if {[llength $unscanned]} {
  utl::error FLW 911 "scan swap: no scan twin for [llength $unscanned] registers, first [lindex $unscanned 0]"
}
