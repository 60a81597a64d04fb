Spare cells and the read-clear ECO
==================================

Release 1.2 puts spare cells into every level and carries the read-clear
counters to both revisions as a metal-only ECO. This record covers the spare
plan (run 28), the ECO's attempts on the working build (run 29) and the whole
sign-off runs of all five configurations (run 30). The specification's
*Spare cells* section gives the plan and its reach table, and the interface's
register map the new access type.

Spare plan (run 28)
-------------------

The patch was counted first, on release 1.1's final netlist (run 27), with
``flow/eco_patch.py``: 28 gates (8 AOI21, 13 INV, 1 NAND2, 5 NOR2, 1 OAI21)
and 16 pins moved. Every counter has a shared clear net, so the high bits
take no gate. The reach per region was measured on release 1.1's sign-off
parasitics with ``flow/spare_reach.tcl`` (the table is in the
specification). The register file's 24 clusters hold two such patches.

With the spares placed, ``make check-floorplan`` passed on both placed
levels::

    PASS  scan chains complete         12473 of 12473 scan flops on a chain, 0 flops without scan, 87 spare flops left out
    PASS  spare cells                  87 clusters, 1044 cells, inputs tied, outputs open
    PASS  scan chains complete         1338 of 1338 scan flops on a chain, 0 flops without scan, 57 spare flops left out
    PASS  spare cells                  57 clusters, 684 cells, inputs tied, outputs open

The lane closed with more margin than in release 1.1 and its routed
utilization rose from 63.7% to 64.5%. The top first closed at +18.8 ps of
setup in the flow (release 1.1: +40.5 ps), with the ``DROPPED`` counter's
adder at +20.5 ps, because the top's synthesis changed with the new lane view.

Lane sign-off in its default folder passed every check but ``record``, whose
figures were release 1.1's (logic power 5.2444 mW against the recorded
5.4258 mW). The run was repeated with ``--record`` on the rebuilt lane, which
gave the same figures and SIGNOFF PASS.

ECO attempts (run 29)
---------------------

The ECO stage (``flow/eco_spares.tcl``) reads the revision's final database,
maps each gate of the patch onto the nearest free spare of its type, moves
the pins and routes the touched nets. It reports the changed counters' setup
slack at SS before and after, from the flow's own extraction.

================================ ===================================== =================================
Attempt                          Result                                Cause and fix
================================ ===================================== =================================
1: router limited to M2 to M4    9,184 router violations, opens on     ``detailed_route`` with a top
                                 untouched nets                        layer cut every wire above M4;
                                                                       the limit stays with the global
                                                                       routes only
2: access strobe after the write ``DROPPED[24]`` at -6.2 ps, one       the NAND2x1 of the access strobe
   strobe, one NAND2 for all     NAND2 driving 13 loads                carried every load on the path
   loads                                                               from the reset synchronizer
3: top repaired to 40 ps,        ``COMMITS[24]`` at -23.1 ps, 100 ps   the strobe came from a buffered
   whole wires of touched nets   lost; M2 to M7 changed                copy of ``serve``; taking the
   taken off                                                           touched nets' wires off rerouted
                                                                       them below M5
4: strobe from ``serve``'s own   ``MASKED`` at -172.9 ps; M6 and M7    the event tap moved up to the
   inputs, two NAND2 copies,     held                                  register in the north band and
   existing wires kept                                                 loaded its output with 170 um
5: buffer taps kept near the     worst counter bit +40.9 ps, design    --
   counters                      +32.5 ps in the flow; 0 router
                                 violations
================================ ===================================== =================================

The patch of attempt 5 on release 1.2's base netlist has 31 gates: 8 AOI21,
14 INV, 3 NAND2, 5 NOR2 and 1 OAI21, with 16 pins moved. The refit's patch is
the same gate for gate. Each counter's clear takes the access strobe where it
took the write strobe (8 pins), the low bits take D = D_old OR (clear AND
event) (8 pins), and the access strobe is built from ``serve``'s own inputs,
so it reaches the counters no later than the write strobe did.

Setup slack at SS of the changed counters, base revision, from the ECO
stage's log (worst bit and bit 0, in ps):

========== ================= =================
Counter    Before            After
========== ================= =================
BEATS      179.2 / 256.9     178.6 / 210.9
RESULTS    51.8 / 212.1      51.4 / 167.6
COMMITS    64.9 / 218.2      63.5 / 147.3
DROPPED    57.6 / 291.2      40.9 / 195.5
MASKED     56.5 / 133.6      42.3 / 58.7
========== ================= =================

The refit's figures lie within 4 ps of these. The spares used are 14 INVx1,
8 AOI21x1, 5 NOR2x1, 3 NAND2x1 and 1 OAI21x1, all LVT, the farthest 18.8 um
from its target. 67 nets were routed (31 new nets, the used spares' tie nets
and the base nets that gained or lost a pin), and the router ended with no
violation on either revision.

Masks
-----

``flow/eco_layers.py`` compares each layer's wires and vias of the ECO's DEF
with its start. Supply wiring is unchanged on both revisions, and no cell,
fill or pin moves (the ``frozen`` check's ``base_layers``).

========= =============================== ===============================
Revision  Changed                         Held
========= =============================== ===============================
Base ECO  M2, M3, M4, M5, V1, V2, V3, V4  M6, M7, V5, V6, all base layers
Refit ECO M2, M3, M4, V1, V2, V3          M5, M6, M7, V4, V5, V6, all base
                                          layers
========= =============================== ===============================

M1 carries no signal wiring in either revision. On the base, one net (a
tapped net whose old wire ran on M5) changes M5 and V4. The held layers stand
in each ECO configuration's ``[frozen] layers``.

Checks of the ECO
-----------------

The ECO's testbench (``make eco-bench``: the ten runs and ``conservation``)
passed on the patched RTL, and the conservation and workload runs failed on
the base RTL, with the sums of reads far above the events sent because a
read does not clear there::

    BENCH FAIL workload: BEATS reads add up to 12278, 10966 more than the 1312 events sent (cycle 8612, 8198813)
    BENCH FAIL conservation: BEATS reads add up to 4704, 3424 more than the 1280 events sent (cycle 2666, 2538813)

Before the whole runs, ``signoff run signoff/afyon_cabac.base_eco.toml
--only frozen,equiv,rtl,slack`` (its own ``--out``) passed: frozen 8 of 8,
equiv and rtl 6 of 6, setup +38.4 ps and hold +9.2 ps. ``make eq`` proved
both ECO revisions against the patched RTL and the refit's ECO against the
base's ECO netlist.

Not checked: the conservation runs don't write a counter while events are
counted, so the event kept by a clearing write is shown by the equivalence
proofs alone. Reads of a counter that straddle a core reset are not modelled
by the testbench.

Whole sign-off runs (run 30)
----------------------------

On the working build of commit 89305db, the lane ran first in its default
folder, then the base, the refit and both ECO revisions side by side on
three cores each, every run with ``--record``, which wrote the figures of
``runs/signoff.csv``. All five gave SIGNOFF PASS::

    SIGNOFF PASS cabac_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS afyon_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS afyon_cabac-refit: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS afyon_cabac-base_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS afyon_cabac-refit_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

================================ ============ ============ ============ ============ ============
Figure                           Lane         Base         Refit        Base ECO     Refit ECO
================================ ============ ============ ============ ============ ============
Setup at SS                      +34.3 ps     +38.4 ps     +38.4 ps     +38.4 ps     +38.4 ps
Hold at FF                       +2.1 ps      +9.2 ps      +9.2 ps      +9.2 ps      +9.2 ps
Logic power (goal)               5.24 (7.0)   3.90 (5.4)   3.90 (5.4)   3.88 (5.4)   3.88 (5.4)
Block power (goal 141.0 mW)      --           125.38 mW    125.38 mW    125.36 mW    125.36 mW
Mutants, all and control         26/30, 14/20 30/30, 18/20 30/30, 18/20 30/30, 18/20 30/30, 18/20
Coverage, lines and branches     98.8, 98.2%  99.0, 98.6%  99.0, 98.6%  99.0, 98.6%  99.0, 98.6%
Static IR drop                   0.52%        0.63%        0.63%        0.63%        0.63%
Frozen: cells added, removed,    --           --           0, 0, 0, 0   0, 0, 0, 0   0, 0, 0, 0
moved, resized
Frozen: nets rerouted            --           --           123          69           69
================================ ============ ============ ============ ============ ============

The ECO revisions' mutants and coverage ran on the patched RTL with the
ECO's testbench, its ``conservation`` run included, and ``gatesim`` ran
every run on the ECO's synthesis and on each ECO revision's final netlist.
Flat timing (``make flat-timing``) passed on all four top revisions: setup
+24.0 ps and hold +2.2 ps across the hierarchy, +32.5 ps setup at the base
ECO's top and +33.7 ps at the refit ECO's. The worst hand-off slack is
+32.1 ps at SS and +9.9 ps at FF for every top revision, and none is
negative. ``make check-route``, ``make check-final``, ``make scan-shift``,
``make fourstate-final`` and ``make eq`` passed on the same build.

DRC samples
-----------

Sign-off's DRC reads sampled windows (402 of the base's 2,006, 378 of the
refit's 1,888, default seed). ``flow/eco_drc_windows.py`` sets the 58 nets
of the patch against the windows that each ECO run read. On the base ECO, 45
nets lie wholly in windows read and 13 partly (``_00292_``, ``_06162_``,
``_06304_``, ``_06356_``, ``_06824_``, the clear and access nets of
``DROPPED`` and ``MASKED``, ``eco_masked_event0``, ``eco_masked_0_merged``,
``net1130`` and ``net2035``); on the refit ECO, 43 wholly and 15 partly.
No net lies outside every window read, so no further seed was drawn. The
parts of those 13 and 15 nets outside the windows were read by the router's
own DRC alone, which found no violation on either revision.

Release run
-----------

The release run (run 32, ``runs/release.rst``) rebuilt both ECO revisions
byte for byte from a clean checkout of commit 612a985, and both gave
SIGNOFF PASS in whole runs and with ``--release``. Their release runs' DRC
read the same windows as above (402 and 378), and ``flow/eco_drc_windows.py``
sorted the patch's nets as above: 45 wholly and 13 partly on the base's ECO,
43 and 15 on the refit's, none outside every window read.

What stays open
---------------

The block's mean clock arrival moved 34.7 ps earlier at SS and 19.9 ps at
FF, which the integration notes state as an interface change. The event
that a clearing write keeps is shown by the equivalence proofs, not by the
conservation test.
