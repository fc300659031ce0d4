source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_design $out/global_route.odb

set reports $out/reports
set top_signal_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_signal_layer -clock [join $clock_layers -]

# DETAILED ROUTE
# The router stops after a fixed number of iterations, and the ECO stage routes the nets of any violation left
# again. R13 stayed at 7 then 3 violations for over four hours from the 37th iteration; R10 ended clean at the
# 43rd, after 7,515 s. The limit (route_end_iter in settings.tcl) is 24 iterations, since the last ones fix few
# violations at great cost. A report every four iterations shows where the last violations sit.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iter \
  -drc_report_iter_step 4 -verbose 1

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check finds nothing to repair and no diode is placed.
check_antennas -report_file $reports/route_antenna.txt

# REPORTS
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set source [open $reports/route_drc.rpt]
  foreach line [split [read $source] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $source
}
set file [open $reports/route_summary.txt w]
puts $file "drc markers $markers"
close $file

write_db $out/route.odb

# EXTRACTION
# After the checkpoint, because extraction drops the router's patches. The ECO stage times on this SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef $out/route.spef
# The SDC is read again on the extracted clock tree, so that the port budgets count from its mean arrival.
read_constraints
report_corners $reports/route_slack.txt
