Top clock tree and routing
==========================

The top's ``clk`` enters at the middle of the west edge. A trunk of six
BUFx16f cells runs from the pin up the west margin and along the north band
to the point above the channel between ``u_lane3`` and ``u_lane4``, and the
tree builder balances the eight lane clock pins and the top's 1,281 ``clk``
registers from there, reading each lane's insertion delay from its timing
view. Nets that reach no register or lane pin are routed on M6 and M7.
``clk_reg`` gets its own tree of 22 buffers for its 66 registers.

First tree on the placed lane's view
------------------------------------

Run 7 built the tree against the lane's view from its placed database, as
the flow then ordered it. The tree came out with 43 levels and a latency of
808 to 858 ps::

    [INFO CTS-0901]  Latency 807.9 - 858.4 ps, skew 50.5 ps, largest slew at a register 1616.8 ps
    [WARNING CTS-0915] 8 clock net(s) may not reach the rails within a pulse ...
      The worst is at clknet_leaf_7_clk_trunk_07661: slews of 1617 and 1319 ps

Hold repair then stopped after 8,015 cells with ``RSZ-0060 Max buffer count
reached``. The placed lane has no tree, so its view gives the ``clk`` pin
the load of all 12,475 sinks (1,853.7 fF) and no insertion delay, and each
leaf net into a lane switched with 1.6 ns of slew. The lane's views are now
written from its routed database, where the pin sees 2.6 fF and the view
carries the lane's tree delay (155 to 214 ps at SS). The top's synthesis and
layout follow them.

The trunk buffers were first placed FIRM at their exact points, which lie
off the site grid, and ``check_placement`` failed after the repair. They are
now legalized once and then fixed.

Shift-mode hold between the clocks
----------------------------------

On run 8 the sign-off trial failed hold in shift mode only::

    fail hold/shift/SS: -0.50775 ns (at least 0), u_reg_cdc.held_we$_DFF_P_/QN to u_reg_cdc.held_rdata[2]$_DFFE_PP_/D;
      219 of 6689 endpoints miss

In shift mode both clocks come from the tester in phase and are timed
together, and the ``clk_reg`` registers are clocked about 500 ps before the
``clk`` registers. A chain of 51 BUFx2 cells at the ``clk_reg`` pin matched
the two means at FF, but at SS the chain came out 300 ps later than the
``clk`` tree, whose delay is mostly long wire, and 34 paths from ``clk`` into
``clk_reg`` missed hold by up to 0.27 ns instead. No one chain fits both
corners, and the derates on two trees with no common path leave about 70 ps
to make up in either direction.

The chain was taken out. The shift-mode constraints now treat the paths
between the two clocks' registers that end at a D pin as the function
mode does: bounded by ``set_max_delay`` of 952 ps and without a hold check.
With ``scan_en`` at 1 every flop captures SI, so those paths capture
nothing. The chain 15 link through the lockup latch ends at an SI pin and
stays timed. Sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks
passed with the new constraints (26 exceptions, 1,018 excepted endpoints).

Setup repair
------------

Repair at the top runs in full, where the lane's runs only touch failing
paths. With ``-few_cells`` the top's routed setup moved between +24.6 ps and
−20.4 ps from one layout to the next. The worst paths are the register
file's 32-bit counters, whose carry is a chain of 25 OR gates.

Results
-------

Run 9 took the top from synthesis on the routed lane's views to its final
database, in the scratch copy that holds the lane's trial floorplan. Setup is
at SS, hold at FF.

============================= ====================== ======================
Figure                        after the tree          routed
============================= ====================== ======================
WNS                           −77.5 ps                +16.9 ps
TNS                           −380.4 ps               0
Hold                          +7.5 ps                 +9.0 ps
Hold cells added              1,657                   2,081 more
Global route overflow         --                      10 tracks on 10
                                                      edges, all with free
                                                      tracks
Router violations             --                      0
Sign-off setup, hold          --                      +13.6 ps, +8.4 ps
Runtime                       6 s                     19 s
============================= ====================== ======================

The miss after the tree is ``scan_in[14]`` into the dispatcher's
``head_data`` registers, 600 um from the west edge, on placement parasitics.
At global route, repair of slew and load added 6,543 buffers on the long
spine nets into the lanes, and setup repair took the estimate from −47.5 ps
to −9.9 ps. The extracted wires then met.

From the final database with extracted wires, one corner at a time:

============================= ====================== ======================
Clock arrival                 SS                      FF
============================= ====================== ======================
Top registers (1,273)         699 to 723 ps,          453 to 478 ps,
                              mean 714 ps             mean 461 ps
Top registers beyond 5% of    0                       0
the period from the mean
Lane clock pins, early        486 to 506 ps           309 to 334 ps
Lane clock pins, late         553 to 577 ps           352 to 380 ps
Lane tree, from its view      155 to 214 ps           102 to 138 ps
============================= ====================== ======================

With the lane's own tree added to its pin, the lane registers arrive between
about 675 and 755 ps at SS, and 435 and 495 ps at FF. Skew across the
hierarchy is therefore at most about 85 ps at SS and 65 ps at FF, against the
limit of 120 ps. These are estimates from the lane's view and its own report,
not from flat timing, which was not run.

The final netlist of run 9 was proved equal to the RTL with ``scan_en`` at 0
and the lanes compared at their pins.

Not checked here: flat timing of the top with the lanes' netlists and
parasitics, sign-off's layout, decks, power and IR drop, and any run of the
top on the committed lane floorplan, which does not route.
