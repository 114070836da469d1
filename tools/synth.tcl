lassign $argv top out sdc
set sources [lrange $argv 3 end]

# libraries of the grade's threshold voltages, registers from LVT alone
source flow/grade.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libs [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt $library_vts {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro $::env(SYNTH_MACRO_LIBS) {
  lappend libs $macro
}
read_liberty {*}$libs

# cells
# only the LVT sequential library is read, so registers and clock gates are LVT. flops are kept to
# the kinds that have a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), which the layout swaps in
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4* DFFLQx4* DFFASRHQN* SDF* DHL* DLL* ICG*}
set_thread_count $::env(THREADS)

# registers
# registers keep their names and polarity and none is joined, so that sign-off's register-by-register
# comparison with the RTL can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results
report_cell_usage
report_checks -path_count 5
write_netlist $out/synth.v
