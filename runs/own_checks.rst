Own checks on bad inputs
========================

Each check that the project writes was run once on an input made to fail it.

Four-state reset check
----------------------

``make fourstate`` simulates the RTL in four states from an unknown start,
holds both resets for 40 ns and then samples ``cand_ready``, ``res_valid``,
``reg_ack``, ``reg_rdata`` and ``scan_out`` on every cycle from the 50th to
the 200th. On the RTL of commit 2c78696 it passes::

    fourstate: no control output unknown in 150 cycles after reset
    1 passed, 0 failed

In a scratch copy of the RTL whose dispatcher kept ``head_valid`` and
``spare_valid`` out of the reset, it fails::

    fourstate: 150 unknown samples
    0 passed, 1 failed
    ERROR: tests/fourstate_tb.sv:101: fourstate: control output unknown after reset

A first bad copy, without the reset of ``cand_ready``'s own register, still
passed, because that register takes a known value in the first cycle after
the reset. The check judges outputs after the reset, not each register.

Floorplan and scan check
------------------------

``make check-floorplan`` passed on both placed levels of run 3. In a copy of
the top's placed DEF with ``cand_data[0]`` moved to the south edge it exits
1::

    FAIL  pin sides                    1 wrong, such as cand_data[0] on south, wanted north
    afyon_cabac: 1 items failed

A missing DEF also fails it (``FAIL read cabac_lane``).

The floorplan check also runs on the final DEFs (``make check-final``), with
the same targets, and passes on both routed levels of run 12: lane
utilization 65.9% (cells 8,012 um2, SRAMs 2,809 um2, core 16,413 um2),
outline 1,173.204 x 167.940 um (6.99 to 1), channels 8.04 um.

Spare cells in the floorplan and scan check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since release 1.2 the floorplan and scan check leaves ``spare_*`` out of its
scan counts, because spare flops stand on no chain, and checks that every
spare input is tied and every spare output open. On the lane's placed DEF of
run 28 it passes. In a copy of that DEF with the spare flop ``spare_000_flop``
renamed ``u_regs_unstitched_flop``, which makes it an unstitched functional
flop, it fails and exits with 1::

    FAIL  scan chains complete         12473 of 12474 scan flops on a chain, 0 flops without scan, 86 spare flops left out
    FAIL  scan enable                  12473 of 12474 flops on scan_en
    cabac_lane: 2 items failed

The chain tracer of ``make scan-shift`` (``tests/scan_chains.py``) leaves
``spare_*`` out of the sequential cells that must stand on a chain, for the
same reason. Before that change it failed on release 1.2's layouts with
``87 sequential cells on no chain, such as spare_000_flop``. On the lane's
final netlist with ``spare_000_flop`` renamed ``u_unstitched_flop`` it fails
and exits with 1::

    scan_chains: FAIL: cabac_lane: 1 sequential cells on no chain, such as u_unstitched_flop

Vt mix
------

``flow/check_vt.py`` counts the logic cells of the final netlists by
threshold voltage, leaving out taps, fill and decaps, and adds the lane's
count once for each of the eight copies. On run 12 it passes::

    PASS  slvt share cabac_lane         6.9% of 47110 cells (LVT 43876, SLVT 3234; limit 35%)
    PASS  slvt share afyon_cabac own    8.3% of 16647 cells (LVT 15259, SLVT 1388; limit 35%)
    PASS  slvt share all levels         6.9% of 393527 cells (LVT 366267, SLVT 27260; limit 35%)

A copy of the lane netlist with every LVT cell renamed to SLVT fails it
(``FAIL slvt share cabac_lane 100.0%``, and 96.1% in all), and a missing
netlist fails with the file's name.

Routed-layout gate
------------------

``make check-route`` reads each level's final database, extracts it, reads
both mode constraints and times SS setup and hold and FF hold. It fails on
a lookup in the constraints that matches nothing, an unconstrained endpoint,
a macro that is not fixed, on its grid, inside the core and clear of the
others, an unconnected supply pin, a net of two or more pins without wires,
a violation in the router's last DRC report (or a missing or stale report),
and negative slack that ``signoff/pending`` does not list. Three planted
faults are read before the constraints on every run, and the check fails
unless it sees all three. On run 12 both levels pass:

========================= ============ ============ ============ ============
Figure (ps)               lane func    lane shift   top func     top shift
========================= ============ ============ ============ ============
SS setup                  +10.04       +5,522.84    +42.94       +118.25
SS hold                   +17.40       +17.40       +27.34       +27.34
FF hold                   +1.05        +1.05        +8.41        +8.41
Unconstrained endpoints   0            0            0            0
========================= ============ ============ ============ ============

Copies made to fail it, each of which exits 1:

=================================================== ==============================================
Bad input                                           Reported
=================================================== ==============================================
lane database with the wire of ``_00001_`` removed  ``routed nets 1 without wires: _00001_``
SRAM B unfixed and moved by 10 nm                   ``status PLACED``
SRAM B moved up by 10 nm                            origin off the row grid, 267 pins off track
one NAND2's VDD pin disconnected                    ``supply pins 1 of 196522 unconnected``
constraints with ``fwd_in_vald``                    the lookup that matches nothing
lane constraints without the ``scan_out`` delays    ``16 endpoints: scan_out[0] ...``
clock period cut to 930 ps                          ``func SS setup -11.96 ps, not listed in signoff/pending``
DRC report of ``drt::check_drc`` after one cell     ``7 violations: 3 Metal Spacing, 3 Min Area, 1 Short``
moved
DRC report missing                                  ``is missing``
=================================================== ==============================================

With a pending list that names ``cabac_lane:slack:setup``, the cut period
passes and the line names the row.

Flat timing and skew across the hierarchy
-----------------------------------------

``make flat-timing`` links the top's final netlist with the lane's final
netlist in all eight places, reads the top's parasitics and each lane's with
``read_spef -path``, and times the top's constraints of each mode at SS and
FF with propagated clocks and 5% OCV. It fails on negative setup or hold
slack at either corner, an unconstrained endpoint, a driver with loads but
no parasitics, a register without a clock arrival, clock skew over 120 ps
among every register of ``clk`` in all levels (SRAM clock pins included, the
arrival taken as the mean of early and late), and a port register further
than 5% of the period from the mean arrival. On run 12, with the views of
``make views``:

=================== ========= ========= ========= =========
Figure (ps)         func SS   func FF   shift SS  shift FF
=================== ========= ========= ========= =========
Setup WNS           +10.0     +203.0    +118.2    +488.8
Hold WNS            +17.4     +1.05     +17.4     +1.05
Skew of ``clk``     52.8      43.1      52.8      43.1
Port registers      23.3      21.2      23.3      21.2
(largest distance
from the mean)
=================== ========= ========= ========= =========

The worst setup path lies inside a lane (``u_lane1``, a coder's context
update), the worst hold path is a lane's scan link at FF, and the top's own
worst setup path reads +24.4 ps flat against +41.6 ps in sign-off. Two
things make up that gap: the flow's extraction puts the top's registers
about 20 ps later than sign-off's, and in a flat session the constraints'
mean clock arrival, from which the port budgets count, takes in the lanes'
registers, which arrive about 15 ps after the top's. The spread is 17.3 ps
among the top's registers, 30.8 ps inside each lane and 33.6 ps among the 16
SRAM clock pins. The extraction rules have one model, so the FF figures use
the same wires as SS.

Runs on bad inputs, each of which exits 1: a missing lane parasitics file
(``missing_files 1``), a clock period of 800 ps (``setup_wns -141.959 ps
fail``), a lane parasitics file cut to its first 20,000 nets
(``unannotated_drivers 216242 count fail``), a derate of 1.5 on lane 7's
clock cells (``skew_clk 144.0 ps fail ... limit 120.0``), and the top's
parasitics given as the lane's (the timer stops with an error).

Scan shift simulation
---------------------

``make scan-shift`` traces every chain through both final netlists, from
``scan_out[c]`` back to ``scan_in[c]``, through buffers, inverters, the scan
flops, the lockup latch and each lane's segment, and checks it against both
committed chain files. It then simulates the whole block at gate level, with
all eight lanes, in shift mode (both clocks at 100 MHz in phase, resets
inactive), shifts 6,580 cycles of pseudo-random data into all 16 inputs and
checks each ``scan_out`` against its input delayed by the chain's length,
with the chain's inversion. On run 12 every chain passes:

=========== ==================================== ==========
Chains      Length (flops)                       Inversion
=========== ==================================== ==========
0 to 8      6,324 (84 top + 8 x 780)             none
9 to 14     6,315 (83 top + 8 x 779)             inverted
15          6,316 (84 top + 8 x 779)             none
=========== ==================================== ==========

Chain 15 passes the lockup latch between its ``clk_reg`` head and its
``clk`` part (run 12; from run 17 the order is ``clk`` part, latch, ``clk_reg``
tail, see ``runs/scan_tail.rst``). Each chain compared 257 to 266 bits after filling, with no
mismatch and no unknown bit. The run takes about 7 s. Each of these inputs
fails it:

- A lane chain file with two flops of chain 7 swapped: ``cabac_lane chain 7:
  position 10 holds ... in the netlist, ... in the chain file``.
- Chain 3's length set one too long: ``chain 3 FAIL, length 6325, 156
  mismatches``.
- A top netlist with one scan input cut: ``u_dispatch.spare_data[272]$_DFF_P_
  has its scan input unconnected``, and when simulated anyway, ``chain 12
  FAIL`` with 266 unknown bits.
- A lane netlist with one flop bypassed: ``chain 2: position 200 holds
  ...``, and when simulated, 126 mismatches.
- A missing netlist or missing cell models: ``missing input ...``.

The simulation has no delays, so shift timing, hold on the scan links and
the lockup latch's timing rest on sign-off's shift mode and the flat timing
above, not on this run. Capture is not simulated.

Four-state reset check of the netlists
--------------------------------------

``make fourstate-final`` runs the same reset check on the final netlists of
both levels, with every flop and SRAM word unknown at the start. Only
``scan_out`` is not judged there, because in function mode it is the last
data flop of each chain, which has no reset. On run 12 it passes. In a copy
of the top netlist whose ``reg_ack`` output buffer was cut from its driver it
fails::

    fourstate: 150 unknown samples
    0 passed, 1 failed
    ERROR: tests/fourstate_tb.sv:105: fourstate: control output unknown after reset
    FOURSTATE FAIL

Pin-coordinate comparison of the refit
--------------------------------------

``flow/compare_pins.py`` reads the pin sections of the base's and the
refit's final DEFs and fails unless every north, west and east signal pin
keeps its place, layer and shape, and every south pin keeps its x, order
and pitch and moves up exactly as far as the die's south edge. On run 16 it
passes for all 625 signal pins. In a copy of the refit's DEF with
``cand_data[0]`` moved one M5 track east it fails::

    FAIL  pins: cand_data[0] on the north edge moved by (0.144, 0.000) um; wanted (0, 0.000)

The floorplan check holds the refit's die to the base's less the strip. Run
on the base's DEF as if it were the refit's, it fails::

    FAIL  refit outline                south edge 0.00 um up, 4.89% of the base's height; north edge at 167.94 um

The same check first failed on the true refit too, because it compared the
die's top with a figure that it had just overwritten with the measured
height. The lane's outline item had the same fault and compared the die with
itself. Both now compare with the settings' values.

Register file counters
----------------------

``make regs-test`` (``tests/run_regs.sh``) runs the unit testbench of
``cabac_regs`` (``tests/regs_tb.sv``) on the RTL, which must pass, and then
on eight mutated copies of ``rtl/cabac_regs.v`` written from the real file
by the script, each of which must fail. A mutant whose edit no longer
matches the RTL exactly once stops the script, as does a run without its
result line. On commit 66c0fec every mutant fails::

    real PASS    rtl/cabac_regs.v
    m1   FAIL    a clearing write of BEATS drops the event of its cycle
    m2   FAIL    BEATS split at bit 16, the upper half one cycle late
    m3   FAIL    reads leave every counter as it is
    m4   FAIL    DROPPED adds in 16 bits, the upper half stuck
    m5   FAIL    a clearing write of DROPPED drops the drops of its cycle
    m6   FAIL    the drop count misses lane 7
    m7   FAIL    BEATS also read at word 0x208
    m8   FAIL    LANE_MASK also written at word 0x201

The first version of the testbench reached any one address only about half
the time in its random phase and let m7 pass, so an address sweep, which
reads and writes every word address with every counter preset to a value
of its own, was added before the testbench was committed.
