Hand-off views and constraints
==============================

Three faults were found in the hand-off views of run 17 while the integration
notes were written, and mended in ``flow/views.tcl`` and the views step of
``flow/flow.mk``. The routed layouts did not change.

Timing models without wires
---------------------------

The views step extracted the routed wires and wrote the SPEF, but never read
the SPEF back, and the extraction does not reach the timer by itself. Every
hand-off timing model was therefore written with ideal wires. The views'
clock latency report showed it first:

=============================== ======================= =======================
Figure, SS                      Before                  After
=============================== ======================= =======================
Top ``clk`` latency, min to max 234.1 to 417.6 ps       449.8 to 730.5 ps
Lane ``clk`` latency            106.7 to 165.9 ps       163.0 to 226.0 ps
Lane ``ret_out_valid``          239.8 ps                336.5 ps
clock-to-output, first entry
=============================== ======================= =======================

The lane's view that the top's synthesis and sign-off read comes from the
abstract step (``flow/abstract.tcl``), which did hand its extraction to the
timer, so no sign-off figure rested on the faulty views. With the SPEF read
back, the hand-off lane models equal the abstract's (336.54 ps at SS and
199.98 ps at FF for the same entry) and the top's latency agrees with flat
timing (mean register arrival 699.0 ps at SS).

The refit's outline
-------------------

The abstract writer takes a block's size from (0, 0) to the die's far
corner. The refit's die runs from y = 8.64 um, so its LEF said
``SIZE 1173.204 BY 167.94``, the base's height, and a parent would have kept
the strip that the refit gives away. The views step now writes the die's own
size and an origin line where the die does not start at (0, 0)::

    ORIGIN 0.000 -8.640 ;
    SIZE 1173.204 BY 159.300 ;

Read back into the router and placed at (0, 8.64) um, the refit's ``clk``
(0, 83.952), ``scan_out[0]`` (1,173.12, 17.184) and ``cand_data[0]``
(481.824, 167.856) land on the base's pin coordinates and ``res_valid`` on
the new south edge at y = 8.64 um. The base's LEF is unchanged.

Constraints that need the sign-off procedures
---------------------------------------------

The views copied ``constraints/*.sdc``, which place the port budgets on the
mean clock arrival through a procedure of the sign-off command. The views
step now writes ``LEVEL.MODE.CORNER.sdc`` for each level, revision, mode and
corner (``flow/handoff_sdc.tcl``): each budget becomes a number against the
clock at the port, from the late and early arrival of the register that
stands for the mean, and outputs keep the credit of the clock trunk that
every register shares. ``flow/check_handoff_sdc.tcl`` then reads each file
in a session without the procedure, writes out every constraint with its
objects and the slack of the design and of every port, and compares them with
the project's.

The first version gave outputs no trunk credit, and every output slack of the
lane came out 9.153 ps low at SS (528 ports), which is exactly the late and
early difference at the end of the lane's trunk (``clkbuf_1_0__f_clk/Y``).
With the credit, the objects of all 18 files match and the slacks are equal
within 0.01 ps except where a port's register shares more clock path with
the standing register than the trunk:

=============== ========= ================================ ======================
Level           Corner    Figures lower (of all)           Largest difference
=============== ========= ================================ ======================
``cabac_lane``  SS        2 of 2,122                       4.76 ps
``cabac_lane``  FF        13 or 14 of 2,122                4.64 ps
``cabac_lane``  TT        6 of 2,122                       5.87 ps
``afyon_cabac`` SS        294 of 1,252                     41.97 ps
``afyon_cabac`` FF        294 or 295 of 1,252              27.68 ps
``afyon_cabac`` TT        294 or 295 of 1,252              32.80 ps
=============== ========= ================================ ======================

The top's figures hold for both revisions. No figure is higher than the
project's, and every slack stays positive: the least are +21.5 ps of setup
at SS at the top and +1.05 ps of hold at FF in the lane. A delay at the port cannot carry the
deeper common-path credit, so these differences stand, and the integration
notes list them.

The check was run on three bad inputs made from the lane's function-mode SS
file, and failed each time:

* one input budget set to 0: ``385 above the project's by over 0.01 ps``,
  ``FAIL hand-off constraints cabac_lane func SS``;
* ``cmt_dropped`` taken out of an output delay: ``constraints: 3200 written
  lines, 4 that differ`` and ``slack of cmt_dropped min: 111.8425 with the
  project's constraints, inf here``;
* the procedure file sourced at the top of the file: ``... defines
  at_mean_arrival, so it still needs the project's procedures``.

Negative slack under the hand-off constraints (release 1.1)
-------------------------------------------------------------

A path that meets the project's constraints only by its common path credit
can go negative in the file that the chip times the block with, and the
check failed only on a file more optimistic than the project's. It now also
fails on any negative slack under the hand-off constraints and prints the
worst. It was run once on a copy of the top's function-mode SS file of the
layout of run 23, with the ``scan_out`` budget raised by
20 ps (``-241.0705`` to ``-221.0705``), and failed with exit code 1::

    negative here: scan_out[8] max -13.4578
    worst hand-off slack: -13.4578 ps, 5 negative
    FAIL hand-off constraints afyon_cabac func SS
