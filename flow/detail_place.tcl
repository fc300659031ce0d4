source $::env(FLOW_DIR)/load.tcl
load_design $out/global_place.odb

# ELECTRICAL REPAIR
# The functional SDC holds scan_en low and the resizer leaves a constant net alone, so the case analysis
# is lifted while repair builds the scan enable's fanout tree, which shift mode needs.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_max_fanout $scan_enable_fanout [get_ports scan_en]

# PORT BUFFERS
# Every input gets a buffer of its own at the pin, so that no port meets logic directly and hold repair has a
# cell to work behind. The clock inputs are left to the tree.
buffer_ports -inputs -buffer_cell $port_buffer
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# DRIVE BY LOAD
# A driver is sized up within its family, in its own flavour, until the slew at the pins that it is judged by is
# within driver_slew at SS. In R10 a BUFx2 port buffer drove 30.7 fF at 252 ps and an INVx1 drove a clock-gate
# enable at 228 ps, which took the gate's setup time to 92 ps.
set dont_use_names [split [string trim [read [open $::env(CELLS)/dont_use.txt]]] "\n"]
set sequential {^(DFF|SDF|DHL|DLL|ICG)}

proc drive_family {master} {
  global dont_use_names
  if {![regexp {^([A-Z0-9]+?)x(p?[0-9]+(p[0-9]+)?)f?_ASAP7_75t_(L|R|SL)$} $master -> stem drive fraction flavour]} {
    return {}
  }
  set family {}
  foreach cell [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${stem}x(p?\[0-9\]+(p\[0-9\]+)?)f?_ASAP7_75t_$flavour\$" $name] || $name in $dont_use_names} continue
    dict set family $name [[[ord::get_db] findMaster $name] getWidth]
  }
  return [lmap {name width} [lsort -integer -stride 2 -index 1 $family] {set name}]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Sizing stops where a larger cell cuts the slew by less than a tenth, since the wire's resistance then sets it.
# Without that rule, 50 port buffers on long nets went to BUFx24 and still drove 114 ps.
proc size_for_slew {cell pins} {
  global driver_slew
  set master [get_property $cell ref_name]
  set width [[[ord::get_db] findMaster $master] getWidth]
  set slew [worst_slew $pins]
  foreach candidate [drive_family $master] {
    if {$slew <= $driver_slew} break
    if {[[[ord::get_db] findMaster $candidate] getWidth] <= $width} continue
    replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
    set resized [worst_slew $pins]
    if {$resized > 0.9 * $slew} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      break
    }
    set master $candidate
    set slew $resized
  }
  return $master
}

proc net_loads {pin} {
  return [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
}

set block [ord::get_db_block]
estimate_parasitics -placement
set report [open $out/reports/place_drivers.txt w]

# Port buffers, judged at every pin that they drive.
set sized {}
set count 0
set before 0.0
set after 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set cell [get_cells [$inst getName]]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set pins [net_loads $output]
  if {![llength $pins]} continue
  incr count
  set master [get_property $cell ref_name]
  set before [expr {max($before, [worst_slew $pins])}]
  set resized [size_for_slew $cell $pins]
  set after [expr {max($after, [worst_slew $pins])}]
  if {$resized ne $master} {
    dict incr sized $resized
  }
}
puts $report [format "port buffers %d, resized %d, worst load slew %.1f -> %.1f ps" $count \
  [tcl::mathop::+ 0 {*}[dict values $sized]] $before $after]
puts $report "  port buffers by new cell: $sized"

# Drivers of clock-gate enables, judged at the enable pin. Registers and ports that drive an enable directly are
# counted but left alone.
set sized {}
set count 0
set fixed 0
set before 0.0
set after 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [get_pins [$inst getName]/ENA]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $enable] -filter "direction == output"]
  incr count
  set before [expr {max($before, [worst_slew $enable])}]
  if {[llength $driver] != 1 || [regexp $sequential [get_property [$driver instance] ref_name]]} {
    incr fixed
  } else {
    set master [get_property [$driver instance] ref_name]
    set resized [size_for_slew [$driver instance] $enable]
    if {$resized ne $master} {
      dict incr sized $resized
    }
  }
  set after [expr {max($after, [worst_slew $enable])}]
}
puts $report [format "clock-gate enables %d, driven by registers or ports %d, drivers resized %d, worst enable slew %.1f -> %.1f ps" \
  $count $fixed [tcl::mathop::+ 0 {*}[dict values $sized]] $before $after]
puts $report "  enable drivers by new cell: $sized"
close $report

# SETUP REPAIR
# Clocks are still ideal here, so setup is repaired against the ideal tree at the slow corner.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
# Room for the clock tree and hold repair. In R14 the clock and hold buffers added after placement (3,398 and 8,855)
# took the reverse-map areas from under 80% to up to 97.5% cell area in 10 um bins, where the detailed router then
# spent most of its iterations. Every scan flop is legalized here with flop_padding sites free on its right; the
# padding is not set in later stages, so the clock tree and hold repair legalize their buffers into those sites
# beside the flops that they serve.
set scan_flop_masters [lsort -unique [lmap cell [get_lib_cells */SDF*] {get_name $cell}]]
set_placement_padding -masters $scan_flop_masters -right $flop_padding
detailed_placement
set_placement_padding -masters $scan_flop_masters -right 0
optimize_mirroring
check_placement -verbose
global_connect
check_supply
check_constraints

# REPORTS
estimate_parasitics -placement
set reports $out/reports
report_worst_slack -max > $reports/place_wns.txt
report_tns >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 1 -format end >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup.txt

# Setup endpoints within the report window, by the unit that holds the endpoint, with the worst path of each.
proc unit_of {pin} {
  set name [get_full_name $pin]
  return [expr {[regexp {^(u_[^./]+)[./]} $name -> unit] ? $unit : "top"}]
}
set worst {}
set counts {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $unit_report_slack -sort_by_slack] {
  set unit [unit_of [$end pin]]
  dict incr counts $unit
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list [sta::time_sta_ui [$end slack]] [$end pin]]
  }
}
set file [open $reports/place_units.txt w]
puts $file [format "%-12s %10s %12s  %s" unit endpoints "worst (ps)" "endpoint"]
dict for {unit entry} $worst {
  puts $file [format "%-12s %10d %12.1f  %s" $unit [dict get $counts $unit] [lindex $entry 0] [get_full_name [lindex $entry 1]]]
}
close $file
dict for {unit entry} $worst {
  report_checks -path_delay max -to [lindex $entry 1] -fields {fanout cap slew} -digits 1 >> $reports/place_units.txt
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
utl::redirectFileBegin $reports/place_area.txt
report_design_area
utl::redirectFileEnd

write_db $out/place.odb
write_verilog $out/place.v
