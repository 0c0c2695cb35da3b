=====================
Release run, v1.4
=====================

.. sectnum::

Run
===

``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=4`` with 4 threads ran
from a clean checkout of commit 78a3c44 (tag ``v1.4``) and an empty build
folder, beside the locked limits, so that the lock check compared them. It
took 36 minutes (2,184 s), with the four sign-off runs side by side, and
ended with exit status 0. The verdicts were::

    SIGNOFF PASS tarqeq_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_irq: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_eco_irq: 31 passed; not applicable: rebuilt, levels, faults

Every report marks the run as a release. The lock check found the project's
copies equal to the locked files, and the record check found every main
figure within its tolerance of ``runs/signoff.csv``, which the runs of
record wrote (17 of 17 items in each revision). ``signoff/pending`` does not
exist. In this run the DRC check left out the kit's extra rules, as it does
for a release of over 10,000 cells; the runs of record ran the whole deck
on the same layouts and passed it. The checkout held no changed file after
the run.

Every own check passed: clock tree, utilization, scan flush and spare-cell
check of each revision, the four-state runs of both RTLs, the ECO counts
(0 disturbed, 4 spares reconnected in each error interrupt revision), the
three equivalence runs with the patched RTL (EQUIVALENT), the scope run
(exactly ``u_csr.interrupt_level`` and ``u_csr.read_data[0]`` differ), the
extraction gap (0.080 ns at most on both late revisions, under their setup
slack of +0.335 ns), the hold gap, and the read-back of all four
revisions (74, 75, 74 and 75 comparisons, the late revisions' write inputs
at 0.0100 ns against the tolerance of 0.010 ns).

The final DEFs of all four revisions and both synthesized netlists are byte
for byte those of the runs of record (signoff-08, eco-signoff-07,
irq-signoff-02 and eco-irq-signoff-02). ``.ci/run`` with an empty home
folder passed on the same commit in 15.7 minutes, beside this run.

Masks
=====

``make irq-mask-diff`` found all 140,256 placed cells the same instances in
the same places on both floorplans, and listed the layers that differ from
release 1.2's revision on the same floorplan:

======================  ====================  ================================  ===================
Revision                Against               Layers that differ                Write nets changed
======================  ====================  ================================  ===================
``tarqeq_gdc_irq``      ``tarqeq_gdc``        Metal1 to Metal3, Via1 and Via2   0 of 193
``tarqeq_gdc_eco_irq``  ``tarqeq_gdc_eco``    Metal1 to Metal3, Via1 and Via2   0 of 193
======================  ====================  ================================  ===================

What stays open
===============

No own check is open. The known weaknesses that the README lists stay.
Release 1.3's layouts of the error interrupt revisions are replaced by
these and are not handed off after this release.
