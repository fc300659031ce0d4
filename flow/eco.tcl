source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_design $out/route.odb

set block [ord::get_db_block]
set reports $out/reports

# EXTRACTED TIMING
# The routing stage extracted its database after saving it, because extraction drops the router's patches.
read_spef $out/route.spef
report_corners $reports/eco_start_slack.txt

# CELLS BEFORE REPAIR
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}
set before [cell_states]

# REPAIR
# Setup and hold against the extracted wires, with the margins of the earlier stages. Every existing cell is
# locked, so only new and resized cells move in legalization.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set hold_margin 5                                     ;# ps, the extracted wires are already in
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock [join $clock_layers -]
global_route -start_incremental
# Both repairs are capped, because against global-route parasitics they went on inserting a buffer an iteration
# without moving the slack (R07). The hold buffer cap (about 760) ends such a run with RSZ-0060.
repair_timing -setup -setup_margin $setup_margin -max_passes 100 -max_iterations 400 -verbose
set capped [catch {repair_timing -hold -hold_margin $hold_margin -max_passes 100 -max_iterations 2000 \
  -max_buffer_percent 1.0 -verbose} message]
if {$capped && ![string match *RSZ-0060* $message]} {
  error $message
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# NETS TO ROUTE AGAIN
# Nets of every new, resized or moved cell lose their wires; the router then routes them afresh.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect
check_supply

# DETAILED ROUTE
# The router can stop with DRT-1231 on a pin beside a moved or added cell, although the pin's net was not
# touched. Those nets lose their wires too and the route is run again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  set log $reports/eco_route_$attempt.log
  utl::redirectFileBegin $log
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
  utl::redirectFileEnd
  if {!$failed} break
  set source [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $source]]
  close $source
  if {$attempt == 3 || ![llength $pins]} {
    error "detailed routing failed, see $log: $message"
  }
  foreach {line name} $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$name, which has no access point, was not found"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
  }
}
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set source [open $reports/eco_drc.rpt]
  foreach line [split [read $source] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $source
}
set file [open $reports/eco_summary.txt w]
puts $file "cells changed $changed"
puts $file "nets rerouted [dict size $touched]"
puts $file "drc markers $markers"
close $file

write_db $out/eco.odb
