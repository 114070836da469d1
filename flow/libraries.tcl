set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner SS

# physical views
proc read_physical_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}

# timing views
foreach group {SEQ_LVT INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT INVBUF_RVT SIMPLE_RVT AO_RVT OA_RVT} {
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${corner}_nldm_*.lib*] 0]
}
