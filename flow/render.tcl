# Layout picture

set level $::env(LEVEL)
source flow/$level/settings.tcl
set def_file build/$level/place/detail.def
set image build/$level/place/$level.png

# Draw the final layout where it exists
if {[file exists build/$level/final/$level.def]} {
    set def_file build/$level/final/$level.def
    set image build/$level/final/$level.png
}

foreach file $lef_files {
    read_lef $file
}
read_def $def_file

# Drop the supply wires from this session's copy, because the straps would
# cover the cells and only one display option can be given without a GUI
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

save_image -resolution [expr {$level eq "cabac_lane" ? 0.2 : 0.5}] \
    -display_option {Tracks/Pref false} $image
puts "picture: $image"
