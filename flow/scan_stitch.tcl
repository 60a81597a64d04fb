# Scan chain stitching

set level $::env(LEVEL)
source flow/$level/settings.tcl
set out_dir $::env(BUILD_DIR)/place
if {[info exists ::env(SCAN_ORDER_FILE)]} {
    set scan_order_file $::env(SCAN_ORDER_FILE)
}

foreach file $lef_files {
    read_lef $file
}
foreach file $corner_libs(SS) {
    read_liberty $file
}
read_db $out_dir/global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]

# Follow a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set next [lindex $inputs 0]
        }
        set net [$next getNet]
    }
    return ""
}

# Centre of an instance in microns
proc centre {inst} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# Order a group of flops up its west half and down its east half
proc u_order {names} {
    global location
    set by_x [lsort -real -index 1 [lmap name $names {list $name {*}$location($name)}]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $up $down] {lindex $entry 0}]
}

# Move a synchronizer first stage away from the end of a segment
proc safe_tail {names} {
    global scan_no_tail_pattern
    for {set index [expr {[llength $names] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $scan_no_tail_pattern [lindex $names $index]]} {
            set tail [lindex $names $index]
            return [concat [lreplace $names $index $index] [list $tail]]
        }
    }
    error "every flop of a segment is a synchronizer first stage"
}

# Collect the scan flops by clock
set flop_names {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set port [clock_port [$inst findITerm CLK]]
    if {[lsearch -exact $scan_clock_order $port] < 0} {
        error "flop $name is clocked from '$port', which is no scan clock"
    }
    set domain($name) $port
    set location($name) [centre $inst]
    lappend flop_names $name
}
foreach clock $scan_clock_order {
    set members($clock) {}
}
foreach name $flop_names {
    lappend members($domain($name)) $name
}
foreach clock $scan_clock_order {
    puts "scan flops on $clock: [llength $members($clock)]"
}

# Write the chain order file
proc write_scan_order {chains} {
    global level scan_order_file scan_chain_count
    file mkdir [file dirname $scan_order_file]
    set handle [open $scan_order_file w]
    puts $handle "# Scan chain order of $level, written by flow/scan_stitch.tcl from placement; later layouts reuse it"
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        puts $handle "chain $chain"
        foreach name [lindex $chains $chain] {
            puts $handle $name
        }
    }
    close $handle
}

# Reuse the committed order when it holds exactly these flops
set chains {}
if {[file exists $scan_order_file]} {
    set stored {}
    set current -1
    set handle [open $scan_order_file]
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^chain (\d+)$} $line -> current]} {
            lappend stored {}
            continue
        }
        lset stored $current [concat [lindex $stored $current] [list $line]]
    }
    close $handle
    set stored_names [lsearch -all -inline -not -exact [concat {*}$stored] lockup]
    if {[llength $stored] == $scan_chain_count
        && [lsort $stored_names] eq [lsort $flop_names]} {
        set chains $stored
        puts "scan order: reused $scan_order_file"
    } else {
        # Match by register bit where only the flop's suffix changed
        # Synthesis names a flop after its register bit and its kind, and a
        # flop whose enable became a clock gate changes kind, not place in
        # the chain.
        set current_name [dict create]
        foreach name $flop_names {
            dict set current_name [regsub {\$_\w+$} $name ""] $name
        }
        set stored_bits [lmap name $stored_names {regsub {\$_\w+$} $name ""}]
        if {[llength $stored] == $scan_chain_count && [dict size $current_name] == [llength $flop_names]
                && [lsort $stored_bits] eq [lsort [dict keys $current_name]]} {
            set chains [lmap chain $stored {
                lmap name $chain {
                    expr {$name eq "lockup" ? "lockup" : [dict get $current_name [regsub {\$_\w+$} $name ""]]}
                }
            }]
            write_scan_order $chains
            puts "scan order: reused $scan_order_file by register bit, flop names renewed"
        } else {
            puts "scan order: $scan_order_file does not match the netlist, ordering anew"
        }
    }
}

# Order anew in stripes from west to east. Where a second clock follows
# the first in scan_clock_order, its flops close the last chain behind a
# lockup latch, and that chain's share of the first clock is the westmost
# stripe.
if {[llength $chains] == 0} {
    set total [llength $flop_names]
    set share [expr {int(ceil(double($total) / $scan_chain_count))}]
    set body_clock [lindex $scan_clock_order 0]
    set closing_clock [lindex $scan_clock_order end]
    set body [lmap entry [lsort -real -index 1 [lmap name $members($body_clock) {
        list $name {*}$location($name)}]] {lindex $entry 0}]
    set stripes $scan_chain_count
    set final {}
    if {$closing_clock ne $body_clock} {
        set closing $members($closing_clock)
        set last_share [expr {max(0, $share - [llength $closing])}]
        if {$last_share > 0} {
            set final [safe_tail [u_order [lrange $body 0 [expr {$last_share - 1}]]]]
        }
        set final [concat $final [list lockup] [safe_tail [u_order $closing]]]
        set body [lrange $body $last_share end]
        incr stripes -1
    }

    # Keep the eastmost flops, one for each stripe, to end the stripes. A
    # chain leaves at its scan_out port on the east edge, and from the west
    # stripes that wire misses the function-mode port budget.
    set tails {}
    for {set index [expr {[llength $body] - 1}]} {$index >= 0 && [llength $tails] < $stripes} {incr index -1} {
        set name [lindex $body $index]
        if {![string match $scan_no_tail_pattern $name]} {
            set tails [linsert $tails 0 $name]
            set body [lreplace $body $index $index]
        }
    }

    set chains {}
    set remaining [llength $body]
    for {set chain 0} {$chain < $stripes} {incr chain} {
        set size [expr {int(ceil(double($remaining) / ($stripes - $chain)))}]
        set part [lrange $body 0 [expr {$size - 1}]]
        set body [lrange $body $size end]
        incr remaining -$size
        if {[llength $part]} {
            set part [u_order $part]
        }
        if {$chain < [llength $tails]} {
            lappend part [lindex $tails $chain]
        } elseif {[llength $part]} {
            set part [safe_tail $part]
        }
        lappend chains $part
    }
    if {$stripes < $scan_chain_count} {
        lappend chains $final
    }

    write_scan_order $chains
    puts "scan order: wrote $scan_order_file"
}

# Give an output pin a net, creating one if it drives nothing
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove ties and buffers left driving nothing
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return
        }
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Find the hardened block that drives a net, through buffers and inverters
proc block_driver {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return $inst
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return NULL
        }
        set net [[lindex $inputs 0] getNet]
    }
    return NULL
}

# Count the hardened blocks, which stitching must keep
proc block_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr count
        }
    }
    return $count
}
set blocks_before [block_count]

# Stitch each chain in front of its scan_out port. Where a hardened block
# drives the port (the last lane at the top), the chain goes on from that
# block's pin, so every block pin keeps the driver that the RTL gives it.
# Where the port is tied off (inside a lane), the chain starts at the
# scan_in port.
set linked 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set elements [lindex $chains $chain]
    if {[llength $elements] == 0} {
        continue
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tail_net [$out_port getNet]
    set source [block_driver $tail_net]
    set from_block [expr {$source ne "NULL"}]
    $out_port disconnect
    if {$from_block} {
        set net $tail_net
    } else {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    }

    set previous NULL
    foreach name $elements {
        if {$name eq "lockup"} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$chain"]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set box [$previous getBBox]
            $latch setLocation [$box xMax] [$box yMin]
            $latch setPlacementStatus PLACED
            set net [output_net [$latch findITerm Q] "scan_lockup_${chain}_q"]
            set previous $latch
            continue
        }
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net [$inst findITerm QN] "scan_link_${chain}_$linked"]
        set previous $inst
        incr linked
    }

    $out_port connect $net
    if {!$from_block} {
        remove_dead_drivers $tail_net
    }

    # At the top the port's old net, which carries the port's name, is now
    # the head of the segment. Give the name to the port's new net, or the
    # netlist writer puts an assign on the port.
    set port_name [$out_port getName]
    if {$from_block && [$net getName] ne $port_name} {
        set clash [$block findNet $port_name]
        if {$clash ne "NULL"} {
            $clash rename "scan_head_$chain"
        }
        $net rename $port_name
    }
    puts "chain $chain: [llength $elements] elements, from [expr {$from_block ? "[$source getName]" : {scan_in}}] to scan_out"
}
if {[block_count] != $blocks_before} {
    error "stitching removed hardened blocks: [block_count] of $blocks_before left"
}

# Check that no scan input is left on the enable
set loose 0
foreach iterm [$scan_en getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        incr loose
    }
}
if {$loose} {
    error "$loose scan inputs are still tied to scan_en"
}

write_db $out_dir/stitch.odb
write_def $out_dir/stitch.def
