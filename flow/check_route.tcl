# Routed layout check

set level $::env(LEVEL)
source flow/$level/settings.tcl
source $::env(PNR_HOOKS)
set build_dir $::env(BUILD_DIR)

set failures 0
proc report_item {ok name detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-26s %s" $name $detail]
    } else {
        puts [format "FAIL  %-26s %s" $name $detail]
        incr failures
    }
}

proc finish {} {
    global level failures
    puts "check-route $level: $failures failed"
    exit [expr {$failures > 0}]
}

proc first_few {names} {
    set shown [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} {
        append shown ", ..."
    }
    return $shown
}

# Read both corners and the final database
define_corners SS FF
foreach file $lef_files {
    read_lef $file
}
foreach corner {SS FF} {
    foreach file $corner_libs($corner) {
        read_liberty -corner $corner $file
    }
}
set odb_file $build_dir/final/$level.odb
if {[info exists ::env(ODB)]} {
    set odb_file $::env(ODB)
}
if {![file exists $odb_file]} {
    report_item 0 database "$odb_file is missing"
    finish
}
if {[catch {read_db $odb_file} message]} {
    report_item 0 database "$odb_file: $message"
    finish
}
puts "checking $odb_file"
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Give each mode a slow and a fast scene
# The corners become the scenes of function mode, and scan shift gets two
# more with the same libraries.
set modes {func shift}
set_mode func
set_mode shift
define_scene shift_SS -mode shift -liberty $corner_libs(SS)
define_scene shift_FF -mode shift -liberty $corner_libs(FF)
set scenes {func {SS SS FF FF} shift {SS shift_SS FF shift_FF}}

# Extract the routed wires for every scene
extract_for_timing $platform_dir/rcx_patterns.rules

# Trap lookups that find nothing
#
# The timer only warns when a pattern matches nothing. While the constraints
# are read, each get_* command is replaced by a wrapper that checks every
# pattern of a call without -quiet on its own. The constraint commands are
# traced as well, because they resolve a bare name by calls with -quiet for
# each kind of object, and a name that none of them finds matches nothing.
# A constraint that is given an empty list, such as the result of a lookup
# with -quiet, does nothing and is reported too.
set lookup_kinds {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set constraint_commands [concat [info commands ::set_*] [info commands ::create_*] ::group_path]
set constraint_stack {}
set trap_findings {}
set lookup_count 0

proc trapped_lookup {kind args} {
    global constraint_stack names_found trap_findings lookup_count
    incr lookup_count
    set result [uplevel 1 [list ::untrapped_$kind {*}$args]]

    # Split the options from the patterns
    set options {}
    set patterns {}
    set quiet 0
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {$word eq "-quiet"} {
            set quiet 1
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }

    # Note a name that a constraint command resolves
    set depth [llength $constraint_stack]
    if {$depth} {
        foreach pattern $patterns {
            if {![dict exists $names_found($depth) $pattern]} {
                dict set names_found($depth) $pattern 0
            }
            if {[llength $result]} {
                dict set names_found($depth) $pattern 1
            }
        }
        return $result
    }

    # Check each pattern of a lookup without -quiet
    if {$quiet} {
        return $result
    }
    if {[llength $patterns] <= 1} {
        if {![llength $result]} {
            lappend trap_findings "$kind $args matches nothing"
        }
    } else {
        foreach pattern $patterns {
            if {![llength [uplevel 1 [list ::untrapped_$kind -quiet {*}$options $pattern]]]} {
                lappend trap_findings "$kind '$pattern' matches nothing"
            }
        }
    }
    return $result
}

proc constraint_enter {command operation} {
    global constraint_stack names_found trap_findings
    lappend constraint_stack $command
    set names_found([llength $constraint_stack]) {}
    set option ""
    foreach word [lrange $command 1 end] {
        if {$word eq ""} {
            lappend trap_findings [string trim "[lindex $command 0] $option is given an empty list"]
        }
        set option [expr {[string match -* $word] ? $word : ""}]
    }
}

proc constraint_leave {command code result operation} {
    global constraint_stack names_found trap_findings
    dict for {name found} $names_found([llength $constraint_stack]) {
        if {!$found} {
            lappend trap_findings "[lindex $command 0]: '$name' matches nothing"
        }
    }
    set constraint_stack [lrange $constraint_stack 0 end-1]
}

proc read_trapped_sdc {mode file} {
    global lookup_kinds constraint_commands trap_findings lookup_count
    set trap_findings {}
    set lookup_count 0
    foreach kind $lookup_kinds {
        rename ::$kind ::untrapped_$kind
        interp alias {} ::$kind {} trapped_lookup $kind
    }
    foreach command $constraint_commands {
        trace add execution $command enter constraint_enter
        trace add execution $command leave constraint_leave
    }
    set code [catch {read_sdc -mode $mode $file} message]
    foreach command $constraint_commands {
        trace remove execution $command enter constraint_enter
        trace remove execution $command leave constraint_leave
    }
    foreach kind $lookup_kinds {
        interp alias {} ::$kind {}
        rename ::untrapped_$kind ::$kind
    }
    if {$code} {
        lappend trap_findings "read_sdc stopped: $message"
    }
    if {!$lookup_count} {
        lappend trap_findings "no lookup was seen, so nothing could be checked"
    }
    return $trap_findings
}

# Prove the trap on three faults in a mode of their own
# The mode has no scene, so it is never timed.
set probe [file tempfile probe_file check_route.sdc]
puts $probe "get_ports check_route_no_port"
puts $probe "set_false_path -from check_route_no_object"
puts $probe "set_false_path -from \[get_cells -quiet check_route_no_cell\]"
close $probe
puts "constraint trap: reading three planted faults, whose warnings follow"
set probe_findings [read_trapped_sdc trap_check $probe_file]
file delete $probe_file
report_item [expr {[llength $probe_findings] == 3}] "constraint trap" \
    "[llength $probe_findings] of 3 planted faults seen"

# Read each mode's constraints behind the trap
set ::clock_tree_built 1
set constraint_dir [file dirname $sdc_file]
if {[info exists ::env(CONSTRAINTS)]} {
    set constraint_dir $::env(CONSTRAINTS)
}
set timed_modes {}
foreach mode $modes {
    set file $constraint_dir/$level.$mode.sdc
    if {![file exists $file]} {
        report_item 0 "constraints $mode" "$file is missing"
        continue
    }
    set findings [read_trapped_sdc $mode $file]
    foreach finding $findings {
        report_item 0 "constraints $mode" $finding
    }
    if {![llength $findings]} {
        report_item 1 "constraints $mode" "every lookup in $file matches"
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
    lappend timed_modes $mode
}

# Sort the endpoints
# An input port or a cell output without a load is an endpoint of the graph
# but needs no check.
set endpoints {}
foreach pin [sta::endpoints] {
    set unloaded [expr {[$pin is_top_level_port] ? "input" : "output"}]
    if {[get_property $pin direction] ne $unloaded} {
        lappend endpoints [get_full_name $pin]
    }
}

# Report worst slack and unconstrained endpoints of each mode
set negative {}
foreach mode $timed_modes {
    foreach {corner delay} {SS max SS min FF min} {
        set scene [dict get $scenes $mode $corner]
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths -path_delay $delay -scenes $scene \
            -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            report_item 0 "slack $mode $corner $check" "no timed path"
            continue
        }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        set slack [get_property $worst slack]
        set endpoint [get_full_name [get_property $worst endpoint]]
        puts [format "slack %-5s %s %-5s %9.2f ps at %s" $mode $corner $check $slack $endpoint]
        if {$slack < 0} {
            lappend negative [format "%s %s %s %.2f ps" $mode $corner $check $slack]
        }
    }

    # Count endpoints without a setup check at the slow corner
    set timed [dict create]
    foreach path [find_timing_paths -path_delay max -scenes [dict get $scenes $mode SS] \
            -group_path_count [expr {[llength $endpoints] + 1}] -endpoint_path_count 1] {
        dict set timed [get_full_name [get_property $path endpoint]] 1
    }
    set unconstrained [lmap name $endpoints {
        if {[dict exists $timed $name]} continue
        set name
    }]
    report_item [expr {[llength $unconstrained] == 0}] "unconstrained $mode" \
        [expr {[llength $unconstrained] ? "[llength $unconstrained] endpoints: [first_few $unconstrained]" \
            : "none of [llength $endpoints] endpoints"}]
}

# Check the standard cells' placement
set failed [catch {check_placement} message]
report_item [expr {!$failed}] "cell placement" [expr {$failed ? "$message, see above" : "legal"}]

# Check the macros
# A macro must be fixed, on the manufacturing grid and the row grid, inside
# the core, clear of every other macro, and have every signal pin centred on
# a routing track of its layer.
set grid [$tech getManufacturingGrid]
set rows [$block getRows]
set row_y [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
report_item [expr {[llength $macros] > 0}] "macro count" "[llength $macros] macros"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set faults {}
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "status [$inst getPlacementStatus]"
    }
    if {$x % $grid || $y % $grid} {
        lappend faults "origin off the manufacturing grid"
    }
    if {($y - $row_y) % $row_height} {
        lappend faults "origin off the row grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    set off_track {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set shapes [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {$mpin getGeometry}]]
        if {![llength $shapes]} {
            lappend off_track [[$iterm getMTerm] getName]
            continue
        }
        set layer [[lindex $shapes 0] getTechLayer]
        set pin_box [$iterm getBBox]
        set tracks [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set track_list [$tracks getGridY]
        } else {
            set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set track_list [$tracks getGridX]
        }
        if {[lsearch -sorted -integer $track_list $centre] < 0} {
            lappend off_track [[$iterm getMTerm] getName]
        }
    }
    if {[llength $off_track]} {
        lappend faults "[llength $off_track] pins off track: [first_few $off_track]"
    }
    report_item [expr {[llength $faults] == 0}] "macro $name" \
        [expr {[llength $faults] ? [join $faults ", "] : [format "%s at %.3f %.3f" \
            [$inst getOrient] [expr {double($x) / [$block getDbUnitsPerMicron]}] \
            [expr {double($y) / [$block getDbUnitsPerMicron]}]]}]
}

# Check every supply pin's net
# The database is read as written, without global_connect, so that a pin
# that the flow left open stays open here.
set open_supply {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report_item [expr {$supply_pins > 0 && [llength $open_supply] == 0}] "supply pins" \
    [expr {[llength $open_supply] ? "[llength $open_supply] of $supply_pins unconnected: [first_few $open_supply]" \
        : "$supply_pins connected"}]

# Check the grid of each supply net
foreach net_name {VDD VSS} {
    set failed [catch {check_power_grid -net $net_name} message]
    report_item [expr {!$failed}] "grid $net_name" [expr {$failed ? $message : "connected"}]
}

# Check that every signal net of two or more pins has wires
set unrouted {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
report_item [expr {$routed > 0 && [llength $unrouted] == 0}] "routed nets" \
    [expr {[llength $unrouted] ? "[llength $unrouted] without wires: [first_few $unrouted]" \
        : "$routed nets with wires"}]

# Find the router's report of the last stage that routed
# The ECO stage routes only when it changed cells. Its report counts only
# if it is newer than the routing stage's database, and each report must be
# newer than the database that its stage started from.
set drc_report $build_dir/route/drc.rpt
set drc_base $build_dir/cts/cts.odb
if {[file exists $build_dir/eco/drc.rpt] && [file exists $build_dir/vt/vt.odb]
        && [file mtime $build_dir/eco/drc.rpt] >= [file mtime $build_dir/vt/vt.odb]} {
    set drc_report $build_dir/eco/drc.rpt
    set drc_base $build_dir/vt/vt.odb
}
if {$revision eq "refit"} {
    # The refit's only routing is its ECO on the base's routed layout
    set drc_report $build_dir/eco/drc.rpt
    set drc_base $base_routed_db
}
if {[info exists ::env(ECO_START)]} {
    # A metal-only ECO routes only on its revision's final layout
    set drc_report $build_dir/eco/drc.rpt
    set drc_base $::env(ECO_START)
}
if {[info exists ::env(DRC_REPORT)]} {
    set drc_report $::env(DRC_REPORT)
    set drc_base ""
}

# Count the router's violations
if {![file exists $drc_report]} {
    report_item 0 "router DRC" "$drc_report is missing"
} elseif {$drc_base ne "" && (![file exists $drc_base] || [file mtime $drc_report] < [file mtime $drc_base])} {
    report_item 0 "router DRC" "$drc_report is older than $drc_base"
} else {
    set handle [open $drc_report]
    set lines [split [read $handle] "\n"]
    close $handle
    set violations {}
    set unparsed {}
    foreach line $lines {
        if {[regexp {^violation type:\s*(.+)$} $line -> type]} {
            lappend violations $type
        } elseif {![regexp {^\s*$|^\s+srcs:|^\s+bbox = } $line]} {
            lappend unparsed $line
        }
    }
    if {[llength $unparsed]} {
        report_item 0 "router DRC" "$drc_report holds [llength $unparsed] unknown lines, the first: [lindex $unparsed 0]"
    }
    set kinds {}
    foreach type [lsort -unique $violations] {
        lappend kinds "[llength [lsearch -all -exact $violations $type]] $type"
    }
    report_item [expr {[llength $violations] == 0}] "router DRC" \
        [expr {[llength $violations] ? "[llength $violations] violations in $drc_report: [join $kinds ", "]" \
            : "no violation in $drc_report"}]
}

# Hold negative slack against the pending list
set pending_file signoff/pending
if {[info exists ::env(PENDING)]} {
    set pending_file $::env(PENDING)
}
set listed {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        lassign [split $key :] name check
        if {![string match #* $key] && $check eq "slack"
                && ([string match $name $level] || [string match $name $level-$revision])} {
            lappend listed $key
        }
    }
    close $handle
}
if {![llength $negative]} {
    report_item 1 "slack" "none negative"
} elseif {[llength $listed]} {
    report_item 1 "slack" "[join $negative ", "], listed in $pending_file as [join $listed ", "]"
} else {
    report_item 0 "slack" "[join $negative ", "], not listed in $pending_file"
}

finish
