# DESIGN
set design_name dcc
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set vt_flavours {L R SL}

# SYNTHESIS
set synth_period 1250                                 ;# ps, core_clk
set synth_abc_driver BUFx2_ASAP7_75t_L
set synth_abc_load 3.9                                ;# fF, four BUFx2 inputs
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}

# FLOORPLAN
set frozen_die_width 147.96                           ;# um, fixed at RTL freeze from the measured netlist
set utilization 0.54                                  ;# cells and macros over the core less the keep-out
set aspect_ratio 1.4                                  ;# height over width
set core_margin 1.08                                  ;# um, die edge to rows on every side
set keepout_size 25.0                                 ;# um square at the die's north-east corner
set keepout_layers {M1 M2 M3 M4}
set macro_halo 2.0                                    ;# um of rows cut around each SRAM
set pair_channel 14.0                                 ;# um between SRAMs whose pin edges face each other
set stack_gap 1.08                                    ;# um between the stacked staging SRAMs
set east_channel_share 0.15                           ;# of the core width, staging SRAMs to the east edge
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25                                   ;# um, the kit allows 30
set pin_layer_vertical_edges M4
set pin_layer_horizontal_edges M5

# POWER GRID
set supply_layers {M8 M9}
set narrow_sram_width 10.0                            ;# um, SRAMs narrower than this get a denser M5 grid

# SCAN
set async_inputs {core_rst_n fab_rst_n}               ;# a chain never ends on a flop that these reach
set scan_chains {core_clk 7 fab_clk 1}                ;# chains on each clock, scan_in/scan_out bits in this order

# PLACEMENT
set place_density 0.62
set setup_margin 0                                    ;# ps
set scan_enable_fanout 24                             ;# loads of each buffer in the scan_en tree
set port_buffer BUFx2_ASAP7_75t_R
set driver_slew 60                                    ;# ps at SS, port buffers and clock-gate enable drivers
set flop_padding 8                                     ;# sites left free beside each scan flop at placement
set td_reweight_overflow 20                           ;# one timing-driven pass, at 20% overflow
set unit_report_slack 100                             ;# ps, endpoints counted by unit below this slack

# ROUTING
set signal_layers {M1 M7}
# Clock nets are routed on M4 to M7, whose wires have far less resistance than M2 and M3, so that the gated subtrees
# in the crowded reverse-map windows stay near the clock-tree stage's estimate. Trial T5, R18's global-route stage
# with M4-M7 from R18's clock tree: FF hold -2.4 to +4.3 ps, SS hold +8.5 to +12.9 ps, SS setup +10.4 to +10.7 ps,
# hold buffers 8,318 to 7,864, and reverse-map slot 132's flops 40.1 ps after the mean at SS where they were 64.7.
set clock_layers {M4 M7}
set route_setup_margin 10                             ;# ps, repair on the global routes
set route_hold_margin 10                              ;# ps
set route_slew_margin 20                              ;# percent of the Liberty limit
set route_cap_margin 20                               ;# percent
set route_end_iter 24                                  ;# detailed-router iterations a run; the ECO routes what is left

# CLOCK BUFFERS
# LVT buffers from the approved list, for the tree (clock_tree.tcl) and its sizing behind the clock gates (cts.tcl).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
