# Threshold voltage recovery on the routed layout

set level $::env(LEVEL)
source flow/$level/settings.tcl
source $::env(PNR_HOOKS)
set route_dir $::env(BUILD_DIR)/route
set out_dir $::env(BUILD_DIR)/vt
file mkdir $out_dir

# Setup slack that every swapped cell must keep at the slow corner
# The flow's extraction read the lane's setup 4.1 ps better than sign-off on
# the same layout (release 1.0), so 20 ps leaves the lane positive. At the
# top it read up to 41.0 ps better than sign-off, on paths from the lanes'
# timing views and on scan links, so the top keeps 51 ps, which leaves
# sign-off 10 ps. Its output ports lose their common path credit in flat
# timing and under the hand-off constraints, where the reference register is
# no longer one of the top's own (39.4 ps at scan_out[8]), so the cells that
# drive outputs keep that much more.
set setup_margin [expr {$level eq "cabac_lane" ? 20.0 : 51.0}]
set output_margin [expr {$level eq "cabac_lane" ? 0.0 : 39.4}]

# One step up in threshold for each flavour
array set slower {L R SL L}
array set faster {R L L SL}

# Read the slow corner only
# Hold at the fast corner is mended by the ECO that follows.
foreach file $lef_files {
    read_lef $file
}
foreach file $corner_libs(SS) {
    read_liberty $file
}
read_db $route_dir/route.odb
set block [ord::get_db_block]

# Add the RVT cells, which the routed database does not hold yet
# A database brings its own libraries, so the LEF read above is dropped.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
    read_lef -library $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_for_timing $platform_dir/rcx_patterns.rules
read_constraints_with_wires
puts "vt: before, worst setup slack [format %.2f [worst_slack -max]] ps"

# Find the clock network from every clock pin back to the ports
# Its buffers and gates keep their threshold, so that the insertion delay,
# and with it the clock arrival that the chip balances to, stays put.
set clock_cells [dict create]
set pending {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}
set seen [dict create]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} {
        continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        dict set clock_cells [$driver getName] 1
        set repeater [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"
                    && ($repeater || [[$input getMTerm] getSigType] eq "CLOCK")} {
                lappend pending [$input getNet]
            }
        }
    }
}
puts "vt: [dict size $clock_cells] clock network cells keep their threshold"

# Collect the cells that may change
# Lockup latches, ties, taps, fill and macros keep their threshold too, and
# so do spare cells, whose implant is fixed at insertion for later metal-only
# ECOs.
set candidates {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base flavour]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIE|ICG|DLL|DHL)} $base]} {
        continue
    }
    if {[dict exists $clock_cells [$inst getName]]} {
        continue
    }
    lappend candidates $inst
}
puts "vt: [llength $candidates] candidate cells"

# Find the cells that drive outputs
set output_cells [dict create]
if {$output_margin > 0.0} {
    foreach cell [get_fanin -to [all_outputs] -only_cells -flat] {
        dict set output_cells [get_full_name $cell] 1
    }
}
puts "vt: [dict size $output_cells] cells drive outputs and keep [expr {$setup_margin + $output_margin}] ps"

# Slack floors under the spare grid
# A late fix on the spares puts about two gate levels and a trip to the
# nearest cluster in front of a register. A swapped cell inside a region of
# the grid keeps the slack that such a patch needs at half the region's
# pitch, so that the swap never takes the spares' reach below it. Cells
# stand near the registers that they feed, so the cell's own place stands
# for theirs. A cell that has less slack than its floor is not swapped and
# keeps what it has.
source flow/spare_patch.tcl
set floors [dict create]
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach inst $candidates {
    lassign [$inst getLocation] x y
    set floor [spare_floor_at [expr {$x / $micron}] [expr {$y / $micron}]]
    if {$floor > 0.0} {
        dict set floors [$inst getName] $floor
    }
}
puts "vt: [dict size $floors] cells lie under the spare grid and keep its floor"

# Slack that a cell must keep
proc cell_margin {inst} {
    set margin $::setup_margin
    if {[dict exists $::output_cells [$inst getName]]} {
        set margin [expr {$::setup_margin + $::output_margin}]
    }
    if {[dict exists $::floors [$inst getName]]} {
        set margin [expr {max($margin, [dict get $::floors [$inst getName]])}]
    }
    return $margin
}

# Worst setup slack over the pins of a cell
# A cell that no timed path passes, such as a buffer of scan_en, which is held
# by case analysis, reads 1e9 and keeps its threshold: sign-off still checks
# its slew, which an RVT buffer there broke (0.359 ns against 0.32 ns).
proc cell_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Move a cell one step in threshold
proc change_flavour {inst steps} {
    upvar $steps table
    set master [[$inst getMaster] getName]
    regexp {^(.+)_ASAP7_75t_(\w+)$} $master -> base flavour
    if {![replace_cell [$inst getName] ${base}_ASAP7_75t_$table($flavour)]} {
        error "vt: [$inst getName] could not take ${base}_ASAP7_75t_$table($flavour)"
    }
}

# Swap in tiers of setup slack, the most room first
# Each tier swaps every cell whose slack reaches it and then undoes swaps on
# every path that fell below the margin, this tier's before earlier ones,
# until none is left. Slacks are read for all cells before a change, so that
# the timer updates once a round. A cell that was undone is not tried again.
set tiers {}
foreach tier {300.0 150.0 80.0 40.0} {
    if {$tier > $setup_margin} {
        lappend tiers $tier
    }
}
lappend tiers $setup_margin
set swapped [dict create]
set undone [dict create]
foreach tier $tiers {
    set trial {}
    foreach inst $candidates {
        set name [$inst getName]
        if {[dict exists $swapped $name] || [dict exists $undone $name]} {
            continue
        }
        set slack [cell_slack $inst]
        if {$slack >= $tier && $slack >= [cell_margin $inst] && $slack < 1e9} {
            lappend trial $inst
        }
    }
    foreach inst $trial {
        change_flavour $inst slower
        dict set swapped [$inst getName] $inst
    }
    set trial_names [dict create]
    foreach inst $trial {
        dict set trial_names [$inst getName] 1
    }
    for {set round 1} {$round <= 12} {incr round} {
        set below {}
        set below_trial {}
        dict for {name inst} $swapped {
            if {[cell_slack $inst] < [cell_margin $inst]} {
                lappend below $inst
                if {[dict exists $trial_names $name]} {
                    lappend below_trial $inst
                }
            }
        }
        # Undo this tier's swaps first, and earlier ones only if that is not enough
        if {[llength $below_trial]} {
            set below $below_trial
        }
        foreach inst $below {
            change_flavour $inst faster
            dict unset swapped [$inst getName]
            dict set undone [$inst getName] 1
        }
        if {[llength $below] == 0} {
            break
        }
    }
    if {[llength $below] != 0} {
        error "vt: swaps still undone after $round rounds at the $tier ps tier"
    }
    puts "vt: tier $tier ps tried [llength $trial], [dict size $swapped] swapped in all, worst setup slack [format %.2f [worst_slack -max]] ps"
}

# Count the flavours
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr counts $flavour
    }
}
puts "vt: cells by flavour $counts"
report_worst_slack -max
report_tns -max

write_db $out_dir/vt.odb
write_def $out_dir/vt.def
