source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1

set view $::env(VIEW)
set handoff $out/handoff
file mkdir $handoff/reports
read_db $out/final.odb

# Every net with a load must be annotated, because a net without parasitics is timed as ideal. Unused SRAM
# outputs, unused inputs and open outputs have no load and no wires.
proc read_parasitics {file} {
  read_spef $file
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set messages [utl::redirectStringEnd]
  set names {}
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $messages] {
    lappend names $name
  }
  if {![regexp {Found (\d+) unannotated drivers} $messages -> count] || $count != [llength $names]
      || ![regexp {Found 0 partially unannotated drivers} $messages]} {
    puts $messages
    error "$file leaves nets partly unannotated, or the report was not understood"
  }
  set block [ord::get_db_block]
  set missing {}
  foreach name $names {
    set pin [$block findITerm $name]
    set net [expr {$pin ne "NULL" ? [$pin getNet] : [[$block findBTerm $name] getNet]}]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "$file leaves [llength $missing] loaded nets unannotated, for example [lrange $missing 0 4]"
  }
}

source $::env(FLOW_DIR)/ports.tcl
source $::env(FLOW_DIR)/handoff.tcl

switch $view {
  lef {
    # The obstructions of the bloated abstract are redrawn, so that M1 to M4 stay open over the keep-out and M9
    # carries only the supply pins.
    write_abstract_lef -bloat_occupied_layers $handoff/${design_name}_bloated.lef
    exec python3 scripts/abstract_lef.py --lef $handoff/${design_name}_bloated.lef \
      --out $handoff/$design_name.lef --keepout-size $keepout_size --keepout-layers [join $keepout_layers ,] \
      --signal-layers [join $signal_layers -] --supply-layers [join $supply_layers ,]
    file delete $handoff/${design_name}_bloated.lef
  }
  v {
    # Fill, taps and supply pins stay in, as in the layout, so that the chip's LVS can compare the two.
    write_verilog -include_pwr_gnd $handoff/$design_name.v
  }
  spef {
    # write_spef writes nothing, and returns without an error, when the database has no routed wires.
    file delete $handoff/$design_name.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $handoff/$design_name.spef
    if {![file exists $handoff/$design_name.spef]} {
      error "no parasitics were extracted from $out/final.odb"
    }
  }
  sdc {
    # The parasitics are read ahead of the SDC, so that the port budgets count from the extracted clock tree.
    read_parasitics $handoff/$design_name.spef
    read_constraints
    if {$::env(MODE) eq "shift"} {
      # With scan_en high no functional input of a flop or SRAM is timed, so every check but the one for
      # unconstrained endpoints is run.
      utl::redirectStringBegin
      check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
      set messages [utl::redirectStringEnd]
      if {[string trim $messages] ne ""} {
        puts $messages
        error "check_setup is not clean in shift mode"
      }
    } else {
      check_constraints
    }
    write_sdc -no_timestamp $handoff/${design_name}_$::env(MODE).sdc
  }
  lib {
    # The SPEF is read once, ahead of the SDC. Read again just before write_timing_model, it left the output
    # wires out of the model.
    set ::timing_model_views 1
    read_parasitics $handoff/$design_name.spef
    read_constraints
    check_constraints
    check_no_drivers
    write_timing_models $handoff/${design_name}_$corner.lib $handoff/${design_name}_${corner}_min.lib \
      ${design_name}_$corner $handoff/$design_name.spef
  }
  timing {
    # Clock arrivals and port timing at one corner, from the same constraints as the timing model.
    set ::timing_model_views 1
    read_parasitics $handoff/$design_name.spef
    read_constraints
    check_constraints
    check_no_drivers
    report_clock_arrivals $handoff/reports/clocks_$corner.txt
    report_port_timing $handoff/reports/ports_$corner.txt
  }
  default {
    error "VIEW is $view, not one of lef, v, spef, sdc, lib and timing"
  }
}
