First whole sign-off of the top
===============================

The top's final database of run 12, with the lane's views from the same run,
went through a whole run of the sign-off command
(``signoff run signoff/afyon_cabac.toml -j 6 --record``). Slack, clocks,
electrical, routing, grid, power, IR drop, LVS, the testbench, gate-level
simulation and coverage passed. Four checks failed, each on the project's
configuration rather than the layout::

    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_15
    fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1], reg_wdata[10], ...
    fail macros: 16 of 4248 macro inputs differ from the synthesised netlist: u_lane0/scan_in[0], ...
    fail other/rst_n: rst_n, rst_reg_n: matches no crossing that an earlier entry has not taken

The lockup latch of chain 15 and the register port's ignored address and
data bits need ``[[allow]]`` entries with their reasons. The lanes' scan
inputs, which stitching rewires, need to be named as inserted, as the
project's own equivalence job already does by tying them on both sides. The
shift-mode reset entry needs to match what the function-mode entry leaves.
Each stands in ``signoff/pending`` until the next run. The DRC, mutants and
record checks of this run had not finished when this record was written.

Second whole run
----------------

The four configuration items were mended in ``signoff/afyon_cabac.toml``:
the lockup latch and the register port's 18 ignored input bits
(``reg_addr[1:0]``, ``reg_wdata[23:8]``) are listed under ``[[allow]]`` with
their reasons, and the shift-mode reset entry was removed, because shift mode
is not searched for crossings. The lanes' ``scan_in`` pins could not be named:
``[[inserted]]`` takes only the top's own ports::

    error run: [[inserted]] ports: u_lane*/scan_in* matches no port of the final netlist

They stay in ``signoff/pending`` as ``tool:`` rows, and ``make eq`` stands in:
it ties those 16 pins on both sides and proves the rest of the top against
the RTL.

The same layout (run 12) then went through a whole run
(``signoff run signoff/afyon_cabac.toml -j 6 --record``, 44 minutes, most of
it DRC). It ends ``SIGNOFF OPEN``: 27 checks pass and only the two listed
items are open::

    OPEN  equiv        5 of 6 items passed, 230 s
        fail macros: 16 of 4248 macro inputs differ from the synthesised netlist: u_lane0/scan_in[0], ...
    OPEN  rtl          5 of 6 items passed, 452 s
    PASS  mutants      2 of 2 items passed, 2153 s
    PASS  drc          3 of 3 items passed, 2651 s
        note: the deck ran on 402 of the die's 2006 windows; --seed draws others
        note: 169016 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN afyon_cabac (not signed off): 27 passed; open: equiv, rtl; not applicable: frozen, antenna, rebuilt, faults, record

Lines from ``report.json``:

================================= =======================================================================
Item                              Figure
================================= =======================================================================
``slack setup/func/SS``           +41.6 ps, from ``cand_data[56]`` to ``u_dispatch.head_data[56]``
``slack hold/func/SS``            +27.4 ps
``hold_slack_ns``, all corners    +8.2 ps
``clocks port_skew/func/SS/clk``  8.0 ps (at most 47.6 ps) over 997 port registers
``ir drop/VDD`` and ``drop/VSS``  0.83% and 0.72% (at most 1.0%)
``power total``                   155.9 mW, workload run, SS
``coverage lines``, ``branches``  99.05% and 98.59% (at least 90%)
``mutants``                       passed, with three control survivors of the kinds in the mutant record
================================= =======================================================================

The run wrote the top's row of ``runs/signoff.csv``. The DRC check reads a
sample of 402 windows of the die, so a fault outside them is not seen. The
mutant survivors (a lane passing its own commit outwards, a batch limit that
``COPIES`` = 4 never reaches, and ``move_late`` held at 0, which delays the
next fork by a cycle inside the 12-cycle rate) are discussed in the mutant
record.

Whole runs of both revisions on run 17
--------------------------------------

Run 17 stitches the top's segment at the tail of each chain, so every lane
pin keeps its RTL driver and the two ``tool:`` items of the runs above no
longer arise (``runs/scan_tail.rst``). Its base and refit went through whole
runs side by side, each on 7 cores, from the build of commit a4e1373
(``signoff run signoff/afyon_cabac.toml -j 7 --record`` and the same with
``-D revision=refit``; 44 and 43 minutes). The limits carry the outline goal
of the locked limits, and the refit's configuration its own goal of 95% of
the base's die. Both give SIGNOFF PASS (base first, then the refit, whose
``frozen`` items find 0 changes of logic and pin order)::

    PASS  equiv        6 of 6 items passed, 93 s
    PASS  rtl          6 of 6 items passed, 290 s
    PASS  mutants      2 of 2 items passed, 2096 s
    PASS  drc          3 of 3 items passed, 2682 s
        note: the deck ran on 402 of the die's 2006 windows; --seed draws others
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS afyon_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  frozen       2 of 2 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  rtl          6 of 6 items passed, 315 s
    PASS  mutants      2 of 2 items passed, 2052 s
    PASS  drc          3 of 3 items passed, 2623 s
        note: the deck ran on 378 of the die's 1888 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS afyon_cabac-refit: 30 passed; not applicable: antenna, rebuilt, faults, record

Lines from the two ``report.json`` files (the refit's equal the base's where
one figure is given):

================================= ==========================================================================
Item                              Figure
================================= ==========================================================================
``slack setup/func/SS``           +24.4 ps, ``cand_valid`` to ``u_dispatch.spare_data[269]``
``slack hold/func/FF``            +8.7 ps, ``u_dispatch.head_data[97]`` QN to ``head_data[80]`` SI (a scan link)
``slack setup/shift/SS``          +185.3 ps
``slack output_hold/func/FF``     +57.8 ps base, +56.2 ps refit, at ``res_data[83]``
``clocks port_skew/func/SS/clk``  7.3 ps (at most 47.6 ps) over 993 port registers
``ir drop/VDD`` and ``drop/VSS``  0.78% and 0.73% (at most 1.0%)
``power total``                   156.2 mW, workload run, SS
``coverage lines``, ``branches``  99.05% and 98.59% (at least 90%)
``goals die_area_um2``            197,028 um2 (at most 197,100); refit 186,891 um2 (at most 187,177)
``goals bench_latency_cycles``    20 (at most 21)
``goals bench_batch_cycles``      12 (at most 12)
``lvs opens``, ``shorts``         0 of 22,543 nets open, 0 shorts
================================= ==========================================================================

The mutant check kept the three control survivors that the mutant record
discusses (``cmt_pass`` in a lane's spine, the ``batch_take_q`` bound, and
``move_late``). The runs rewrote the base's and the refit's rows of
``runs/signoff.csv``: setup slack went from +41.6 to +24.4 ps, hold from +8.2
to +8.7 ps, cell area from 1,822 to 1,906 um2 and the synthesized cells from
6,646 to 6,546, all with run 17's netlist and layout.

DRC reads a sample of windows. Other samples of the same final layouts are
recorded below.

Other samples of DRC windows
----------------------------

The DRC check reads a sample of the die's 10 um windows, drawn by a seed
(0 in the whole runs above). The same final layouts of run 17 were checked
again on the sample of seed 1, each in a folder of its own
(``signoff run signoff/afyon_cabac.toml --only drc --seed 1 -j 7 --out
build/signoff/drc_seed1_base``, and the same with ``-D revision=refit`` into
``drc_seed1_refit``; 33 minutes each, side by side)::

    PASS  drc          3 of 3 items passed, 1995 s
        note: the deck ran on 402 of the die's 2006 windows; --seed draws others
        note: 172631 markers lie in 13 rules that stock blocks break too, and are not judged

    PASS  drc          3 of 3 items passed, 1967 s
        note: the deck ran on 378 of the die's 1888 windows; --seed draws others
        note: 170391 markers lie in 13 rules that stock blocks break too, and are not judged

=========== ====== ================ ==================== ===================
Revision    Seed   Windows read     Markers judged       Verdict
=========== ====== ================ ==================== ===================
Base        0      402 of 2,006     0                    pass
Base        1      402 of 2,006     0                    pass
Refit       0      378 of 1,888     0                    pass
Refit       1      378 of 1,888     0                    pass
=========== ====== ================ ==================== ===================

Compared by the extent of the cells' shapes in each window file, the two
samples share about 175 windows in the base and 164 in the refit, so the two
seeds together read about 627 of the base's 2,006 windows and 587 of the
refit's 1,888. These two sums are estimates from the window files, not
figures of the sign-off command. About two thirds of each die has not been
read by the deck. An earlier base run with seed 2 was stopped unfinished
after 31 minutes (``runs/scan_tail.rst``) and is not counted.
