# Registers one flop away from a port, by their clock pins. Test and reset
# inputs reach every register and are left out.
proc port_registers {clock} {
  set found {}
  foreach port [all_inputs -no_clocks] {
    if {[regexp {^(scan_en|scan_mode|rst_.*)$} [get_name $port]]} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential]} { dict set found [get_full_name $cell] 1 }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential]} { dict set found [get_full_name $cell] 1 }
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
    if {[dict exists $found [get_full_name [get_cells -of_objects $pin]]]} { lappend pins $pin }
  }
  return $pins
}
