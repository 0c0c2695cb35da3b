======================================
Sign-off runs of record, release 1.4
======================================

.. sectnum::

Run
===

``make signoff SIGNOFF_RECORD=--record`` with 4 threads ran from an empty
build folder in a fresh clone of commit 5e138cf, in 117 minutes (6,998 s),
with the four sign-off runs one after another. It rebuilt every stage of
the four revisions, ran the whole sign-off command on each in turn, then
the project's own checks, the extraction and hold gap measurements, the
hand-off views and the read-back of every revision. It ended with exit
status 0. The verdicts were::

    SIGNOFF PASS tarqeq_gdc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_irq: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco_irq: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The runs are signoff-08 (base), eco-signoff-07 (late), irq-signoff-02
(base, error interrupt) and eco-irq-signoff-02 (late, error interrupt). The
lock check had nothing to compare in the clone, which has no locked limits
beside it. The recording wrote the main figures of each revision to
``runs/signoff.csv``, where only the error interrupt revisions' rows
changed. Before the error interrupt stage ran on each floorplan, the rebuilt
base and late DEFs equalled the SHA-256 of runs signoff-06 and
eco-signoff-05. Both synthesized netlists and all four final DEFs are byte
for byte those of the trials in the run record Error interrupt on the late
revision's database.

Figures
=======

Release 1.2's revisions gave the figures of signoff-06 and eco-signoff-05
again. The error interrupt revisions' figures, against release 1.3's and
release 1.2's, are given in the run record Error interrupt on the late
revision's database.

================================  ============  ============  ============  ============
Figure                            signoff-08    eco-signoff   irq-signoff   eco-irq-
                                                -07           -02           signoff-02
================================  ============  ============  ============  ============
Setup slack, func, slow           +0.989906 ns  +0.334620 ns  +0.989906 ns  +0.334628 ns
Setup slack, shift, slow          +1.944182 ns  +1.944182 ns  +1.941096 ns  +1.941096 ns
Hold slack, both modes, fast      +0.089005 ns  +0.089176 ns  +0.089004 ns  +0.089176 ns
Power, workload                   64.8193 mW    64.8881 mW    64.8196 mW    64.8883 mW
Signal wire length                3.2663 m      3.3679 m      3.2674 m      3.3689 m
Cell area                         788,770 um2   788,770 um2   788,770 um2   788,770 um2
Cells added, removed, resized,    -             0, 0, 0, 0    0, 0, 0, 0    0, 0, 0, 0
moved
Nets routed again (frozen check)  -             227           26            26
Synthesized cells (reference)     32,894        32,894        33,277        33,277
================================  ============  ============  ============  ============

Own checks
==========

The project's own checks passed after it:

=============================  ====================  ====================  ====================  ====================
Check                          Base                  Late                  Base, 0x0101          Late, 0x0101
=============================  ====================  ====================  ====================  ====================
core_clk insertion, skew,      1.751, 0.370 ns       1.751, 0.370 ns       1.751, 0.370 ns       1.751, 0.370 ns
slow
Utilization                    58.06%                58.06%                58.06%                58.06%
Scan shift simulation          9 chains, 0           9 chains, 0           9 chains, 0           9 chains, 0
                               mismatches            mismatches            mismatches            mismatches
Four-state simulation          passed                same RTL              passed (patched)      same RTL
Spare-cell check               passed, failed on     not run               passed, failed on     passed, failed on
                               the bad copy                                the bad copy          the bad copy
ECO bars                       -                     0 disturbed, 0        0 disturbed, 4        0 disturbed, 4
                                                     spares                spares                spares
Masks against release 1.2      -                     11 layers differ      5 layers differ:      5 layers differ:
on the floorplan                                     from the base         Metal1-3, Via1-2      Metal1-3, Via1-2
Write nets that differ         -                     -                     0 of 193              0 of 193
Equivalence with the RTL       -                     -                     EQUIVALENT (patched)  EQUIVALENT (patched)
Extraction gap, AXI inputs     -                     0.080 ns at most      -                     0.080 ns at most
within 0.5 ns of failing
Hand-off read-back             74 of 74              75 of 75              74 of 74              75 of 75
=============================  ====================  ====================  ====================  ====================

The late revision's 11 layers against the base are Metal1 to Metal5, Via1
to Via4 and the moved pins' shapes and labels on Metal4, as in release 1.2.
The scope run gave NOT-EQUIVALENT with exactly ``u_csr.interrupt_level``
and ``u_csr.read_data[0]`` differing, and the patched synthesis was proved
equal to the patched RTL. ``make hold-gap`` gave the figures of release
1.3 (worst slack of the SPEF variant 0.088 ns, sign-off 0.089 ns). On the
late floorplan the setup slack of +0.335 ns in both revisions is above the
extraction gap of 0.080 ns.

Both late revisions' Liberty views read the write inputs' hold slack
exactly at the read-back's tolerance at the slow corner::

    liberty  slow  wr_axi in hold slack  -0.9814  -0.9914  0.0100  0.010  pass
    liberty  typ   wr_axi in hold slack  -0.6857  -0.6939  0.0082  0.010  pass
    liberty  fast  wr_axi in hold slack  -0.5014  -0.5093  0.0079  0.010  pass

The cause is the layout (run record Error interrupt on the late revision's
database, section Read-back). ``signoff/pending`` was removed after this run.

What was not checked
====================

DRC ran with the kit's deck, whose density rules the sign-off command does
not run, and it does not look inside the four kinds of SRAM macro, which are
black boxes to DRC and LVS. The IR figure feeds each rail over all of its
TopMetal2 pin shapes, so it leaves out the drop of the grid above the block.
The sign-off command's RTL comparison rested 79 of 25,162 compare points on
20,000 random cycles in each run; the project's own equivalence runs prove
the netlists.
