yosys -import
source $::env(FLOW_DIR)/settings.tcl

set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set synthesis_libs [split [string trim [read [open $::env(CELLS)/synthesis_libs.txt]]] "\n"]

# CELL AND MACRO VIEWS
# The clock gate wrapper instantiates an RVT ICG, so that library is read as boxes too.
foreach lib $synthesis_libs {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro $macro_masters {
  read_liberty -lib -overwrite $platform/lib/NLDM/$macro.lib
}

# ELABORATION
read_slang --top $design_name {*}$::env(SLANG_ARGS) {*}$::env(RTL)
hierarchy -check -top $design_name
setattr -unset init

# REGISTER ARRAYS
# Arrays of registers become flops here, one for each element bit, so that each flop is named after its
# element (b_frame[1][18]) as the RTL names it. Left to the memory passes of synth, the two words of a
# two-entry array were widened into one word, and the second word's flops took the first word's name.
yosys proc
memory_collect
memory_map

# GENERIC SYNTHESIS
# The steps of synth less its fsm pass, so that state registers keep the RTL's encoding. Every opt runs
# with -keepdc, so that opt_merge leaves apart the flops that hold equal values (the low VPN bits and the
# PTE address bits that repeat them), which equivalence with the RTL could not pair once merged. The
# last opt_dff removes the constant flops that -keepdc keeps.
hierarchy -check -top $design_name
yosys proc
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean

opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
opt_dff
opt -purge -keepdc

# FLIP-FLOPS
# Each flop is named after the register bit it holds, so that equivalence can pair them.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $::env(CELLS)/synth/SEQ_LVT_SS.lib
opt

# LOGIC MAPPING
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth_abc_driver"
puts $file "set_load $synth_abc_load"
close $file
set liberty_args {}
foreach lib $synthesis_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args -constr $constraints -D $synth_period

# CLEAN-UP AND TIE CELLS
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_buffer

# REPORTS AND NETLIST
tee -o $out/reports/synth_check.txt check -assert -mapped
set stat_args $liberty_args
lappend stat_args -liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro $macro_masters {
  lappend stat_args -liberty $platform/lib/NLDM/$macro.lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
