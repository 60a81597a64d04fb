# Lane power grid

source flow/cabac_lane/settings.tcl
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

# Build rails and straps
define_pdn_grid -name lane -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M5 -width [dict get $m5_strap width] \
    -spacing [dict get $m5_strap spacing] -pitch [dict get $m5_strap pitch] \
    -offset [dict get $m5_strap offset]
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# Reach the SRAMs' M4 rails from the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram_256x128} -voltage_domains CORE \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def
