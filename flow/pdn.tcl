source $::env(FLOW_DIR)/load.tcl
load_design $out/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row pair, M5 and M6 straps as the kit's stock grid, then an M7 mesh
# and M8/M9 straps, which carry power only and take the bumps. The block's supply pins are on M9. M8 and M9
# are at half the pitch of R07, so that each 16 um pad covers two straps of its rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 4.0

# pdngen's default cut arrays break the deck's via spacing on V6 and the GDS check on V8, so their
# cut pitches are set here.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# Each SRAM's supply pins are M4 bars across its width, reached from the M5 straps above it. The narrow
# SRAMs (the staging buffer and the free-frame queue, 8.36 um wide) lie under one or two straps of the core
# grid, which left them 10 mV below the cells beside them (R07), so they get M5 straps of their own at a fifth
# of the core pitch.
set narrow_srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [ord::dbu_to_microns [[$inst getMaster] getWidth]] < $narrow_sram_width} {
    lappend narrow_srams [$inst getName]
  }
}
define_pdn_grid -name narrow_sram -voltage_domains CORE -macro -instances $narrow_srams \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid narrow_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid narrow_sram -layers {M4 M5}
add_pdn_connect -grid narrow_sram -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS AND CHECKPOINT
check_supply
write_db $out/pdn.odb
