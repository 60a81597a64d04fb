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
