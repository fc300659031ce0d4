source $::env(FLOW_DIR)/load.tcl

read_verilog $out/synth.v
link_design $design_name
read_constraints
check_constraints
apply_dont_use

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# OUTLINE
# Cell area is the synthesized netlist's, before scan and repair. The keep-out square holds no cell,
# so the part of it inside the core is left out of the area that utilization counts.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keepout_in_core [expr {($keepout_size - $core_margin) ** 2}]
set needed [expr {($cell_area + $macro_area) / $utilization + $keepout_in_core}]

# Die width w from (w - 2m) * (1.4 w - 2m) = needed, until the outline is frozen
set m $core_margin
if {[llength $frozen_die_width]} {
  set die_width $frozen_die_width
} else {
  set a $aspect_ratio
  set b [expr {-2.0 * $m * (1.0 + $a)}]
  set c [expr {4.0 * $m * $m - $needed}]
  set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
}
set core_width [snap [expr {$die_width - 2 * $m}] $site_width]
set core_height [snap [expr {$aspect_ratio * $die_width - 2 * $m}] [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $m
set core_bottom $m
set core_right [expr {$m + $core_width}]
set core_top [expr {$m + $core_height}]
set keepout_left [expr {$die_width - $keepout_size}]
set keepout_bottom [expr {$die_height - $keepout_size}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]
puts [format "OUTLINE die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "OUTLINE cells %.1f um2, macros %.1f um2, keep-out in core %.1f um2, utilization %.4f" \
  $cell_area $macro_area $keepout_in_core $start_utilization]

# KEEP-OUT
# Rows are cut back to the keep-out's west edge, so that no rail or cell lands in it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box yMax]] <= $keepout_bottom} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {int(floor(($keepout_left - [ord::dbu_to_microns [lindex $origin 0]]) / $site_width))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}
set keepout_box [list [ord::microns_to_dbu $keepout_left] [ord::microns_to_dbu $keepout_bottom] \
  [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]]
odb::dbBlockage_create $block {*}$keepout_box
set tech [ord::get_db_tech]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# MACROS
# Every SRAM has its pins on its west edge at R0, so MY turns them east. Pairs face one channel.
proc macros_of {master} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# North band: the two PTE data ways face one channel, the tag faces the channel behind data1.
lassign [macros_of fakeram_256x64] pte_data0 pte_data1 pte_tag
lassign [macro_size $pte_tag] pte_width pte_height
# place_macro moves a macro up by up to one M4 track to put its pins on tracks, so one track is left above.
set north_y [expr {$core_top - $pte_height - 0.048}]
set tag_x [expr {$keepout_left - $macro_halo - $pte_width}]
set data1_x [expr {$tag_x - $pair_channel - $pte_width}]
set data0_x [expr {$data1_x - $pair_channel - $pte_width}]
place $pte_data0 $data0_x $north_y MY
place $pte_data1 $data1_x $north_y R0
place $pte_tag $tag_x $north_y R0

# East band: the staging SRAMs face east, with the SEC-DED logic between them and the mem_ pins.
set staging [macros_of fakeregfile_128x64]
lassign [macro_size [lindex $staging 0]] stage_width stage_height
set east_channel [expr {$east_channel_share * $core_width}]
set stage_x [expr {$core_right - $east_channel - $stage_width}]
set stage_pitch [expr {$stage_height + $stack_gap}]
set lane 0
foreach inst $staging {
  set stage_y($lane) [expr {$core_bottom + $lane * $stage_pitch}]
  place $inst $stage_x $stage_y($lane) MY
  incr lane
}

# South band: the reverse-map banks face one channel; the free queue faces the allocator channel
# behind bank1.
lassign [macros_of fakeram_256x128] bank0 bank1
lassign [macros_of fakeram7_256x32] free_queue
lassign [macro_size $bank0] bank_width bank_height
lassign [macro_size $free_queue] queue_width queue_height
set queue_x [expr {$stage_x - 2 * $macro_halo - $pair_channel - $queue_width}]
set bank1_x [expr {$queue_x - $pair_channel - $bank_width}]
set bank0_x [expr {$bank1_x - $pair_channel - $bank_width}]
place $bank0 $bank0_x $core_bottom MY
place $bank1 $bank1_x $core_bottom R0
place $free_queue $queue_x $core_bottom R0

# PINS
# Pins sit on routing tracks, spread evenly over the span that their group is given.
proc spread_pins {pins edge from to} {
  global die_width die_height pin_layer_vertical_edges pin_layer_horizontal_edges
  set count [llength $pins]
  if {$count == 0} {
    error "no pins for the span $from to $to on the $edge edge"
  }
  if {$edge in {west east}} {
    set layer $pin_layer_vertical_edges
    set size {0.192 0.024}
  } else {
    set layer $pin_layer_horizontal_edges
    set size {0.024 0.192}
  }
  set track 0.048
  set first [expr {int(ceil(($from - 0.012) / $track))}]
  set slots [expr {int(floor(($to - 0.012) / $track)) - $first + 1}]
  if {$slots < $count} {
    error "$count pins do not fit between $from and $to on the $edge edge"
  }
  set step [expr {double($slots) / $count}]
  set index 0
  foreach pin $pins {
    set position [expr {0.012 + $track * ($first + int($index * $step))}]
    switch $edge {
      west  { set location [list 0.096 $position] }
      east  { set location [list [expr {$die_width - 0.096}] $position] }
      south { set location [list $position 0.096] }
    }
    place_pin -pin_name [get_full_name $pin] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend found $port
    }
  }
  return $found
}

proc bits {port_name first last} {
  set found {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend found [get_ports "$port_name\[$bit\]"]
  }
  return $found
}

# West edge: the eight miss ports from south to north, each request with its response, then shootdowns.
set west_groups {}
for {set port 0} {$port < 8} {incr port} {
  set group [concat \
    [bits miss_req_valid $port $port] [bits miss_req_ready $port $port] \
    [bits miss_req_ctx [expr {3 * $port}] [expr {3 * $port + 2}]] \
    [bits miss_req_vpn [expr {36 * $port}] [expr {36 * $port + 35}]] \
    [bits miss_req_tag [expr {3 * $port}] [expr {3 * $port + 2}]] \
    [bits miss_req_write $port $port] [bits miss_req_evict_valid $port $port] \
    [bits miss_req_evict_frame [expr {20 * $port}] [expr {20 * $port + 19}]] \
    [bits miss_rsp_valid $port $port] [bits miss_rsp_tag [expr {3 * $port}] [expr {3 * $port + 2}]] \
    [bits miss_rsp_pfn [expr {36 * $port}] [expr {36 * $port + 35}]] \
    [bits miss_rsp_nc $port $port] [bits miss_rsp_fault $port $port]]
  lappend west_groups $group
}
lappend west_groups [ports {sd_*}]
set west_count [llength [ports {miss_* sd_*}]]
set placed 0
foreach group $west_groups {
  set from [expr {$core_bottom + $core_height * $placed / $west_count}]
  incr placed [llength $group]
  spread_pins $group west $from [expr {$core_bottom + $core_height * $placed / $west_count}]
}

# East edge: each staging lane's data and check bits level with its SRAM, the memory command and
# credits with lane 0, and the page-table port between the top lane and the keep-out.
for {set lane 0} {$lane < 4} {incr lane} {
  set group [concat \
    [bits mem_in_data [expr {64 * $lane}] [expr {64 * $lane + 63}]] \
    [bits mem_in_ecc [expr {8 * $lane}] [expr {8 * $lane + 7}]] \
    [bits mem_out_data [expr {64 * $lane}] [expr {64 * $lane + 63}]] \
    [bits mem_out_ecc [expr {8 * $lane}] [expr {8 * $lane + 7}]]]
  if {$lane == 0} {
    set group [concat [ports {mem_cmd_* mem_in_valid mem_in_credit mem_out_valid mem_out_credit}] $group]
  }
  spread_pins $group east $stage_y($lane) [expr {$stage_y($lane) + $stage_height}]
}
spread_pins [ports {pt_*}] east [expr {$stage_y(3) + $stage_height + $macro_halo}] [expr {$keepout_bottom - $macro_halo}]

# South edge: AHB-Lite and its clock and reset beside the register block in the south-west,
# the core clock, reset and scan enable in the reverse-map channel, scan data east of the free queue.
spread_pins [ports {ahb_* fab_irq fab_clk fab_rst_n}] south $core_left [expr {$bank0_x - $macro_halo}]
spread_pins [ports {core_clk core_rst_n scan_en}] south [expr {$bank0_x + $bank_width + $macro_halo}] [expr {$bank1_x - $macro_halo}]
spread_pins [ports {scan_in* scan_out*}] south [expr {$queue_x + $queue_width + $macro_halo}] [expr {$stage_x - $macro_halo}]

# TAPS
# Rows are cut around each SRAM by the halo, which also leaves room for their hold buffers.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHECKS AND CHECKPOINT
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX MY R180} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is [$inst getOrient] at [$box xMin] [$box yMin], not legal inside the core"
  }
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins left unplaced: [lrange $unplaced 0 9]"
}
set file [open $out/reports/floorplan.txt w]
puts $file [format "die_width_um %.3f\ndie_height_um %.3f\ncore_width_um %.3f\ncore_height_um %.3f" \
  $die_width $die_height $core_width $core_height]
puts $file [format "synth_cell_area_um2 %.3f\nmacro_area_um2 %.3f\nkeepout_in_core_um2 %.3f\nstart_utilization %.4f" \
  $cell_area $macro_area $keepout_in_core $start_utilization]
close $file
write_db $out/floorplan.odb
