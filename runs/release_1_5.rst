=====================
Release run, v1.5
=====================

.. sectnum::

Run
===

``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=3`` with 4 threads ran
from a clean checkout of commit 9add27f (tag ``v1.5``) and an empty build
folder, beside the locked limits, so that the lock check compared them. It
took 61 minutes (3,669 s), with three sign-off runs side by side, and ended
with exit status 0. The verdicts were::

    SIGNOFF PASS tarqeq_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_irq: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_eco_irq: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_148: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_148_eco: 31 passed; not applicable: rebuilt, levels, faults

Every report marks the run as a release. The lock check found the project's
copies equal to the locked files, and the record check found every main
figure within its tolerance of ``runs/signoff.csv``, which the runs of
record wrote (17 of 17 items in each revision). ``signoff/pending`` does not
exist. In this run the DRC check left out the kit's extra rules, as it does
for a release of over 10,000 cells; the runs of record ran the whole deck
on the same layouts and passed it. The checkout held no changed file after
the run. The memory in use peaked at 37.2 GB of 47 GB, sampled every 15 s.

A first attempt on the same commit, with ``SIGNOFF_JOBS=6``, ran out of
memory (run release-1.5-try). The kernel ended one process of each late
revision's sign-off run (``tarqeq_gdc_eco``, ``tarqeq_gdc_eco_irq`` and
``tarqeq_gdc_148_eco``), 12, 15 and 27 minutes into the run, up to 6.2 GB
each, and make stopped with exit status 2 after 33 minutes. The other three
runs had given ``SIGNOFF PASS``. CI had ended before the first of these.
The run above replaced it from a new clone and an empty build folder.

Figures
=======

The sign-off reports of this run give the figures below, equal to those of
the runs of record (run record Sign-off runs of record, release 1.5). Hold
slack is the same in both modes of every revision.

======================  =============  =============  ============  ==========  ===========
Revision                Setup, func,   Setup, shift,  Hold, fast    Power (mW)  Cell area
                        slow (ns)      slow (ns)      (ns)                      (um2)
======================  =============  =============  ============  ==========  ===========
``tarqeq_gdc``          +0.98991       +1.9442        +0.089005     64.819      788,770
``tarqeq_gdc_eco``      +0.33462       +1.9442        +0.089176     64.888      788,770
``tarqeq_gdc_irq``      +0.98991       +1.9411        +0.089004     64.820      788,770
``tarqeq_gdc_eco_irq``  +0.33463       +1.9411        +0.089176     64.888      788,770
``tarqeq_gdc_148``      +0.47647       +1.3639        +0.062367     71.041      792,216
``tarqeq_gdc_148_eco``  +0.47647       +1.3639        +0.062550     71.122      792,216
======================  =============  =============  ============  ==========  ===========

Own checks
==========

Every own check passed:

* clock tree of each revision: insertion and skew at the slow corner 1.751
  and 0.370 ns on the 135 MHz layouts, 1.781 and 0.413 ns on the grade's
  (limits 3.0 and 0.6 ns);
* scan flush of each revision (9 chains), the utilization report and the
  spare-cell check, which also failed on its bad copy each time;
* the ECO counts: 0 instances disturbed in every late or error interrupt
  revision, with 0, 4, 4 and 5 spares reconnected in ``tarqeq_gdc_eco``,
  ``tarqeq_gdc_irq``, ``tarqeq_gdc_eco_irq`` and ``tarqeq_gdc_148_eco``;
* the equivalence runs of the patched RTL, of both 0x0101 revisions and of
  the grade's late netlist (EQUIVALENT), and the scope run (exactly
  ``u_csr.interrupt_level`` and ``u_csr.read_data[0]`` differ);
* masks: each late revision against its base keeps every placed cell and
  the TopMetal layers; each error interrupt revision differs from release
  1.2's on Metal1 to Metal3, Via1 and Via2 only, with 0 of 193 write nets
  changed; the grade keeps the 14 macros and TopMetal layers of the 135 MHz
  base;
* the extraction gap at the AXI inputs: 0.133 ns at most on the 135 MHz late
  revisions against +0.335 ns, 0.128 ns on the grade's against +0.534 ns;
* the hold gap by class on the 135 MHz base;
* the grade's rate run at 40 to 49 cycles: 1.4995 samples per cycle (at
  least 1.4), and its setup slack by path class, equal class by class to the
  trial and sign-off figures of the run record Speed grade of 148.5 MHz,
  first build;
* the read-back of all six revisions: 74, 75, 74, 75, 74 and 74 comparisons
  passed (in the order of the table above).

Byte for byte
=============

The final DEFs of all six revisions and the three synthesized netlists
(135 MHz, patched reference and grade) are byte for byte those of the runs
of record made from commit 8f56145. The grade's base DEF has the sum in
``grade/base_def.sha256``, which gates the late change. Every hand-off view
(abstract, netlists, Liberty and SPEF at three corners, SDC and lists) is
byte for byte that of the runs of record; only the logs beside them differ.
The GDS files differ in their headers, and the mask comparison of each
against the recorded one found 0 of 36 layers different and every placed
cell in the same place.

``.ci/run`` with an empty home folder passed on the same commit in 7.9
minutes (473 s), beside the first attempt.

What stays open
===============

No own check is open. The known weaknesses that the README lists stay. The
whole sign-off needs about 12 GB of memory for each run side by side; with
47 GB, three at a time is the most this machine took.
