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

# SETUP REPAIR
# Clocks are still ideal here, so setup is repaired against the ideal tree at the slow corner.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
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
