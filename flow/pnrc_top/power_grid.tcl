add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top rows and mesh
# Rails on M1 and M2 feed the top's rows. M5 to M7 straps cover the rows and the SRAMs, and the M8
# and M9 mesh covers the whole die.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid top -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the kit's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# The SRAM supplies are M4 stripes under an obstruction of M1 to M4, so each SRAM gets M5 straps
# of its own across them. Its M6 and M7 straps are closer than the top's, since the SRAMs are the
# densest loads and at the top's pitch a boundary SRAM got no M7 strap of VSS.
define_pdn_grid -name srams -macro -cells {fakeram.*} -halo [list $side_halo 0 $side_halo $halo] -starts_with POWER
add_pdn_stripe -grid srams -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2}]
add_pdn_stripe -grid srams -layer M6 -width $macro_m6_width -pitch $macro_m6_pitch -offset [expr {$macro_m6_pitch / 2}]
add_pdn_stripe -grid srams -layer M7 -width $m7_width -pitch $macro_m7_pitch -offset [expr {$macro_m7_pitch / 2}]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

# partitions
# The partitions' M5 supply pins join the M8 mesh through via stacks alone, which leave M6 and M7
# over the partitions to the top's signals. A stack under the full width of an M8 strap would leave
# an M6 pad taller than the kit's maximum M6 width, so each stack has at most seven cuts.
define_pdn_grid -name partitions -macro -cells [list $partition_master] -halo 0
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows $partition_stack_cuts

pdngen
