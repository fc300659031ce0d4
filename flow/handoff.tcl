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

# The inputs' figures are those of the timing models. For the outputs the worst path to every output is taken in
# one search.
proc report_port_timing {file} {
  set figures {}
  dict for {key value} [input_figures] {
    lassign $key kind name clock edge side rf
    set figure [lindex $value 0]
    if {![dict exists $figures $name $side] || $figure > [dict get $figures $name $side]} {
      dict set figures $name $side $figure
    }
  }
  set ports [get_ports -filter "direction == output"]
  foreach side {max min} {
    foreach end [find_timing_paths -to $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [$end pin]]
      set figure [port_figure $end $side output]
      if {![dict exists $figures $name $side] || $figure > [dict get $figures $name $side]} {
        dict set figures $name $side $figure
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

# TIMING MODELS
# write_timing_model leaves the constraints' derates out, and it writes one clock-to-output arc for each pin pair,
# from the late arrival. Its model was therefore early for setup at the inputs and at the memory outputs, and late
# for hold at every output. The tables of its model are refilled with the block's own figures: the late model
# carries the latest clock-to-output, the early model the earliest, and both the block's setup, hold and clock
# tree paths. A chip times them as the maximum and minimum library of the block (read_liberty -max and -min).
proc write_timing_models {late_file early_file library spef} {
  set draft [file tempfile name]
  close $draft
  # The draft's library stays in the session under its own name, so that the models can be read back.
  write_timing_model -library_name ${library}_draft -cell_name $::design_name $name
  set lines [split [string trimright [read [set draft [open $name]]] "\n"] "\n"]
  close $draft
  file delete $name
  if {![regexp {capacitive_load_unit \(1,fF\)} [join $lines]] || ![regexp {time_unit\s*:\s*"1ps"} [join $lines]]} {
    error "the timing model is not in ps and fF"
  }

  set figures [dict merge [clock_tree_figures] [input_figures] [output_figures [output_table_loads $lines] $spef]]
  foreach {file side suffix} [list $late_file max "" $early_file min _min] {
    set out [open $file w]
    puts $out [join [refill_model $lines $figures $side $library$suffix] "\n"]
    close $out
    check_model $file
  }
}

# The loads at which each output's tables are indexed in the model: {PORT {load ...}}.
proc output_table_loads {lines} {
  set outputs [lmap port [get_ports -filter "direction == output"] {get_name $port}]
  set loads {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {$pin in $outputs && [regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
      foreach load [split $index ,] {
        dict lappend loads $pin [format %.5f $load]
      }
    }
  }
  dict for {pin list} $loads {
    dict set loads $pin [lsort -real -unique $list]
  }
  return $loads
}

# Early and late clock arrival at the register clock pins of each clock, in ps: {clock_tree PIN min|max rise|fall}.
proc clock_tree_figures {} {
  set figures {}
  foreach clock [all_clocks] {
    set pin [get_full_name [get_property $clock sources]]
    set pins [all_registers -clock [get_name $clock] -clock_pins]
    foreach side {min max} {
      foreach rf {rise fall} {
        set edge [sta::time_sta_ui [$clock time $rf]]
        set arrivals [lmap register $pins {expr {[get_property $register arrival_${side}_$rf] - $edge}}]
        dict set figures [list clock_tree $pin $side $rf] [list [tcl::mathfunc::$side {*}$arrivals]]
      }
    }
  }
  return $figures
}

# Setup (max) and hold (min) of each input against each capturing clock edge, for a rising and a falling input,
# as port_figure counts them: {input PORT CLOCK rise|fall max|min rise|fall}. One search from all inputs finds most
# of them. Where the paths of several ports meet, its path enumeration can leave out a port's worst path, so each
# port's worst slack found is compared with the worst slack at the port itself. A port that differs, or that
# reaches more than one capturing edge, is searched on its own, which takes about 2 s a port.
proc input_figures {} {
  set skipped [concat [lmap clock [all_clocks] {get_name [get_property $clock sources]}] $::async_inputs]
  set ports [lmap port [get_ports -filter "direction == input"] {
    if {[get_name $port] in $skipped} continue
    set port
  }]
  set figures {}
  set found {}
  foreach rf {rise fall} {
    add_input_figures figures found [find_timing_paths -${rf}_from $ports -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 128 -unique_paths_to_endpoint] $rf
  }

  set searched 0
  foreach port $ports {
    set name [get_name $port]
    set endpoints {}
    foreach rf {rise fall} {
      set exact 1
      foreach side {max min} {
        set worst [get_property $port slack_${side}_$rf]
        if {![string is double -strict $worst] || $worst > 1e20} continue
        if {![dict exists $found [list $name $rf $side]]} {
          set exact 0
          continue
        }
        lassign [dict get $found [list $name $rf $side]] slack edges
        if {$slack > $worst + 0.01 || [llength $edges] > 1} {
          set exact 0
        }
      }
      if {$exact} continue
      if {![llength $endpoints]} {
        set endpoints [get_fanout -from $port -flat -endpoints_only]
      }
      if {![llength $endpoints]} break
      add_input_figures figures found [find_timing_paths -${rf}_from $port -to $endpoints -path_delay min_max \
        -group_path_count 100000 -endpoint_path_count 1] $rf
      incr searched
    }
  }
  puts "input figures: [llength $ports] inputs, $searched searched on their own"
  return $figures
}

# Each path's figure, the worst kept for its key, and for each port, transition and side the worst slack found
# with the capturing edges seen: {PORT rise|fall max|min} gives {slack {CLOCK EDGE ...}}.
proc add_input_figures {figures_name found_name ends rf} {
  upvar $figures_name figures $found_name found
  foreach end $ends {
    if {![$end is_check]} continue
    set start [[[$end path] start_path] pin]
    if {![sta::Pin_is_top_level_port $start]} continue
    set name [get_full_name $start]
    set edge [$end target_clk_edge]
    set side [$end min_max]
    set capture [list [get_name [$edge clock]] [dict get {^ rise v fall} [$edge transition]]]
    set key [list input $name {*}$capture $side $rf]
    set figure [port_figure $end $side input]
    if {![dict exists $figures $key] || $figure > [lindex [dict get $figures $key] 0]} {
      dict set figures $key [list $figure]
    }
    set slack [sta::time_sta_ui [$end slack]]
    set seen [list $name $rf $side]
    if {[dict exists $found $seen]} {
      lassign [dict get $found $seen] worst edges
      set slack [expr {min($slack, $worst)}]
      set capture [lsort -unique [list {*}$edges $capture]]
    } else {
      set capture [list $capture]
    }
    dict set found $seen [list $slack $capture]
  }
}

# Earliest and latest arrival at each output for each launching clock edge, in ps from that edge, at each load of
# the output's own tables and at the constraints' load: {output PORT CLOCK rise|fall min|max rise|fall} gives
# {load arrival ...}. The arrival is that of the path the block times as worst for the output's transition, as
# its own port timing takes it, so that crossings and exceptions that the block never times as worst are left out.
# A load set after the SPEF is timed wrongly (the output net kept its old capacitance, or lost its wire), so the
# SPEF is read again after each step. The constraints' own load is put back afterwards.
proc output_figures {table_loads spef} {
  set ports [get_ports -filter "direction == output"]
  set own [lmap port $ports {format %.5f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]}]
  set steps [tcl::mathfunc::max 0 {*}[lmap {pin loads} $table_loads {llength $loads}]]
  set figures {}
  for {set step -1} {$step < $steps} {incr step} {
    set loads {}
    foreach port $ports load $own {
      set name [get_name $port]
      if {$step >= 0 && [dict exists $table_loads $name] && $step < [llength [dict get $table_loads $name]]} {
        set load [lindex [dict get $table_loads $name] $step]
      }
      set_load $load $port
      dict set loads $name $load
    }
    read_spef $spef
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_to $ports -path_delay min_max -group_path_count 1000000 \
                     -endpoint_path_count 1] {
        set path [$end path]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
          error "the tag of the path to [get_full_name [$end pin]] is not understood: [$path tag]"
        }
        set edge [dict get {^ rise v fall} $mark]
        set name [get_full_name [$end pin]]
        set arrival [expr {[sta::time_sta_ui [$end data_arrival_time]] \
          - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
        dict set figures [list output $name $clock $edge [$end min_max] $rf] [dict get $loads $name] $arrival
      }
    }
  }
  foreach port $ports load $own {
    set_load $load $port
  }
  read_spef $spef
  return $figures
}

# The model's lines with every delay and constraint table taken from the figures, for the late (max) or early
# (min) side. Output tables are interpolated between their loads as the timer does, so each table is moved by the
# shortfall at the constraints' load, where the block's figure must be met exactly or on the safe side.
proc refill_model {lines figures side library} {
  set pin ""
  set result {}
  foreach line $lines {
    if {[regexp {^(\s*library \()[^)]*(\).*)$} $line -> head tail]} {
      set line $head$library$tail
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} \
                 $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
      set index [lmap load [split $text ,] {format %.5f $load}]
    } elseif {[regexp {^(\s*)values\((.*)\);\s*$} $line -> indent text]} {
      if {[string match *_transition $table]} {
        lappend result $line
        continue
      }
      # The asynchronous resets are bounded by a path delay, with no setup or hold check in the block, so their
      # arcs stay as written.
      set key [model_key $pin $related $type $table $side]
      if {$pin in $::async_inputs} {
        lappend result $line
        continue
      }
      if {![dict exists $figures $key]} {
        error "the block has no figure for the model's $type arc of $pin from $related ($table)"
      }
      if {[lindex $key 0] eq "output"} {
        set values [output_values [dict get $figures $key] $index $side]
      } else {
        set values [dict get $figures $key]
      }
      if {[llength $values] != [llength [split [string map {\" ""} $text] ,]]} {
        error "the model's $type table of $pin ($table) is not a scalar or a load table"
      }
      set line "${indent}values(\"[join [lmap value $values {format %.5f $value}] {, }]\");"
    }
    lappend result $line
  }
  return $result
}

proc model_key {pin related type table side} {
  set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
  switch $type {
    min_clock_tree_path { return [list clock_tree $pin min $rf] }
    max_clock_tree_path { return [list clock_tree $pin max $rf] }
    setup_rising { return [list input $pin $related rise max $rf] }
    setup_falling { return [list input $pin $related fall max $rf] }
    hold_rising { return [list input $pin $related rise min $rf] }
    hold_falling { return [list input $pin $related fall min $rf] }
    rising_edge { return [list output $pin $related rise $side $rf] }
    falling_edge { return [list output $pin $related fall $side $rf] }
  }
  error "the model's $type arc of $pin is not refilled"
}

# A table's values at its loads, moved by the shortfall of its interpolation at the constraints' load.
proc output_values {arrivals index side} {
  set values [lmap load $index {dict get $arrivals $load}]
  set shift 0.0
  dict for {load arrival} $arrivals {
    set shortfall [expr {$arrival - [interpolate $index $values $load]}]
    if {($side eq "max" && $shortfall > $shift) || ($side eq "min" && $shortfall < $shift)} {
      set shift $shortfall
    }
  }
  return [lmap value $values {expr {$value + $shift}}]
}

proc interpolate {index values load} {
  set last [expr {[llength $index] - 1}]
  for {set position 1} {$position < $last && $load > [lindex $index $position]} {incr position} {}
  set low [lindex $index [expr {$position - 1}]]
  set high [lindex $index $position]
  set share [expr {($load - $low) / ($high - $low)}]
  set first [lindex $values [expr {$position - 1}]]
  return [expr {$first + $share * ([lindex $values $position] - $first)}]
}

# The model must read back without a message.
proc check_model {file} {
  utl::redirectStringBegin
  set failed [catch {read_liberty $file} message]
  set messages [utl::redirectStringEnd]
  if {$failed || [string trim $messages] ne ""} {
    puts $messages
    error "$file does not read back cleanly $message"
  }
}
