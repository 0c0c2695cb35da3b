=======================================
Stage checks of floorplan and placement
=======================================

.. sectnum::

Design
======

The floorplan and place stages end with a nonzero exit when a check of
``flow/checks.tcl`` fails: a message while the SDC is read, an unconstrained
endpoint, a macro off the grid, outside the core, overlapping another or not
fixed, and a supply pin off its net. The scan stitching and the scan enable
tree fail a stage of their own accord on a chain that mixes clocks, ends on a
synchronizer's first stage or leaves the fanout limit. Each check below was
seen to fail on a bad input.

Probes
======

Probe-01 placed netlist synth-973117f6 with a copy of the functional SDC
that names a port and a pin that do not exist. The stage ran to its end and
exited with 1::

    FLOW-FAIL: SDC: [WARNING STA-0366] port 'no_such_port' not found.
    FLOW-FAIL: SDC: [WARNING STA-0363] pin 'no_such_cell/D' not found.
    FLOW-FAIL: SDC: [WARNING STA-0473] set_false_path does nothing: one of its lists is empty.

Probe-02 loaded the floorplan of the same netlist, moved one bank by one
database unit, a request FIFO by 1,000 um east, a second bank onto a third,
left a tag bank unfixed and disconnected one buffer's VDD pin, then ran the
checks. All eight faults were reported and the script exited with 1::

    macro ...g_bank\[1\]... is off the manufacturing grid
    macro ...g_bank\[4\]... overlaps ...g_bank\[0\]...
    macro u_cache_core.u_req_fifo1.u_sram.u_macro lies outside the core
    macro u_cache_core.u_tag_unit.u_tag_bank0.g_64x64.u_macro is not fixed (PLACED)
    supply pin _1826_/VDD is not on a POWER net

Probe-03 placed a stand-in netlist with an SDC of its own that cut
``scan_in`` by a false path. The first flop of each chain was then an
unconstrained endpoint, and the stage failed::

    timing: Warning: There are 9 unconstrained endpoints.

Probe-04 moved one buffer of a placed design onto another and ran
``check_placement``, which the place stage calls. It failed with
``DPL-0033`` after ``DPL-0005 Overlap check failed (1)``.

Probe-05 is run place-09 before delay cells were barred. ``make fpcheck``
failed on chain 3, which stopped after 37 flops at
``u_cache_core.u_tag_unit.tw_tag[0]``, because the setup repair had put a
hold delay cell (``sg13g2_dlygate4sd3_1``) on that flop's output and the
check followed only buffers and inverters. The check now follows delay
cells too, and reports the flop where a chain stops, and the flow bars delay
cells at placement (record of the setup repair). The rerun passed. The DEF
with the delay cell was overwritten, so the check was not run on it again.

The supply check also caught a fault of the flow itself. The first version
of the scan enable tree added 1,048 buffers without ``global_connect``, and
the stage failed on 2,096 open supply pins until the connection was added.

Shift mode
==========

The place stage also reads the shift SDC on the placed design, because the
scan ports only reach the chains after stitching (``flow/shift_check.tcl``).
On run place-09 the functional mode was clean, and the shift mode left one
endpoint unconstrained, so the stage failed::

    Warning: There is 1 unconstrained endpoint.
      u_reg_port.u_core_reset_sync.stage1$_DFF_PP0_/D

In shift the reset synchronizer of the core is bypassed, and that flop then
samples ``core_rst_n`` straight from the port, which has no input delay.
The constraints do bound that path, with the set_max_delay on both reset
ports, but check_setup lists every endpoint that no clock launches. The
check now asks report_checks for each listed endpoint and accepts it only
where a set_max_delay bound with a slack is reported, and fails otherwise::

    bounded by set_max_delay: u_reg_port.u_core_running_sync.stage1$_DFF_PP0_/D

With that set_max_delay removed from a copy of the shift SDC, the same
placed database failed the stage::

    FLOW-FAIL: shift timing: unconstrained endpoint u_reg_port.u_core_running_sync.stage1$_DFF_PP0_/D

Scan enable
===========

Without a tree of its own, the scan enable reached its 7,326 loads through
1,299 buffers and inverters in 29 levels that the timing-driven placer
strung. ``flow/scan_enable.tcl`` now removes that tree and builds one by
location: 1,048 buffers in 4 levels, no net over the fanout limit of 8.

Not checked
===========

The probes were run by hand on scratch copies and are not part of CI. The
selftest of ``scripts/check_floorplan.py`` (``make fpcheck-selftest``) is the
check of the committed DEF cases.
