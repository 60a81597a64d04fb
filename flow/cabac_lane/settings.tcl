# Lane partition settings

# Outline
#
# The core holds the synthesized cells after the scan swap and the taps
# (7,036 um2 for 36,978 cells, of which 12,473 are scan flops) plus the two
# SRAMs (2 x 16.72 x 84 um = 2,809 um2) at 60% utilization, which gives
# 16,408 um2. Width and height are chosen so that the top comes out near 7:1:
#
#   top width  = 24 (west) + 8 W + 7 x 8 (channels) + 6 (east)
#   top height = (20 (north band) + H + 16 (south band)) / 0.95
#
# where W and H are the lane die, the core plus a 0.54 um inset on every
# side. Solving 8 W + 86 = 7 (36 + H) / 0.95 with the core area fixed gives
# W = 135.864 um and H = 122.850 um, a core of 134.784 x 121.77 um (451 rows).
# W is 2,516 sites, a count that is 4 modulo 8, so W is an odd multiple of
# half the M5 pitch and a pin on an M5 track stays on a track when the top
# mirrors the lane (MY).

set die_width 135.864
set die_height 122.850
set die_bottom 0.0
set pin_frame [list 0.0 0.0 $die_width $die_height]
set revision base
set core_area {0.54 0.54 135.324 122.31}
set target_utilization 0.60

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_files [list \
    $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/fakeram_256x128.lef]

# The kit has two RVT views of the simple gates at FF. The first, of the
# same release as every other view, is the one that sign-off reads.
foreach corner {SS TT FF} {
    set corner_libs($corner) {}
    foreach vt {LVT SLVT RVT} {
        lappend corner_libs($corner) \
            [glob $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_*.lib.gz] \
            [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_*.lib.gz] \
            [glob $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_*.lib.gz] \
            [lindex [lsort [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_*.lib.gz]] 0] \
            [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    # The SRAM has a typical view only, so every corner reads it
    lappend corner_libs($corner) $lib_dir/fakeram_256x128.lib
}

# RVT cells enter only by the threshold swap after routing, so that
# placement, the tree and repair see the cells that they saw before.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* *_ASAP7_75t_R}

# Design
set netlist build/cabac_lane/synth/cabac_lane.v
set sdc_file constraints/cabac_lane.func.sdc

# Floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set min_row_width 14.0

# Stand the SRAMs at the west and east edges of the core with their pins
# facing the logic between them. Back to back in the middle, their M1 to M4
# obstructions left two 19 um strips for every wire between the lane's
# halves, and global routing failed.
set sram_a_pattern {*u_sram_a*}
set sram_b_pattern {*u_sram_b*}
set sram_halo 2.16

# Pins in the lane's own frame, where west is the inner side that faces the
# top's centre. Each group is spread over the given share of its edge from
# west to east in the order listed. Bus bits ascend in the same direction on
# every edge, so spine wires between neighbours never cross. The control
# pins sit at the inner end of the north edge, next to the dispatcher and
# the register file. The scan pins sit in the middle of the south edge, so
# that the hop to the next lane is equally long in either orientation.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set north_pins {
    {0.01 0.07 {credit hold_used* cmt_dropped release_all rst_n lane_id*}}
    {0.08 0.48 {fwd_in_valid fwd_in_data*}}
    {0.495 0.505 {clk}}
    {0.52 0.92 {fwd_out_valid fwd_out_data*}}
}
set south_pins {
    {0.05 0.40 {ret_out_valid ret_out_data* ret_out_ready cmt_in_valid cmt_in_data*}}
    {0.43 0.57 {scan_en scan_in* scan_out*}}
    {0.60 0.95 {ret_in_valid ret_in_data* ret_in_ready cmt_out_valid cmt_out_data*}}
}
set west_pins {}
set east_pins {}

# Power grid
#
# The rails reach the M5 straps through stacked vias. M4 straps were not
# added, because the lane's static drop passes without them.
set pdn_pin_layers {M5}
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.35}

# Placement
set place_density 0.68
set routing_layers M1-M5
set signal_layers M2-M5
set clock_layers M4-M5

# Abstract
set view_corners {SS FF TT}

# Scan
set scan_chain_count 16
set scan_clock_order {clk}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_no_tail_pattern {*stage1*}
set scan_order_file flow/scan/cabac_lane.chains

# Constraints read again once the wires are known
# The lane keeps the step order that it was signed off with, in which each
# step reads its constraints before its parasitics, so this does nothing
# here. The top's settings read them again.
proc read_constraints_with_wires {} {
}

# Spare cell regions
# Three columns by three rows over the core, each named by its compass
# direction, for the reach figures of the spare plan.
set spare_regions {
    southwest {0 0 45 40} south {45 0 90 40} southeast {90 0 136 40}
    west {0 40 45 82} centre {45 40 90 82} east {90 40 136 82}
    northwest {0 82 45 123} north {45 82 90 123} northeast {90 82 136 123}
}

# Spare cell grid
# Each region's pitch is its reach, the distance at which nine in ten of its
# registers still meet setup behind a two-level patch (the specification's
# spare plan derives it from release 1.1's sign-off slack). Clusters keep
# clear of the SRAMs and their halos.
set spare_keepout $sram_halo
set spare_grid {
    southwest {0.54 0.54 45 40} 18.9  south {45 0.54 90 40} 15.6  southeast {90 0.54 135.32 40} 25.7
    west {0.54 40 45 82} 10.7  centre {45 40 90 82} 13.5  east {90 40 135.32 82} 20.5
    northwest {0.54 82 45 122.31} 15.0  north {45 82 90 122.31} 16.4  northeast {90 82 135.32 122.31} 22.0
}
