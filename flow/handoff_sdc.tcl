# Hand-off constraints with numeric port budgets

set level $::env(LEVEL)
source flow/$level/settings.tcl
source $::env(PNR_HOOKS)
set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(VIEWS_DIR)
set project_sdc constraints/$level.$mode.sdc
set handoff_sdc $out_dir/$level.$mode.$corner.sdc
set check_dir $out_dir/handoff_check
file mkdir $check_dir

# Read the routed level at one corner with its extracted parasitics
foreach file $lef_files {
    read_lef $file
}
foreach file $corner_libs($corner) {
    read_liberty $file
}
read_db $::env(BUILD_DIR)/final/$level.odb
read_spef $out_dir/${level}_$corner.spef

# Read the project's constraints on the built trees
set ::clock_tree_built 1
read_sdc $project_sdc
set_propagated_clock [all_clocks]

# Split the project's constraints into commands
set handle [open $project_sdc]
set commands {}
set command ""
foreach line [split [read $handle] "\n"] {
    append command $line
    if {[string index $line end] eq "\\"} {
        append command "\n"
        continue
    }
    lappend commands $command
    set command ""
}
close $handle

# Find where the clock tree first branches
# The path from the clock port to there is common to every register, so the
# analysis takes its late and early difference back on every register to
# register check. An output budget that counts from a register clock pin gets
# the same credit, which a delay against the port must carry as a number.
proc trunk_end {clock} {
    set pin [lindex [get_property [get_clocks $clock] sources] 0]
    set inverted 0
    while {1} {
        set net [get_nets -of_objects $pin]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
            return [list $pin $inverted]
        }
        set cell [get_cells -of_objects [lindex $loads 0]]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {![regexp {^(BUF|INV)} $master kind]} {
            return [list $pin $inverted]
        }
        if {$kind eq "INV"} {
            set inverted [expr {!$inverted}]
        }
        set pin [get_pins -of_objects $cell -filter "direction == output"]
    }
}

# Find the reference pin of each budget and its clock arrivals
#
# A budget of the project counts from the mean clock arrival at the
# registers, which the constraints find with at_mean_arrival on the layout.
# The same call in this session gives the register clock pin that stands for
# that mean. Its late and early arrivals at this corner, with the on-chip
# variation, turn each budget into a delay against the clock at its port.
array set reference {}
foreach command $commands {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock]} {
        set options [at_mean_arrival $clock]
        set pin_index [lsearch $options -reference_pin]
        if {$pin_index < 0} {
            error "$project_sdc: $name has no reference pin at $corner, so the clock tree is missing"
        }
        set pin [lindex $options [expr {$pin_index + 1}]]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        lassign [trunk_end $clock] trunk inverted
        set edge [expr {$inverted ? "fall" : "rise"}]
        set credit [expr {[get_property $trunk arrival_max_$edge] - [get_property $trunk arrival_min_$edge]}]
        set reference($name) [list $clock [get_full_name $pin] $late $early [get_full_name $trunk] $credit]
        puts [format "budget %s: clock %s, reference pin %s, arrival late %.3f early %.3f ps, trunk to %s, credit %.3f ps" \
            $name $clock [get_full_name $pin] $late $early [get_full_name $trunk] $credit]
    }
}
if {[array size reference] == 0} {
    error "$project_sdc: no budget counts from at_mean_arrival"
}

# Write the hand-off constraints
#
# An input budget moves out by the reference pin's arrival on the same path
# (late for setup, early for hold). An output budget moves in by the arrival
# of the capturing edge (early for setup, late for hold), less the common
# trunk's credit.
set handle [open $handoff_sdc w]
puts $handle "# Afyon-CABAC $level, $mode mode, $corner corner, hand-off constraints"
puts $handle "#"
puts $handle "# Written by flow/handoff_sdc.tcl from $project_sdc on the routed"
puts $handle "# layout. The port budgets count from the clock at the port here, with the"
puts $handle "# mean clock arrival of this corner added, so no procedure is needed."
set converted 0
foreach command $commands {
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $command]} {
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock]} {
        lassign $reference($name) clock pin late early trunk credit
        puts $handle [format "# %s: mean arrival of %s at %s, late %.3f ps, early %.3f ps" \
            $name $clock $pin $late $early]
        puts $handle [format "# %s: common path pessimism of %s up to %s, %.3f ps" \
            $name $clock $trunk $credit]
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} \
            $command -> indent kind name bound budget objects]} {
        if {![info exists reference($name)]} {
            error "$project_sdc: $name is not a budget variable: $command"
        }
        lassign $reference($name) clock pin late early trunk credit
        if {$kind eq "set_input_delay"} {
            set arrival [expr {$bound eq "max" ? $late : $early}]
            set delay [expr {$budget + $arrival}]
        } else {
            if {$bound eq "max"} {
                set delay [expr {$budget - $early - $credit}]
            } else {
                set delay [expr {$budget - $late + $credit}]
            }
        }
        puts $handle [format "%s%s -clock %s -%s %.4f %s" $indent $kind $clock $bound $delay $objects]
        incr converted
        continue
    }
    foreach name [array names reference] {
        if {[regexp "\\\$$name\\M" $command] && ![regexp {^\s*#} $command]} {
            error "$project_sdc: a command names the budget $name in a form that is not made numeric: $command"
        }
    }
    puts $handle $command
}
puts $handle ""
puts $handle "# Time the built clock trees"
puts $handle "set_propagated_clock \[all_clocks\]"
close $handle
puts "hand-off constraints: $handoff_sdc, $converted port delays made numeric"

# Record what the project's constraints give, for the check
source flow/handoff_figures.tcl
write_sdc -no_timestamp $check_dir/$level.$mode.$corner.project.sdc
write_slacks $check_dir/$level.$mode.$corner.project.slack
puts "project figures: $check_dir/$level.$mode.$corner.project.{sdc,slack}"
