source flow/pnrc_top/settings.tcl
source flow/pnrc_top/layout_dir.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach master [list $histogram_master $boundary_master $template_master] {
  read_lef $platform/lef/$master.lef
}
read_lef $layout_views_dir/$partition_master.lef
read_def $layout_dir/$::env(STAGE).def

# cells, blocks and pins, without the supply mesh that would hide them
# Cells narrower than about a pixel are left out of the picture, so it is drawn at 0.25 um a pixel.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
