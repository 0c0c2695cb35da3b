=====================
Release run, v1.1
=====================

.. sectnum::

Run
===

``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=2`` with 4 threads ran
from a clean checkout of commit 8f763b7 and an empty build folder, beside the
locked limits, so that the lock check compared them. It took 32 minutes
(1,929 s), with the two sign-off runs side by side, and ended with exit
status 0. The release bars allow nothing open, and ``signoff/pending`` does
not exist. The verdicts were::

    SIGNOFF PASS tarqeq_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports mark the run as a release. The lock check found the project's
copies equal to the locked files (the limits, the testbench and its case
files), and the record check found every main figure within its tolerance
of ``runs/signoff.csv``, which runs signoff-05 and eco-signoff-04 wrote
(17 of 17 items in each revision). The checkout held no changed file after
the run.

The final DEFs of both revisions and the synthesized netlist are byte for
byte those of runs signoff-05 and eco-signoff-04. Sign-off's DRC, LVS and
GDS checks passed on both GDS files.

Own checks
==========

The project's own checks passed after it, with the figures below.

=============================  ================================  ================================
Check                          Base                              Late revision
=============================  ================================  ================================
core_clk insertion and skew    slow 1.751 and 0.370 ns, fast     slow 1.751 and 0.370 ns, fast
                               0.869 and 0.237 ns                0.869 and 0.237 ns
Utilization                    57.73%                            57.74%
Scan shift simulation          9 chains, 0 mismatches            9 chains, 0 mismatches
Four-state simulation          passed (+test=registers +seed=1)  same RTL
Disturbed instances            not applicable                    206 of at most 1,000
Extraction gap, AXI inputs     not applicable                    0.081 ns at most over 15
within 0.5 ns of failing                                         endpoints
Hold gap by class              measured; equal to the run        not measured
                               record Hold repair at the cause
                               of the gap
Hand-off read-back             passed, 74 comparisons            passed, 75 comparisons
=============================  ================================  ================================

Figures
=======

The sign-off figures equal those of signoff-05 and eco-signoff-04 (run record
Sign-off runs of record, release 1.1): setup +0.990 and +0.335 ns at the
slow corner, hold +0.089 ns at the fast corner in both modes and both
revisions, cell area 777,960 and 778,058 um2, workload power 64.82 and
64.87 mW, and a die of 3,402,027 um2 within the locked goal. The layouts
have 1,103 and 1,116 hold cells and 426 tie cells.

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
Disturbed instances      none                                             ``build/eco_views/tarqeq_gdc_eco_disturbed.txt``
=======================  ===============================================  ==============================================

What stays open
===============

Nothing is open at sign-off. The known weaknesses that the README lists stay
as they are: case F7 (a record held by a reused sequence number), the SRAM
inputs' hold gap that the flow's estimate does not model and the extra margin
that covers it, the buffer trees left for the fanout limit, sign-off's
output-port items that the read-back reports but does not hold, the
surviving mutants, the derived write-gap bound, the random-start artefact of
RTL simulation, the partial proof in sign-off's RTL comparison, and the
SRAMs' black-box state, the missing density check and fill, and the IR drop
above the block.
