read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {value} {
  return [format %.4f [ord::dbu_to_microns $value]]
}

proc box {rect} {
  return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

# FLOW SETTINGS
if {[info exists ::env(CHECK_SETTINGS)]} {
  namespace eval settings {
    source $::env(CHECK_SETTINGS)
  }
  foreach name [lsort [info vars settings::*]] {
    puts "SETTING [namespace tail $name] [join [set $name] ,]"
  }
}

# OUTLINE AND ROWS
puts "DIE [box [$block getDieArea]]"
puts "CORE [box [$block getCoreArea]]"
foreach row [$block getRows] {
  puts "ROW [box [$row getBBox]]"
}

# BLOCKAGES
foreach blockage [$block getBlockages] {
  puts "BLOCKAGE [expr {[$blockage isSoft] ? "soft" : "hard"}] [box [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  set rect [$obstruction getBBox]
  puts "OBSTRUCTION [[$rect getTechLayer] getName] [box $rect]"
}

# INSTANCES
# A macro's pin edge is the side of its box that its signal pins touch.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [string tolower [$master getType]]}]
  puts "INST [$inst getName] [$master getName] $kind [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
  if {![$master isBlock]} continue
  set inst_box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    foreach {edge distance} [list west [expr {[$pin xMin] - [$inst_box xMin]}] \
                                  east [expr {[$inst_box xMax] - [$pin xMax]}] \
                                  south [expr {[$pin yMin] - [$inst_box yMin]}] \
                                  north [expr {[$inst_box yMax] - [$pin yMax]}]] {
      if {$distance == 0} {
        dict incr edges $edge
      }
    }
  }
  dict for {edge count} $edges {
    puts "MACROPINS [$inst getName] $edge $count"
  }
}

# PINS
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set type [expr {$net eq "NULL" ? "SIGNAL" : [$net getSigType]}]
  foreach pin [$bterm getBPins] {
    foreach rect [$pin getBoxes] {
      puts "PIN [$bterm getName] $type [[$rect getTechLayer] getName] [box $rect]"
    }
  }
}

# WIRES BY LAYER
foreach net [$block getNets] {
  set type [$net getSigType]
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict incr layers [[$wire getTechLayer] getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_RECT]} {
        dict incr layers [[$decoder getLayer] getName]
      }
    }
  }
  dict for {layer count} $layers {
    puts "WIRES [$net getName] $type $layer $count"
  }
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through SI and QN to the port that its last flop drives.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return unknown
}

# Buffers and inverters that the resizer put into a chain are searched through, breadth first; the
# inverters on the way are counted. The result is the next SI pin or else the scan output reached.
proc next_flop {start} {
  set queue [list [list $start 0]]
  set seen {}
  set port {}
  while {[llength $queue] && [dict size $seen] < 20000} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]] && ![llength $port]} {
        set port [list $inversions $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $iterm $inversions NULL]
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $master]} continue
      set step [expr {[string match "*INV*" $master] ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [list [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  if {[llength $port]} {
    return [list NULL [lindex $port 0] [[lindex $port 1] getNet]]
  }
  return [list NULL 0 NULL]
}

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set visited {}
  while {1} {
    lassign [next_flop $net] si inversions port_net
    if {$si eq "NULL"} break
    set flop [$si getInst]
    if {[dict exists $visited [$flop getName]]} {
      puts "CHAINLOOP $chain [$flop getName]"
      set port_net NULL
      break
    }
    dict set visited [$flop getName] 1
    puts "CHAINFLOP $chain [$flop getName] [clock_root [$flop findITerm CLK]] $inversions"
    set net [[$flop findITerm QN] getNet]
  }
  set end none
  if {$port_net ne "NULL"} {
    foreach out [$port_net getBTerms] {
      if {[string match {scan_out*} [$out getName]]} {
        set end [$out getName]
      }
    }
  }
  puts "CHAINEND $chain $end $inversions"
}

# SUPPLY WIRES IN THE KEEP-OUT CORNER
if {[info exists settings::keepout_size]} {
  set die [$block getDieArea]
  set corner_x [expr {[$die xMax] - [ord::microns_to_dbu $settings::keepout_size]}]
  set corner_y [expr {[$die yMax] - [ord::microns_to_dbu $settings::keepout_size]}]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] > $corner_x && [$wire yMax] > $corner_y} {
          if {[$wire isVia]} {
            set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [[$wire getBlockVia] getTechVia]}]
            set layer [expr {$via ne "NULL" ? [[$via getBottomLayer] getName] : [[[$wire getBlockVia] getBottomLayer] getName]}]
          } else {
            set layer [[$wire getTechLayer] getName]
          }
          puts "CORNERWIRE [$net getName] $layer [box $wire]"
        }
      }
    }
  }
}
puts "END"
