source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_design $out/cts.odb

set block [ord::get_db_block]
set reports $out/reports

# ROUTING LAYERS
# M1 holds the cells' pins and rails, so global routing starts on M2, as in the kit's own flow.
# M8 and M9 carry only the supply straps.
set top_signal_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_signal_layer -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $reports/global_route_slack.txt

# No repair on global routes. Against global-route parasitics both setup and hold repair inserted a buffer an
# iteration for over 1,600 iterations without moving the worst slack (R07), so the last misses are repaired on
# extracted parasitics in the ECO stage instead.
report_clock_skew -setup > $reports/global_route_skew.txt
report_clock_skew -hold >> $reports/global_route_skew.txt
report_clock_latency >> $reports/global_route_skew.txt
write_db $out/global_route.odb
