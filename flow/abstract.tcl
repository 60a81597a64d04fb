# Lane abstract and timing view

source flow/cabac_lane/settings.tcl
source $::env(PNR_HOOKS)
set corner $::env(CORNER)
set out_dir $::env(BUILD_DIR)/abstract
file mkdir $out_dir

# Read one corner only, so that its view takes no other corner's delays
foreach file $lef_files {
    read_lef $file
}
foreach file $corner_libs($corner) {
    read_liberty $file
}
read_db $::env(BUILD_DIR)/final/cabac_lane.odb

# Drop the driving cells from the constraints, because the timing model
# would count the clock port's driver into every arc
set handle [open $sdc_file]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
set view_sdc $out_dir/views.sdc
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle

# Time the routed lane with its tree and extracted wires
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
extract_for_timing $platform_dir/rcx_patterns.rules
report_clock_latency

write_timing_model -library_name cabac_lane_$corner -cell_name cabac_lane \
    $out_dir/cabac_lane_$corner.lib
puts "timing view $corner: $out_dir/cabac_lane_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq [lindex $view_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $out_dir/cabac_lane.lef
    puts "abstract: $out_dir/cabac_lane.lef"
}
