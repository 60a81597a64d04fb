# Final database, netlist and GDS

set level $::env(LEVEL)
source flow/$level/settings.tcl
set out_dir $::env(BUILD_DIR)/final
file mkdir $out_dir

foreach file $lef_files {
    read_lef $file
}
foreach file $corner_libs(SS) {
    read_liberty $file
}
read_db $::env(BUILD_DIR)/eco/eco.odb

# Check the routed layout
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write the layout
write_db $out_dir/$level.odb
write_def $out_dir/$level.def

# Write the netlist without fill and decaps, which have no function
set physical_cells {}
foreach master [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] getMasters] {
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend physical_cells [$master getName]
    }
}
foreach master [[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] getMasters] {
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend physical_cells [$master getName]
    }
}
write_verilog -remove_cells $physical_cells $out_dir/$level.v

# Merge the cells' GDS into the routed design with the platform's layer map
# The lane's own GDS goes into the top. The SRAMs have no GDS and stay empty.
set gds_files [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]
if {$level eq "afyon_cabac"} {
    lappend gds_files build/cabac_lane/final/cabac_lane.gds
}
# Remove the last GDS first and look for the new one afterwards, because
# KLayout's batch mode exits with 0 when the merge script stops on an error.
file delete -force $out_dir/$level.gds
exec klayout -zz \
    -rd def_file=$out_dir/$level.def \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd lefs=[join [lmap file $lef_files {file normalize $file}] " "] \
    -rd gds=[join [lmap file $gds_files {file normalize $file}] " "] \
    -rd out=$out_dir/$level.gds \
    -r flow/merge_gds.py >@ stdout 2>@ stderr
if {![file exists $out_dir/$level.gds]} {
    error "final: the GDS merge wrote no $out_dir/$level.gds"
}
puts "final: $out_dir/$level.{odb,def,v,gds}"
