proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc cell_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

# The port that clocks a register, through clock gates, buffers and inverters.
proc clock_root {clock_iterm} {
  set net [$clock_iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "[[$clock_iterm getInst] getName] has an unconnected clock"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[llength [cell_inputs $inst]] == 1} {
      set net [[lindex [cell_inputs $inst] 0] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName], which is no gate or buffer"
    }
  }
}

proc register_clock {inst} {
  if {![[$inst getMaster] isBlock]} {
    return [clock_root [$inst findITerm CLK]]
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]]} {
      return [clock_root $iterm]
    }
  }
  error "no clock pin found on [$inst getName]"
}

# True when the flop's D cone starts at another clock's register or at an asynchronous input, as at a
# synchronizer's first stage. A chain must not end there, or the crossing would feed a scan output.
proc takes_crossing {flop} {
  global async_inputs
  set own [clock_root [$flop findITerm CLK]]
  set pending [list [[$flop findITerm D] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[dict size $seen] > 5000} {
      return 1
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $async_inputs} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_register $inst]} {
      if {[register_clock $inst] ne $own} {
        return 1
      }
      continue
    }
    foreach iterm [cell_inputs $inst] {
      lappend pending [$iterm getNet]
    }
  }
  return 0
}
