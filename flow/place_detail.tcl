# Repair and detailed placement

set level $::env(LEVEL)
source flow/$level/settings.tcl
set out_dir $::env(BUILD_DIR)/place

foreach file $lef_files {
    read_lef $file
}
foreach file $corner_libs(SS) {
    read_liberty $file
}
read_db $out_dir/stitch.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair slew, load and fanout, then setup at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup

# Add the spare cells, then legalize them with the rest
source flow/spares.tcl
detailed_placement
optimize_mirroring
check_placement

# Report placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_design_area

write_db $out_dir/detail.odb
write_def $out_dir/detail.def

# Write the netlist for the equivalence proof
write_verilog $out_dir/detail.v
