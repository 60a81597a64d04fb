First placement of both levels
==============================

Both levels were taken from synthesis through floorplan, power grid, scan
swap, global placement, scan stitching and detailed placement with the real
clock of 952 ps (runs 2 and 3).

Lane
----

The lane placed at 62.1% utilization on a core of 134.8 by 121.8 um, with
setup repair at placement. The worst paths end at the candidate queue's
registered binarizer outputs::

    u_fork.entry_info[0][227]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  899.26  862.74   36.52 (MET)
    u_fork.entry_info[1][227]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  899.56  862.27   37.29 (MET)

They start at the spine's forward register and pass the binarizer, which is
the deepest logic of the lane (about 27 levels at synthesis).

Top
---

In run 2 the top missed by 506 ps::

    [INFO LPN-0116] The worst path runs from scan_in[15] to u_port_reset_sync.stage2$_DFF_P_/SI, with slack -505.746.

Chain 15 starts at the ``clk_reg`` flops, but ``scan_in[15]`` had its input
delay on ``clk``, so the path into the first ``clk_reg`` flop was timed as a
``clk`` to ``clk_reg`` path. The timer also keeps the scan flop's
unconditional setup arc from SI, so case analysis on ``scan_en`` does not
remove it. The second path, −226 ps, ran from the lockup latch (``clk_reg``)
into the first ``clk`` flop of chain 15, a path that carries data only in
shift mode.

The fix (commit 8bba656) gives ``scan_in[15]`` its input delay on
``clk_reg`` and bounds the lockup latch's path into ``clk`` by
``set_max_delay`` with no hold check, as the other crossings are. Run 3 then
met with 22 ps to spare; its worst paths are the 32-bit counters of the
register file.

======== ========= ========= =========
Level    Run       WNS (ps)  TNS (ps)
======== ========= ========= =========
top      2         −505.7    −738.6
top      3         +22.2     0
======== ========= ========= =========

Not checked in these runs: hold, clock skew and insertion (no clock tree
yet), routing, and any corner other than SS. The placed netlists of both
levels were proved equal to the RTL with ``scan_en`` held at 0. The top is
timed against the lane's abstract from its placed database, before the lane
has a clock tree.
