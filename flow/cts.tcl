# Clock tree and post-tree repair

set level $::env(LEVEL)
source flow/$level/settings.tcl
source $::env(PNR_HOOKS)
set out_dir $::env(BUILD_DIR)/cts
file mkdir $out_dir

# Tree cells
# SLVT buffers keep the insertion delay short, and with it the on-chip
# variation between the trees of the top and the lanes.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 30

# Setup repair
# The lane's tree leaves setup met, and a full repair there resizes across
# the lane and swaps cells to SLVT, which costs hold. The top's long wires
# need the full repair.
set setup_options [expr {$level eq "cabac_lane" ? "-few_cells" : ""}]

# Hold cells
# Hold repair may use the HB delay cells, which the dont-use pattern bars
# elsewhere. At the lane they cost 60% of the area that BUFx2 chains took for
# the same 3,900 short paths (context copies into the hold bank, scan links).
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# Read the slow and fast corners
set corners {SS FF}
define_corners {*}$corners
foreach file $lef_files {
    read_lef $file
}
foreach corner $corners {
    foreach file $corner_libs($corner) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(BUILD_DIR)/place/detail.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use $hold_cells

# Buffer every port that switches, clocks and held inputs aside
buffer_ports
detailed_placement

# Estimate clock wires on the layers that the router gives them
# The platform's clock value is about 2.5 times the resistance of M5, and
# the top routes its clock nets on M6 and M7, with 60% of M5's resistance.
set estimate_clock_layers [expr {$level eq "cabac_lane" ? {M4 M5} : {M6 M7}}]
set_wire_rc -clock -layers $estimate_clock_layers
estimate_parasitics -placement

if {$level eq "cabac_lane"} {
    # Build one tree from the clk pin to every flop, clock gate and SRAM
    set_routing_layers -signal $signal_layers -clock $clock_layers
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        {*}[clock_tree_bounds $clock_max_skew]
} else {
    # Keep the trunk and the upper levels of the tree on M6 and M7, above the
    # lanes. Nets that reach registers or lane pins take the signal layers.
    set_routing_layers -signal $signal_layers -clock M6-M7

    # Run the trunk from the west clk pin along the north band to the centre
    # It climbs the west margin and ends above the channel between the two
    # middle lanes, with a buffer for at most 150 um of M6 or M7.
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
    set band_y [expr {($strip_height + $south_band + $lane_height + [lindex $core_area 3]) / 2}]
    set tap_x [expr {$west_margin + $lane_count / 2 * $lane_width \
        + ($lane_count / 2 - 0.5) * $channel_width}]
    set trunk_points [list [list [expr {$west_margin / 3}] $pin_y] [list [expr {$west_margin / 2}] $band_y]]
    set segments [expr {int(ceil(($tap_x - $west_margin / 2) / 150.0))}]
    for {set index 1} {$index <= $segments} {incr index} {
        lappend trunk_points [list [expr {$west_margin / 2 + $index * ($tap_x - $west_margin / 2) / $segments}] $band_y]
    }

    # Insert the trunk buffers, each driving the next
    set net clk
    set trunk {}
    foreach point $trunk_points {
        set buffer [insert_buffer -net $net -buffer_cell $clock_root_buffer -location $point \
            -buffer_name clk_trunk_[llength $trunk] -net_name clk_trunk_[llength $trunk]]
        set net [[[$buffer findITerm Y] getNet] getName]
        lappend trunk $buffer
    }
    puts "clk trunk: [llength $trunk] buffers, ending on $net"

    # Legalize the trunk and hold it where it stands
    detailed_placement
    foreach buffer $trunk {
        $buffer setPlacementStatus FIRM
    }

    # Balance the lanes against the top's registers from the tap
    # The tree builder reads each lane's insertion delay from its timing view,
    # and the lanes' registers, 99% of the block's, arrive when the top's own
    # do. With the builder's own clusters the top's tree took 18 levels,
    # mostly repeaters of fanout one or two along the bands, so clusters of
    # up to 32 registers over 80 um are asked for, the size of a dispatcher
    # gate's group and of the band's height. That took 2 levels and 56 ps
    # off the top's registers and 32 ps off the lane pins in the tree step's
    # estimate.
    clock_tree_synthesis -clk_nets [list $net clk_reg] -root_buf $clock_root_buffer \
        -buf_list $clock_buffers -sink_clustering_size 32 -sink_clustering_max_diameter 80 \
        {*}[clock_tree_bounds $clock_max_skew]

    # Keep the trunk as built
    # Repair on the global routes took its 150 um nets for long wires and
    # buffered four of them with LVT cells, which added about 35 ps each at
    # SS to the clock of every register. Each insertion above renames the net
    # ahead of it, so the nets are read from the buffers once the tree stands.
    set trunk_nets [lmap buffer $trunk {[[$buffer findITerm Y] getNet] getName}]
    set_dont_touch [get_nets $trunk_nets]
    set_dont_touch [get_cells [lmap buffer $trunk {$buffer getName}]]
    puts "clk trunk held: [join $trunk_nets { }]"
}

# Report the tree before repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts
foreach corner $corners {
    puts "tree at $corner"
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
}

# Count the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints_with_wires

# Repair slew and load, then setup and hold
repair_design
repair_timing -setup {*}$setup_options

# Mend hold at the lane only
# The top's input paths take their hold need from 10% of the tree's
# insertion delay at FF, because the outside register shares none of the
# tree. Here the estimate prices the trunk's nets as signal wires and puts
# its end at 438 ps at SS, against 231 ps routed, and hold repair at this
# step left the candidate inputs 28 ps of hold slack at FF once routed. The
# top mends hold on the global routes instead.
if {$level eq "cabac_lane"} {
    unset_dont_use $hold_cells
    repair_timing -hold -max_buffer_percent $hold_buffer_percent
    set_dont_use $hold_cells
}

# Legalize
detailed_placement
optimize_mirroring
check_placement

# Report setup and hold at both corners
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $corners {
    puts "timing at $corner"
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
    report_clock_skew -corner $corner
}
report_design_area

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
