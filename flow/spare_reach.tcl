# Spare cell reach per region

set level $::env(LEVEL)
source flow/$level/settings.tcl
set db_file $::env(DB)
set spef_file $::env(SPEF)
set report_file $::env(REPORT)

# Patch delay in front of a register
# Two gate levels of a small LVT spare at SS with a light load, and the
# patch's wire counted twice, to the spare and back.
set patch_levels_ps 45.0
set wire_ps_per_um 1.5
set wire_trips 2.0

foreach file $lef_files {
    read_lef $file
}
foreach file $corner_libs(SS) {
    read_liberty $file
}
read_db $db_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
read_constraints_with_wires

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Name the region of a point
proc region_of {x y} {
    global level spare_regions
    foreach {name box} $spare_regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return other
}

# Collect the setup slack of every register's data pin
set slacks [dict create]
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
}

# Report each region's slack and the reach left after the patch
set handle [open $report_file w]
puts $handle [format "%-14s %8s %10s %10s %10s %10s" region registers "worst ps" "p10 ps" "median ps" "reach um"]
foreach region [lsort [dict keys $slacks]] {
    set values [lsort -real [dict get $slacks $region]]
    set count [llength $values]
    set worst [lindex $values 0]
    set p10 [lindex $values [expr {int($count * 0.1)}]]
    set median [lindex $values [expr {int($count * 0.5)}]]
    set reach [expr {max(0.0, ($p10 - $patch_levels_ps) / ($wire_ps_per_um * $wire_trips))}]
    set line [format "%-14s %8d %10.1f %10.1f %10.1f %10.1f" $region $count $worst $p10 $median $reach]
    puts $line
    puts $handle $line
}
close $handle
