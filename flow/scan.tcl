source $::env(FLOW_DIR)/load.tcl
load_design $out/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOP REPLACEMENT
# OpenROAD's scan_replace crashes on ASAP7, so each DFFHQN is swapped for the SDFH of the same drive
# and Vt here, under the same name. SDFH has only QN as well, so no connection changes; SI is stitched
# after global placement.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}
global_connect

# Every flop must now be a scan flop; DFFHQx4 has no scan twin and must not reach this stage.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops have no scan twin, for example [lrange $plain 0 4]"
}
puts "SCAN replaced $swapped flops"
check_supply 0

write_db $out/scan.odb
