# Floorplan

set level $::env(LEVEL)
source flow/$level/settings.tcl
set out_dir $::env(BUILD_DIR)/floorplan
file mkdir $out_dir

# Read libraries and netlist
foreach file $lef_files {
    read_lef $file
}
foreach file $corner_libs(SS) {
    read_liberty $file
}
read_verilog $netlist
link_design $level
read_sdc $sdc_file
set_dont_use $dont_use_cells

# Make the outline, rows and tracks
initialize_floorplan -site $site \
    -die_area [list 0 $die_bottom $die_width $die_height] \
    -core_area $core_area
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Place the macros
if {$level eq "cabac_lane"} {
    # Find the SRAMs
    set sram_a {}
    set sram_b {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[string match $sram_a_pattern [$inst getName]]} {
            lappend sram_a $inst
        } elseif {[string match $sram_b_pattern [$inst getName]]} {
            lappend sram_b $inst
        } else {
            error "macro [$inst getName] belongs to neither SRAM"
        }
    }
    if {[llength $sram_a] != 1 || [llength $sram_b] != 1} {
        error "expected one SRAM A and one SRAM B, found [llength $sram_a] and [llength $sram_b]"
    }

    # Stand SRAM A at the west edge of the core and SRAM B at the east edge,
    # both with their pins facing the logic between them
    set sram_master [$sram_a getMaster]
    set sram_width [expr {double([$sram_master getWidth]) / $micron}]
    set sram_height [expr {double([$sram_master getHeight]) / $micron}]
    set row_height 0.27
    set sram_y [expr {round(($die_height - $sram_height) / 2 / $row_height) * $row_height}]
    set sram_a_x [lindex $core_area 0]
    set sram_b_x [expr {floor(([lindex $core_area 2] - $sram_width) / 0.054) * 0.054}]
    place_macro -macro_name [$sram_a getName] -location [list $sram_a_x $sram_y] -orientation MY
    place_macro -macro_name [$sram_b getName] -location [list $sram_b_x $sram_y] -orientation R0
    $sram_a setPlacementStatus FIRM
    $sram_b setPlacementStatus FIRM
    foreach inst [list $sram_a $sram_b] {
        set box [$inst getBBox]
        puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
    }
    set halo $sram_halo
} else {
    # Find the lanes and sort them by index
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $lane_master} {
            lappend lanes [list [$inst getName] $inst]
        }
    }
    set lanes [lmap entry [lsort -dictionary -index 0 $lanes] {lindex $entry 1}]
    if {[llength $lanes] != $lane_count} {
        error "expected $lane_count lanes, found [llength $lanes]"
    }

    # Check the abstract against the outline
    set master [[lindex $lanes 0] getMaster]
    set width [expr {double([$master getWidth]) / $micron}]
    set height [expr {double([$master getHeight]) / $micron}]
    if {abs($width - $lane_width) > 0.001 || abs($height - $lane_height) > 0.001} {
        error "lane abstract is $width x $height, the outline expects $lane_width x $lane_height"
    }

    # Place the lanes in one row, the western half mirrored
    set lane_y [expr {$strip_height + $south_band}]
    set index 0
    foreach inst $lanes {
        set x [expr {$west_margin + $index * ($lane_width + $channel_width)}]
        set orientation [expr {$index < $lane_count / 2 ? "MY" : "R0"}]
        place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
        incr index
    }
    set halo $lane_halo
}

# Spread groups of pins along one edge on the tracks of its layer
proc place_edge_pins {edge layer_name groups} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge eq "north" || $edge eq "south"} {
        set tracks [$grid getGridX]
        set low [$die xMin]
        set high [$die xMax]
    } else {
        set tracks [$grid getGridY]
        set low [expr {round([lindex $::pin_frame 1] * $micron)}]
        set high [expr {round([lindex $::pin_frame 3] * $micron)}]
    }
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set count 0
    foreach group $groups {
        lassign $group start end patterns
        set names {}
        foreach pattern $patterns {
            set matches {}
            foreach bterm [$block getBTerms] {
                if {[string match $pattern [$bterm getName]]} {
                    lappend matches [$bterm getName]
                }
            }
            lappend names {*}[lsort -dictionary $matches]
        }
        if {[llength $names] == 0} {
            error "no port matches $patterns"
        }
        set first [expr {$low + $start * ($high - $low)}]
        set step [expr {($end - $start) * ($high - $low) / [llength $names]}]
        if {$step < $pitch} {
            error "$edge group $patterns needs [llength $names] tracks of $layer_name"
        }
        set index 0
        foreach name $names {
            set along [expr {$first + ($index + 0.5) * $step}]
            set track [expr {$origin + round(($along - $origin) / double($pitch)) * $pitch}]
            set position [expr {double($track) / $micron}]
            switch $edge {
                north {set location [list $position [expr {double([$die yMax]) / $micron}]]}
                south {set location [list $position [expr {double([$die yMin]) / $micron}]]}
                west {set location [list [expr {double([$die xMin]) / $micron}] $position]}
                east {set location [list [expr {double([$die xMax]) / $micron}] $position]}
            }
            place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
            incr index
        }
        incr count $index
    }
    puts "pins $edge: $count on $layer_name"
}

# Place pins by edge
suppress_message PPL 70
place_edge_pins north $pin_layer_vertical $north_pins
place_edge_pins south $pin_layer_vertical $south_pins
if {[llength $west_pins]} {
    place_edge_pins west $pin_layer_horizontal $west_pins
}
if {[llength $east_pins]} {
    place_edge_pins east $pin_layer_horizontal $east_pins
}

# Check that every port has a pin
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: [lrange $unplaced 0 9]"
}

# Cut rows around the macros and insert taps and end caps
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $halo \
    -halo_width_y $halo \
    -row_min_width $min_row_width

# Report utilization
report_design_area

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
