# Refit on the base's routed layout

set level $::env(LEVEL)
source flow/$level/settings.tcl
source $::env(PNR_HOOKS)
set out_dir $::env(BUILD_DIR)/eco
file mkdir $out_dir
file delete -force $out_dir/drc.rpt $out_dir/antenna.rpt
if {$revision ne "refit"} {
    error "refit_start.tcl serves the refit revision only"
}

# Fill, decaps first, as in the routing step
set fill_cells {}
foreach flavour {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# Read the slow and fast corners and the base's routed layout
set corners {SS FF}
define_corners {*}$corners
foreach file $lef_files {
    read_lef $file
}
foreach corner $corners {
    foreach file $corner_libs($corner) {
        read_liberty -corner $corner $file
    }
}
read_db $base_routed_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock M6-M7

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set base_die [$block getDieArea]
set bottom [expr {round($die_bottom * $micron)}]

# Report the base's timing, for comparison
extract_for_timing $platform_dir/rcx_patterns.rules
read_constraints_with_wires
puts "refit: base"
report_worst_slack -max
report_worst_slack -min

# Note the south pins and their nets before the edge moves
set south_pins {}
set south_nets {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [$base_die yMin]} {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
                lappend south_pins [list [$bterm getName] [[$box getTechLayer] getName] $x]
                lappend south_nets [$bterm getNet]
            }
        }
    }
}

# Check that nothing but the south pins' wires reaches into the strip
set strip_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $south_nets $net] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {$box ne "NULL" && [$box yMin] < $bottom} {
            incr strip_shapes
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getBBox] yMin] < $bottom} {
        incr strip_shapes
    }
}
if {$strip_shapes} {
    error "refit: $strip_shapes cells or wires other than the south pins' reach into the strip"
}

# Cut the strip off the die
# The core, the rows, the cells, the trees and every other wire stay as the
# base has them.
remove_fillers
global_route -start_incremental
set die [odb::Rect]
$die init [$base_die xMin] $bottom [$base_die xMax] [$base_die yMax]
$block setDieArea $die
puts [format "refit: die %.3f %.3f %.3f %.3f" [expr {[$base_die xMin] / double($micron)}] $die_bottom \
    [expr {[$base_die xMax] / double($micron)}] [expr {[$base_die yMax] / double($micron)}]]

# Lay the tracks again from the new edge
# The strip is a whole number of every layer's pitch, so the tracks inside the
# die stay where they were.
foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
source $platform_dir/openRoad/make_tracks.tcl

# Move the south pins up with the edge, each at its own x
suppress_message PPL 70
foreach pin $south_pins {
    lassign $pin name layer x
    place_pin -pin_name $name -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
}
foreach pin $south_pins {
    set box [[lindex [[$block findBTerm [lindex $pin 0]] getBPins] 0] getBBox]
    if {[$box yMin] != $bottom || abs(([$box xMin] + [$box xMax]) / 2.0 / $micron - [lindex $pin 2]) > 1e-6} {
        error "refit: pin [lindex $pin 0] did not land at x [lindex $pin 2] on the new edge"
    }
}
puts "refit: [llength $south_pins] south pins moved up by $die_bottom um"

# Route the south pins' nets again
foreach net $south_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

write_db $out_dir/eco.odb
write_def $out_dir/eco.def

# Report the refit's timing
extract_for_timing $platform_dir/rcx_patterns.rules
puts "refit: after"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -corner SS -group_path_count 3 -format end
report_checks -path_delay min -corner FF -group_path_count 3 -format end
report_design_area
