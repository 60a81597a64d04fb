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
