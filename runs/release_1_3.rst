=====================
Release run, v1.3
=====================

.. sectnum::

Run
===

``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=4`` with 4 threads ran
from a clean checkout of commit ee43c30 (tag ``v1.3``) and an empty build
folder, beside the locked limits, so that the lock check compared them. It
took 38 minutes, with the four sign-off runs side by side. The verdicts
were::

    SIGNOFF PASS tarqeq_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_irq: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_eco_irq: 31 passed; not applicable: rebuilt, levels, faults

Every report marks the run as a release. The lock check found the project's
copies equal to the locked files, and the record check found every main
figure within its tolerance of ``runs/signoff.csv``, which the runs of
record wrote (17 of 17 items in each revision). ``signoff/pending`` held one
row, the project's own read-back of ``tarqeq_gdc_eco_irq``, which the
sign-off command does not judge.

The make run ended with exit status 2, because that read-back failed again,
with the figures of the run of record::

    liberty  slow  wr_axi in hold slack  -0.9446  -0.9590  0.0144  0.010  FAIL
    liberty  typ   wr_axi in hold slack  -0.6613  -0.6730  0.0117  0.010  FAIL

Every other own check passed: clock tree, utilization, scan flush and
spare-cell check of each revision, the four-state runs of both RTLs, the
ECO counts (0 disturbed; 4 spares reconnected in ``tarqeq_gdc_irq``), the
three equivalence runs with the patched RTL (EQUIVALENT), the scope run
(exactly ``u_csr.interrupt_level`` and ``u_csr.read_data[0]`` differ), the
extraction gap, the hold gap and the read-back of the other three
revisions.

The final DEFs of all four revisions and both synthesized netlists are byte
for byte those of the runs of record (signoff-07, eco-signoff-06,
irq-signoff-01 and eco-irq-signoff-01).

Masks
=====

``make irq-mask-diff`` found all 140,256 placed cells the same instances in
the same places on both floorplans, and listed the layers that differ from
release 1.2's revision on the same floorplan:

======================  ====================  =====================================  ==================
Revision                Against               Layers that differ                     XOR on Metal5
======================  ====================  =====================================  ==================
``tarqeq_gdc_irq``      ``tarqeq_gdc``        Metal1 to Metal4, Via1 to Via3         none
``tarqeq_gdc_eco_irq``  ``tarqeq_gdc_eco``    Metal1 to Metal5, Via1 to Via4         5,556 um2
======================  ====================  =====================================  ==================

The release 1.3 commit's README, integration notes and run records gave
Metal1 to Metal4 and Via1 to Via3 for both floorplans. The late floorplan's
figure had been taken over from the base floorplan's without a comparison
of the final late layout, and the run of record and this run both show the
nine layers above. The documents were corrected after the release run; the
layouts did not change.

What stays open
===============

The read-back of ``tarqeq_gdc_eco_irq``'s views (``signoff/pending``), and
the known weaknesses that the README lists.
