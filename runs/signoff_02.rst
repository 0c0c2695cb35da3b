=======================
Sign-off run of record
=======================

.. sectnum::

Run
===

Run signoff-02 is ``make signoff SIGNOFF_RECORD=--record`` with 4 threads
from an empty build folder, on commit ae23eb1, in 55 minutes. It rebuilt
synthesis, floorplan, placement, clock tree, routing, fill and GDS, ran the
whole sign-off command and then the project's own checks. The verdict was::

    SIGNOFF PASS tarqeq_gdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It differs from signoff-01 (run record First whole sign-off run) by the
renamed scan-enable buffers, the rows cut 2.5 um above and below every macro,
the decoded tag-unit writes with the cycle-limit assertions, the testbench's
reset judging, directed hazard cases and plane-order and write-gap checks,
and a pending list that is now empty.

Figures
=======

The main figures of the run are listed below, against signoff-01.

================================  ===============  ===============
Figure                            signoff-01       signoff-02
================================  ===============  ===============
Setup slack, func, slow           +0.908 ns        +0.667 ns
Setup slack, shift, slow          +1.49 ns         +1.090 ns
Hold slack, func and shift, fast  +0.029 ns        +0.077 ns
Clock latency (sign-off)          not run          1.897 ns
Clock skew (sign-off)             not run          0.237 ns
Port skew                         not run          0.080 ns
Power, workload                   not run          65.1 mW
Static IR drop                    not run          0.20% (2.36 mV)
Router violations                 0                0
DRC errors                        2 (NW.b1)        0
LVS                               clean            clean
Mutants, all modules              not run          26 of 30
Mutants, control logic            not run          19 of 20
Samples per cycle (workload)      1.5024           1.5024
Cells after synthesis             32,747           32,842
Placed cells (with fill aside)    not recorded     45,237
Utilization, final                58% (router)     58.3%
Signal wire length                3.247 m          3.199 m
================================  ===============  ===============

The project's own checks passed after it:

=============================  ======================================================
Check                          Result
=============================  ======================================================
core_clk insertion and skew    slow 1.875 ns and 0.450 ns, fast 0.857 ns and 0.233 ns,
                               over 6,979 register and macro clock pins
Utilization                    58.34% (45,237 cells and 14 macros over the core)
Scan shift simulation          9 chains (8 of 870 or 871 flops, 1 of 54), 0 mismatches
Four-state simulation          passed (+test=registers +seed=1)
=============================  ======================================================

Worst paths
===========

The worst functional setup path at the slow corner runs through the
coordinate generator's weight multiplier, from ``u_coord_gen.tag_weight[2]``
to ``u_coord_gen.product_x[20]``, through 27 cells::

    2.0016 ^ u_coord_gen.tag_weight[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
    8.1673 ^ u_coord_gen.product_x[20]$_DFF_P_/D (sg13g2_sdfrbpq_2)
             -0.2200  clock uncertainty
             -0.3373  library setup time
    0.6675   slack (MET)

The asynchronous group is led by the synchronized core reset reaching the
write master's counters through the scan bypass multiplexer and 15 buffers,
5.26 ns from the synchronizer's clock pin to
``u_wr_master.outstanding[0]/RESET_B``, with
1.500 ns of recovery slack. The longest register-port crossing, from
``u_reg_port.hold_addr[2]`` to ``u_csr.read_data[4]``, keeps 1.09 ns
against its 7.407 ns bound.

What was not checked
====================

DRC ran with the kit's deck, whose density rules the sign-off command does
not run, and it does not look inside the four kinds of SRAM macro, which
are black boxes to DRC and LVS. The IR figure feeds each rail over all of
its TopMetal2 pin shapes, so it leaves out the drop of the grid above the
block. The hit-latency assertion times no pair in the testbench's runs,
because none meets empty request FIFOs without a credit hold.
