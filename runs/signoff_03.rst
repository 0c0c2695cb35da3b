=======================================
Sign-off runs of record, both revisions
=======================================

.. sectnum::

Run
===

``make signoff SIGNOFF_RECORD=--record`` with 4 threads ran from an empty
build folder on commit d471980, in 91 minutes. It rebuilt synthesis,
floorplan, placement, clock tree, routing, fill and GDS of the base revision,
then the late revision's ECO and GDS. It ran the whole sign-off command on
each revision, then the project's own checks of both, and built the hand-off
views of both. The verdicts were::

    SIGNOFF PASS tarqeq_gdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The base run is signoff-03 and the late revision's is eco-signoff-02. The
rebuilt netlist and base DEF are byte for byte those of signoff-02, and the
late revision's DEF is that of eco-signoff-01. Every figure that the two
runs wrote to ``runs/signoff.csv`` equals the one already there, so the file
is unchanged.

Figures
=======

The main figures of the two runs are listed below.

================================  ==================  ==================
Figure                            signoff-03          eco-signoff-02
================================  ==================  ==================
AXI budgets, in and out           45%, 35%            55%, 45%
Setup slack, func, slow           +0.667 ns           +0.051 ns
Setup slack, shift, slow          +1.090 ns           +1.092 ns
Hold slack, func and shift, fast  +0.077 ns           +0.077 ns
Clock latency (sign-off)          1.897 ns            1.897 ns
Clock skew (sign-off)             0.237 ns            0.236 ns
Port skew                         0.080 ns            0.080 ns
Power, workload                   65.12 mW            65.17 mW
Static IR drop                    0.197% (2.36 mV)    0.195% (2.34 mV)
Router violations, DRC, LVS       0, 0, clean         0, 0, clean
Frozen: added, resized, moved     not applicable      0, 8, 211
Nets routed again                 not applicable      664
Mutants, all and control          26 of 30, 19 of 20  26 of 30, 19 of 20
Line and branch coverage          99.82%, 99.64%      99.82%, 99.64%
Samples per cycle (workload)      1.5024              1.5024
Cell area                         798,249 um2         798,254 um2
Signal wire length                3.199 m             3.258 m
================================  ==================  ==================

Coverage fell from 100% and 99.82% in signoff-02 because of the stricter
release assertion (run record Mutant survivors). Its exit on a cycle of
credit hold, at ``rtl/gdc_cache_core.v:507``, is reached by no run, so the
assertion skipped no measurement. The other branch not covered is the clamp
of ``sink_room_pairs`` at ``rtl/gdc_packer.v:128``, as before.

The project's own checks passed after it:

=============================  ================================  ================================
Check                          Base                              Late revision
=============================  ================================  ================================
core_clk insertion and skew    slow 1.875 and 0.450 ns, fast     slow 1.875 and 0.450 ns, fast
                               0.857 and 0.233 ns                0.856 and 0.232 ns
Utilization                    58.34%                            58.34%
Scan shift simulation          9 chains, 0 mismatches            9 chains, 0 mismatches
Four-state simulation          passed (+test=registers +seed=1)  same RTL
Disturbed instances            not applicable                    216 of at most 1,000
=============================  ================================  ================================

``.ci/run`` with an empty home folder passed on the same commit in 5.9
minutes.

What was not checked
====================

DRC ran with the kit's deck, whose density rules the sign-off command does
not run, and it does not look inside the four kinds of SRAM macro, which are
black boxes to DRC and LVS. The IR figure feeds each rail over all of its
TopMetal2 pin shapes, so it leaves out the drop of the grid above the block.
The protocol models were not run again, since nothing they model changed.
