# Spare cell clusters

# The cluster
# Every cell is LVT. The implant is a base layer, so a metal-only ECO can't
# change it later, and LVT keeps a two-level patch near 45 ps at SS without
# the leakage of SLVT.
set spare_flavour L
set spare_types {
    inv0 INVx1 inv1 INVx1 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1
    aoi22 AOI22x1 xor2 XOR2x1 buf BUFx2 flop SDFHx1
}

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $micron)}]

# Place one cluster
# The cells stand side by side from the given point and the detailed
# placement step legalizes them with the rest. Each input, the flop's clock
# included, is tied low by the cluster's own tie cell, every output is left
# open, and every cell but the flop is don't-touch. A don't-touch flop would
# stop the tree builder, and its tied clock keeps it out of the tree.
proc add_spare_cluster {index x y} {
    global block db micron spare_flavour spare_types spare_count
    set name [format "spare_%03d" $index]
    set x_dbu [expr {round($x * $micron)}]
    set y_dbu [expr {round($y * $micron)}]

    set low_master [$db findMaster TIELOx1_ASAP7_75t_$spare_flavour]
    set high_master [$db findMaster TIEHIx1_ASAP7_75t_$spare_flavour]
    set low [odb::dbInst_create $block $low_master ${name}_tie_low]
    set high [odb::dbInst_create $block $high_master ${name}_tie_high]
    set low_net [odb::dbNet_create $block ${name}_low]
    set high_net [odb::dbNet_create $block ${name}_high]
    [$low findITerm L] connect $low_net
    [$high findITerm H] connect $high_net

    set cells [list $low $high]
    foreach {kind type} $spare_types {
        set master [$db findMaster ${type}_ASAP7_75t_$spare_flavour]
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                $iterm connect $low_net
            }
        }
        lappend cells $inst
    }

    set cursor $x_dbu
    foreach inst $cells {
        $inst setLocation $cursor $y_dbu
        $inst setPlacementStatus PLACED
        if {![string match *_flop [$inst getName]]} {
            $inst setDoNotTouch 1
        }
        set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    incr spare_count
}

# Move a point off the macros and their halos
# A point inside a blocked box moves sideways to the nearer of its west and
# east edges, which keeps it close to the registers that it serves.
proc spare_point {x y} {
    global spare_blocked
    foreach box $spare_blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set x [expr {$x - $x0 < $x1 - $x ? $x0 - 0.5 : $x1 + 0.5}]
        }
    }
    return $x
}

set spare_blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {$spare_keepout + 1.0}]
        lappend spare_blocked [list \
            [expr {[$box xMin] / double($micron) - $margin}] [expr {[$box yMin] / double($micron) - $margin}] \
            [expr {[$box xMax] / double($micron) + $margin}] [expr {[$box yMax] / double($micron) + $margin}]]
    }
}

# Lay the clusters out on each region's grid
# Each region of the plan gives a box and a pitch. The box is cut into
# equal cells no wider or taller than the pitch, with a cluster at the
# centre of each, so that no point of the box is further than the pitch
# from a cluster, measured along the wires.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($micron) + 1.0}]
set core_x1 [expr {[$core xMax] / double($micron) - 6.0}]
set spare_count 0
foreach {region box pitch} $spare_grid {
    lassign $box x0 y0 x1 y1
    set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
    set rows [expr {int(ceil(($y1 - $y0) / $pitch))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $rows}]
    set placed 0
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * $step_x}]
            set y [expr {$y0 + ($row + 0.5) * $step_y}]
            set x [expr {min($core_x1, max($core_x0, [spare_point $x $y]))}]

            # Skip a moved point that lands next to a cluster already placed
            set near 0
            foreach point $points {
                lassign $point px py
                if {abs($px - $x) + abs($py - $y) < 0.5 * $pitch} {
                    set near 1
                }
            }
            if {$near} {
                continue
            }
            lappend points [list $x $y]
            add_spare_cluster $spare_count $x $y
            incr placed
        }
    }
    puts [format "spares: %-14s %3d clusters, pitch %.1f um" $region $placed $pitch]
}
puts "spares: $spare_count clusters of [expr {[llength $spare_types] / 2 + 2}] cells"
