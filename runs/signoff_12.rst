======================================
Sign-off runs of record, release 1.7
======================================

.. sectnum::

Run
===

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=3`` with 4 threads ran
from an empty build folder in a fresh clone of commit 1cb9d19, beside the
locked limits (run rec-1.7-b). It started at 11:25 UTC on 2026-12-25, took
151 minutes (9,081 s) and ended with exit status 0. It rebuilt every stage
of the nine configurations, ran the whole sign-off command on each, three
side by side, then the project's own checks, the hand-off views and their
read-back, the feed-point check and the current-density check. The nine
verdicts came within 123 minutes::

    SIGNOFF PASS tarqeq_gdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_irq: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco_irq: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_148: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_148_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_lp: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS tarqeq_gdc_lp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The current-density step runs the sign-off command once more on each
configuration with ``--only power,ir`` at the fast corner, in folders of its
own; those runs print ``SIGNOFF PARTIAL``, since they check power and IR
alone, and are no verdicts.

The runs are signoff-11 (base), eco-signoff-10 (late), irq-signoff-05
(base, error interrupt), eco-irq-signoff-05 (late, error interrupt),
g148-signoff-03 (``tarqeq_gdc_148``), g148-eco-signoff-03
(``tarqeq_gdc_148_eco``), compact-signoff-03 (``tarqeq_gdc_compact``),
lp-signoff-03 (``tarqeq_gdc_lp``, with its three planted faults caught) and
lp-eco-signoff-04 (``tarqeq_gdc_lp_eco``). The recording wrote each
configuration's main figures to ``runs/signoff.csv``, which came out equal
to the file of the recording rec-1.7-a (run record Sign-off runs of release
1.7, first recording): the run left no changed file in the clone. The
memory in use peaked at 39,566 MiB of 47 GiB, sampled every 15 s.

The final DEFs of all nine configurations are byte for byte those of
rec-1.7-a; the seven released configurations' final DEFs and netlists are
those of release 1.6's runs of record, and the low-power base's final DEF
matches the checksum that gates its late change (``lp/base_def.sha256``).

Figures
=======

Setup is the worst slack at the slow corner, func and shift; hold is the
worst at the fast corner and the same in both modes; IR drop is at the slow
corner with each rail fed at both ends of each TopMetal2 strap; the current
ratio is ``make current-density``'s worst segment or via against the
technology LEF's DC limit at the fast corner.

====================  =========  =========  =========  ========  ===============  =======  ======  ======
Configuration         Setup,     Setup,     Hold (ns)  Power     IR, VDD and VSS  Current  Synth.  Placed
                      func (ns)  shift                 (mW)                       ratio    cells   cells
====================  =========  =========  =========  ========  ===============  =======  ======  ======
tarqeq_gdc            +0.98991   +1.94418   +0.089005  53.639    0.513%, 0.495%   0.4612   32,894  42,466
tarqeq_gdc_eco        +0.33462   +1.94418   +0.089176  53.701    0.513%, 0.495%   0.4615   32,894  42,466
tarqeq_gdc_irq        +0.98991   +1.94110   +0.089004  53.639    0.513%, 0.495%   0.4612   33,277  42,466
tarqeq_gdc_eco_irq    +0.33463   +1.94110   +0.089176  53.701    0.513%, 0.495%   0.4615   33,277  42,466
tarqeq_gdc_148        +0.47647   +1.36394   +0.062367  58.781    0.533%, 0.519%   0.4508   33,001  43,507
tarqeq_gdc_148_eco    +0.47647   +1.36394   +0.062550  58.853    0.533%, 0.520%   0.4512   33,001  43,507
tarqeq_gdc_compact    +0.90893   +1.75742   +0.101928  53.469    0.444%, 0.459%   0.4552   33,277  43,163
tarqeq_gdc_lp         +0.74538   +1.57603   +0.080021  47.261    0.472%, 0.466%   0.4112   33,394  43,047
tarqeq_gdc_lp_eco     +0.53829   +1.57603   +0.080156  47.331    0.472%, 0.466%   0.4115   33,394  43,047
====================  =========  =========  =========  ========  ===============  =======  ======  ======

Every configuration had 0 router violations, 0 DRC violations, 0 antenna
violations and a clean LVS, 100% line and 99.8% branch coverage, and 26 of
30 mutants caught (19 of 20 on control logic; 18 of 20 on the low-power
revision). The workload gave 1.5019 samples per cycle (1.5025 on the
148.5 MHz grade).

Own checks
==========

Every own check in ``make signoff`` passed:

* Clock tree at the slow corner, core_clk insertion and skew: 1.751 and
  0.370 ns on the 135 MHz base revisions, 1.781 and 0.413 ns on the grade,
  1.725 and 0.373 ns on the derivative, 1.936 and 0.454 ns on the low-power
  revision (fast corner 0.869/0.237, 0.869/0.249, 0.855/0.229,
  0.959/0.268 ns).
* Late changes: 0 instances added, removed, resized or moved in each; 0
  spares reconnected on the late revision, 4 on each error interrupt
  revision, 5 on the grade's late revision and 5 on ``tarqeq_gdc_lp_eco``;
  mask and drop-in comparisons, frozen gates and checksum gates passed.
* Spare cells on each final layout and failing on a copy with eight loads
  moved onto one spare tie net; scan flush and four-state runs.
* Low-power power ratio (``make lp-power``): 47.26 mW against 53.64 mW,
  88.1%, and 47.33 mW against 53.70 mW, 88.1%, both at most 90%, from this
  run's sign-off reports.
* Word reuse bound (``make lp-reuse-reads``) and the low-power revision's
  class, drop-in and reuse checks (``make lp-checks``).
* Feed points: each configuration's ``signoff/feeds/NAME.toml`` equals the
  feed points of its routed DEF.
* Current density at the fast corner, as in the table: worst 0.4615 of the
  limit. Read per um2 of cut, which the check does not take, the Via1 to
  Via4 stacks would stand at 1.229 (Tarqeq-GDC Specification, section
  Current density).
* Read-back of the hand-off views: 74 of 74 (base), 75 of 75 (late), 74 of
  74 and 75 of 75 (error interrupt revisions), 74 of 74 and 74 of 74
  (grade), 73 of 73 (derivative), 72 of 72 and 73 of 73 (low-power).
