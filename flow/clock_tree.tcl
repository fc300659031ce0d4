source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/ports.tcl
load_design $out/place.odb

set block [ord::get_db_block]
set reports $out/reports
set cells_before [llength [$block getInsts]]

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, balanced apart from the registers that talk to them.
# Their clock pins are taken off the clock net here and hung on the register tree below, once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on a clock port's net"
    }
    lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[lindex [$net getBTerms] 0] getName]]
    $iterm disconnect
  }
}

# CLOCK TREE
# LVT buffers from the approved list (clock_buffers in settings.tcl). load.tcl estimates the clock wires on M5.
# No clock net gets the double-spacing rule. On the 1,388 root nets of the gated subtrees it kept global routing
# from converging (R05 to R06), and without it global routing has no overflow. No dummy loads are added.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# The rest of the clock-tree stage runs in a session of its own on this database. Edits to the tree's buffers in
# the session that built it stopped repair_design with a segmentation fault (trial T6, twice); the same edits on
# the written database repair clean in a new session. The SRAM clock pins and their ports go beside it.
set file [open $out/clock_tree_srams.txt w]
foreach entry $sram_clock_pins {
  puts $file [join $entry " "]
}
close $file
set file [open $out/clock_tree_cells.txt w]
puts $file $cells_before
close $file
write_db $out/clock_tree.odb
