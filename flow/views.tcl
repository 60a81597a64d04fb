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

    # Give the abstract the die's own outline
    # The refit's die starts at y = 8.64 um in the base's frame, and the
    # abstract writer takes the size from (0, 0) to the die's far corner. The
    # origin line moves the placement point to the die's lower-left corner,
    # and the shapes keep the frame of the GDS and DEF.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set die_x [expr {[$die xMin] / double($dbu)}]
    set die_y [expr {[$die yMin] / double($dbu)}]
    set die_width [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]
    if {$die_x != 0.0 || $die_y != 0.0} {
        set handle [open $out_dir/$level.lef]
        set text [read $handle]
        close $handle
        set size_line [format "  SIZE %.3f BY %.3f ;" $die_width $die_height]
        set origin_line [format "  ORIGIN %.3f %.3f ;" [expr {0.0 - $die_x}] [expr {0.0 - $die_y}]]
        if {![regsub -line {^  SIZE .*;$} $text "$origin_line\n$size_line" text]} {
            error "$out_dir/$level.lef has no SIZE line"
        }
        set handle [open $out_dir/$level.lef w]
        puts -nonewline $handle $text
        close $handle
        puts "abstract: die from ($die_x, $die_y) um, $size_line"
    }
}
