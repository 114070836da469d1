source flow/grade.tcl
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner SS

# physical views
proc read_physical_views {} {
  global platform library_vts
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  if {"SLVT" in $library_vts} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
}

# timing views
# a script that sets timing_corners, as {name kit_corner ...}, before it sources this file gets one
# timing corner for each pair. without it only the slow corner is read
# registers come from the LVT library alone
set lib_groups {SEQ_LVT}
foreach vt $library_vts {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend lib_groups ${group}_$vt
  }
}
if {[info exists timing_corners]} {
  define_corners {*}[dict keys $timing_corners]
  dict for {name kit_corner} $timing_corners {
    foreach group $lib_groups {
      read_liberty -corner $name [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${kit_corner}_nldm_*.lib*]] 0]
    }
  }
} else {
  foreach group $lib_groups {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${corner}_nldm_*.lib*]] 0]
  }
}
