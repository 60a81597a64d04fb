# Metal-only ECO on the spare cells

set level $::env(LEVEL)
source flow/$level/settings.tcl
source $::env(PNR_HOOKS)
set start_db $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set out_dir $::env(BUILD_DIR)/eco
file mkdir $out_dir
file delete -force $out_dir/drc.rpt $out_dir/antenna.rpt

# The patch's nets are routed globally on M2 to M4, below the straps and
# the trunk, so that the layers above keep their masks as far as the
# router allows.
set eco_layers M2-M4

# Read the slow and fast corners and the routed layout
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
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Read the patch
set gates {}
set reconnects {}
set handle [open $patch_file]
while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line " "]
    switch [lindex $fields 0] {
        gate {
            lappend gates [lrange $fields 1 end]
        }
        reconnect {
            lappend reconnects [lrange $fields 1 end]
        }
        default {
            error "eco: unknown patch line: $line"
        }
    }
}
close $handle
puts "eco: [llength $gates] gates and [llength $reconnects] pin moves in $patch_file"

# Check that the patch fits this netlist
foreach entry $reconnects {
    lassign $entry inst_name pin old_name new_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $old_name} {
        error "eco: $inst_name/$pin is not on $old_name"
    }
}

# Report the counters' setup slack before the patch
extract_for_timing $platform_dir/rcx_patterns.rules
read_constraints_with_wires
proc report_counters {label} {
    set block [ord::get_db_block]
    foreach counter {beats results commits dropped masked} {
        set worst 1e30
        set low ""
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![regexp "^u_regs\\.${counter}\\\\?\\\[(\\d+)\\\\?\\\]\\$" $name -> bit]} {
                continue
            }
            set pin [get_pins "$name/D"]
            set slack [get_property $pin slack_max]
            if {$slack eq ""} {
                error "eco: no setup slack at $name/D"
            }
            set worst [expr {min($worst, $slack)}]
            if {$bit == 0} {
                set low $slack
            }
        }
        puts [format "eco: %-6s %-8s setup at SS: worst bit %7.1f ps, bit 0 %7.1f ps" $label $counter $worst $low]
    }
}
report_counters before

# Find the free spares by type
# A spare is free while its output is open.
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set open 0
        }
    }
    if {$open} {
        dict lappend free $master $inst
    }
}

# Locate a net's existing cells
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [[$iterm getInst] getLocation]
    }
    return $points
}

set spare_master [dict create INV INVx1 NAND2 NAND2x1 NOR2 NOR2x1 AOI21 AOI21x1 OAI21 OAI21x1]
set placed [dict create]
set touched {}
set used {}

# Stop the global routes from moving, then edit
global_route -start_incremental

# Find the cells that each of the patch's nets ends at
# A net ends at the pins that the patch moves onto it, and at whatever the
# patch's gates that read it end at.
set consumers [dict create]
foreach gate $gates {
    foreach {pin net_name} [lrange $gate 2 end-2] {
        dict lappend consumers $net_name [lindex $gate end]
    }
}
set moved_points [dict create]
foreach entry $reconnects {
    dict lappend moved_points [lindex $entry 3] [[$block findInst [lindex $entry 0]] getLocation]
}
proc end_points {net_name} {
    global consumers moved_points
    set points {}
    if {[dict exists $moved_points $net_name]} {
        lappend points {*}[dict get $moved_points $net_name]
    }
    if {[dict exists $consumers $net_name]} {
        foreach output [dict get $consumers $net_name] {
            lappend points {*}[end_points $output]
        }
    }
    return $points
}

# Map each gate onto the nearest free spare of its type
# The target is the middle of the cells that the gate's output ends at, so
# that the last gate in front of a register stands next to it.
foreach gate $gates {
    set kind [lindex $gate 0]
    set name [lindex $gate 1]
    set connections [lrange $gate 2 end]
    set output [lindex $connections end]
    set points [end_points $output]
    if {![llength $points]} {
        error "eco: $name drives nothing that the patch moves"
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]

    set master_name "[dict get $spare_master $kind]_ASAP7_75t_L"
    set best ""
    set best_distance 1e30
    foreach inst [dict get $free $master_name] {
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $master_name left for $name"
    }
    dict set free $master_name [lsearch -all -inline -not -exact [dict get $free $master_name] $best]
    lappend used [list $name [$best getName] [expr {$best_distance / $micron}]]

    # Reconnect the spare's pins
    # The spare and its tie net are don't-touch until the patch takes them.
    $best setDoNotTouch 0
    foreach {pin net_name} $connections {
        set iterm [$best findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL" && $old ni $touched} {
            lappend touched $old
        }
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        $iterm disconnect
        $iterm connect $net
        if {$net ni $touched} {
            lappend touched $net
        }
    }
    $best setDoNotTouch 1
    dict set placed $output [$best getLocation]
    puts [format "eco: %-28s on %-22s %6.1f um from its target" $name [$best getName] [expr {$best_distance / $micron}]]
}

# Move the existing pins onto the patch's nets
foreach entry $reconnects {
    lassign $entry inst_name pin old_name new_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    set new [$block findNet $new_name]
    $iterm disconnect
    $iterm connect $new
    foreach net [list $old $new] {
        if {$net ni $touched} {
            lappend touched $net
        }
    }
}

# Route the touched nets, on the patch's layers
# The base's nets keep their wires, and the router only adds the branches to
# their new pins and trims the old ones. Taking their whole wires off would
# route them again below M5 and change every mask that they crossed. The
# tie nets of the spares that the patch took are routed anew.
set_routing_layers -signal $eco_layers
foreach net $touched {
    if {![string match eco_* [$net getName]] && ![string match spare_* [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] nets to route: [join [lsort [lmap net $touched {$net getName}]] { }]"
global_route -end_incremental
global_connect
check_placement
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# Write the layout before extraction, which drops the router's patches
write_db $out_dir/eco.odb
write_def $out_dir/eco.def

# Report the counters' setup slack after the patch
extract_for_timing $platform_dir/rcx_patterns.rules
read_constraints_with_wires
report_counters after
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -corner SS -group_path_count 3 -format end
report_checks -path_delay min -corner FF -group_path_count 3 -format end

# List the spares that the patch took
set counts [dict create]
foreach entry $used {
    lassign $entry name spare distance
    dict incr counts [[[$block findInst $spare] getMaster] getName]
}
puts "eco: spares used by type: $counts"
