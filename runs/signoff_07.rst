======================================
Sign-off runs of record, release 1.3
======================================

.. sectnum::

Run
===

``make signoff SIGNOFF_RECORD=--record`` with 4 threads ran from an empty
build folder in a fresh clone of commit f7e724f, in 129 minutes, with the four sign-off runs one after another. It rebuilt
every stage of the four revisions, ran the whole sign-off command on each
in turn, then the project's own checks, the extraction and hold gap
measurements, the hand-off views and the read-back of every revision. It
ended with exit status 2, because one read-back failed (below). The
verdicts were::

    SIGNOFF PASS tarqeq_gdc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_irq: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco_irq: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The runs are signoff-07 (base), eco-signoff-06 (late), irq-signoff-01
(base, error interrupt) and eco-irq-signoff-01 (late, error interrupt). The
lock check had nothing to compare in the clone, which has no locked limits
beside it. The recording wrote the main figures of each revision to
``runs/signoff.csv``. Before the error interrupt ECO ran, the rebuilt base
DEF equalled the SHA-256 of run signoff-06, and both of release 1.2's final
DEFs are byte for byte those of signoff-06 and eco-signoff-05.

Figures
=======

Release 1.2's revisions gave the figures of signoff-06 and eco-signoff-05
again. The error interrupt revisions' figures, against release 1.2's, are
given in the run record Error interrupt as a metal-only change.

================================  ============  ============  ============  ============
Figure                            signoff-07    eco-signoff   irq-signoff   eco-irq-
                                                -06           -01           signoff-01
================================  ============  ============  ============  ============
Setup slack, func, slow           +0.989906 ns  +0.334620 ns  +0.989906 ns  +0.334585 ns
Hold slack, both modes, fast      +0.089005 ns  +0.089176 ns  +0.089007 ns  +0.089185 ns
Power, workload                   64.8193 mW    64.8881 mW    64.8195 mW    64.8884 mW
Signal wire length                3.2663 m      3.3679 m      3.2674 m      3.3689 m
Cell area                         788,770 um2   788,770 um2   788,770 um2   788,770 um2
Cells added, removed, resized,    -             0, 0, 0, 0    0, 0, 0, 0    0, 0, 0, 0
moved
Synthesized cells (reference)     32,894        32,894        33,277        33,277
================================  ============  ============  ============  ============

The final DEFs of the error interrupt revisions are byte for byte those of
trials irq-layers-B and eco-irq-layers-B.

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
ECO bars                       -                     0 disturbed, 0        0 disturbed, 4        0 disturbed, 0
                                                     spares                spares                spares
Masks against release 1.2      -                     9 layers differ from  7 layers differ:      9 layers differ:
on the floorplan                                     the base              Metal1-4, Via1-3      Metal1-5, Via1-4
Equivalence with the RTL       -                     -                     EQUIVALENT (patched)  EQUIVALENT (patched)
Extraction gap, AXI inputs     -                     0.080 ns at most      -                     0.081 ns at most
within 0.5 ns of failing
Hand-off read-back             74 of 74              75 of 75              74 of 74              73 of 75, **failed**
=============================  ====================  ====================  ====================  ====================

The scope run gave NOT-EQUIVALENT with exactly ``u_csr.interrupt_level`` and
``u_csr.read_data[0]`` differing, and the patched synthesis was proved
equal to the patched RTL. ``make hold-gap`` ran on the base revision as in
release 1.2 (worst slack of the fitted variant 0.088 ns, sign-off 0.089 ns).

The failed read-back is listed in ``signoff/pending``. The slow and typical
Liberty views of ``tarqeq_gdc_eco_irq`` read the write inputs' hold slack::

    liberty  slow  wr_axi in hold slack  -0.9446  -0.9590  0.0144  0.010  FAIL
    liberty  typ   wr_axi in hold slack  -0.6613  -0.6730  0.0117  0.010  FAIL
    liberty  fast  wr_axi in hold slack  -0.4831  -0.4929  0.0098  0.010  pass

Release 1.2's late revision read 0.0100, 0.0082 and 0.0079 ns there in the
same run. The write inputs drive their long wires straight from the pins,
where a timing model's table lookup is least exact, and on the changed base
the unchanged late ECO routed them slightly differently: the netlist's worst
slow-corner hold slack of the group moved from -0.9914 to -0.9590 ns.
Neither the late ECO nor the tolerance was changed.

What was not checked
====================

DRC ran with the kit's deck, whose density rules the sign-off command does
not run, and it does not look inside the four kinds of SRAM macro, which are
black boxes to DRC and LVS. The IR figure feeds each rail over all of its
TopMetal2 pin shapes, so it leaves out the drop of the grid above the block.
The sign-off command's RTL comparison rested 79 of 25,162 compare points on
20,000 random cycles in each run; the project's own equivalence runs prove
the netlists.
