# Spare patch delay and slack floors

# Patch delay in front of a register
# Two gate levels of a small LVT spare at SS with a light load, and the
# patch's wire counted twice, to the spare and back.
set patch_levels_ps 45.0
set wire_ps_per_um 1.5
set wire_trips 2.0

# Setup slack that a register needs for a patch on a spare at a distance
proc spare_need {distance_um} {
    return [expr {$::patch_levels_ps + $::wire_ps_per_um * $::wire_trips * $distance_um}]
}

# Slack floor at a point of the spare grid
# A register anywhere in a region is at most half the region's pitch from
# its nearest cluster, so the floor is the need at half the pitch. A point
# outside every region of the grid has no floor.
proc spare_floor_at {x y} {
    set floor 0.0
    foreach {region box pitch} $::spare_grid {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set floor [expr {max($floor, [spare_need [expr {$pitch / 2.0}]])}]
        }
    }
    return $floor
}
