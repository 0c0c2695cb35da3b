=====================
Release run, v1.2
=====================

.. sectnum::

Run
===

``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=2`` with 4 threads ran
from a clean checkout of commit b5d9b78 (tag ``v1.2``) and an empty build
folder, beside the locked limits, so that the lock check compared them. It
took 16 minutes (957 s), with the two sign-off runs side by side, and ended
with exit status 0. The release bars allow nothing open, and
``signoff/pending`` does not exist. The verdicts were::

    SIGNOFF PASS tarqeq_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports mark the run as a release. The lock check found the project's
copies equal to the locked files, and the record check found every main
figure within its tolerance of ``runs/signoff.csv``, which runs signoff-06
and eco-signoff-05 wrote (17 of 17 items in each revision). The checkout
held no changed file after the run.

The final DEFs of both revisions and the synthesized netlist are byte for
byte those of runs signoff-06 and eco-signoff-05. The GDS files differ from
those runs' only in the time stamps of their library and cell records (463
records, the same size), and ``scripts/mask_diff.py`` found no placed cell
and no layer different between them. Sign-off's DRC, LVS and GDS checks passed on both
GDS files. In this release run the DRC check left out the kit's extra rules,
as it does for a release of over 10,000 cells, and took about 10 minutes a
revision; the runs of record ran the whole deck on the same layouts and
passed it (27 and 25 minutes).

Own checks
==========

The project's own checks passed after it, with the figures below.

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
                                                                 Metal1 to Metal5 and Via1 to
                                                                 Via4 differ
Extraction gap, AXI inputs     not applicable                    0.080 ns at most over 12
within 0.5 ns of failing                                         endpoints
Hand-off read-back             passed, 74 comparisons            passed, 75 comparisons
=============================  ================================  ================================

Figures
=======

The sign-off figures equal those of signoff-06 and eco-signoff-05 (run
record Sign-off runs of record, release 1.2): setup +0.990 and +0.335 ns at
the slow corner, hold +0.089 ns at the fast corner in both modes and both
revisions, cell area 788,770 um2 in both, workload power 64.82 and
64.89 mW, and a die of 3,402,027 um2 within the locked goal. Both layouts
hold 1,103 hold cells, 426 tie cells on the macro pins and 75 groups of
spare cells (798 gates, 225 tie cells). ``.ci/run`` with an empty home
folder passed on the same commit in 6.3 minutes, beside this run.

Views
=====

The run built the views below for each revision, and the routed databases
and DEFs that the finish and ECO stages write.

=======================  ===============================================  ==============================================
View                     Base revision                                    Late revision
=======================  ===============================================  ==============================================
GDS                      ``build/gds/tarqeq_gdc.gds``                     ``build/eco_gds/tarqeq_gdc_eco.gds``
Routed database          ``build/finish/tarqeq_gdc_final.odb``            ``build/eco/tarqeq_gdc_eco_final.odb``
Routed DEF               ``build/finish/tarqeq_gdc_final.def``            ``build/eco/tarqeq_gdc_eco_final.def``
Abstract LEF             ``build/views/tarqeq_gdc.lef``                   ``build/eco_views/tarqeq_gdc.lef``
Liberty, three corners   ``build/views/tarqeq_gdc_{slow,typ,fast}``       ``build/eco_views/tarqeq_gdc_{slow,typ,fast}``
                         ``.lib``                                         ``.lib``
Netlist                  ``build/views/tarqeq_gdc.v``                     ``build/eco_views/tarqeq_gdc.v``
Netlist, supply pins     ``build/views/tarqeq_gdc_pg.v``                  ``build/eco_views/tarqeq_gdc_pg.v``
SPEF, three corners      ``build/views/tarqeq_gdc_{slow,typ,fast}``       ``build/eco_views/tarqeq_gdc_{slow,typ,fast}``
                         ``.spef``                                        ``.spef``
SDC, func and shift      ``build/views/tarqeq_gdc_{func,shift}.sdc``      ``build/eco_views/tarqeq_gdc_{func,shift}.sdc``
Spare cells              ``build/views/tarqeq_gdc_spares.txt``            ``build/eco_views/tarqeq_gdc_spares.txt``
Disturbed instances      none                                             ``build/eco_views/tarqeq_gdc_eco_disturbed.txt``
=======================  ===============================================  ==============================================

What stays open
===============

Nothing is open at sign-off. The known weaknesses that the README lists stay
as they are, with three for this release: the spare cells hold no flop and
none stand in the late change's room, the metal-only ECO's repeater path has
been driven only by a trial, and the late revision's Liberty view reads the
write inputs' hold 0.010 ns off the netlist timing, at the read-back's
tolerance.
