yosys -import

set block $::env(BLOCK)
set out_dir $::env(BLOCK_DIR)
set lib_dir $::env(LIB_DIR)
source flow/$block/setup.tcl

# LIBRARIES
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt $synth_logic_vts {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend logic_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}
foreach lib [concat $seq_lib $logic_libs] {
  read_liberty -lib -overwrite $lib
}
foreach lib $synth_macro_libs {
  read_liberty -lib -overwrite $lib
}

# DFFHQx4 has no scan twin, and the platform bars the small and gated cells from mapping
set dont_use {}
foreach pattern {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFASRHQN* DFFL* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# RTL
foreach file [split $::env(RTL_FILES)] {
  read_verilog -defer $file
}
hierarchy -check -top $block
foreach module $synth_blackboxes {
  blackbox $module
}
hierarchy -check -top $block

# KEPT REGISTERS
# A keep on a register's wire does not stop opt_merge, so the flop that drives it is marked too.
if {[info exists synth_keep_registers] && $synth_keep_registers} {
  yosys proc
  setattr -set keep 1 w:* a:keep %i %ci1 t:\$dff %i
}

# GENERIC SYNTHESIS
synth -top $block -flatten -noabc -run :fine -extra-map +/choices/kogge-stone.v
synth -top $block -flatten -noabc -run fine: -extra-map +/choices/kogge-stone.v
opt_clean -purge
yosys rename -wire

# TECHNOLOGY MAPPING
dfflibmap -liberty $seq_lib {*}$dont_use
opt
set liberty_args {}
foreach lib [concat $seq_lib $logic_libs] {
  lappend liberty_args -liberty $lib
}
abc -D $synth_delay_target -script flow/lib/abc_delay.script -constr flow/lib/abc.constr {*}$liberty_args {*}$dont_use
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# REPORTS
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
