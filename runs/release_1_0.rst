=====================
Release run, v1.0
=====================

.. sectnum::

Run
===

``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=2`` with 4 threads ran
from a clean checkout of commit 8c0a644 and an empty build folder, beside the
locked limits, so that the lock check compared them. It took 31 minutes
(1,875 s), with the two sign-off runs side by side, and ended with exit
status 0. The release bars allow nothing open, and ``signoff/pending`` does
not exist. The verdicts were::

    SIGNOFF PASS tarqeq_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports mark the run as a release. The lock check found the locked
limits file unchanged, and the record check found every main figure within
its tolerance of ``runs/signoff.csv``, which run signoff-04 wrote. The
checkout held no changed file after the run.

The final DEFs of both revisions and the synthesized netlist are byte for
byte those of runs signoff-04 and eco-signoff-03. The GDS files differ in
their bytes, and sign-off's DRC, LVS and GDS checks passed on both.

Own checks
==========

The project's own checks passed after it, with the figures below.

=============================  ================================  ================================
Check                          Base                              Late revision
=============================  ================================  ================================
core_clk insertion and skew    slow 1.844 and 0.393 ns, fast     slow 1.844 and 0.392 ns, fast
                               0.879 and 0.194 ns                0.883 and 0.198 ns
Utilization                    60.73%                            60.73%
Scan shift simulation          9 chains, 0 mismatches            9 chains, 0 mismatches
Four-state simulation          passed (+test=registers +seed=1)  same RTL
Disturbed instances            not applicable                    288 of at most 1,000
Extraction gap, AXI inputs     not applicable                    0.088 ns at most over 184
within 0.5 ns of failing                                         endpoints
Hand-off read-back             passed                            passed
=============================  ================================  ================================

Figures
=======

The sign-off figures equal those of signoff-04 and eco-signoff-03 (run record
Sign-off runs of record with the fixed outline): setup +0.559 and +0.170 ns
at the slow corner, hold +0.092 ns at the fast corner in both revisions, and
a die of 3,402,027 um2 within the locked goal.

Views
=====

The run built the views below for each revision.

=======================  ===========================================  ==============================================
View                     Base revision                                Late revision
=======================  ===========================================  ==============================================
GDS                      ``build/gds/tarqeq_gdc.gds``                 ``build/eco_gds/tarqeq_gdc_eco.gds``
Abstract LEF             ``build/views/tarqeq_gdc.lef``               ``build/eco_views/tarqeq_gdc.lef``
Liberty, three corners   ``build/views/tarqeq_gdc_{slow,typ,fast}``   ``build/eco_views/tarqeq_gdc_{slow,typ,fast}``
                         ``.lib``                                     ``.lib``
Netlist                  ``build/views/tarqeq_gdc.v``                 ``build/eco_views/tarqeq_gdc.v``
Netlist, supply pins     ``build/views/tarqeq_gdc_pg.v``              ``build/eco_views/tarqeq_gdc_pg.v``
SPEF, three corners      ``build/views/tarqeq_gdc_{slow,typ,fast}``   ``build/eco_views/tarqeq_gdc_{slow,typ,fast}``
                         ``.spef``                                    ``.spef``
SDC, func and shift      ``build/views/tarqeq_gdc_{func,shift}.sdc``  ``build/eco_views/tarqeq_gdc_{func,shift}.sdc``
Disturbed instances      none                                         ``build/eco_views/tarqeq_gdc_eco_disturbed.txt``
=======================  ===========================================  ==============================================

What stays open
===============

Nothing is open at sign-off. The known weaknesses that the README lists stay
as they are: case F7 (a record held by a reused sequence number), the hold
cells that the 0.25 ns margin adds, sign-off's output-port items that the
read-back reports but does not hold, the surviving mutants, the derived
write-gap bound, the random-start artefact of RTL simulation, the partial
proof in sign-off's RTL comparison, and the SRAMs' black-box state, the
missing density check and fill, and the IR drop above the block.
