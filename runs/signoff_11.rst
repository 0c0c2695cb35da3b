==============================================
Sign-off runs of release 1.7, first recording
==============================================

Run
===

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=3`` with 4 threads ran
from an empty build folder in a fresh clone of commit c15a7ea, beside the
locked limits. It rebuilt every stage of the nine configurations and ran the
whole sign-off command on each, three side by side. All nine verdicts came
in 112 minutes::

    SIGNOFF PASS tarqeq_gdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_irq: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_eco_irq: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_148: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_148_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarqeq_gdc_lp: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS tarqeq_gdc_lp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The run was then stopped in the project's own checks, to land within the
session, so it is not a run of record: the own checks, the read-back of the
views, the feed-point check and the current-density check did not run in
it. The runs of record of release 1.7 are still to be made.

Figures
=======

The final DEFs of the seven released configurations and both synthesized
netlists are byte for byte those of release 1.6's runs of record, and the
low-power configurations' final DEFs those of lp-signoff-02 and
lp-eco-signoff-03. The recorded figures in ``runs/signoff.csv`` changed only
in power, from release 1.6's typical figures to the slow corner's.

====================  ==========  ==========  ===============  ========  ========
Configuration         1.6 power   Slow power  IR, VDD and VSS  Setup     Hold
====================  ==========  ==========  ===============  ========  ========
tarqeq_gdc            64.82 mW    53.64 mW    0.513%, 0.495%   +0.990    +0.089
tarqeq_gdc_eco        64.89 mW    53.70 mW    0.513%, 0.495%   +0.335    +0.089
tarqeq_gdc_irq        64.82 mW    53.64 mW    0.513%, 0.495%   +0.990    +0.089
tarqeq_gdc_eco_irq    64.89 mW    53.70 mW    0.513%, 0.495%   +0.335    +0.089
tarqeq_gdc_148        71.04 mW    58.78 mW    0.533%, 0.519%   +0.476    +0.062
tarqeq_gdc_148_eco    71.12 mW    58.85 mW    0.533%, 0.520%   +0.476    +0.063
tarqeq_gdc_compact    64.60 mW    53.47 mW    0.444%, 0.459%   +0.909    +0.102
tarqeq_gdc_lp         none        47.26 mW    0.472%, 0.466%   +0.745    +0.080
tarqeq_gdc_lp_eco     none        47.33 mW    0.472%, 0.466%   +0.538    +0.080
====================  ==========  ==========  ===============  ========  ========

Setup is the func mode's worst slack at the slow corner and hold the worst
of both modes at the fast corner, in ns. The low-power configurations draw
88.1% of their counterparts' power in this run.
