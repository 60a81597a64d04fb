# Hand-off views of one level at one corner

set level $::env(LEVEL)
source flow/$level/settings.tcl
set corner $::env(CORNER)
set out_dir $::env(VIEWS_DIR)
file mkdir $out_dir

# Read one corner only, so that its timing view takes no other corner's delays
foreach file $lef_files {
    read_lef $file
}
foreach file $corner_libs($corner) {
    read_liberty $file
}
read_db $::env(BUILD_DIR)/final/$level.odb

# Drop the driving cells, which the timing model would count into every arc
set handle [open $sdc_file]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
set view_sdc $out_dir/${level}_$corner.views.sdc
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle

# Time the routed level with its trees and extracted wires
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Write the parasitics and read them back
# The extraction does not reach the timer by itself, and a timing model
# written without them would have no wire delay.
write_spef $out_dir/${level}_$corner.spef
read_spef $out_dir/${level}_$corner.spef
report_clock_latency

# Write the timing model of this corner
write_timing_model -library_name ${level}_$corner -cell_name $level \
    $out_dir/${level}_$corner.lib
puts "views $corner: $out_dir/${level}_$corner.{spef,lib}"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
    puts "abstract: $out_dir/$level.lef"
}
