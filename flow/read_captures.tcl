# SRAM read captures, shared by the read report and the read clock report.
# Needs the database loaded and ::dbu set.

proc um {value} {
  expr {$value / double($::dbu)}
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst point} {
  lassign [center [$inst getBBox]] x y
  um [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# SRAM READ CAPTURE
# Each used dout pin of a macro is followed, through buffers and inverters,
# to the enable mux of its capture flop. The mux's other data input is the
# flop's own output.

# Repair also uses the clock inverters and the delay cells of the kit as
# repeaters on data nets.
proc is_inverter {inst} {
  regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} { return 0 }
  expr {[is_inverter $inst]
    || [regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [$master getName]]}
}

proc is_diode {inst} {
  regexp {__diode_[0-9]+$} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "read report: [$inst getName] drives no net"
}

# Logic loads of a net, antenna diodes aside. Setup repair leaves a few
# buffers that drive nothing but a diode, and these count as no load either.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_diode $inst] || [is_dead $inst]} continue
    lappend found $iterm
  }
  return $found
}

proc is_dead {inst} {
  if {![is_repeater $inst]} { return 0 }
  set net [output_net $inst]
  expr {$net eq "NULL" || ![llength [loads $net]]}
}

# A net and the nets that buffers and inverter pairs copy it to.
proc repeated {net {inverted 0}} {
  set nets [expr {$inverted ? {} : [list $net]}]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
      lappend nets {*}[repeated [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}]]
    }
  }
  return $nets
}

proc capture_of {pin_iterm} {
  set net [$pin_iterm getNet]
  while 1 {
    set sinks [loads $net]
    if {[llength $sinks] != 1} { return {} }
    set inst [[lindex $sinks 0] getInst]
    if {![is_repeater $inst]} break
    set net [output_net $inst]
    if {$net eq "NULL"} { return {} }
  }
  set mux $inst
  set mux_net [output_net $mux]
  if {$mux_net eq "NULL"} { return {} }

  # Setup repair may have put a buffer or an inverter pair after the mux.
  set flop_nets [repeated $mux_net]
  set flops {}
  foreach net $flop_nets {
    foreach iterm [loads $net] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        lappend flops [$iterm getInst]
        set data [[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $flops] != 1} { return {} }
  set flop [lindex $flops 0]

  set feedback 0
  set held [repeated [output_net $flop]]
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] in $held} { set feedback 1 }
  }
  if {!$feedback} { return {} }
  dict create mux $mux flop $flop data $data
}

# Captures of every used dout pin
set captures {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match dout* $pin] || [$iterm getNet] eq "NULL" || ![llength [loads [$iterm getNet]]]} continue
    set capture [capture_of $iterm]
    if {![dict size $capture]} {
      error "read report: no capture flop behind [$macro getName]/$pin"
    }
    dict set capture macro $macro
    dict set capture pin $pin
    dict set capture point [center [$iterm getBBox]]
    dict set capture port "[$macro getName] [regsub {\[.*} $pin {}]"
    dict set captures "[$macro getName]/$pin" $capture
  }
}
if {![dict size $captures]} { error "read report: no SRAM read found in $::env(READ_REPORT_ODB)" }

