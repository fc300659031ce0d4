# PORT REGISTERS
# Registers in the fan-out of a data input or the fan-in of an output, each with the ports it serves. Clocks, the
# asynchronous resets and the scan ports are left out.
proc port_registers {} {
  set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
  set registers {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_name $port]
    if {$name in $clock_ports || $name in $::async_inputs || [string match scan_* $name]} continue
    foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
      dict lappend registers [get_full_name $cell] $name
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    set name [get_name $port]
    if {[string match scan_* $name]} continue
    foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
      dict lappend registers [get_full_name $cell] $name
    }
  }
  return $registers
}
