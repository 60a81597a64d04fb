# Top power grid

source flow/afyon_cabac/settings.tcl
set out_dir $::env(BUILD_DIR)/floorplan

foreach file $lef_files {
    read_lef $file
}
foreach file $corner_libs(SS) {
    read_liberty $file
}
read_db $out_dir/floorplan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps for the top's own cells
define_pdn_grid -name top -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7} {
    set strap [set [string tolower $layer]_strap]
    add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Join the lanes' M5 supply pins from the M6 straps above them
define_pdn_grid -name lanes -macro -cells [list $lane_master] -voltage_domains CORE \
    -halo [list $lane_halo $lane_halo $lane_halo $lane_halo]
add_pdn_connect -grid lanes -layers {M5 M6}

pdngen

write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def
