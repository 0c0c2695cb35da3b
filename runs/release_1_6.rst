=====================
Release run, v1.6
=====================

.. sectnum::

Run
===

``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=3`` with 4 threads ran
from a clean checkout of commit 538028f (tag ``v1.6``) and an empty build
folder, beside the locked limits, so that the lock check compared them. It
started at 03:26 UTC on 2026-12-25, took 64 minutes (3,823 s), with three
sign-off runs side by side, and ended with exit status 0. The verdicts
were::

    SIGNOFF PASS tarqeq_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_irq: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_148: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_148_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_eco_irq: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The runs are release-1.6 (base), release-1.6-eco (late), release-1.6-irq
(base, error interrupt), release-1.6-eco-irq (late, error interrupt),
release-1.6-148 (``tarqeq_gdc_148``), release-1.6-148-eco
(``tarqeq_gdc_148_eco``) and release-1.6-compact (``tarqeq_gdc_compact``).

Every report marks the run as a release. The lock check found the project's
copies equal to the locked files (0 of 49 missing or changed), and each
configuration that has a locked limits file of its own includes it. The
record check found every main figure within its tolerance of
``runs/signoff.csv``, which the runs of record wrote (17 of 17 items in each
configuration, the derivative's row included). ``signoff/pending`` does not
exist. The derivative's goals passed: die area 3,059,741 um2 (at most
3,085,000), macro area and the workload's 1.5019 samples per cycle (at least
1.4).

In this run the DRC check left out the kit's extra rules, as it does for a
release of over 10,000 cells, and checked no density; the runs of record ran
the whole deck, extra rules included, on the same layouts and passed it. DRC
and LVS do not look inside the four kinds of SRAM macro, which are black
boxes to them. The RTL comparison of the derivative rested 79 of 25,162
compare points on 20,000 random cycles, as in its run of record; the
derivative's netlist is the error interrupt revisions' synthesized
reference, which the project's own equivalence runs prove.

The checkout held no changed file after the run. The memory in use peaked
at 36,988 MiB of 47 GiB, sampled every 15 s.

Figures
=======

The sign-off reports of this run give the figures below, equal to those of
the runs of record (run record Sign-off runs of record, release 1.6). Hold
slack is the same in both modes of every configuration.

======================  =============  =============  ============  ==========  ===========
Configuration           Setup, func,   Setup, shift,  Hold, fast    Power (mW)  Cell area
                        slow (ns)      slow (ns)      (ns)                      (um2)
======================  =============  =============  ============  ==========  ===========
``tarqeq_gdc``          +0.98991       +1.9442        +0.089005     64.819      788,770
``tarqeq_gdc_eco``      +0.33462       +1.9442        +0.089176     64.888      788,770
``tarqeq_gdc_irq``      +0.98991       +1.9411        +0.089004     64.820      788,770
``tarqeq_gdc_eco_irq``  +0.33463       +1.9411        +0.089176     64.888      788,770
``tarqeq_gdc_148``      +0.47647       +1.3639        +0.062367     71.041      792,216
``tarqeq_gdc_148_eco``  +0.47647       +1.3639        +0.062550     71.122      792,216
``tarqeq_gdc_compact``  +0.90893       +1.7574        +0.101928     64.603      788,215
======================  =============  =============  ============  ==========  ===========

The derivative's other figures in its report: die 2,205.60 x 1,387.26 um
(core 2,185.44 x 1,364.58 um), 43,163 placed cells, routed utilization
64.6%, IR drop 0.166% (1.99 mV), 0 DRC and 0 router violations, signal wire
3.227 m.

Own checks
==========

Every own check passed:

* clock tree of each configuration: insertion and skew at the slow corner
  1.751 and 0.370 ns on the 135 MHz layouts of release 1.5, 1.781 and 0.413
  ns on the grade's, 1.725 and 0.373 ns on the derivative's (0.855 and 0.229
  ns at the fast corner; limits 3.0 and 0.6 ns);
* scan flush of each configuration (9 chains), the four-state run of each
  base layout (the 135 MHz base, the error interrupt base, the grade and the
  derivative), and the spare-cell check, which also failed on its bad copy
  each time (225, 222 and 210 tie nets on the 135 MHz, grade and derivative
  layouts);
* the derivative's floorplan check on its floorplan and placed DEFs: 11 of
  11 items (die 3,059,741 um2, starting utilization 0.5805, placed 0.6244,
  core aspect 1.6015:1 with the long side north, 14 macros in 7 rows, a
  clear centre channel 180.32 um wide, halos, spine densities A 0.392, B
  0.413, F 0.497 and north band 0.396, pins, layers and scan chains); its
  bad copy is failed by CI, not by this run;
* the ECO counts: 0 instances disturbed in every late or error interrupt
  revision, with 0, 4, 4 and 5 spares reconnected in ``tarqeq_gdc_eco``,
  ``tarqeq_gdc_irq``, ``tarqeq_gdc_eco_irq`` and ``tarqeq_gdc_148_eco``;
* the equivalence runs of the patched RTL, of both 0x0101 revisions and of
  the grade's late netlist (EQUIVALENT), and the scope run (exactly
  ``u_csr.interrupt_level`` and ``u_csr.read_data[0]`` differ);
* masks: each late revision against its base keeps every placed cell and
  the TopMetal layers; each error interrupt revision differs from release
  1.2's on Metal1 to Metal3, Via1 and Via2 only; the grade keeps the 14
  macros and TopMetal layers of the 135 MHz base;
* the extraction gap at the AXI inputs: 0.133 ns at most on the 135 MHz late
  revisions against +0.335 ns, 0.128 ns on the grade's against +0.534 ns;
* the hold gap by class on the 135 MHz base;
* the grade's rate run at 40 to 49 cycles: 1.4995 samples per cycle (at
  least 1.4), and its setup slack by path class;
* the read-back of all seven configurations' views: 74, 75, 74, 75, 74, 74
  and 73 comparisons passed (in the order ``tarqeq_gdc``,
  ``tarqeq_gdc_eco``, ``tarqeq_gdc_irq``, ``tarqeq_gdc_eco_irq``,
  ``tarqeq_gdc_148``, ``tarqeq_gdc_148_eco``, ``tarqeq_gdc_compact``), 0
  failed.

Byte for byte
=============

The final DEFs of all seven configurations and the four synthesized
netlists (135 MHz, patched reference, grade and derivative) are byte for
byte those of the runs of record made from commit 0844eec. Every hand-off
view of the six released revisions (abstract, netlists, Liberty and SPEF at
three corners, SDC and lists) is byte for byte that of the runs of record,
and so that of release 1.5. The derivative's views are too, except its
three SPEF files, whose ``*DATE`` header line alone differs (the open
extractor writes the time of the run); all other lines are equal. The GDS
files differ in their headers, and the mask comparison of each of the seven
against the one of the runs of record found 0 of 36 layers different and
every placed cell in the same place (140,256 placed cells on the 135 MHz
layouts, 141,364 on the grade's, 123,751 on the derivative's).

``.ci/run`` with an empty home folder passed on the same commit in 6.9
minutes (415 s), in a fresh clone after the run.

What stays open
===============

No own check is open. The known weaknesses that the README lists stay. The
whole sign-off needs about 12 GB of memory for each run side by side; with
47 GB, three at a time is the most this machine takes.
