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
# M5 to M7 keep more of their tracks than the lower layers. With 0.25 on every layer, 33 clock nets detoured round
# the crowded west edge and hold at global route was -107.5 / -99.5 ps (SS / FF). With 0.1 above M4, 5 nets did and
# hold was -9.5 / -50.5 ps, with no overflow (trial on R08's clock tree).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$top_signal_layer 0.10

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route_congestion_first.rpt -verbose
estimate_parasitics -global_routing
report_corners $reports/global_route_pre_repair.txt

# REPAIR ON GLOBAL ROUTES
# Some clock nets detour around the crowded west edge, which the placement estimate of the clock-tree stage does not
# see: a reverse-map slot's root net ran 275 um for 45 um of span and came to hold -99.5 ps at FF (R08). Hold and
# setup are therefore repaired against the global routes. In R07 the same repair spun on unbuffered input ports;
# with port buffers it converges, and the hold buffers are capped (RSZ-0060 ends the step).
set hold_margin 5                                     ;# ps
set hold_buffer_percent 3.0
set capped [catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]
if {$capped && ![string match *RSZ-0060* $message]} {
  error $message
}
repair_timing -setup -setup_margin $setup_margin -max_passes 50 -verbose
detailed_placement
check_placement -verbose
global_connect
check_supply

# The repaired netlist is routed again from the start, because incremental routing of the repair stopped with
# GRT-0183 (heap underflow in 3D maze routing) in a trial on R08's database.
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $reports/global_route_slack.txt
report_clock_skew -setup > $reports/global_route_skew.txt
report_clock_skew -hold >> $reports/global_route_skew.txt
report_clock_latency >> $reports/global_route_skew.txt
write_db $out/global_route.odb
