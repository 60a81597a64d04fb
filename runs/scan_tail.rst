Scan segment at the chain tail (run 17)
=======================================

Until run 16 the stitching step put the top's own flip-flops between each
``scan_in`` port and ``u_lane0``. The 16 ``scan_in`` pins of ``u_lane0`` then
lost the driver that the RTL gives them, and sign-off's ``equiv`` and ``rtl``
checks failed on them, because ``[[inserted]]`` names top-level ports only.
Both items stood in ``signoff/pending`` as ``tool:`` rows.

Run 17 stitches the top's segment at the tail of each chain instead, between
``u_lane7``'s ``scan_out`` pin and the ``scan_out`` port. Every lane pin keeps
its RTL driver and only the ``scan_out`` ports are rewired. Chain 15 now ends
with its ``clk`` flip-flops, the lockup latch and the ``clk_reg`` flip-flops,
so ``scan_in[15]`` is timed on ``clk`` and ``scan_out[15]`` on ``clk_reg`` in
both modes. The lane was rebuilt from placement with the same result as run
13 (same DEF, GDS, netlist and timing views, by checksum).

Attempts
--------

The first attempt stopped nothing, but was wrong. Global placement had
buffered each ``scan_out`` port, so the port's net was driven by a buffer
rather than by the lane pin. The stitching step took the port for a tied-off
one, started the chain at ``scan_in`` and cleaned up the port's old driver
chain, through the buffer, into ``u_lane7``, and then each other lane in
turn. The final DEF held no lane. The step now follows the port's driver back
through buffers to the block, never removes a block, and stops with an error
if the count of blocks changes.

The second attempt had the top's stripes in west-to-east order with the
segment's end in the stripe. Function-mode timing failed at the two westmost
stripes, whose last flop drove a wire across the whole die to the east edge::

    scan_out[1] (output)    1314.70 1428.39 -113.69 (VIOLATED)
    scan_out[0] (output)    1314.70 1368.11  -53.42 (VIOLATED)

The ``scan_out`` ports keep 40% of the period outside the block in function
mode. Each stripe now ends on one of the eastmost flip-flops of the top (in
the dispatcher), which brings every ``scan_out`` path to at least +117 ps
in sign-off.

The third attempt passed timing, but the netlist writer put ``assign``
statements on six ``scan_out`` ports, because the port's old net, which
carried its name, had become the head of the segment. The step now gives the
port's name to the port's new net at the top.

Results
-------

Sign-off checks on the base of run 17 (``--only``, not a whole run):

===================== ===================== =====================
Item                  Run 13 (head)         Run 17 (tail)
===================== ===================== =====================
equiv                 FAIL (16 lane pins)   PASS, 6 of 6
rtl                   FAIL (16 lane pins)   PASS, 6 of 6
crossings             PASS                  PASS, 6 of 6
setup, func SS        +41.6 ps              +24.4 ps
hold, func FF         +8.2 ps               +8.7 ps
setup, shift SS       +98.3 ps              +185.3 ps
hold, shift FF        +8.2 ps               +8.7 ps
chain lengths         6,315 to 6,324        6,315 to 6,324 (unchanged)
===================== ===================== =====================

The worst function-mode setup path is now ``cand_valid`` into
``u_dispatch.spare_data[269]``. The input paths carry hold buffers for the
fast corner, and the new placement of the top's flip-flops moved the worst
one by about 17 ps. Flat timing across the hierarchy is unchanged at +10.0 ps
setup and +1.05 ps hold, both inside lane 1. The floorplan and scan check,
the routed-layout gate, the scan shift of all 16 chains, the four-state check
of the final netlists and ``make eq`` pass on both revisions.

Synthesis of the top sees one path that stitching removes: before the chains
are stitched, ``u_lane7``'s ``scan_out[15]`` (on ``clk``) drives the
``scan_out[15]`` port (on ``clk_reg``), and synthesis reports ``clk_reg``
missed by 526 ps on it. Before run 17 it reported the same kind of path on
``clk`` (``scan_in[15]`` into ``u_lane0``, 571 ps).

The refit of run 17 passes sign-off's ``frozen``, ``equiv``, ``rtl``,
``slack``, ``placement``, ``bench`` and ``goals`` checks (``--only``); its die
is 186,891 um2 against its own goal of 187,177 um2. The lane's whole run on
run 17 gives SIGNOFF PASS (``runs/lane_signoff.rst``).

Not run on run 17: whole sign-off runs of the base and the refit. A DRC run
of the base with ``--seed 2`` was started and stopped unfinished after 31
minutes, so no other sample of windows has been read yet.
