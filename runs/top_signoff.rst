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
