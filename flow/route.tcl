# Global and detailed routing

set level $::env(LEVEL)
source flow/$level/settings.tcl
source $::env(PNR_HOOKS)
set out_dir $::env(BUILD_DIR)/route
file mkdir $out_dir

# Global route capacity
# The platform takes a quarter of every layer off for the detailed router.
set route_adjustment 0.25

# Setup repair and hold cells, as in the clock tree step
set setup_options [expr {$level eq "cabac_lane" ? "-few_cells" : ""}]

# Setup margin at the top, in ps
# A metal-only ECO on the spares adds gates and loads to paths that the
# base closed (release 1.2's read-clear patch took 16 ps from the dropped
# counter's adder by one load). The register file's counters, where the
# next late change is likeliest, have the densest spare group, 6 um apart,
# so a patch there needs 45 ps for two gate levels and 9 ps for the trip to
# a cluster 3 um away and back (flow/spare_patch.tcl). The top repairs
# setup to those 54 ps here.
if {$level eq "afyon_cabac"} {
    lappend setup_options -setup_margin 54.0
}

set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# Hold margin at the top, in ps
# The flow's extraction read hold up to 5.8 ps better than sign-off on the
# same layout, at the candidate inputs, and the refit's south inputs arrive
# about 1.8 ps earlier at FF on their shorter nets. Flat timing counts the
# input budgets from the block's own mean arrival, which sat 8.9 ps before
# the one that the top's constraints take from the lanes' timing views at
# FF (410.3 against 419.2 ps on release 1.3's first top), because the tree
# builder balances the top's registers against the lanes' latest registers.
# So the top aims 16 ps past zero. The ECO after the threshold swap trims
# what the inputs got beyond that.
set top_hold_margin 16.0

# Fill, decaps first
# Each gap takes fill of its neighbours' threshold voltage, so every flavour
# is listed.
set fill_cells {}
foreach flavour {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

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
read_db $::env(BUILD_DIR)/cts/cts.odb

# Count the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers [expr {$level eq "cabac_lane" ? {M4 M5} : {M6 M7}}]
set_dont_use $dont_use_cells
set_dont_use $hold_cells

# Route globally, the top's trunk on M6 and M7
set_routing_layers -signal $signal_layers -clock [expr {$level eq "cabac_lane" ? $clock_layers : "M6-M7"}]
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
read_constraints_with_wires
report_worst_slack -max
report_worst_slack -min

# Repair slew and load with 10% of the slew limit in hand
# Function mode holds scan_en by case analysis, so its buffer tree carries no
# transition here, and sign-off, which checks slew in both modes, read
# 0.332 ns against 0.32 ns behind an INVx1 that drove 16 BUFx12f of that
# tree. The tree is repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]

# Go on past an end that can't be closed on global routes
# The top's scan_out paths in function mode, from the dispatcher to the east
# edge, read up to about 55 ps short on global routes and met after detailed
# routing (run 38's first top). Repair stopped at them and left the dropped
# counter's adder at 0.2 ps, so the top repairs the ends within reach.
if {$level eq "afyon_cabac"} {
    repair_reachable_ends
}
repair_timing -setup {*}$setup_options
unset_dont_use $hold_cells
if {$level eq "cabac_lane"} {
    repair_timing -hold -max_buffer_percent $hold_buffer_percent
} else {
    repair_timing -hold -hold_margin $top_hold_margin -max_buffer_percent $hold_buffer_percent
}
set_dont_use $hold_cells
detailed_placement
check_placement

# Route again around the repaired cells
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
write_db $out_dir/global.odb

# Fill the rows ahead of detailed routing, so the router sees the decaps
filler_placement $fill_cells
global_connect
check_placement

# Route in detail
# ASAP7's technology LEF has no antenna rules, so the router only checks.
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# Write the routed layout before extraction, which drops the router's patches
write_db $out_dir/route.odb
write_def $out_dir/route.def

# Report routed timing from extracted wires
extract_for_timing $platform_dir/rcx_patterns.rules
read_constraints_with_wires
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $corners {
    puts "routed timing at $corner"
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
}
report_design_area
