# write_timing_model adds a port's driving cell to every arc, so the models and the figures beside them are timed
# without one.
proc check_no_drivers {} {
  set file [file tempfile name]
  close $file
  write_sdc -no_timestamp $name
  set text [read [set file [open $name]]]
  close $file
  file delete $name
  if {[regexp -line {^set_driving_cell.*$} $text line]} {
    error "the constraints still set a driving cell: $line"
  }
}

# The interface of a port, by the prefixes of the specification's port tables.
proc port_interface {name} {
  foreach {pattern interface} {miss_* miss sd_* shootdown pt_* page_table mem_* memory ahb_* ahb fab_irq ahb} {
    if {[string match $pattern $name]} {
      return $interface
    }
  }
  return ""
}

# Clock arrival of a register pin in ps, midway between its early and late arrival, as the port budgets count it.
proc pin_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc spread {values} {
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# Flip-flops only: clock gates and SRAMs are no sinks of the register tree.
proc report_clock_arrivals {file} {
  set port_cells [port_registers]
  set out [open $file w]
  puts $out "corner $::corner"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set all {}
    set ports {}
    set by_interface {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
      set arrival [pin_arrival $pin]
      lappend all $arrival
      set cell_name [get_full_name $cell]
      if {![dict exists $port_cells $cell_name]} continue
      lappend ports $arrival
      foreach interface [lsort -unique [lmap port [dict get $port_cells $cell_name] {port_interface $port}]] {
        dict lappend by_interface $interface $arrival
      }
    }
    if {![llength $all]} {
      error "no register is clocked by $name"
    }
    lassign [spread $all] count low mean high
    puts $out [format "clock %s registers %d min %.1f mean %.1f max %.1f skew %.1f" $name $count $low $mean $high \
      [expr {$high - $low}]]
    if {![llength $ports]} {
      error "no port register is clocked by $name"
    }
    lassign [spread $ports] count low port_mean high
    set worst [tcl::mathfunc::max {*}[lmap arrival $ports {expr {abs($arrival - $mean)}}]]
    puts $out [format "clock %s port_registers %d min %.1f mean %.1f max %.1f skew %.1f from_mean %.1f" $name $count \
      $low $port_mean $high [expr {$high - $low}] $worst]
    dict for {interface arrivals} $by_interface {
      lassign [spread $arrivals] count low port_mean high
      puts $out [format "interface %s clock %s port_registers %d min %.1f mean %.1f max %.1f" $interface $name $count \
        $low $port_mean $high]
    }
  }
  puts $out "end"
  close $out
}

# Setup and hold at each input and clock-to-output at each output, as a timing model states them: counted from the
# clock edge at the clock port, with the data path, the register's margin and its clock latency.
proc port_figure {end side direction} {
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  if {$direction eq "output"} {
    return $arrival
  }
  set start [sta::time_sta_ui [[[$end path] start_path] arrival]]
  set margin [sta::time_sta_ui [$end margin]]
  set clock [sta::time_sta_ui [$end target_clk_delay]]
  if {$side eq "max"} {
    return [expr {$arrival - $start + $margin - $clock}]
  }
  return [expr {$clock + $margin - ($arrival - $start)}]
}

# The worst path to every endpoint is taken in one search, which names most ports. A port whose paths all end where
# another port is worse is searched on its own.
proc report_port_timing {file} {
  set figures {}
  foreach direction {input output} {
    set ports [get_ports -filter "direction == $direction"]
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
      }
      foreach end $ends {
        set pin [expr {$direction eq "input" ? [[[$end path] start_path] pin] : [$end pin]}]
        set name [get_full_name $pin]
        set figure [port_figure $end $side $direction]
        if {![dict exists $figures $name $side] || $figure > [dict get $figures $name $side]} {
          dict set figures $name $side $figure
        }
      }
    }
  }
  set out [open $file w]
  puts $out "corner $::corner"
  foreach port [concat [get_ports -filter "direction == input"] [get_ports -filter "direction == output"]] {
    set name [get_name $port]
    set interface [port_interface $name]
    if {$interface eq ""} continue
    set direction [get_property $port direction]
    set values {}
    foreach side {max min} {
      if {![dict exists $figures $name $side]} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $ends]} {
          dict set figures $name $side [port_figure [lindex $ends 0] $side $direction]
        }
      }
      lappend values [expr {[dict exists $figures $name $side] ? [format %.1f [dict get $figures $name $side]] : "none"}]
    }
    puts $out "port $name $interface $direction [join $values { }]"
  }
  puts $out "end"
  close $out
}
