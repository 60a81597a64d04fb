# Flat timing across the hierarchy

set start_time [clock milliseconds]

# Read the settings first, because their loop over the corners leaves its
# variable behind. The lane's come last, since they list the SRAM's Liberty
# and the top's list the lane's own timing views.
source flow/afyon_cabac/settings.tcl
set lane_count_wanted $lane_count
set top_build [expr {$revision eq "refit" ? "afyon_cabac_refit" : "afyon_cabac"}]
if {[info exists ::env(TOP_BUILD)]} {
    set top_build $::env(TOP_BUILD)
}
source flow/cabac_lane/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
puts "flat: mode $mode, corner $corner"

# Summary lines
# Each line is a name, a value, a unit, a verdict (pass, fail, listed or
# info) and a note, so that a script can split it at blanks.
set summary {}
set failures 0
proc figure {name value unit verdict {note ""}} {
    lappend ::summary [string trimright "$name $value $unit $verdict $note"]
    if {$verdict eq "fail"} {
        incr ::failures
    }
    puts "flat: $name $value $unit $verdict $note"
}

# Write the summary and stop, with exit code 1 on any failure
proc finish {} {
    figure runtime [expr {([clock milliseconds] - $::start_time) / 1000}] s info
    set handle [open /proc/[pid]/status]
    set status [read $handle]
    close $handle
    set peak 0
    regexp {VmHWM:\s+(\d+)} $status -> peak
    figure peak_memory [expr {$peak / 1024}] MB info
    set failed $::failures
    figure result $failed failures [expr {$failed ? "fail" : "pass"}]
    set handle [open $::report w]
    puts $handle [join $::summary "\n"]
    close $handle
    puts "flat: report $::report"
    exit [expr {$::failures ? 1 : 0}]
}

# Clear the last report, so that a run that stops early leaves none
set flat_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/flat"}]
file mkdir $flat_dir
set report $flat_dir/${mode}_$corner.rpt
set paths_report $flat_dir/${mode}_$corner.paths
set ports_report $flat_dir/${mode}_$corner.ports
file delete -force $report $paths_report $ports_report
figure mode $mode - info
figure corner $corner - info

# Inputs
# The parasitics default to the views of each level at this corner.
set lane_netlist build/cabac_lane/final/cabac_lane.v
set top_netlist build/$top_build/final/afyon_cabac.v
set top_spef build/views/$top_build/afyon_cabac_$corner.spef
if {[info exists ::env(TOP_SPEF)]} {
    set top_spef $::env(TOP_SPEF)
}
set lane_spef build/views/cabac_lane/cabac_lane_$corner.spef
if {[info exists ::env(LANE_SPEF)]} {
    set lane_spef $::env(LANE_SPEF)
}
set top_sdc constraints/afyon_cabac.$mode.sdc
if {[info exists ::env(SDC_FILE)]} {
    set top_sdc $::env(SDC_FILE)
}
set lane_sdc constraints/cabac_lane.$mode.sdc

# Check that every input exists
set missing {}
foreach file [list {*}$corner_libs($corner) $lane_netlist $top_netlist $top_spef $lane_spef \
        $top_sdc $lane_sdc] {
    if {![file isfile $file]} {
        lappend missing $file
    }
}
figure missing_files [llength $missing] count [expr {[llength $missing] ? "fail" : "pass"}] \
    [join $missing " "]
if {[llength $missing]} {
    finish
}
figure top_spef $top_spef - info
figure lane_spef $lane_spef - info
figure sdc $top_sdc - info

# Read the corner's cells and both netlists
foreach file $corner_libs($corner) {
    read_liberty $file
}
read_verilog $lane_netlist
read_verilog $top_netlist

# Link from Liberty alone
# The timer needs no LEF, and without one the lanes stay instances of the
# hierarchy that read_spef -path can name. Taps have no Liberty view and
# become empty boxes.
link_design afyon_cabac
set lanes [get_cells -filter "ref_name == cabac_lane" *]
set lane_names [lmap lane $lanes {get_full_name $lane}]
figure lane_instances [llength $lanes] count \
    [expr {[llength $lanes] == $lane_count_wanted ? "pass" : "fail"}] "wanted $lane_count_wanted"
puts "flat: linked in [expr {([clock milliseconds] - $start_time) / 1000}] s"

# Annotate the top and every lane
read_spef $top_spef
foreach lane $lane_names {
    read_spef -path $lane $lane_spef
}
puts "flat: parasitics read in [expr {([clock milliseconds] - $start_time) / 1000}] s"

# Level of an object by its full name, a lane or the top
proc level_of {name} {
    set scope [lindex [split $name /] 0]
    expr {$scope in $::lane_names ? $scope : "top"}
}

# Check the annotation
# A driver on a net with no load, such as an unused carry output of an adder,
# has no wire to extract and is only counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set open_drivers [dict create top 0]
foreach lane $lane_names {
    dict set open_drivers $lane 0
}
set parsed 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
        incr parsed
        if {$partial ne ""} {
            figure partly_annotated_drivers $count count [expr {$count ? "fail" : "pass"}]
        }
        continue
    }
    if {[string trim $line] eq ""} {
        continue
    }
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
        set pin [get_ports -quiet [string trim $line]]
    }
    if {$pin eq ""} {
        figure unparsed_annotation_line [string trim $line] - fail
        continue
    }
    set driver [get_full_name $pin]
    set loads 0
    foreach other [get_fanout -from $pin -pin_levels 1] {
        if {[get_full_name $other] eq $driver} {
            continue
        }
        if {[get_property $other is_port]
                || ([get_property $other direction] eq "input" && ![get_property $other is_hierarchical])} {
            incr loads
        }
    }
    if {!$loads} {
        incr unloaded
        continue
    }
    dict incr open_drivers [level_of $driver]
}
if {$parsed != 2} {
    figure unparsed_annotation_report $parsed - fail "wanted the two counts of drivers"
}
set open_count [tcl::mathop::+ {*}[dict values $open_drivers]]
figure unannotated_drivers $open_count count [expr {$open_count ? "fail" : "pass"}] \
    [join [lmap {scope count} $open_drivers {list $scope $count}] ", "]
figure unannotated_unloaded $unloaded count info

# Read the top's constraints with the clock trees in place
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# Take the SRAM derate from the lane's constraints
# The top's constraints hold no SRAM, so its extra derate for the typical-only
# view would otherwise be lost.
set handle [open $lane_sdc]
set lane_lines [split [read $handle] "\n"]
close $handle
set sram_derates 0
foreach line $lane_lines {
    if {[regexp {^\s*set_timing_derate\M.*fakeram_256x128} $line]} {
        eval $line
        incr sram_derates
    }
}
figure sram_derate_lines $sram_derates count [expr {$sram_derates == 2 ? "pass" : "fail"}] \
    "early and late from $lane_sdc"
puts "flat: constraints read in [expr {([clock milliseconds] - $start_time) / 1000}] s"

# Find the listed misses
# A negative slack that signoff/pending lists under flat-timing is reported
# as listed and does not fail the run, as the routed-layout gate does for
# the flow's own slack.
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set listed 0
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[lindex [split [string trim $line]] 0] eq "flat-timing"} {
            set listed 1
        }
    }
    close $handle
}
proc slack_verdict {slack} {
    if {$slack >= 0} {
        return pass
    }
    return [expr {$::listed ? "listed" : "fail"}]
}

# Report setup and hold
foreach side {max min} check {setup hold} {
    with_output_to_variable text {report_worst_slack -$side -digits 3}
    if {![regexp "worst slack $side (\\S+)" $text -> worst] || ![string is double -strict $worst]} {
        figure ${check}_wns unparsed ps fail [string trim $text]
        continue
    }
    with_output_to_variable text {report_tns -$side -digits 3}
    if {![regexp "tns $side (\\S+)" $text -> total] || ![string is double -strict $total]} {
        figure ${check}_tns unparsed ps fail [string trim $text]
        continue
    }
    set worst_path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    set note ""
    if {$worst_path ne ""} {
        set note "[get_full_name [get_property $worst_path startpoint]] to [get_full_name [get_property $worst_path endpoint]]"
    }
    figure ${check}_wns $worst ps [slack_verdict $worst] $note
    figure ${check}_tns $total ps [slack_verdict $total]
}

# Split the worst slacks by level and across the lanes' boundaries
# The paths through a lane's pins are the ones that neither level's own
# timing sees whole.
set endpoints [concat [all_registers -data_pins] [all_outputs]]
set lane_pins [get_pins -of_objects $lanes]
foreach side {max min} check {setup hold} {
    set worst [dict create top "" lanes ""]
    foreach pin $endpoints {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack]} {
            continue
        }
        set level [expr {[level_of [get_full_name $pin]] eq "top" ? "top" : "lanes"}]
        if {[dict get $worst $level] eq "" || $slack < [dict get $worst $level]} {
            dict set worst $level $slack
        }
    }
    dict for {level slack} $worst {
        if {$slack eq ""} {
            figure ${check}_wns_$level none ps fail "no timed endpoint"
        } else {
            figure ${check}_wns_$level [format %.3f $slack] ps info
        }
    }
    set across [lindex [find_timing_paths -through $lane_pins -path_delay $side -sort_by_slack \
        -group_path_count 1] 0]
    if {$across ne ""} {
        figure ${check}_wns_across [format %.3f [get_property $across slack]] ps info \
            "[get_full_name [get_property $across startpoint]] to [get_full_name [get_property $across endpoint]]"
    }
}

# Write the worst paths with every point
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full -digits 2 > $paths_report
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full -digits 2 >> $paths_report
puts "flat: worst paths in $paths_report"

# Count the unconstrained endpoints
# An input port that drives nothing is listed too, and so is a pin that is
# timed on one side only, where the other side is cut by an exception.
# Neither counts.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set listed -1
set unconstrained {}
set unread {}
set one_sided {}
foreach line [split $text "\n"] {
    if {[regexp {^Warning: There are (\d+) unconstrained endpoints\.$} $line -> listed]} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {$listed < 0 || ![string match "  *" $line]} {
        figure unparsed_check_line $name - fail
        continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"
            && [llength [get_fanout -from $port -pin_levels 1]] == 1} {
        lappend unread $name
        continue
    }
    set pin $port
    if {$pin eq ""} {
        set pin [get_pins -quiet $name]
    }
    if {$pin ne "" && ([string is double -strict [get_property $pin slack_max]]
            || [string is double -strict [get_property $pin slack_min]])} {
        lappend one_sided $name
        continue
    }
    lappend unconstrained $name
}
set found [expr {[llength $unconstrained] + [llength $unread] + [llength $one_sided]}]
if {$listed >= 0 && $listed != $found} {
    figure unparsed_check_count $found count fail "the check listed $listed"
}
figure unconstrained_endpoints [llength $unconstrained] count \
    [expr {[llength $unconstrained] ? "fail" : "pass"}] [join [lrange $unconstrained 0 9] " "]
figure unread_inputs [llength $unread] count info [join $unread " "]
figure one_sided_endpoints [llength $one_sided] count info [join $one_sided " "]

# Clock latency at a register pin for one edge
# Take the midpoint of the early and the late arrival. With the same derate
# above and below 1 on every cell and wire, this is the arrival without OCV,
# which the slacks already carry, so the spread does not count it twice.
# The clocks keep the default waveform, so a falling edge comes half a period
# after the rising one.
proc latency {pin edge period} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        return ""
    }
    expr {($late + $early) / 2.0 - ($edge eq "fall" ? $period / 2.0 : 0.0)}
}

# Spread of a dict of pin arrivals, as value and note
proc spread {arrivals} {
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    lassign [lrange $ranked 0 1] low_pin low
    lassign [lrange $ranked end-1 end] high_pin high
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    list [format %.1f [expr {$high - $low}]] \
        [format "min %.1f %s max %.1f %s mean %.1f pins %d" $low $low_pin $high $high_pin $mean \
            [dict size $arrivals]]
}

# Measure skew by clock over every level
# The SRAMs' clock pins count with the flops' and are also shown apart.
set skew_limit 120.0
set level_names [concat top $lane_names]
foreach clock [all_clocks] {
    set clock_name [get_property $clock name]
    set period [get_property $clock period]
    set sinks [dict create]
    set srams [dict create]
    set levels [dict create]
    set no_arrival 0
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set time [latency $pin $edge $period]
            if {$time eq ""} {
                incr no_arrival
                continue
            }
            set name [get_full_name $pin]
            dict set sinks $name $time
            dict set levels [level_of $name] $name $time
            if {[get_property [get_property $pin instance] is_memory]} {
                dict set srams $name $time
            }
        }
    }
    figure registers_${clock_name}_without_arrival $no_arrival count [expr {$no_arrival ? "fail" : "pass"}]
    if {![dict size $sinks]} {
        figure skew_$clock_name none ps fail "no register found"
        continue
    }

    # Judge the core clock's spread against the limit
    lassign [spread $sinks] value note
    set verdict info
    if {$clock_name eq "clk"} {
        set verdict [expr {$value > $skew_limit ? "fail" : "pass"}]
        append note " limit $skew_limit"
    }
    figure skew_$clock_name $value ps $verdict $note
    foreach level $level_names {
        if {[dict exists $levels $level]} {
            lassign [spread [dict get $levels $level]] value note
            figure skew_${clock_name}_$level $value ps info $note
        }
    }
    if {[dict size $srams]} {
        lassign [spread $srams] value note
        figure skew_${clock_name}_srams $value ps info $note
    }
    set all_mean($clock_name) [expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}]
    set all_sinks($clock_name) $sinks
}

# List the latches, each at the edge that opens it
# The lockup latches pass scan data half a cycle after the flops and stay
# out of the spread.
set latches 0
foreach clock [all_clocks] {
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -level_sensitive -clock_pins] {
            set time [latency $pin $edge [get_property $clock period]]
            if {$time ne ""} {
                set time [format %.1f $time]
            }
            figure latch [get_full_name $pin] - [expr {$time eq "" ? "fail" : "info"}] \
                "clock [get_property $clock name] $edge latency $time"
            incr latches
        }
    }
}
figure latches $latches count info

# Find the top's port registers of the core clock
# They are the top's own flops that take the candidate, result and commit
# inputs or drive those outputs.
set port_flops [dict create]
if {[info exists all_sinks(clk)]} {
    set clock_pin_of [dict create]
    dict for {name time} $all_sinks(clk) {
        dict set clock_pin_of [file dirname $name] $name
    }
    set port_pins {}
    foreach port [get_ports {cand_* res_* cmt_*}] {
        if {[get_property $port direction] eq "input"} {
            lappend port_pins {*}[get_fanout -from $port -endpoints_only -trace_arcs all]
        } else {
            lappend port_pins {*}[get_fanin -to $port -startpoints_only -trace_arcs all]
        }
    }
    foreach pin $port_pins {
        set instance [file dirname [get_full_name $pin]]
        if {[dict exists $clock_pin_of $instance] && [string first / $instance] < 0} {
            set name [dict get $clock_pin_of $instance]
            dict set port_flops $name [dict get $all_sinks(clk) $name]
        }
    }
}

# Compare the port registers with the mean of every register
# The plan holds each port register within 5% of the period of the mean
# clock arrival, which is reported here and judged by sign-off at the top.
if {[dict size $port_flops]} {
    set period [get_property [get_clocks clk] period]
    set allowed [expr {0.05 * $period}]
    set mean $all_mean(clk)
    set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_flops]] / [dict size $port_flops]}]
    set beyond 0
    set widest 0.0
    set handle [open $ports_report w]
    puts $handle "register arrival_ps offset_ps"
    foreach {name time} [lsort -real -stride 2 -index 1 $port_flops] {
        set offset [expr {$time - $mean}]
        puts $handle [format "%s %.1f %+.1f" $name $time $offset]
        if {abs($offset) > $allowed} {
            incr beyond
        }
        set widest [expr {max($widest, abs($offset))}]
    }
    close $handle
    figure clk_mean_arrival [format %.1f $mean] ps info "every register of clk"
    figure port_register_mean [format %.1f $port_mean] ps info \
        "[dict size $port_flops] registers, [format %+.1f [expr {$port_mean - $mean}]] from the mean"
    figure port_register_offset [format %.1f $widest] ps [expr {$beyond ? "fail" : "pass"}] \
        "largest distance from the mean, allowed [format %.1f $allowed], $beyond beyond, each in $ports_report"
} else {
    figure port_registers 0 count fail "none found"
}

finish
