# Setup slack by path class

set level $::env(LEVEL)
source flow/$level/settings.tcl
set db_file $::env(DB)
set report_file $::env(REPORT)
set window_ps [expr {[info exists ::env(WINDOW_PS)] ? $::env(WINDOW_PS) : 120.0}]

foreach file $lef_files {
    read_lef $file
}
foreach file $corner_libs(SS) {
    read_liberty $file
}
read_db $db_file
source $platform_dir/setRC.tcl

# Time a placed layout on estimated wires, a routed one on its parasitics
# A routed layout is timed on its propagated clocks, with the port budgets
# counted from the built tree's mean arrival.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
    read_constraints_with_wires
    set timing_basis "extracted parasitics, propagated clocks"
} else {
    read_sdc $sdc_file
    estimate_parasitics -placement
    set timing_basis "placement estimate, ideal clocks"
}

# Name the class of an endpoint
# The class is the endpoint's hierarchy and register name without bit or
# instance indices, so that the bits of one register and the same register
# of every copy fall together.
proc class_of {name} {
    regsub {/[A-Za-z0-9_]+$} $name {} name
    regsub {\$_[A-Z_]+$} $name {} name
    regsub -all {\\?\[[0-9]+\\?\]} $name {[]} name
    return $name
}

# Collect the worst setup slack of every register data pin and output port
set block [ord::get_db_block]
set slacks [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        continue
    }
    set master [$inst getMaster]
    if {![$master isSequential] && ![string match "*fakeram*" [$master getName]] \
            && ![string match "cabac_lane" [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins -quiet "$name/[$mterm getName]"]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e10} {
            continue
        }
        dict lappend slacks [class_of "$name/[$mterm getName]"] $slack
    }
}
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} {
        continue
    }
    set slack [get_property $port slack_max]
    if {$slack eq "" || $slack > 1e10} {
        continue
    }
    set name [get_property $port name]
    regsub {\[[0-9]+\]$} $name {} name
    dict lappend slacks "output $name" $slack
}

# Report every class within the window of the worst
set worst 1e9
dict for {class values} $slacks {
    set worst [expr {min($worst, [tcl::mathfunc::min {*}$values])}]
}
set rows {}
dict for {class values} $slacks {
    set values [lsort -real $values]
    set class_worst [lindex $values 0]
    if {$class_worst > $worst + $window_ps} {
        continue
    }
    set near 0
    foreach value $values {
        if {$value <= $worst + $window_ps} {
            incr near
        }
    }
    lappend rows [list $class_worst $class [llength $values] $near [lindex $values [expr {[llength $values] / 10}]]]
}
set handle [open $report_file w]
puts $handle "# $level, $db_file, setup at SS, $timing_basis"
puts $handle "# classes with a pin within $window_ps ps of the worst ([format %.1f $worst] ps)"
puts $handle [format "%9s %9s %6s %6s  %s" "worst ps" "p10 ps" pins near class]
foreach row [lsort -real -index 0 $rows] {
    lassign $row class_worst class count near p10
    puts $handle [format "%9.1f %9.1f %6d %6d  %s" $class_worst $p10 $count $near $class]
}
close $handle
puts "path classes: [llength $rows] classes within $window_ps ps of [format %.1f $worst] ps, see $report_file"
