======================================
Sign-off runs of record, release 1.2
======================================

.. sectnum::

Run
===

``make signoff SIGNOFF_RECORD=--record`` with 4 threads ran from an empty
build folder in a fresh clone of commit 61129a2, in 58 minutes. It
rebuilt every stage of both revisions, ran the whole sign-off command on
each, then the project's own checks, the extraction and hold gap
measurements, the hand-off views and the read-back of both revisions. It
ended with exit status 0. The verdicts were::

    SIGNOFF PASS tarqeq_gdc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The base run is signoff-06 and the late revision's is eco-signoff-05. The
lock check had nothing to compare in the clone, which has no locked limits
beside it. The recording wrote the 15 main figures of each revision to
``runs/signoff.csv``. Both final DEFs are byte for byte those of trials
spare-D and eco-metal-D (run record Spare cells and the metal-only late
revision). DRC took 27 minutes of the base run.

Changes since release 1.1
=========================

==============================================  ==============================================================
Change                                          Reason
==============================================  ==============================================================
Spare cells in free sites of the routed rows,   A change after the base layers are frozen costs metal masks
ahead of fill (``flow/spares.tcl``)             only; placed last, they move no cell of release 1.1's layout
Late revision as a metal-only change            The late floorplan may be approved after the base layers are
(``flow/eco.tcl``), ``base_layers`` kept        released
==============================================  ==============================================================

Figures
=======

Before are the runs of record of release 1.1 (signoff-05, eco-signoff-04,
commit a61eafd), after those of this run.

================================  ============  ============  ============  ============
Figure                            Base, 1.1     Base, 1.2     Late, 1.1     Late, 1.2
                                  signoff-05    signoff-06    eco-signoff   eco-signoff
                                                              -04           -05
================================  ============  ============  ============  ============
Spare cells, tie cells            0, 0          798, 225      0, 0          798, 225
Spare area                        0             10,810 um2    0             10,810 um2
Hold cells                        1,103         1,103         1,116         1,103
Tie cells of the macro pins       426           426           426           426
Setup-repair cells (rebuffer)     5,444         5,444         5,444         5,444
Fanout buffers                    858           858           858           858
Standard cells placed             41,443        42,466        41,456        42,466
Cell area                         777,960 um2   788,770 um2   778,058 um2   788,770 um2
Utilization                       57.73%        58.06%        57.74%        58.06%
Power, workload                   64.82 mW      64.82 mW      64.87 mW      64.89 mW
Setup slack, func, slow           +0.990 ns     +0.990 ns     +0.335 ns     +0.335 ns
Setup slack, shift, slow          +1.944 ns     +1.944 ns     +1.944 ns     +1.944 ns
Hold slack, func and shift, fast  +0.089 ns     +0.089 ns     +0.089 ns     +0.089 ns
Signal wire length                3.264 m       3.266 m       3.323 m       3.368 m
Global route overflow             0             0             0             0
Router violations, DRC            0, 0          0, 0          0, 0          0, 0
Static IR drop, worse rail        0.176%        0.176%        0.179%        0.176%
Clock latency, skew (sign-off)    1.721, 0.210  1.721, 0.210  1.721, 0.210  1.722, 0.210
                                  ns            ns            ns            ns
Cells added, resized, moved       -             -             13, 0, 193    0, 0, 0
Spares reconnected                -             -             -             0
Nets routed again                 -             -             not counted   227
================================  ============  ============  ============  ============

The base revision is release 1.1's layout with the spare cells added: the
same cell classes, setup +0.989906 against +0.989890 ns and hold +0.089005
against +0.089018 ns. The spares add 1,023 cells, 10,810 um2 and 0.33 points
of utilization, and their tie nets 2.7 mm of wire. The workload's power
rose by 3.5 uW, of which 0.17 uW is the spares' leakage (sign-off's power
check of the release 1.1 layout, rerun on this machine, read 12.08 uW of
leakage against 12.24 uW). The die, synthesized cells (32,894), samples per
cycle (1.5019), coverage and mutants are unchanged.

The late revision is a metal-only change: sign-off's frozen check kept the
ports, logic, clock tree, base layers, pin order and outline, and counted no
cell added, removed, resized or moved and 227 nets routed again. Its setup
margin of +0.335 ns lies above the extraction gap that ``make eco-gap``
measured after the run, 0.080 ns at most over the 12 AXI input endpoints
within 0.5 ns of failing (0.133 ns over all 727). Its hold cells are the
base revision's, 13 fewer than release 1.1's late revision had, and its
IR drop fell back to the base revision's, since no port buffer moved.

Own checks
==========

The project's own checks passed after it:

=============================  ================================  ================================
Check                          Base                              Late revision
=============================  ================================  ================================
core_clk insertion and skew    slow 1.751 and 0.370 ns, fast     slow 1.751 and 0.370 ns, fast
                               0.869 and 0.237 ns                0.869 and 0.237 ns
Utilization                    58.06%                            58.06%
Scan shift simulation          9 chains, 0 mismatches            9 chains, 0 mismatches
Four-state simulation          passed (+test=registers +seed=1)  same RTL
Spare-cell check               passed on 225 tie nets, failed    not applicable
                               on the bad copy
ECO bars                       not applicable                    0 added, removed, resized or
                                                                 moved; 0 spares reconnected
Masks against the base         not applicable                    140,256 placed cells the same;
                                                                 11 of 36 layers differ, all
                                                                 Metal1 to Metal5 and Via1 to
                                                                 Via4
Extraction gap, AXI inputs     not applicable                    0.080 ns at most, mean 0.048 ns,
within 0.5 ns of failing                                         over 12 endpoints
Hand-off read-back             passed, 74 comparisons            passed, 75 comparisons
Hold gap by class, fitted      SRAM data 0.161 ns at most,       not measured
settings                       flop data 0.155, scan 0.121
=============================  ================================  ================================

``make equiv-place`` and ``make equiv-eco`` proved the placed and the late
revision's netlists equal to the RTL on the same flow (EQUIVALENT, exit 0),
outside this run. The read-back is recorded in run record Hand-off read-back
of both revisions. The late revision's Liberty view reads the write inputs'
hold at the slow corner 0.010 ns off the netlist timing, at the read-back's
tolerance, since those inputs now drive their long wires straight from the
pins. ``.ci/run`` with an empty home folder passed on commit 8790040, which
has the same flow, in 5.4 minutes, while this run was going.

What was not checked
====================

DRC ran with the kit's deck, whose density rules the sign-off command does
not run, and it does not look inside the four kinds of SRAM macro, which are
black boxes to DRC and LVS. The IR figure feeds each rail over all of its
TopMetal2 pin shapes, so it leaves out the drop of the grid above the block.
The sign-off command's RTL comparison rested 79 of 25,162 compare points on
20,000 random cycles in the base run; the project's own equivalence runs
prove the netlists.
