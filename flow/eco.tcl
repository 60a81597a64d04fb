# Timing ECO on the routed layout

set level $::env(LEVEL)
source flow/$level/settings.tcl
source $::env(PNR_HOOKS)
set input_dir $::env(BUILD_DIR)/vt
set out_dir $::env(BUILD_DIR)/eco
file mkdir $out_dir

# Drop the last run's router report, which only a routing ECO renews
file delete -force $out_dir/drc.rpt $out_dir/antenna.rpt

# Delay cells, shortest first
# The HB cells are barred everywhere else by the dont-use pattern.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_rounds [llength $hold_cells]

# Aim 3 ps past zero at every hold endpoint, so that sign-off reads at
# least 2 ps
# The router moves neighbouring wires and the clock tree a little when it
# routes the new cells, and the flow's own extraction read hold up to 0.8 ps
# better than sign-off's on the same layout (release 1.3's first layout at
# 833 ps: 2.11 ps here, 1.29 ps in sign-off).
set hold_margin 3.0

# The top aims 16 ps past zero, as its routing step does, to cover the
# refit's shorter south nets (1.8 ps at FF), the 5.8 ps by which the flow's
# extraction read hold better than sign-off at the top, and the 8.9 ps by
# which flat timing's reference for the inputs sits earlier.
if {$level eq "afyon_cabac"} {
    set hold_margin 16.0
}

# Leave an endpoint alone unless a delay cell fits into its setup slack at
# the slow corner, where the longest HB cell takes about 60 ps at a light load.
set setup_room 100.0

# Fill, decaps first, as in the routing step
set fill_cells {}
foreach flavour {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# Read the slow and fast corners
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
read_db $input_dir/vt.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock [expr {$level eq "cabac_lane" ? $clock_layers : "M6-M7"}]
set_global_routing_layer_adjustment $signal_layers 0.25

# Take sign-off's parasitics where sign-off extracted this very layout
# Its layout copy is byte for byte the DEF that it was given, so a run on
# any other database, an earlier ECO's included, is passed over.
set parasitics_dir ""
if {[info exists ::env(SIGNOFF_DIRS)]} {
    foreach dir $::env(SIGNOFF_DIRS) {
        if {[file exists $dir/layout/final.def] && [file exists $dir/parasitics/FF.spef]
                && ![catch {exec cmp -s $dir/layout/final.def $input_dir/vt.def}]} {
            set parasitics_dir $dir
            break
        }
    }
}
if {$parasitics_dir ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $parasitics_dir/parasitics/$corner.spef
    }
    puts "eco: parasitics from $parasitics_dir"
} else {
    extract_for_timing $platform_dir/rcx_patterns.rules
    puts "eco: parasitics from the flow's own extraction"
}
read_constraints_with_wires

# Report the starting point
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay min -corner FF -group_path_count 10 -format end

# Remember every cell's master, so that the edits can be found afterwards
set old_masters [dict create]
foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

# Report setup misses at the slow corner
# Setup is repaired in the routing step, and here it is only held, by the
# room rule below.
set late_misses [find_timing_paths -path_delay max -corner SS -slack_max 0 \
    -group_path_count 1000 -endpoint_path_count 1]
puts "eco: [llength $late_misses] setup endpoints miss at SS"

# Mend hold at the fast corner, one round a cell step
# An endpoint that already has an ECO cell in front of it gets the next
# longer one in its place, and any other gets the shortest.
set skipped {}
set started 0
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set early_misses [find_timing_paths -path_delay min -corner FF -slack_max $hold_margin \
        -group_path_count 1000 -endpoint_path_count 1]
    puts "eco: round $round, [llength $early_misses] hold endpoints under $hold_margin ps at FF"
    if {[llength $early_misses] == [llength $skipped]} {
        break
    }
    if {!$started} {
        remove_fillers
        global_route -start_incremental
        set started 1
    }
    foreach miss $early_misses {
        set pin [get_property $miss endpoint]
        set pin_name [get_full_name $pin]
        if {$pin_name in $skipped} {
            continue
        }
        set slack [get_property $miss slack]

        # Check the room for a delay cell at the slow corner
        set late [find_timing_paths -path_delay max -corner SS -to $pin]
        if {[llength $late] && [get_property [lindex $late 0] slack] < $setup_room} {
            puts "eco: $pin_name at $slack ps has no setup room, left as it is"
            lappend skipped $pin_name
            continue
        }

        # Lengthen an ECO cell that drives the pin, if there is a longer one
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match eco_hold_* [[$driver getInst] getName]]} {
            set inst [$driver getInst]
            set step [lsearch $hold_cells [[$inst getMaster] getName]]
            if {$step >= 0 && $step + 1 < [llength $hold_cells]} {
                set cell [lindex $hold_cells [expr {$step + 1}]]
                replace_cell [$inst getName] $cell
                puts "eco: $pin_name at $slack ps, [$inst getName] now $cell"
                continue
            }
        }

        # Put the shortest delay cell in front of the pin
        lassign [[$iterm getInst] getLocation] x y
        set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        insert_buffer -load_pins [list $pin] -buffer_cell [lindex $hold_cells 0] \
            -location $location -buffer_name eco_hold_ -net_name eco_hold_net_
        puts "eco: $pin_name at $slack ps, [lindex $hold_cells 0] inserted"
    }
}

# Trim the input ports' hold padding to its own need
# The routing step pads each input path on its global routes, in whole delay
# cells, and release 1.3's first top came out with up to five times the
# margin at FF on some inputs (res_ready 37.3 ps, cmt_data[15] 24.4 ps),
# which their setup at SS pays for about twice over. Each delay cell behind
# an input port is made one step shorter while every path through it keeps
# the hold margin at FF, and put back as it was where one does not. No cell
# is taken out, so every net keeps its pins. The nets at a changed cell are
# routed again afterwards, and the global routes that they replace took
# detours: on the first trim, scan_in[0]'s path lost 8.3 ps of hold at FF
# that way (its buffer's load fell from 10.2 to 6.4 fF). So a trim keeps
# 10 ps beyond the margin in this session's timing.
set trim_allowance 10.0
proc hold_slack_through {pin} {
    set paths [find_timing_paths -through $pin -path_delay min -corner FF]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}
if {$level eq "afyon_cabac"} {
    set trimmed 0
    set input_cells [get_fanout -from [all_inputs] -only_cells -flat -levels 12]
    foreach cell $input_cells {
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set step [lsearch $hold_cells $master]
        if {$step <= 0} {
            continue
        }
        set output [get_pins $name/Y]
        while {$step > 0} {
            set before [hold_slack_through $output]
            if {$before < $hold_margin + $trim_allowance} {
                break
            }
            if {!$started} {
                remove_fillers
                global_route -start_incremental
                set started 1
            }
            replace_cell $name [lindex $hold_cells [expr {$step - 1}]]
            if {[hold_slack_through $output] < $hold_margin + $trim_allowance} {
                replace_cell $name [lindex $hold_cells $step]
                break
            }
            incr step -1
            incr trimmed
        }
    }
    puts "eco: input hold padding trimmed by $trimmed steps"
}

# Find the new and changed cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_masters $name] || [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells new or changed, [llength $skipped] endpoints left"

if {[llength $changed]} {
    # Legalize the new cells while every other cell is locked
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Drop the wires of every net that meets a changed cell
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
                lappend touched $net
            }
        }
    }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $touched] nets to route again"
    global_route -end_incremental

    # Fill the rows again and route in detail
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $out_dir/drc.rpt -verbose 1
    check_antennas -report_file $out_dir/antenna.rpt
} elseif {$started} {
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
}

# Write the layout before extraction, which drops the router's patches
write_db $out_dir/eco.odb
write_def $out_dir/eco.def

# Report the result from extracted wires
extract_for_timing $platform_dir/rcx_patterns.rules
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay min -corner FF -group_path_count 10 -format end
report_checks -path_delay max -corner SS -group_path_count 3 -format end
foreach inst $changed {
    puts "eco: cell [$inst getName] [[$inst getMaster] getName]"
}
report_design_area
