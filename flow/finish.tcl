source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_design $out/eco.odb

set reports $out/reports

# FILL
# Plain fillers only, because decap cells added after routing can break spacing to the wires. Each gap takes a
# filler of its neighbours' threshold-voltage implant, so every flavour is offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# FINAL CHECKS
check_placement -verbose
check_supply
check_constraints
check_antennas -report_file $reports/final_antenna.txt

# FINAL VIEWS
# Written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/final.v

# EXTRACTED TIMING
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
# The SDC is read again on the extracted clock tree, so that the port budgets count from its mean arrival.
read_constraints
report_corners $reports/final_slack.txt
report_clock_skew -setup > $reports/final_skew.txt
report_clock_skew -hold >> $reports/final_skew.txt
report_clock_latency >> $reports/final_skew.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt
