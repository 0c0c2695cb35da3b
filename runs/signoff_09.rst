======================================
Sign-off runs of record, release 1.5
======================================

.. sectnum::

Run
===

``make signoff SIGNOFF_RECORD=--record`` with 4 threads ran from an empty
build folder in a fresh clone of commit 8f56145, beside the locked limits,
in 208 minutes (12,465 s), with the six sign-off runs one after
another. It rebuilt every stage of the four released revisions and of the
148.5 MHz grade's two, ran the whole sign-off command on each in turn, then
the project's own checks, the extraction and hold gap measurements, the
hand-off views and the read-back of every revision. It ended with exit
status 0. The verdicts were::

    SIGNOFF PASS tarqeq_gdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_irq: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco_irq: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_148: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_148_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The runs are signoff-09 (base), eco-signoff-08 (late), irq-signoff-03
(base, error interrupt), eco-irq-signoff-03 (late, error interrupt),
g148-signoff-01 (``tarqeq_gdc_148``) and g148-eco-signoff-01
(``tarqeq_gdc_148_eco``). The recording wrote the main figures of each
revision to ``runs/signoff.csv``, where the released revisions' rows did not
change and the grade's rows are new. Before each change stage ran, the
rebuilt base and late DEFs of release 1.2 equalled the SHA-256 of runs
signoff-06 and eco-signoff-05, and the grade's base DEF equalled the sum in
``grade/base_def.sha256``. The grade's final DEFs are byte for byte those
of the development runs g148-base-02 and g148-eco-03 (run record Speed grade
of 148.5 MHz, first build). The lock check compared the project with the
locked limits beside the clone, and passed in every configuration.

Figures
=======

The released revisions gave the figures of release 1.4 again (run record
Sign-off runs of record, release 1.4). The grade's figures are listed below.

================================  ======================  ======================
Figure                            g148-signoff-01         g148-eco-signoff-01
================================  ======================  ======================
Setup slack, func, slow           +0.476470 ns            +0.476470 ns
Setup slack, shift, slow          +1.363936 ns            +1.363936 ns
Hold slack, both modes, fast      +0.062367 ns            +0.062550 ns
Power, workload                   71.0412 mW              71.1216 mW
Signal wire length                3.1818 m                3.2837 m
Cell area                         792,216 um2             792,216 um2
Cells added, removed, resized,    -                       0, 0, 0, 0
moved
Nets routed again (frozen check)  -                       231
Synthesized cells                 33,001                  33,001
Workload at 36 to 44 cycles       1.5025                  1.5025
================================  ======================  ======================

Own checks
==========

The project's own checks of the grade gave the figures below. Those of the
released revisions passed with the figures of release 1.4 (insertion and
skew 1.751 and 0.370 ns, extraction gap 0.133 ns at most against +0.335 ns,
read-back 74 and 75 of 74 and 75 comparisons).

=============================  ==========================  ==========================
Check                          ``tarqeq_gdc_148``          ``tarqeq_gdc_148_eco``
=============================  ==========================  ==========================
core_clk insertion, skew,      1.781, 0.413 ns             1.781, 0.413 ns
slow
Utilization                    58.16%                      58.16%
Scan shift simulation          9 chains, 0 mismatches      9 chains, 0 mismatches
Four-state simulation          passed                      same RTL
Spare-cell check               passed, failed on the bad   not run
                               copy
ECO bars                       -                           0 disturbed, 5 spares
Masks                          14 macros and the TopMetal  11 layers differ from the
                               layers equal to the 135     base: Metal1 to Metal5,
                               MHz base's                  Via1 to Via4, Metal4 pins
Equivalence with the RTL       -                           EQUIVALENT
Extraction gap, AXI inputs     -                           0.128 ns at most, worst
                                                           sign-off slack +0.534 ns
Rate at 40 to 49 cycles        1.4995 samples per cycle    same RTL
Hand-off read-back             74 of 74                    74 of 74
=============================  ==========================  ==========================

What was not checked
====================

DRC ran with the kit's deck, whose density rules the sign-off command does
not run, and it does not look inside the four kinds of SRAM macro, which are
black boxes to DRC and LVS. The IR figure feeds each rail over all of its
TopMetal2 pin shapes, so it leaves out the drop of the grid above the block.
The sign-off command's RTL comparison rested 77 of 25,162 compare points of
the grade on 20,000 random cycles; the project's own equivalence runs prove
the netlists. The hold gap by class was measured on the 135 MHz base only.
