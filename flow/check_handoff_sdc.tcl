# Hand-off constraints check

set level $::env(LEVEL)
source flow/$level/settings.tcl
source $::env(PNR_HOOKS)
set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(VIEWS_DIR)
set handoff_sdc $out_dir/$level.$mode.$corner.sdc
set check_dir $out_dir/handoff_check
set tolerance 0.01

# Read the routed level as the generator did
foreach file $lef_files {
    read_lef $file
}
foreach file $corner_libs($corner) {
    read_liberty $file
}
read_db $::env(BUILD_DIR)/final/$level.odb
read_spef $out_dir/${level}_$corner.spef

# Read the hand-off constraints with no project procedure defined
foreach name {at_mean_arrival mean_clock_arrival} {
    if {[info commands $name] ne ""} {
        error "$name is defined before the hand-off constraints are read"
    }
}
read_sdc $handoff_sdc
foreach name {at_mean_arrival mean_clock_arrival} {
    if {[info commands $name] ne ""} {
        error "$handoff_sdc defines $name, so it still needs the project's procedures"
    }
}
puts "read $handoff_sdc without the project's procedures"

# Write what the hand-off constraints give
write_sdc -no_timestamp $check_dir/$level.$mode.$corner.handoff.sdc
source flow/handoff_figures.tcl
write_slacks $check_dir/$level.$mode.$corner.handoff.slack

# Read a file as a list of lines
proc read_lines {path} {
    set handle [open $path]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    return $lines
}

# Compare the constrained objects
# Port delays differ only in their value and the reference pin, so both are
# taken out before the written constraints are compared line by line.
proc object_lines {path} {
    set kept {}
    foreach line [read_lines $path] {
        if {[regexp {^(set_input_delay|set_output_delay) } $line]} {
            regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
            regsub {^(set_\w+_delay) -?[0-9.]+ } $line {\1 VALUE } line
        }
        lappend kept $line
    }
    return [lsort $kept]
}
set stem $check_dir/$level.$mode.$corner
set project_lines [object_lines $stem.project.sdc]
set handoff_lines [object_lines $stem.handoff.sdc]
set object_misses 0
foreach line $project_lines {
    if {[lsearch -exact -sorted $handoff_lines $line] < 0} {
        if {[incr object_misses] <= 10} {
            puts "only in the project's constraints: $line"
        }
    }
}
foreach line $handoff_lines {
    if {[lsearch -exact -sorted $project_lines $line] < 0} {
        if {[incr object_misses] <= 10} {
            puts "only in the hand-off constraints: $line"
        }
    }
}
puts "constraints: [llength $project_lines] written lines, $object_misses that differ"

# Compare the slacks
# A port whose register shares more of the clock tree with the reference
# register than the trunk gets more common path credit from the project's
# constraints than a number can carry. Its hand-off slack is lower by that
# much, and is listed. A hand-off slack above the project's fails.
set project_slacks [read_lines $stem.project.slack]
set handoff_slacks [read_lines $stem.handoff.slack]
set slack_misses 0
set lower {}
set largest 0.0
if {[llength $project_slacks] != [llength $handoff_slacks]} {
    puts "slacks: [llength $project_slacks] against [llength $handoff_slacks] lines"
    incr slack_misses
}
foreach project $project_slacks handoff $handoff_slacks {
    lassign $project name bound project_slack
    lassign $handoff other_name other_bound handoff_slack
    if {$name ne $other_name || $bound ne $other_bound} {
        error "slack files out of step at $name $bound and $other_name $other_bound"
    }

    # Compare unconstrained ports, which read inf, by name
    set finite [expr {[string is double -strict $project_slack] && [string is double -strict $handoff_slack]}]
    if {$finite && (abs($project_slack) > 1e30 || abs($handoff_slack) > 1e30)} {
        set finite 0
    }
    if {!$finite} {
        if {$project_slack ne $handoff_slack && [incr slack_misses] <= 10} {
            puts "slack of $name $bound: $project_slack with the project's constraints, $handoff_slack here"
        }
        continue
    }

    set difference [expr {$handoff_slack - $project_slack}]
    if {$difference > $tolerance} {
        if {[incr slack_misses] <= 10} {
            puts "slack of $name $bound: $project_slack with the project's constraints, $handoff_slack here"
        }
    } elseif {$difference < -$tolerance} {
        lappend lower [format "%s %s %s %s %.4f" $name $bound $project_slack $handoff_slack $difference]
        set largest [expr {min($largest, $difference)}]
    }
}
# Find negative slack under the hand-off constraints
# The chip times the block with this file, so a path that meets the
# project's constraints only by its common path credit fails here too.
set negative {}
set worst inf
foreach handoff $handoff_slacks {
    lassign $handoff name bound handoff_slack
    if {![string is double -strict $handoff_slack] || abs($handoff_slack) > 1e30} {
        continue
    }
    if {$handoff_slack < $worst} {
        set worst $handoff_slack
    }
    if {$handoff_slack < 0.0} {
        lappend negative "$name $bound $handoff_slack"
    }
}
foreach line [lrange $negative 0 9] {
    puts "negative here: $line"
}
puts "worst hand-off slack: $worst ps, [llength $negative] negative"

set handle [open $stem.lower w]
puts $handle "# port bound project_slack handoff_slack difference (ps)"
puts $handle [join $lower "\n"]
close $handle
foreach line [lrange $lower 0 9] {
    puts "lower here: $line"
}
puts [format "slacks: %d figures, %d above the project's by over %.2f ps, %d lower (down to %.4f ps, listed in %s)" \
    [llength $project_slacks] $slack_misses $tolerance [llength $lower] $largest $stem.lower]

if {$object_misses || $slack_misses || [llength $negative]} {
    puts "FAIL hand-off constraints $level $mode $corner"
    exit 1
}
puts "PASS hand-off constraints $level $mode $corner: same objects as constraints/$level.$mode.sdc, no slack above its, none negative"
