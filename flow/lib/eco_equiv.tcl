yosys -import

set lib_dir $::env(LIB_DIR)
set report $::env(EQUIV_REPORT)

# CELLS
# Logic and flip-flops come from the slow corner's functions. Clock gates and the bank macro stay
# black boxes.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty -ignore_miss_func -ignore_miss_dir [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]] 0]
  }
}
foreach lib [concat [glob $lib_dir/asap7sc7p5t_SEQ_*_SS_nldm_*.lib] [split $::env(MACRO_LIBS_SS)]] {
  read_liberty -lib -ignore_redef $lib
}

# NETLISTS
read_verilog $::env(EQUIV_GOLD)
yosys rename wvac_slice gold
read_verilog $::env(EQUIV_GATE)
yosys rename wvac_slice gate
delete gate/t:TAPCELL_*
hierarchy -check
flatten gold gate

# FUNCTIONAL MODE
# The comparison holds scan_en at 0, as sign-off's functional mode does. The scan outputs carry the
# chains in the layout and are tied low in the synthesis netlist, so they are left out.
foreach module {gold gate} {
  delete -input $module/w:scan_en
  connect -set scan_en 1'b0 $module
  delete -output $module/w:scan_out
}
opt_clean

# MATCHED POINTS
# Net names of the two netlists come from different synthesis runs, so only ports and flip-flop states
# (NAME.IQN after flattening) keep their names. Every other wire and cell is made private, so that
# equal names elsewhere cannot pair nets of different function. The bank macros become ports of
# their own name (u_macro.rdata_out and so on), their outputs shared inputs and their inputs compared
# outputs. Clock gates drive clock pins only, which the proof does not model, and are removed.
foreach module {gold gate} {
  expose -evert $module/t:fakeregfile_64x64
  delete $module/t:ICG*
  yosys rename -hide $module/w:* $module/x:* %d $module/w:*.IQN %d
  yosys rename -hide $module/c:*
}
opt_clean

# PROOF
# Each flip-flop's next state and each output is proved from the matched points one cycle earlier.
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -o $report equiv_status
equiv_status -assert
