======================================
Sign-off runs of record, release 1.6
======================================

.. sectnum::

Run
===

``make signoff SIGNOFF_RECORD=--record`` with 4 threads ran from an empty
build folder in a fresh clone of commit 0844eec, beside the locked limits,
in 223 minutes (13,409 s), with the seven sign-off runs one after
another. It rebuilt every stage of the four released revisions, of the
148.5 MHz grade's two and of the compact derivative, ran the whole sign-off
command on each in turn, then the project's own checks, the extraction and
hold gap measurements, the hand-off views and the read-back of every
revision. It ended with exit status 0. The verdicts were::

    SIGNOFF PASS tarqeq_gdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_irq: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco_irq: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_148: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_148_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The runs are signoff-10 (base), eco-signoff-09 (late), irq-signoff-04
(base, error interrupt), eco-irq-signoff-04 (late, error interrupt),
g148-signoff-02 (``tarqeq_gdc_148``), g148-eco-signoff-02
(``tarqeq_gdc_148_eco``) and compact-signoff-02 (``tarqeq_gdc_compact``).
The recording wrote the main figures of each configuration to
``runs/signoff.csv``, where the six released revisions' rows did not change
and the derivative's row is new. The synthesized netlists and final DEFs of
the six released revisions are byte for byte those of release 1.5's runs of
record, and the checksum gates of the late changes passed. The derivative's
synthesized netlist and final DEF are byte for byte those of the
development runs compact-layout-01 and compact-signoff-01. The lock check
compared the project with the locked limits beside the clone, and passed in
every configuration.

Figures
=======

The six released revisions gave the figures of release 1.5 (run record
Sign-off runs of record, release 1.5). The derivative's figures are listed
below beside those of the error interrupt base revision, which has the same
RTL.

================================  ======================  ======================
Figure                            irq-signoff-04          compact-signoff-02
================================  ======================  ======================
Setup slack, func, slow           +0.989906 ns            +0.908929 ns
Setup slack, shift, slow          +1.941096 ns            +1.757417 ns
Hold slack, both modes, fast      +0.089004 ns            +0.101928 ns
Power, workload                   64.8196 mW              64.6032 mW
IR drop, worst rail               0.176%                  0.166%
Signal wire length                3.2674 m                3.2274 m
Cell area, placed cells           788,770 um2, 42,466     788,215 um2, 43,163
Synthesized cells                 33,277                  33,277
Die area                          3,402,027 um2           3,059,741 um2
Workload at 36 to 44 cycles       1.5019                  1.5019
================================  ======================  ======================

Own checks
==========

Every own check and read-back passed. Those of the six released revisions
gave the figures of release 1.5 (insertion and skew 1.751 and 0.370 ns on
the 135 MHz revisions and 1.781 and 0.413 ns on the grade, 0, 4, 4 and 5
spares reconnected by the metal-only changes, read-back 74, 75, 74, 75, 74
and 74 comparisons). The derivative's are listed below.

=============================  ==========================================
Check                          ``tarqeq_gdc_compact``
=============================  ==========================================
core_clk insertion, skew       1.725, 0.373 ns slow; 0.855, 0.229 ns fast
Utilization                    64.62%
Scan shift simulation          9 chains, 0 mismatches
Four-state simulation          passed
Spare-cell check               passed, failed on the bad copy
Floorplan check                11 of 11 with the derivative's targets
Path classes, routed           none failing (run record Compact
                               derivative, first build)
Hand-off read-back             73 of 73
=============================  ==========================================

What was not checked
====================

DRC ran with the kit's deck, whose density rules the sign-off command does
not run, and it does not look inside the four kinds of SRAM macro, which are
black boxes to DRC and LVS. The IR figure feeds each rail over all of its
TopMetal2 pin shapes, so it leaves out the drop of the grid above the block.
The sign-off command's RTL comparison rested 79 of 25,162 compare points of
the derivative on 20,000 random cycles; the derivative's netlist is the
error interrupt revisions' synthesized reference, which the project's own
equivalence runs prove. The release run under the release bars was not made
in this run.
