# Floorplan and scan check

set level $::env(LEVEL)
source flow/$level/settings.tcl
set def_file build/$level/place/detail.def
if {[info exists ::env(DEF)]} {
    set def_file $::env(DEF)
}
if {[info exists ::env(SCAN_ORDER_FILE)]} {
    set scan_order_file $::env(SCAN_ORDER_FILE)
}
set kind [expr {$level eq "cabac_lane" ? "lane" : "top"}]
set planned_width $die_width
set planned_height $die_height

# Targets of the specification
set target(utilization) 0.60
set target(utilization_low) 0.57
set target(utilization_high) 0.66
set target(aspect_low) 6.5
set target(aspect_high) 7.5
set target(channel_max) 12.0
set target(side_pin_min) 12.0
set target(strip_share) 0.05
set target(chains) 16
set target(lane_layers) M1-M5
set target(top_layers) M1-M7
set target(top_edges) {
    north {cand_*}
    south {res_* cmt_*}
    west {clk clk_reg rst* reg_* scan_in* scan_en}
    east {scan_out*}
}
set target(lane_edges) {
    north {fwd_in_* fwd_out_* clk credit hold_used* cmt_dropped release_all rst_n lane_id*}
    south {ret_in_* ret_out_* cmt_in_* cmt_out_* scan_en scan_in* scan_out*}
}

set failures 0
proc report_item {ok name detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-28s %s" $name $detail]
    } else {
        puts [format "FAIL  %-28s %s" $name $detail]
        incr failures
    }
}

# Read the placed design
foreach file $lef_files {
    read_lef $file
}
if {[catch {read_def $def_file} message]} {
    report_item 0 "read $level" "$def_file: $message"
    exit 1
}
puts "checking $def_file"

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $micron}]
set die_height [expr {[$die dy] / $micron}]
set die_x0 [expr {[$die xMin] / $micron}]
set die_y0 [expr {[$die yMin] / $micron}]
set die_x1 [expr {[$die xMax] / $micron}]
set die_y1 [expr {[$die yMax] / $micron}]
set core [$block getCoreArea]

proc box_um {box} {
    global micron
    return [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# Sort instances into macros and standard cells
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# Check the outline
if {$level eq "cabac_lane"} {
    report_item [expr {abs($die_width - $planned_width) < 0.001 && abs($die_height - $planned_height) < 0.001}] \
        outline [format "%.3f x %.3f um" $die_width $die_height]
    set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    report_item [expr {$target_utilization == $target(utilization)}] "utilization setting" \
        [format "%.0f%% of the core" [expr {$target_utilization * 100}]]
    report_item [expr {$utilization >= $target(utilization_low) && $utilization <= $target(utilization_high)}] \
        "utilization placed" [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2; %.0f to %.0f%%)" \
        [expr {$utilization * 100}] $cell_area $macro_area $core_area \
        [expr {$target(utilization_low) * 100}] [expr {$target(utilization_high) * 100}]]
} else {
    set aspect [expr {$die_width / $die_height}]
    report_item [expr {$aspect >= $target(aspect_low) && $aspect <= $target(aspect_high)}] \
        "outline aspect" [format "%.3f x %.3f um, %.2f to 1" $die_width $die_height $aspect]
    if {$revision eq "base"} {
        set strip_share [expr {$strip_height / $die_height}]
        report_item [expr {$strip_share >= $target(strip_share) && $die_y0 == 0.0}] "refit strip" \
            [format "%.2f um, %.2f%% of the height" $strip_height [expr {$strip_share * 100}]]
    } else {
        set strip_share [expr {$strip_height / ($die_height + $strip_height)}]
        report_item [expr {$strip_share >= $target(strip_share) && abs($die_y0 - $strip_height) < 0.001
                && abs($die_y1 - $planned_height) < 0.001 && abs($die_x1 - $planned_width) < 0.001}] "refit outline" \
            [format "south edge %.2f um up, %.2f%% of the base's height; north edge at %.2f um" \
                $die_y0 [expr {$strip_share * 100}] $die_y1]
    }
}

# Check macro places and orientations
if {$level eq "cabac_lane"} {
    set sram_a {}
    set sram_b {}
    foreach inst $macros {
        if {[string match $sram_a_pattern [$inst getName]]} {
            set sram_a $inst
        } elseif {[string match $sram_b_pattern [$inst getName]]} {
            set sram_b $inst
        }
    }
    if {$sram_a eq "" || $sram_b eq ""} {
        report_item 0 "SRAM orientation" "SRAM A or B missing"
    } else {
        report_item [expr {[$sram_a getOrient] eq "MY" && [$sram_a isFixed]}] "SRAM A faces east" \
            "[$sram_a getName] [$sram_a getOrient] [$sram_a getPlacementStatus]"
        report_item [expr {[$sram_b getOrient] eq "R0" && [$sram_b isFixed]}] "SRAM B faces west" \
            "[$sram_b getName] [$sram_b getOrient] [$sram_b getPlacementStatus]"
        set box_a [box_um [$sram_a getBBox]]
        set box_b [box_um [$sram_b getBBox]]
        set core_west [expr {double([$core xMin]) / $micron}]
        set core_east [expr {double([$core xMax]) / $micron}]
        report_item [expr {abs([lindex $box_a 0] - $core_west) < 0.06 && abs($core_east - [lindex $box_b 2]) < 0.06}] \
            "SRAMs at the core's west and east edges" [format "A from %.3f, B to %.3f, core %.3f to %.3f" \
            [lindex $box_a 0] [lindex $box_b 2] $core_west $core_east]
    }
    set halo $sram_halo
} else {
    set lanes {}
    foreach inst $macros {
        lappend lanes [list [$inst getName] $inst]
    }
    set lanes [lmap entry [lsort -dictionary -index 0 $lanes] {lindex $entry 1}]
    report_item [expr {[llength $lanes] == $lane_count}] "lane count" "[llength $lanes] lanes"
    set index 0
    set wrong {}
    set previous {}
    set gaps {}
    foreach inst $lanes {
        set expected [expr {$index < [llength $lanes] / 2 ? "MY" : "R0"}]
        set box [box_um [$inst getBBox]]
        if {[$inst getOrient] ne $expected || ![$inst isFixed]} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
        if {$previous ne ""} {
            lappend gaps [expr {[lindex $box 0] - [lindex $previous 2]}]
            if {abs([lindex $box 1] - [lindex $previous 1]) > 1e-6} {
                lappend wrong "[$inst getName] out of row"
            }
        }
        set previous $box
        incr index
    }
    report_item [expr {[llength $wrong] == 0}] "lane orientation" \
        [expr {[llength $wrong] ? [join $wrong ", "] : "lanes 0 to 3 MY, 4 to 7 R0, one row west to east"}]
    set widest [tcl::mathfunc::max {*}$gaps]
    report_item [expr {$widest <= $target(channel_max) && $channel_width <= $target(channel_max)}] channels \
        [format "%.3f to %.3f um (at most %.0f)" [tcl::mathfunc::min {*}$gaps] $widest $target(channel_max)]
    set halo $lane_halo
}

# Check keep-outs: no cell in a macro's halo, in a channel or in the strip
set blocked {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend blocked [list [$inst getName] [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
        [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
}
if {$level eq "afyon_cabac"} {
    lappend blocked [list strip [list 0 0 $die_x1 $strip_height]]
}
set intruders {}
foreach inst $cells {
    set box [box_um [$inst getBBox]]
    foreach entry $blocked {
        if {[overlaps $box [lindex $entry 1]]} {
            lappend intruders "[$inst getName] in [lindex $entry 0]"
            break
        }
    }
}
report_item [expr {[llength $intruders] == 0}] keep-outs \
    [expr {[llength $intruders] ? "[llength $intruders] cells, such as [lindex $intruders 0]" \
        : "[llength $blocked] areas free of cells, halo $halo um"}]
if {$level eq "afyon_cabac"} {
    set strip_rows 0
    foreach row [$block getRows] {
        if {[overlaps [box_um [$row getBBox]] [list 0 0 $die_x1 $strip_height]]} {
            incr strip_rows
        }
    }
    report_item [expr {$strip_rows == 0}] "strip without rows" "$strip_rows rows in the strip"
}

# Find the edge that a pin lies on
proc pin_edge {bterm} {
    global micron die_x0 die_y0 die_x1 die_y1
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            if {$y1 >= $die_y1 - 1e-6} {
                lappend edges north
            } elseif {$y0 <= $die_y0 + 1e-6} {
                lappend edges south
            } elseif {$x0 <= $die_x0 + 1e-6} {
                lappend edges west
            } elseif {$x1 >= $die_x1 - 1e-6} {
                lappend edges east
            } else {
                lappend edges inside
            }
        }
    }
    return [lsort -unique $edges]
}

# Check pin sides
set misplaced {}
set low_pins {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {edge patterns} $target(${kind}_edges) {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    set found [pin_edge $bterm]
    incr checked
    if {$wanted eq "" || $found ne $wanted} {
        lappend misplaced "$name on [expr {$found eq "" ? "no edge" : $found}], wanted [expr {$wanted eq "" ? "none" : $wanted}]"
        continue
    }
    if {$level eq "afyon_cabac" && $wanted in {west east}} {
        foreach bpin [$bterm getBPins] {
            if {[lindex [box_um [$bpin getBBox]] 1] < $target(side_pin_min)} {
                lappend low_pins $name
            }
        }
    }
}
report_item [expr {[llength $misplaced] == 0}] "pin sides" \
    [expr {[llength $misplaced] ? "[llength $misplaced] wrong, such as [lindex $misplaced 0]" \
        : "$checked pins on their edges"}]
if {$level eq "afyon_cabac"} {
    report_item [expr {[llength $low_pins] == 0}] "side pins above the strip" \
        [expr {[llength $low_pins] ? "[llength $low_pins] below $target(side_pin_min) um, such as [lindex $low_pins 0]" \
            : "west and east pins at least $target(side_pin_min) um up"}]
}

# Check pins on vertical layers sit on their tracks, for the mirrored copies
set off_track {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getDirection] ne "VERTICAL"} {
                continue
            }
            set layer_name [$layer getName]
            if {![info exists track_origin($layer_name)]} {
                set tracks [[$block findTrackGrid $layer] getGridX]
                set track_origin($layer_name) [lindex $tracks 0]
                set track_pitch($layer_name) [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
            }
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {($centre - $track_origin($layer_name)) % $track_pitch($layer_name) != 0} {
                lappend off_track [$bterm getName]
            }
        }
    }
}
if {$level eq "afyon_cabac"} {
    set layer [[[ord::get_db] getTech] findLayer M5]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            set box [$iterm getBBox]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {($centre - $origin) % $pitch != 0} {
                lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
report_item [expr {[llength $off_track] == 0}] "pins on tracks" \
    [expr {[llength $off_track] ? "[llength $off_track] off, such as [lindex $off_track 0]" : "every vertical pin on a track"}]

# Check routing layers of the settings and of the supply wires
set wanted_layers $target(${kind}_layers)
set top_layer [lindex [split $wanted_layers -] 1]
set top_number [string range $top_layer 1 end]
set high {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[regexp {^M(\d+)$} [$layer getName] -> number] && $number > $top_number} {
                lappend high [$layer getName]
            }
        }
    }
}
report_item [expr {$routing_layers eq $wanted_layers && [llength $high] == 0}] "routing layers" \
    "settings $routing_layers, supply wires [expr {[llength $high] ? "on [lsort -unique $high]" : "up to $top_layer"}]"
if {$level eq "afyon_cabac"} {
    set lane_lef [lindex $lef_files end]
    set handle [open $lane_lef]
    set text [read $handle]
    close $handle
    set obstructed {}
    if {[regexp {OBS(.*?)END} $text -> obs]} {
        foreach {- name} [regexp -all -inline {LAYER (M\d+)} $obs] {
            lappend obstructed $name
        }
    }
    report_item [expr {[lsort -unique $obstructed] eq {M1 M2 M3 M4 M5}}] "lane abstract blocks" \
        "[lsort -unique $obstructed]"
}

# Follow a scan path from a net to the next scan element, through buffers
proc next_scan_sink {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list block $inst $pin]
                }
            } elseif {$pin eq "SI" || ($pin eq "D" && [string match DLL* [$master getName]])} {
                lappend found [list cell $inst]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Check the chains
set on_chain {}
set broken {}
set traced {}
set chain_blocks {}
set lockups 0
for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set order {}
    set segment_tails {}
    set block_order {}
    set lead ""
    set end ""
    for {set steps 0} {$steps < 1000000} {incr steps} {
        set sinks [next_scan_sink $net]
        if {[llength $sinks] != 1} {
            set end "[llength $sinks] scan sinks after [llength $order] elements"
            break
        }
        lassign [lindex $sinks 0] kind object pin
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                set end "ends on $object"
            } else {
                set end ok
                lappend segment_tails [lindex $order end]
            }
            break
        }
        if {$kind eq "block"} {
            if {$lead eq ""} {
                set lead [llength $order]
            }
            lappend block_order [$object getName]
            lappend segment_tails [lindex $order end]
            set output [$object findITerm [string map {scan_in scan_out} $pin]]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set end "[$object getName]/[$output getName] drives nothing"
                break
            }
            continue
        }
        set name [$object getName]
        if {[string match DLL* [[$object getMaster] getName]]} {
            incr lockups
            lappend order lockup
            set net [[$object findITerm Q] getNet]
        } else {
            lappend order $name
            lappend on_chain $name
            set net [[$object findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            set end "$name drives nothing"
            break
        }
    }
    if {$end ne "ok"} {
        lappend broken "chain $chain: $end"
        continue
    }
    foreach tail $segment_tails {
        if {$tail ne "" && [string match $scan_no_tail_pattern $tail]} {
            lappend broken "chain $chain: segment ends on $tail"
        }
    }
    lappend traced $order
    lappend chain_blocks [list $chain $lead $block_order]
}
# Count the functional scan flops
# Spare flops (spare_*) are left out: their clock is tied and they stand on
# no chain until an ECO uses them, which the ECO then lists.
set flops 0
set spare_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr flops
        }
    }
}
set plain 0
foreach inst $cells {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
set unique [llength [lsort -unique $on_chain]]
report_item [expr {[llength $broken] == 0 && [llength $traced] == $target(chains)}] "scan chains present" \
    [expr {[llength $broken] ? [lindex $broken 0] : "$target(chains) chains from scan_in to scan_out"}]
report_item [expr {$unique == $flops && [llength $on_chain] == $flops && $plain == 0}] "scan chains complete" \
    "$unique of $flops scan flops on a chain, $plain flops without scan, $spare_flops spare flops left out"
if {$level eq "afyon_cabac"} {
    report_item [expr {$lockups == 1}] "lockup latch" "$lockups lockup latches"

    # Check that each chain enters the first lane straight from its scan_in
    # port and passes the lanes in order, so that the top's own flops follow
    # the last lane and every lane scan pin keeps its driver from the RTL
    set lane_names {}
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        lappend lane_names "u_lane$lane"
    }
    set misplaced {}
    foreach entry $chain_blocks {
        lassign $entry chain lead block_order
        if {$lead ne "0" || $block_order ne $lane_names} {
            lappend misplaced "chain $chain: $lead elements before [lindex $block_order 0], lanes [join $block_order { }]"
        }
    }
    report_item [expr {[llength $chain_blocks] == $target(chains) && [llength $misplaced] == 0}] \
        "top segment at chain tail" \
        [expr {[llength $misplaced] ? [lindex $misplaced 0] : "[llength $chain_blocks] chains pass u_lane0 to u_lane[expr {$lane_count - 1}] first"}]
}

# Check the scan enable of every flop, through its buffer tree
set loose 0
foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    set port ""
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            set port [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set net NULL
        if {$driver ne "NULL"} {
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
    }
    if {$port ne "scan_en"} {
        incr loose
    }
}
report_item [expr {$loose == 0}] "scan enable" "[expr {$flops - $loose}] of $flops flops on scan_en"

# Check the spare cells
# Each cluster ties every input to its own tie cell and leaves every output
# open.
set clusters 0
set spare_cells 0
set spare_wired {}
foreach inst $cells {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    incr spare_cells
    if {[string match *_tie_low $name]} {
        incr clusters
        continue
    }
    if {[string match *_tie_high $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                lappend spare_wired "$name/[[$iterm getMTerm] getName] drives [$net getName]"
            }
        } elseif {$net eq "NULL" || ![string match spare_* [$net getName]]} {
            lappend spare_wired "$name/[[$iterm getMTerm] getName] not tied"
        }
    }
}
report_item [expr {$clusters > 0 && [llength $spare_wired] == 0}] "spare cells" \
    [expr {[llength $spare_wired] ? [lindex $spare_wired 0] : "$clusters clusters, $spare_cells cells, inputs tied, outputs open"}]

# Check the committed order against the placed chains
if {[file exists $scan_order_file]} {
    set stored {}
    set handle [open $scan_order_file]
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^chain \d+$} $line]} {
            lappend stored {}
            continue
        }
        lset stored end [concat [lindex $stored end] [list $line]]
    }
    close $handle
    report_item [expr {$stored eq $traced}] "scan order file" "$scan_order_file"
} else {
    report_item 0 "scan order file" "$scan_order_file missing"
}

if {$failures} {
    puts "$level: $failures items failed"
    exit 1
}
puts "$level: every item passed"
exit 0
