source $::env(FLOW_DIR)/load.tcl
load_design $out/global_place.odb

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Clocks are still ideal here, so setup is repaired against the ideal tree at the slow corner.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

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
report_design_area > $reports/place_area.txt

write_db $out/place.odb
write_verilog $out/place.v
