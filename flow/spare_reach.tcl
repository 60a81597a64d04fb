# Spare cell reach per region

set level $::env(LEVEL)
source flow/$level/settings.tcl
set db_file $::env(DB)
set spef_file $::env(SPEF)
set report_file $::env(REPORT)

source flow/spare_patch.tcl

foreach file $lef_files {
    read_lef $file
}
foreach file $corner_libs(SS) {
    read_liberty $file
}
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
read_constraints_with_wires

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Name the grid region of a point, the first that holds it
proc region_of {x y} {
    foreach {name box pitch} $::spare_grid {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return outside
}

# Name a register's group without bit or copy indices
proc group_of {name} {
    regsub {\$_[A-Z0-9_]+$} $name {} name
    regsub -all {\\?\[[0-9]+\\?\]} $name {[]} name
    return $name
}

# Collect the setup slack of every register's data pin
set slacks [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDFH* [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set pin [get_pins -quiet "[$inst getName]/D"]
    if {$pin eq ""} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e10} {
        continue
    }
    lassign [$inst getLocation] x y
    set region [region_of [expr {$x / $micron}] [expr {$y / $micron}]]
    dict lappend slacks $region $slack
    dict lappend groups $region [list [group_of [$inst getName]] $slack]
}

# Report each region's slack and the reach left after the patch
# A region whose reach falls below half its pitch is marked, and its
# register groups under the floor (the need at half the pitch) are listed.
set pitches [dict create]
foreach {name box pitch} $spare_grid {
    dict set pitches $name $pitch
}
set handle [open $report_file w]
set header [format "%-14s %9s %9s %9s %9s %9s %9s %9s  %s" region registers "worst ps" "p10 ps" "median ps" \
    "reach um" "pitch/2" "floor ps" verdict]
puts $header
puts $handle $header
set short {}
foreach region [lsort [dict keys $slacks]] {
    set values [lsort -real [dict get $slacks $region]]
    set count [llength $values]
    set worst [lindex $values 0]
    set p10 [lindex $values [expr {int($count * 0.1)}]]
    set median [lindex $values [expr {int($count * 0.5)}]]
    set reach [expr {max(0.0, ($p10 - $patch_levels_ps) / ($wire_ps_per_um * $wire_trips))}]
    if {[dict exists $pitches $region]} {
        set half [expr {[dict get $pitches $region] / 2.0}]
        set floor [spare_need $half]
        set verdict [expr {$reach >= $half ? "reach kept" : "below half-pitch"}]
        if {$reach < $half} {
            lappend short $region $floor
        }
        set line [format "%-14s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $region $count $worst $p10 $median \
            $reach $half $floor $verdict]
    } else {
        set line [format "%-14s %9d %9.1f %9.1f %9.1f %9.1f %9s %9s  %s" $region $count $worst $p10 $median \
            $reach - - "no spares"]
    }
    puts $line
    puts $handle $line
}

# List the register groups under the floor in each short region
foreach {region floor} $short {
    set under [dict create]
    foreach entry [dict get $groups $region] {
        lassign $entry group slack
        if {$slack < $floor} {
            if {![dict exists $under $group] || $slack < [lindex [dict get $under $group] 0]} {
                dict set under $group [list $slack [expr {[dict exists $under $group] ? [lindex [dict get $under $group] 1] + 1 : 1}]]
            } else {
                dict set under $group [list [lindex [dict get $under $group] 0] [expr {[lindex [dict get $under $group] 1] + 1}]]
            }
        }
    }
    set line "$region: register groups under the [format %.1f $floor] ps floor"
    puts $line
    puts $handle $line
    set rows {}
    dict for {group entry} $under {
        lappend rows [list {*}$entry $group]
    }
    foreach row [lsort -real -index 0 $rows] {
        lassign $row slack number group
        set line [format "    %9.1f ps %5d registers  %s" $slack $number $group]
        puts $line
        puts $handle $line
    }
}
close $handle
