# Metal fill on met1 to met3 of a metal-only ECO, laid again on the spliced
# layout. Fill on met4 and met5 is kept as released.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill_layers {met1 met2 met3}

# OLD FILL
set removed 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] in $fill_layers} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "metal fill: $removed fill shapes removed from [join $fill_layers {, }]"

# DENSITY FILL
# The kit's rules are cut down at run time to the refilled layers, next to
# the output, so that density fill leaves met4 and met5 alone.
set rules [file join [file dirname $::env(ECO_OUTPUT)] fill_met1_met3.json]
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
rules["layers"] = {name: rules["layers"][name] for name in sys.argv[3:]}
json.dump(rules, open(sys.argv[2], "w"), indent=2)
} $::env(ECO_FILL_CONFIG) $rules {*}$fill_layers
density_fill -rules $rules

# NOTCH FILL
# As at release, fill that comes within the notch clearance of the notch is
# removed, here on the refilled layers only.
set clearance [expr {round($::env(NOTCH_CLEARANCE_UM) * $dbu)}]
lassign [lmap value $::env(NOTCH_AREA) {expr {round($value * $dbu)}}] notch_x1 notch_y1 notch_x2 notch_y2
set notch_removed 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] ni $fill_layers} {
    continue
  }
  set rect [$fill getRect]
  if {[$rect xMax] > $notch_x1 - $clearance && [$rect yMax] > $notch_y1 - $clearance} {
    odb::dbFill_destroy $fill
    incr notch_removed
  }
}

set counts {}
foreach fill [$block getFills] {
  dict incr counts [[$fill getTechLayer] getName]
}
puts "metal fill: $notch_removed fill shapes removed from the notch, fill left by layer: $counts"

write_def $::env(ECO_OUTPUT)
if {[info exists ::env(ECO_ODB)]} {
  write_db $::env(ECO_ODB)
}
