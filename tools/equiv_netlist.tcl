read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

if {[info exists ::env(EQUIV_FULL_NETLIST)]} {
  write_verilog $::env(EQUIV_FULL_NETLIST)
}

# Walk back from the data pin of a register, through logic only, to the
# nearest two-input AND.
proc nearest_and2 {register} {
  set queue [list [[$register findITerm D] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[regexp {^sky130_fd_sc_hd__and2_\d+$} [[$inst getMaster] getName]]} {
      return $inst
    }
    if {[$inst findITerm CLK] ne "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend queue [$iterm getNet] }
    }
  }
  return NULL
}

# FLIPPED GATE
if {[info exists ::env(EQUIV_FLIP_REGISTER)]} {
  set register NULL
  foreach inst [$block getInsts] {
    if {[string match $::env(EQUIV_FLIP_REGISTER) [$inst getName]]} {
      set register $inst
      break
    }
  }
  if {$register eq "NULL"} {
    utl::error FLW 980 "equiv: no register matches $::env(EQUIV_FLIP_REGISTER)"
  }
  set gate [nearest_and2 $register]
  if {$gate eq "NULL"} {
    utl::error FLW 981 "equiv: no and2 in the data cone of [$register getName]"
  }
  set and_master [[$gate getMaster] getName]
  set or_master [[ord::get_db] findMaster [regsub {__and2_} $and_master {__or2_}]]
  $gate swapMaster $or_master
  utl::info FLW 982 "equiv: [$gate getName] ($and_master) is now [$or_master getName], in the data cone of [$register getName]"
}

# SCAN OUTPUTS
# The reference has no scan outputs, so they are taken off this copy too.
# The chains stay in place and are held off by scan_en.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)
