# Top level settings

# Outline
#
# The lanes stand in one row, 135.864 um wide and 122.850 um high each,
# with 8.04 um channels between them. The channel is the nearest width to
# the planned 8 um that keeps every lane origin on the M5 track grid, so
# that the lanes' pins land on tracks in both orientations.
#
#   width  = 24 (west margin) + 8 x 135.864 + 7 x 8.04 + 6.012 (east margin)
#          = 1173.204 um, 21,726 sites
#   height = 8.64 (strip) + 16.20 (south band) + 122.85 (lane)
#            + 20.25 (north band) = 167.94 um, 622 rows
#
# The aspect is 6.99 to 1. The strip along the south edge is 32 rows, the
# first whole row count above 5% of the height (8.40 um). It holds no rows
# and no cells, so the refit can cut it off without touching the lanes.

set lane_count 8
set lane_width 135.864
set lane_height 122.850
set channel_width 8.04
set west_margin 24.0
set east_margin 6.012
set strip_height 8.64
set south_band 16.20
set north_band 20.25
set die_width 1173.204
set die_height 167.94
set die_bottom 0.0
set core_area {0.54 9.18 1172.664 167.40}

# Refit revision
#
# The RD cost block takes the strip. The die's south edge moves up by the
# strip's height in the same frame, so the core, the rows, the lanes and the
# north, west and east pins keep their coordinates, and the south pins keep
# their x and move up with the edge. West and east pins are spread over the
# base's edges in both revisions.
set pin_frame [list 0.0 0.0 $die_width $die_height]
set revision base
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "refit"} {
    set revision refit
    set die_bottom $strip_height
    set base_routed_db build/afyon_cabac/eco/eco.odb
}

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_files [list \
    $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    build/cabac_lane/abstract/cabac_lane.lef]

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
    lappend corner_libs($corner) build/cabac_lane/abstract/cabac_lane_$corner.lib
}

# RVT cells enter only by the threshold swap after routing, so that
# placement, the tree and repair see the cells that they saw before.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* *_ASAP7_75t_R}

# Design
set netlist build/afyon_cabac/synth/afyon_cabac.v
set sdc_file constraints/afyon_cabac.func.sdc

# Floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set min_row_width 14.0

# Lanes 0 to 3 are mirrored so that every lane's inner side, where its
# spine inputs enter, faces the centre. Channel rows are narrower than the
# minimum row width and are removed, so the channels carry only wires.
set lane_master cabac_lane
set lane_halo 1.08

# Pins, each group spread over the given share of its edge from west to
# east or from south to north. West and east pins stay at least 12 um
# above the south edge, so that they keep their place when the strip goes.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set north_pins {
    {0.41 0.59 {cand_valid cand_data* cand_ready}}
}
set south_pins {
    {0.45 0.55 {res_valid res_data* res_ready cmt_valid cmt_data*}}
}
set west_pins {
    {0.10 0.18 {scan_en scan_in*}}
    {0.22 0.46 {rst_reg_n clk_reg reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}}
    {0.495 0.505 {clk}}
    {0.54 0.55 {rst_n}}
}
set east_pins {
    {0.10 0.18 {scan_out*}}
}

# Power grid
set pdn_pin_layers {M7}
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.35}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 1.35}
set m7_strap {width 0.544 spacing 0.128 pitch 10.8 offset 2.7}
set m6_m7_cut_pitch 0.078

# Placement
set place_density 0.60
set routing_layers M1-M7
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chain_count 16
set scan_clock_order {clk clk_reg}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_no_tail_pattern {*stage1*}
set scan_order_file flow/scan/afyon_cabac.chains

# Constraints read again once the wires are known
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before any parasitics,
# they picked a register that sign-off, reading them after its extraction,
# does not pick, so the flow's hold need and setup room on the input and
# output paths differed from sign-off's. Each step calls this once its
# parasitics stand.
proc read_constraints_with_wires {} {
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
}

# Spare cell regions
# The west margin, the bands above and below the lanes, and the channels.
set spare_regions {
    west {0 0 24 168} north {24 148.23 1174 168} south {24 0 1174 25.38} channels {24 25.38 1174 148.23}
}

# Spare cell grid
# The bands hold clusters over the extent of the top's own registers
# (north band 196 to 666 um, south band 151 to 643 um) at the reach that
# the specification's spare plan derives. The register file's counters
# (x 314 to 376 um in the south band) get a denser group sized for two
# patches of the read-clear change, and the west margin a column of its own.
set spare_keepout $lane_halo
set spare_grid {
    west {0.54 9.18 23.5 167.4} 32.1
    register_file {314 9.18 362 25.38} 6.0
    south {150 9.18 650 25.38} 32.1
    north {190 148.23 670 167.4} 43.1
}
