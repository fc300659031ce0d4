# Units: ps and fF, from the ASAP7 Liberty.

# CLOCKS
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take twice the standard cells' derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
# Timing models are written without drivers, since write_timing_model adds a port's driver to every arc.
if {![info exists ::timing_model_views]} {
  set clock_reset_ports [get_ports {core_clk fab_clk core_rst_n fab_rst_n}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_reset_ports
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {miss_* sd_* pt_* mem_* ahb_* scan_*}]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]

# CORE MISS AND SHOOTDOWN PORTS (WEST)
set west_in [get_ports -filter "direction == input" {miss_* sd_*}]
set west_out [get_ports -filter "direction == output" {miss_* sd_*}]
set_input_delay {*}$core -max 625 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 625 $west_out
set_output_delay {*}$core -min 0 $west_out

# PAGE-TABLE PORT (EAST)
set pt_in [get_ports -filter "direction == input" pt_*]
set pt_out [get_ports -filter "direction == output" pt_*]
set_input_delay {*}$core -max 500 $pt_in
set_input_delay {*}$core -min 0 $pt_in
set_output_delay {*}$core -max 500 $pt_out
set_output_delay {*}$core -min 0 $pt_out

# MEMORY STOP (EAST)
set mem_in [get_ports -filter "direction == input" mem_*]
set mem_out [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$core -max 440 $mem_in
set_input_delay {*}$core -min 0 $mem_in
set_output_delay {*}$core -max 440 $mem_out
set_output_delay {*}$core -min 0 $mem_out

# AHB-LITE AND INTERRUPT (SOUTH, FAB_CLK)
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" {ahb_* fab_irq}]
set_input_delay {*}$fab -max 1000 $ahb_in
set_input_delay {*}$fab -min 0 $ahb_in
set_output_delay {*}$fab -max 1000 $ahb_out
set_output_delay {*}$fab -min 0 $ahb_out

# SCAN PORTS IN FUNCTIONAL MODE (SOUTH)
# The chip's test controller holds scan_en low in functional operation; shift mode holds it high.
set_case_analysis 0 [get_ports scan_en]
# Chains 0 to 6 are on core_clk and chain 7 on fab_clk.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set fab_scan [get_ports {scan_in[7]}]
set_input_delay {*}$core -max 625 $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_input_delay {*}$fab -max 1250 $fab_scan
set_input_delay {*}$fab -min 0 $fab_scan
set_output_delay {*}$core -max 625 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$fab -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[7]}]
set_input_delay {*}$core -max 625 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# CLOCK CROSSINGS
# core_clk and fab_clk are asynchronous. Every crossing enters a dcc_sync pair, or is data held stable
# under a synchronized handshake, so only the wire and logic delay up to the capturing flop is bounded.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# fab_clk to core_clk crossings, bounded for the same reason.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# fab_clk to core_clk, for the same reason.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# ASYNCHRONOUS RESETS
# Each reset gets a zero delay on its own clock only so that its path has a start; the bound below replaces the setup check.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fab 0 [get_ports fab_rst_n]
# The reset inputs are asynchronous and each enters only the first flop of its dcc_reset_sync,
# so only the delay to that flop is bounded.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# The reset synchronizer takes the metastability, so an asynchronous input has no hold check.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
