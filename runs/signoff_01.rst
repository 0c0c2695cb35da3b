============================
First whole sign-off run
============================

.. sectnum::

Run
===

Run signoff-01 is ``make signoff`` with 4 threads on the RTL at MISS_DEPTH 8,
from synthesis to GDS and the whole sign-off command, in 58 minutes. It
reached GDS with no global-route overflow, no router or antenna violation,
and LVS clean. The results that decided the next changes are listed below.

==========================  ============================================================
Check                       Result of signoff-01
==========================  ============================================================
slack                       setup +0.908 ns (slow), hold +0.029 ns (fast), both modes
clocks, electrical          passed
placement, grid, antenna    passed
routing, lvs                passed
drc                         2 errors of rule NW.b1
mutants                     no run: the workload run failed on the RTL as read for
                            mutation
crossings, power, ir,       no run: the routed netlist could not be read
gatesim (final netlist)
gatesim (synthesized)       random,seed=2 failed from a random start
==========================  ============================================================

Causes and fixes
================

The routed netlist was refused with ``Cannot add cell `\scan_en_L0_0'
because a signal with the same name was already created``. The scan-enable
tree gave each buffer the name of the net that it drives, and a Verilog
reader keeps instances and nets in one name space. The buffers are now named
``scan_en_buf_L*``.

DRC reported::

    5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um
    at (1645.04, 1011.87) and (679.76, 1011.87)

Both points lie 392.24 um from the origin of data banks 2 and 3, on their
pin edge (orientation MX, top at y = 1010.86 um). The first cell row above
starts at 1013.04 um and is flipped, so its N-well faces the macro across
2.18 um of P-well. Rows are now cut 2.5 um above and below every macro. A
first try also set no side gap, and the cut rows' Metal1 rails then met the
output FIFO's obstruction: run route-02 left 448 router shorts. With the
default side gap, run route-03 routes with no violation.

The mutation reading of the RTL turned two writes to a part-select at a
variable index (the valid bits and the stage-1 column table of the tag unit)
into shifts by a negative amount, which the simulator evaluated wrongly, so
valid bits of tag words 1 to 15 were never set and lines were fetched again.
The writes are now decoded loops over constant indices, and both readings
agree flop for flop.

The synthesized netlist's random,seed=2 run failed at 11.112 ns with ``write
burst at 9e856580 lies outside the destination window``: the testbench judged
the write channel before the core reset had acted from a random start. The
testbench now starts each domain's checks after the first clock edge in
reset.

Figures after the fixes
=======================

Run logic-01 ran the crossing, structure, equivalence, RTL, gate simulation,
power, IR, parasitics, coverage and mutant checks on the route-03 layout.

===========================  ==================  ==================
Figure                       signoff-01          logic-01
===========================  ==================  ==================
Gate simulation items        11 of 13            all passed
Equivalence, RTL, structure  not run             passed
Crossings                    not run             1 entry misnamed
Power (workload)             not run             65.1 mW
Static IR drop               not run             0.20%
Mutants, all modules         not run             23 of 30 (bar 26)
Mutants, control logic       not run             18 of 20 (bar 14)
===========================  ==================  ==================

The crossing entry for the register port's core-reset synchronizer named
an instance that the RTL had renamed, and now names
``u_reg_port.u_core_running_sync.stage1``. The mutant score stays pending,
with the survivors listed in ``signoff/pending``. The IR figure feeds each
rail over all of its TopMetal2 pin shapes, which is how the block is
supplied, so it leaves out the drop above the block.
