# Global placement

set level $::env(LEVEL)
source flow/$level/settings.tcl
set out_dir $::env(BUILD_DIR)/place
file mkdir $out_dir

foreach file $lef_files {
    read_lef $file
}
foreach file $corner_libs(SS) {
    read_liberty $file
}
read_db $::env(BUILD_DIR)/floorplan/scan_swap.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing at the real clock
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/global.odb
write_def $out_dir/global.def
