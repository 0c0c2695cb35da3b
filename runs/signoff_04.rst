=================================================
Sign-off runs of record with the fixed outline
=================================================

.. sectnum::

Run
===

``make signoff SIGNOFF_RECORD=--record`` with 4 threads ran from an empty
build folder in a fresh clone of commit 7cb29cb, in 109 minutes. It rebuilt
every stage of both revisions, ran the whole sign-off command on each, then
the project's own checks, the extraction gap measurement, the hand-off views
and the read-back of both revisions. It ended with exit status 0. The
verdicts were::

    SIGNOFF PASS tarqeq_gdc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The base run is signoff-04 and the late revision's is eco-signoff-03. The
lock check had nothing to compare in the clone, which has no locked limits
beside it, and it passes in the working copy. The recording wrote the 15
main figures of each revision to ``runs/signoff.csv``.

Changes since signoff-03
========================

The runs rest on the changes below, each with its reason.

=============================================  ==============================================================
Change                                         Reason
=============================================  ==============================================================
Core and die outline held as constants         The outline is a locked goal (3,370,000 to 3,403,000 um2), so
(2,305.44 by 1,440.18 um core)                 a later RTL change must not move it
Release priorities of a split head pair        Case F8: both slots of the head pair must be read within 5
(RTL, ``gdc_bank_array.v``)                    cycles of the fill's last beat
Release assertion on both slots                Case F8, so that the bound is checked in every RTL run
Technology LEF's via resistance restored       The platform's settings left a tenth of it in the database,
before extraction                              so the flow read every via 10 times too light
ECO setup aim 0.22 ns from the measured gap    The largest gap over the AXI input endpoints within 0.5 ns of
                                               failing, 0.113 ns on eco-signoff-02, plus 0.10 ns
Scan outputs' dead buffers removed             Nine ``sg13g2_buf_1`` cells had no load after scan stitching
Hold margin 0.25 ns at global route            Trial-02 left +0.001 ns of hold at sign-off's fast corner
Corner SPEFs and per-corner timing views       The slow view was written with nominal wires
Read-back of the views                         The hand-off needs every view read back once in the tools
(``make handoff-readback``)
=============================================  ==============================================================

Trials
======

Each trial rebuilt the layout of its commit in a scratch clone and ran the
sign-off command's slack, electrical and clock checks (trial-01 also its
frozen check on the late revision). They are listed below.

========  =======  ===============================  ===========  ==========  ===========  ==========
Trial     Commit   Change under test                Base setup   Base hold   Late setup   Late hold
========  =======  ===============================  ===========  ==========  ===========  ==========
trial-01  646216b  F8 RTL, outline, via resistance  +0.298 ns    +0.024 ns   +0.148 ns    +0.075 ns
trial-02  cd6cd8f  Dead scan buffers removed        +0.738 ns    +0.001 ns   +0.184 ns    +0.067 ns
trial-03  e11f52b  Hold margin 0.25 ns              +0.559 ns    +0.092 ns   +0.170 ns    +0.092 ns
========  =======  ===============================  ===========  ==========  ===========  ==========

In trial-02 the worst hold path, fill data into an SRAM's ``A_DIN`` at the
fast corner, read +0.144 ns at global route and +0.001 ns at sign-off, so
the hold margin of the route stage rose to 0.25 ns. That repair added about
6,000 hold cells: the hold cells rose from 1,516 in signoff-03 to 7,586, the
cell area by 79,000 um2 and the workload's power by 0.45 mW.

A first recording run on commit e067d67 was stopped during DRC, once the
dead buffers had been found, since its layout was no longer the one to be
signed off.

Figures
=======

The main figures before and after are listed below.

================================  ==================  ==================  ==================  ==================
Figure                            signoff-03          signoff-04          eco-signoff-02      eco-signoff-03
================================  ==================  ==================  ==================  ==================
Die area, aspect                  3,402,027 um2,      3,402,027 um2,      same                same
                                  1.590:1             1.590:1
Core                              2,305.44 by         2,305.44 by         same                same
                                  1,440.18 um         1,440.18 um
AXI budgets, in and out           45%, 35%            45%, 35%            55%, 45%            55%, 45%
Setup slack, func, slow           +0.667 ns           +0.559 ns           +0.051 ns           +0.170 ns
Setup slack, shift, slow          +1.090 ns           +1.775 ns           +1.092 ns           +1.775 ns
Hold slack, func and shift, fast  +0.077 ns           +0.092 ns           +0.077 ns           +0.092 ns
Clock skew (sign-off)             0.237 ns            0.228 ns            0.236 ns            0.228 ns
Power, workload                   65.12 mW            65.57 mW            65.17 mW            65.62 mW
Static IR drop, worse rail        0.197%              0.178%              0.195%              0.177%
Router violations, DRC, LVS       0, 0, clean         0, 0, clean         0, 0, clean         0, 0, clean
Frozen: added, resized, moved     not applicable      not applicable      0, 8, 211           2, 16, 274
Mutants, all and control          26 of 30, 19 of 20  26 of 30, 19 of 20  26 of 30, 19 of 20  26 of 30, 19 of 20
Line and branch coverage          99.82%, 99.64%      100%, 99.82%        99.82%, 99.64%      100%, 99.82%
Samples per cycle (workload)      1.5024              1.5019              1.5024              1.5019
Synthesized cells                 32,842              32,894              32,842              32,894
Cell area                         798,249 um2         877,444 um2         798,254 um2         877,500 um2
Utilization                       58.34%              60.73%              58.34%              60.73%
Signal wire length                3.199 m             3.361 m             3.258 m             3.427 m
================================  ==================  ==================  ==================  ==================

The die area lies within the locked goal, which the goals check of both runs
passed (3.402e6 against at least 3.37e6 and at most 3.403e6). The late
revision's setup margin rose from +0.051 to +0.170 ns with the via
resistance and the new aim, on the same path from ``rd_axi_arready``, now to
``u_cache_core.u_miss_tracker.request_pending[4]``.

The mutant check's survivors are 0, 7, 9 and 20 over all modules and 106 in
control logic. Survivor 103, which a stopped run on commit e067d67 showed
after the release priorities changed the order of bank reads and fill
writes, is caught by the evictrows case (run record Mutant survivors). The
one branch not covered is the clamp of ``sink_room_pairs`` at
``rtl/gdc_packer.v:128``.

The sign-off command's RTL comparison rests 78 of 25,162 compare points on
20,000 random cycles instead of a proof (multiplier products of the
coordinate generator and address bits of the miss tracker). It was 76 in
signoff-03. The project's own equivalence runs, ``make equiv`` and ``make
equiv-eco``, are separate and were not part of this run.

Own checks
==========

The project's own checks passed after it:

=============================  ================================  ================================
Check                          Base                              Late revision
=============================  ================================  ================================
core_clk insertion and skew    slow 1.844 and 0.393 ns, fast     slow 1.844 and 0.392 ns, fast
                               0.879 and 0.194 ns                0.883 and 0.198 ns
Utilization                    60.73%                            60.73%
Scan shift simulation          9 chains, 0 mismatches            9 chains, 0 mismatches
Four-state simulation          passed (+test=registers +seed=1)  same RTL
Disturbed instances            not applicable                    288 of at most 1,000
Extraction gap, AXI inputs     not applicable                    0.088 ns at most, mean 0.038 ns,
within 0.5 ns of failing                                         over 184 endpoints
Hand-off read-back             passed, 71 comparisons            passed, 72 comparisons
=============================  ================================  ================================

The read-back is recorded in run record Hand-off read-back of both
revisions. ``.ci/run`` with an empty home folder passed on the same commit
in 5.4 minutes, and ``make model`` passed both protocol models.

What was not checked
====================

DRC ran with the kit's deck, whose density rules the sign-off command does
not run, and it does not look inside the four kinds of SRAM macro, which are
black boxes to DRC and LVS. The IR figure feeds each rail over all of its
TopMetal2 pin shapes, so it leaves out the drop of the grid above the block.
