Lane clock tree and routing
===========================

The lane was taken from its placed database through the clock tree, the
post-tree repair and global routing (runs 4 and 5). Global routing failed. A
trial floorplan with the SRAMs at the lane's west and east edges then routed
with no violation (runs 6 and 9).

Clock tree and hold
-------------------

The tree runs from the ``clk`` pin to all 12,475 sinks (flops, 136 clock
gates and both SRAMs) with SLVT buffers and a skew bound of 30 ps. Clock
wires are estimated at the resistance of M4 and M5.

The first repair after the tree, with a full setup repair and 10 ps of hold
margin, hit the hold repair's buffer limit::

    [INFO RSZ-0046] Found 9837 endpoints with hold violations.
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 8638 buffers

Most of these endpoints are the scan links and the copies of the coder
contexts into the hold bank, where a flop feeds a flop through one inverter.
At FF those paths are about 38 ps long, and the skew between two leaves of
the tree, with the 5% derates on the branches that the two flops do not
share, eats most of that. The full setup repair also resized 5,332 cells,
2,657 of them to SLVT, although setup was already met after the tree.

The lane's setup repair now only touches failing paths (``-few_cells``),
keeps no hold margin, and may use the HB delay cells for hold. On the
committed floorplan that gave 8,015 hold cells and met hold, against 10,485
BUFx2 cells for the same endpoints. A tighter skew bound (15 ps) did not
help: the tree met it, and the timer still saw 60 ps between registers. A
hold margin of 2 ps was tried on run 9's placement. It gave +3.4 ps of routed
hold for 140 um2 more, which takes the lane to 66.5% utilization, so the
margin stays at 0.

Global routing
--------------

With the tree and repair done, global routing on the committed floorplan
stopped::

    [WARNING GRT-1285] 1686 nets must cross the edge of the area from (0.0, 0.0) to (71.8, 122.8) um,
      but at these settings the router counts 967 tracks across it, so the route can't finish.
      Macros there: u_store.u_sram_a.u_ram, u_store.u_sram_b.u_ram.
    [INFO GRT-9011] Tightest area (51.3, 62.7) (53.6, 65.0) um: 269% of what detailed routing can fill;
      32.0% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion.

The SRAM pair stands back to back in the middle of the lane and takes 84 um
of the lane's 122.85 um height. Its obstructions cover M1 to M4, and the lane
has no horizontal layer above M4, so every wire between the lane's west and
east halves must pass through the two strips of about 19 um above and below
the pair, on M2 and M4. The placer did not keep the copies' context slices on
the side of their SRAM, as the floorplan intends, and 1,686 nets cross. The
tightest spot is SRAM A's pin edge.

The fix is a floorplan change outside the clock tree and routing scripts:
SRAM A at the west edge of the core, mirrored (MY) so that its pins face
east, and SRAM B at the east edge in R0, pins facing west. The logic then
stands in one piece between them. The lane's scan order must be written anew
for the new placement. Runs 6 and 9 used that floorplan in a scratch copy of
the repository and ran the whole flow with these scripts.

Sign-off trial
--------------

``signoff run --only slack,electrical,clocks`` on run 6 passed slack and
clocks and failed one electrical item::

    fail port_buffers: 504 ports meet logic with no buffer or pad between: cmt_in_data[0], ...

The clock tree step now buffers every port before the tree is built (529
inputs and 529 outputs, BUFx3). On run 9 all three checks passed, with
+42.1 ps of setup and +0.4 ps of hold.

Results
-------

Setup is at SS and hold at FF. Tree figures use placement parasitics, routed
figures extracted wires.

============================= ====================== ======================
Figure                        committed floorplan    SRAMs at the edges,
                              (runs 4, 5)            port buffers (run 9)
============================= ====================== ======================
Placed WNS                    +36.5 ps               +52.0 ps
Tree latency (CTS)            257 to 279 ps          193 to 209 ps
Tree skew (CTS)               22.2 ps                15.7 ps
Hold cells after the tree     8,133                  4,929
WNS, TNS after the tree       +24.9 ps, 0            +22.6 ps, 0
Hold after the tree           +4.1 ps                +2.7 ps
Global route overflow         1,686 nets over 967    195 tracks on 189
                              tracks, failed         edges, all with free
                                                     tracks
Hold cells at global route    not reached            1,112
Router violations             not reached            0
Routed WNS, TNS               not reached            +23.7 ps, 0
Routed hold                   not reached            +0.1 ps
Routed clock latency (SS)     not reached            155 to 214 ps
Sign-off setup, hold          not reached            +42.1 ps, +0.4 ps
Utilization                   67% after the tree     65.6% routed
Runtime                       tree 14 s              tree 10 s, route 24 s
============================= ====================== ======================

The final netlist of run 9 was proved equal to the RTL with ``scan_en`` at 0.

The floorplan was then taken into the repository (commit ec2a7e8), with the
floorplan check changed to hold the SRAMs at the core's edges, facing in.
Not checked here: sign-off's layout, decks, power and IR drop on the routed
lane. Hold at sign-off has 0.4 ps to spare, so a small
change of the layout can break it.
