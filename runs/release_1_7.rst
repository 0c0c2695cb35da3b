=====================
Release run, v1.7
=====================

.. sectnum::

Run
===

``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=3`` with 4 threads ran
from a clean checkout of commit 741c99e (tag ``v1.7``) and an empty build
folder, beside the locked limits, so that the lock check compared them. It
started at 13:58 UTC on 2026-12-25, took 95 minutes (5,686 s), with three
sign-off runs side by side, and ended with exit status 0. The nine verdicts
came within 62 minutes::

    SIGNOFF PASS tarqeq_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_irq: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_eco_irq: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_148_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_148: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_lp_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tarqeq_gdc_lp: 31 passed; not applicable: frozen, rebuilt, levels

The runs are release-1.7 (base), release-1.7-eco (late), release-1.7-irq
(base, error interrupt), release-1.7-eco-irq (late, error interrupt),
release-1.7-148 (``tarqeq_gdc_148``), release-1.7-148-eco
(``tarqeq_gdc_148_eco``), release-1.7-compact (``tarqeq_gdc_compact``),
release-1.7-lp (``tarqeq_gdc_lp``) and release-1.7-lp-eco
(``tarqeq_gdc_lp_eco``).

The current-density step runs the sign-off command once more on each
configuration with ``--only power,ir`` at the fast corner, in folders of its
own; those runs print ``SIGNOFF PARTIAL``, since they check power and IR
alone, and are no verdicts.

Every report marks the run as a release. The lock check found the project's
copies equal to the locked files (0 of 50 missing or changed) and no pending
row off the locked list, and each configuration that has a locked limits
file of its own includes it. The record check found every main figure
within its tolerance of ``runs/signoff.csv``, which the runs of record
wrote (17 of 17 items in each configuration). ``signoff/pending`` does not
exist and ``tb/pending`` lists nothing. The three faults planted in
``tarqeq_gdc_lp`` were each caught by the bench. The goals of the
derivative and of the low-power revisions passed (1.5019 samples per cycle,
at least 1.4; die area within their bounds).

In this run the DRC check left out the kit's extra rules, as it does for a
release of over 10,000 cells; the runs of record ran the whole deck, extra
rules included, on the same layouts and passed it. DRC and LVS do not look
inside the four kinds of SRAM macro, which are black boxes to them. The
equivalence check compared with scan_en at 0, and its RTL comparison rests
78 of 25,414 compare points of the low-power revision on random simulation,
as in its run of record.

The checkout held no changed file after the run. The memory in use peaked
at 37,045 MiB of 47 GiB, sampled every 15 s, with the test command of
commit 2beec05 running at low priority beside the first 40 minutes.

Figures
=======

The sign-off reports of this run give the figures of the runs of record
(run record Sign-off runs of record, release 1.7). Slacks are in ns; hold
is the same in both modes.

====================  =========  =========  =========  ========  ===============  =======
Configuration         Setup,     Setup,     Hold,      Power,    IR drop, VDD     Current
                      func slow  shift      fast       slow      and VSS, slow    ratio
====================  =========  =========  =========  ========  ===============  =======
tarqeq_gdc            +0.98991   +1.94418   +0.089005  53.639    0.513%, 0.495%   0.4612
tarqeq_gdc_eco        +0.33462   +1.94418   +0.089176  53.701    0.513%, 0.495%   0.4615
tarqeq_gdc_irq        +0.98991   +1.94110   +0.089004  53.639    0.513%, 0.495%   0.4612
tarqeq_gdc_eco_irq    +0.33463   +1.94110   +0.089176  53.701    0.513%, 0.495%   0.4615
tarqeq_gdc_148        +0.47647   +1.36394   +0.062367  58.781    0.533%, 0.519%   0.4508
tarqeq_gdc_148_eco    +0.47647   +1.36394   +0.062550  58.853    0.533%, 0.520%   0.4512
tarqeq_gdc_compact    +0.90893   +1.75742   +0.101928  53.469    0.444%, 0.459%   0.4552
tarqeq_gdc_lp         +0.74538   +1.57603   +0.080021  47.261    0.472%, 0.466%   0.4112
tarqeq_gdc_lp_eco     +0.53829   +1.57603   +0.080156  47.331    0.472%, 0.466%   0.4115
====================  =========  =========  =========  ========  ===============  =======

Own checks
==========

Every own check in ``make signoff`` passed after the verdicts:

* clock tree at the slow corner, core_clk insertion and skew: 1.751 and
  0.370 ns (135 MHz base revisions), 1.781 and 0.413 ns (grade), 1.725 and
  0.373 ns (derivative), 1.936 and 0.454 ns (low-power revision); limits
  3.0 and 0.6 ns;
* scan flush of all nine configurations, the four-state run of the five
  bases (135 MHz, error interrupt, grade, derivative, low-power), and the spare-cell check on each base layout (225, 222, 210 and 261
  tie nets), which also failed on its bad copy each time;
* the late changes: 0 instances added, removed, resized or moved, with 0,
  4, 4, 5 and 5 spares reconnected in ``tarqeq_gdc_eco``,
  ``tarqeq_gdc_irq``, ``tarqeq_gdc_eco_irq``, ``tarqeq_gdc_148_eco`` and
  ``tarqeq_gdc_lp_eco``; mask, drop-in, frozen and checksum gates;
* the low-power power ratio: 47.26 of 53.64 mW and 47.33 of 53.70 mW, 88.1%
  each, at most 90%; the word reuse bound and the revision's class and
  drop-in checks;
* the feed points of all nine configurations equal to their routed DEFs,
  and current density at the fast corner as in the table;
* the read-back of all nine configurations' views: 74, 75, 74, 75, 74, 74,
  73, 72 and 73 comparisons passed (in the order of the table), 0 failed.

Byte for byte
=============

Of the 305 final DEFs, netlists and hand-off views in the two build
folders, 299 are byte for byte those of the runs of record rec-1.7-b, the
nine final DEFs among them. The other six are the SPEF views of the
derivative and of ``tarqeq_gdc_lp``, which the open extractor writes with
the time of the run: their ``*DATE`` line alone differs.

``.ci/run`` with an empty home folder passed on commit 2beec05, which
differs from the tag only in documents, in 12.0 minutes (721 s) at low
priority beside this run, and on commit 6255b76, which adds this record,
in 10.0 minutes (601 s) on an idle machine.

What stays open
===============

No own check is open. The known weaknesses that the README lists stay.
