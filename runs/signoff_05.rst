======================================
Sign-off runs of record, release 1.1
======================================

.. sectnum::

Run
===

``make signoff SIGNOFF_RECORD=--record`` with 4 threads ran from an empty
build folder in a fresh clone of commit a61eafd, in 108 minutes. It
rebuilt every stage of both revisions, ran the whole sign-off command on
each, then the project's own checks, the extraction gap measurement, the
hand-off views and the read-back of both revisions. It ended with exit
status 0. The verdicts were::

    SIGNOFF PASS tarqeq_gdc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The base run is signoff-05 and the late revision's is eco-signoff-04. The
lock check had nothing to compare in the clone, which has no locked limits
beside it. The recording wrote the 15 main figures of each revision to
``runs/signoff.csv``. The base layout is byte for byte that of trial hold-G
(run record Hold repair at the cause of the gap), and so is the late
revision's. ``make equiv-eco`` proved the late revision's netlist equal to
the RTL after the run (EQUIVALENT, exit 0), and ``make hold-gap``, which
this commit's ``make signoff`` did not yet run, measured the hold gap on
the new layout after it (run record Hold repair at the cause of the gap).

Changes since release 1.0
=========================

==============================================  ==============================================================
Change                                          Reason
==============================================  ==============================================================
Wire settings fitted to sign-off's extraction   The platform's settings read long Metal2 and Metal3 wires up
(``flow/wire_rc.tcl``), per corner              to 0.25 ns too slow for hold on global routes
Run-time copies of the SRAM views with their    The flow read a limit of 6.4e-14 pF on 704 SRAM outputs and
capacitance limit in the library's unit         buffered 718 of them
No hold margin at the clock tree; 0.12 ns on    The gap measured by class: the SRAM inputs keep up to 0.11 ns
global routes, 0.20 ns on SRAM inputs           that the estimate does not model, the flops 0.02 ns less
One tie cell per group of at most 8 tied pins   2,754 tie cells, one per tied SRAM pin
of a macro within 50 um
==============================================  ==============================================================

Figures
=======

Before are the runs of record of release 1.0 (signoff-04, eco-signoff-03,
commit 7cb29cb), after those of this run. Cells are counted on the final
DEFs by ``scripts/cell_classes.py``; setup-repair cells are those that
repair names rebuffer, with the fanout buffers apart.

================================  ============  ============  ============  ============
Figure                            Base, 1.0     Base, 1.1     Late, 1.0     Late, 1.1
                                  signoff-04    signoff-05    eco-signoff   eco-signoff
                                                              -03           -04
================================  ============  ============  ============  ============
Hold cells                        7,586         1,103         7,586         1,116
Tie cells                         2,756         426           2,756         426
Setup-repair cells (rebuffer)     6,227         5,444         6,229         5,444
Fanout buffers                    860           858           860           858
Standard cells placed             51,437        41,443        51,439        41,456
Cell area                         877,444 um2   777,960 um2   877,500 um2   778,058 um2
Utilization                       60.73%        57.73%        60.73%        57.74%
Power, workload                   65.57 mW      64.82 mW      65.62 mW      64.87 mW
Setup slack, func, slow           +0.559 ns     +0.990 ns     +0.170 ns     +0.335 ns
Setup slack, shift, slow          +1.775 ns     +1.944 ns     +1.775 ns     +1.944 ns
Hold slack, func and shift, fast  +0.092 ns     +0.089 ns     +0.092 ns     +0.089 ns
Signal wire length                3.361 m       3.264 m       3.427 m       3.323 m
Global route overflow             0             0             0             0
Router violations, DRC            0, 0          0, 0          0, 0          0, 0
Static IR drop, worse rail        0.178%        0.176%        0.177%        0.179%
Clock latency, skew (sign-off)    1.779, 0.228  1.721, 0.210  1.780, 0.228  1.721, 0.210
                                  ns            ns            ns            ns
Instances disturbed by the ECO    -             -             288           206
================================  ============  ============  ============  ============

The cell area fell by 99,484 um2 (11.3%) in the base revision and the
workload's power by 0.75 mW. Setup rose, because fewer cells sit on the
paths and the SRAM outputs lost their buffers. Hold is 0.003 ns lower than
in release 1.0 and positive in both modes and both revisions. The die,
synthesized cells (32,894), samples per cycle (1.5019), coverage (100%
lines, 99.82% branches) and mutants (26 of 30, 19 of 20) are unchanged.

The late revision's ECO disturbed 206 instances (13 added, 193 moved, none
resized or removed) against the limit of 1,000 and added no register. Its
setup margin of +0.335 ns is above the extraction gap that ``make eco-gap``
measured after the run (0.081 ns at most over the 15 AXI input endpoints within 0.5 ns of failing, 0.120 ns over all 727).

Own checks
==========

The project's own checks passed after it:

=============================  ================================  ================================
Check                          Base                              Late revision
=============================  ================================  ================================
core_clk insertion and skew    slow 1.751 and 0.370 ns, fast     slow 1.751 and 0.370 ns, fast
                               0.869 and 0.237 ns                0.869 and 0.237 ns
Utilization                    57.73%                            57.74%
Scan shift simulation          9 chains, 0 mismatches            9 chains, 0 mismatches
Four-state simulation          passed (+test=registers +seed=1)  same RTL
Disturbed instances            not applicable                    206 of at most 1,000
Extraction gap, AXI inputs     not applicable                    0.081 ns at most, mean 0.050 ns,
within 0.5 ns of failing                                         over 15 endpoints
Hand-off read-back             passed, 74 comparisons            passed, 75 comparisons
Hold gap by class              in the run record Hold repair     not measured
                               at the cause of the gap
=============================  ================================  ================================

The slow corner's insertion delay and skew fell (from 1.844 and 0.393 ns);
the fast corner's skew rose from 0.194 to 0.237 ns, within the limit of
0.6 ns. The late revision's IR drop rose from 0.177% to 0.179% of the rail,
against a limit of 3%. The read-back is recorded in run record Hand-off
read-back of both revisions. The bench runs of the sign-off command gave a
worst release figure of 4 cycles for the first slot and 5 for the second,
as before. ``.ci/run`` with an empty home folder passed on commit 9d0bc99,
which has the same flow, in 7.0 minutes, while this run was going.

What was not checked
====================

DRC ran with the kit's deck, whose density rules the sign-off command does
not run, and it does not look inside the four kinds of SRAM macro, which are
black boxes to DRC and LVS. The IR figure feeds each rail over all of its
TopMetal2 pin shapes, so it leaves out the drop of the grid above the block.
