===================================
Sign-off runs of record, split hits
===================================

.. sectnum::

Runs
====

The runs lay out and sign off the nine configurations from the RTL with the
mended tag read (run record Split hits and the tag read). All ran with 4
threads in one build folder, which started empty in a fresh clone beside
the locked limits, and each sign-off run recorded its figures with
``--record``.

* rec-hit-a: ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=3`` on
  commit 805c6da, from 23:19 UTC on 2026-12-25 for 124 minutes. It rebuilt
  every stage and gave nine ``SIGNOFF PASS`` verdicts within 121 minutes,
  then stopped with exit status 2 in the own checks on ``make
  irq-mask-diff``. The memory in use peaked at 40,678 MiB of 47 GiB.
* rec-hit-b: the clone moved to commit 1d95ff9, which changes only the
  error interrupt ECO. Its two stages were rebuilt and
  ``signoff-irq-run`` gave irq-signoff-07. The run of
  ``tarqeq_gdc_eco_irq`` beside it was stopped, because the late revision
  under it changed next.
* rec-hit-c: the clone moved to commit 5176d21, which gives the 135 MHz
  late revision spare repeaters and changes the views of
  ``tarqeq_gdc_lp_eco`` and the read-back. The late revision and its error
  interrupt revision were rebuilt, behind the new checksum of the late DEF,
  and signed off as eco-signoff-12 and eco-irq-signoff-07. Then every own
  check of ``make signoff``, the read-back of every configuration's views,
  the feed-point check and ``make current-density`` ran on that commit.

The verdicts of record are listed below.

.. code-block:: text

    SIGNOFF PASS tarqeq_gdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_irq: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco_irq: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_148: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_148_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_lp: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS tarqeq_gdc_lp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The runs of record are signoff-12, g148-signoff-04, g148-eco-signoff-04,
compact-signoff-04, lp-signoff-04 and lp-eco-signoff-05 of rec-hit-a,
irq-signoff-07 of rec-hit-b, and eco-signoff-12 and eco-irq-signoff-07 of
rec-hit-c. rec-hit-a's eco-signoff-11, irq-signoff-06 and
eco-irq-signoff-06 also passed, on layouts that the later commits changed.
Every stage that the later commits did not change, and every DEF checksum
that gates a late change, stayed as rec-hit-a built it. The checksums
were written from a development build of the same commits and matched.

Failures on the way
===================

rec-hit-a's own checks stopped on the error interrupt revision's masks::

    mask_diff: 36 layers, 7 differ: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4
    mask_diff: layers that must stay the same differ: Via3, Metal4

The ECO's route had laid the neighbour ``_0048_`` anew with one more Metal4
segment and Via3 (commit 1d95ff9 and run record Split hits and the tag
read). With ``make -k`` the other own checks of rec-hit-a passed, and the
read-back failed on four views::

    liberty  slow  wr_axi in setup slack     3.2459  3.2615    -0.0156  0.010  FAIL   tarqeq_gdc_eco
    spef     typ   worst hold slack          0.1389  0.194525  -0.0556  0.050  FAIL   tarqeq_gdc_148
    spef     typ   worst hold slack          0.1441  0.194525  -0.0504  0.050  FAIL   tarqeq_gdc_148_eco
    spef     slow  worst setup slack         0.6452  0.750772  -0.1056  0.050  FAIL   tarqeq_gdc_lp_eco

Commits b776a49 and 5176d21 mend them, as the run record Split hits and
the tag read gives.

Figures
=======

Setup is the worst slack at the slow corner, func and shift; hold is the
worst at the fast corner, the same in both modes; IR drop is at the slow
corner with each rail fed at both ends of each TopMetal2 strap; the current
ratio is ``make current-density``'s worst segment or via against the
technology LEF's DC limit at the fast corner.

====================  =========  =========  =========  ========  ===============  =======  ======  ======
Configuration         Setup,     Setup,     Hold (ns)  Power     IR, VDD and VSS  Current  Synth.  Placed
                      func (ns)  shift                 (mW)                       ratio    cells   cells
====================  =========  =========  =========  ========  ===============  =======  ======  ======
tarqeq_gdc            +0.94627   +1.49702   +0.078448  54.863    0.585%, 0.511%   0.4127   33,310  43,166
tarqeq_gdc_eco        +0.20465   +1.49702   +0.078703  54.935    0.585%, 0.512%   0.4127   33,310  43,166
tarqeq_gdc_irq        +0.94618   +1.47533   +0.078448  54.863    0.585%, 0.511%   0.4127   33,286  43,166
tarqeq_gdc_eco_irq    +0.20456   +1.47533   +0.078734  54.935    0.585%, 0.512%   0.4127   33,286  43,166
tarqeq_gdc_148        +0.47364   +1.23402   +0.095829  59.139    0.538%, 0.607%   0.5488   33,263  43,399
tarqeq_gdc_148_eco    +0.47364   +1.23402   +0.095829  59.212    0.539%, 0.609%   0.5468   33,263  43,399
tarqeq_gdc_compact    +0.98964   +1.91119   +0.079563  54.684    0.460%, 0.490%   0.6196   33,286  42,996
tarqeq_gdc_lp         +0.75309   +1.68959   +0.047574  48.175    0.466%, 0.444%   0.4283   33,713  43,208
tarqeq_gdc_lp_eco     +0.75077   +1.68959   +0.047675  48.242    0.466%, 0.444%   0.4288   33,713  43,208
====================  =========  =========  =========  ========  ===============  =======  ======  ======

Every configuration had 0 router violations, 0 DRC violations, 0 antenna
violations and a clean LVS, 100% line and 99.8% branch coverage, and 26 of
30 mutants caught (19 of 20 on control logic; 18 of 20 on the low-power
revision). The workload gave 1.5029 samples per cycle (1.5017 on the
148.5 MHz grade).

The 135 MHz revisions draw 1.22 mW more than in release 1.7 (53.64 mW), and
the clock network alone 1.25 mW more. ``scripts/power_breakdown.py`` on irq-signoff-07 gives
the groups below, beside the breakdown of release 1.6's layout in the run
record Low-power revision. The new placement's clock tree has 2,135
buffers, 559 of them of drive 8 or 16.

=============  ============  ============
Group, mW      Release 1.6   irq-signoff-07
=============  ============  ============
Macros         16.06         16.07
Clock network  10.55         11.80
Sequential     22.61         22.69
Combinational  4.42          4.31
=============  ============  ============

Own checks
==========

The own checks of ``make signoff`` ran with ``make -k`` on commit 5176d21
in the same build folder, and passed but one:

* Clock tree at the slow corner, core_clk insertion and skew: 1.851 and
  0.393 ns on the 135 MHz revisions, 1.699 and 0.408 ns on the grade,
  1.804 and 0.464 ns on the derivative, 1.720 and 0.405 ns on the
  low-power revision (fast corner 0.923/0.242, 0.873/0.265, 0.972/0.318 and
  0.830/0.227 ns).
* Late changes: 0 instances added, removed, resized or moved in each; 5
  spares reconnected on each late pin revision, 4 on each error interrupt
  revision; mask comparisons (the error interrupt revisions differ only on
  Metal1 to Metal3, Via1 and Via2), drop-in comparisons, frozen gates and
  checksum gates passed.
* Spare cells on each final layout and failing on a copy with eight loads
  moved onto one spare tie net; scan flush and four-state runs.
* Low-power power ratio (``make lp-power``): 48.18 mW against 54.86 mW,
  87.8%, and 48.24 mW against 54.93 mW, 87.8%, both at most 90%.
* Word reuse bound (``make lp-reuse-reads``): 3 of 3 runs passed.
* Feed points: each configuration's ``signoff/feeds/NAME.toml`` equals the
  feed points of its routed DEF.
* Current density at the fast corner, as in the table: worst 0.6196 of the
  limit, on the derivative. Read per um2 of cut, which the check does not
  take, the via stacks would stand at up to 1.687 (the grade).
* Read-back of the hand-off views: every comparison passed, 75 and 75 on
  the 135 MHz revisions and 75 and 75 on their error interrupt revisions,
  72 and 72 on the grade, 72 on the derivative, 74 and 74 on the low-power
  revision.

The one failure was the spare list of ``tarqeq_gdc_eco_irq``, which did
not name the late pin change's five repeaters. Commit 5bc365a mends it;
``make irq-handoff`` and the read-back of that revision then passed on
that commit.

Not run: a release run (``SIGNOFF_RELEASE=--release``) from a clean
checkout, and a second recording to compare with. The own checks did not
run in one ``make signoff`` call after the last sign-off runs, but in
three ``make -k`` calls with its lists of targets.

