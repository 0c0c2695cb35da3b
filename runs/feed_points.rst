===============================
Feed points and current density
===============================

Cause
=====

Until release 1.6 every sign-off run fed VDD and VSS over the whole length
of each TopMetal2 strap, sign-off's default for block pins on their highest
layer, and drew the workload power at the typical corner. TopMetal2 is the
kit's top metal, so a parent can reach a strap only at its ends, and the
targets stand at the slow corner. The drop along the straps was left to the
parent, the straps' width and pitch were not derived, and current density
was checked nowhere.

Change
======

Each configuration now names 38 feed points a rail in
``signoff/feeds/NAME.toml``, one square of the strap's width at each end of
each strap, which ``flow/feed_points.tcl`` takes from the routed DEF, and
draws its power at ``slow_1p08V_125C``. ``make current-density`` runs power
and IR again at ``fast_1p32V_m40C`` and checks the current files with
``scripts/current_density.py`` against the technology LEF's DC limits, with
the supply wires, pins and via arrays that ``flow/grid_shapes.tcl`` dumps.
The layouts, netlists and views are not touched.

Runs
====

The trial runs below are ``signoff run signoff/NAME.toml --only power,ir``
on the released layouts of release 1.6 (build of its release run), on the
committed feed points, at the slow corner (feeds-slow-NAME) and with
``-D power_corner=fast_1p32V_m40C`` (feeds-fast-NAME). Release 1.6's runs of
record (typical corner, whole straps held) stand beside them.

=====================  ===============  ======================  ==========  ======================
Configuration          Typical, 1.6     1.6 drop VDD / VSS      Slow        Slow drop VDD / VSS
=====================  ===============  ======================  ==========  ======================
tarqeq_gdc             64.82 mW         0.120% / 0.176%         53.64 mW    0.513% / 0.495%
tarqeq_gdc_eco         64.89 mW         0.120% / 0.176%         53.70 mW    0.513% / 0.495%
tarqeq_gdc_irq         64.82 mW         0.120% / 0.176%         53.64 mW    0.513% / 0.495%
tarqeq_gdc_eco_irq     64.89 mW         0.120% / 0.176%         53.70 mW    0.513% / 0.495%
tarqeq_gdc_148         71.04 mW         0.148% / 0.179%         58.78 mW    0.533% / 0.519%
tarqeq_gdc_148_eco     71.12 mW         0.148% / 0.179%         58.85 mW    0.533% / 0.520%
tarqeq_gdc_compact     64.60 mW         0.122% / 0.166%         53.47 mW    0.444% / 0.459%
=====================  ===============  ======================  ==========  ======================

The worst point of both rails lies near the middle of the south half
(``u_cache_core.u_tag_unit`` flops at x 1,336 um, y 158 um on the 135 MHz
floorplan), between the straps' ends, as expected for a grid fed at its west
and east edges. At the fast corner the drop in percent is the same within
0.002 points.

Current at the fast corner, the largest of the three corners (61.10 mA a
rail for ``tarqeq_gdc_irq`` against 49.67 mA slow and 54.02 mA typical):

=====================  ==========  ============  ============  ============  ============
Configuration          Fast power  Metal1        Metal4        TopMetal2     Worst ratio
=====================  ==========  ============  ============  ============  ============
tarqeq_gdc             80.65 mW    0.461         0.042         0.056         0.461
tarqeq_gdc_eco         80.72 mW    0.462         0.042         0.056         0.462
tarqeq_gdc_irq         80.65 mW    0.461         0.042         0.056         0.461
tarqeq_gdc_eco_irq     80.72 mW    0.462         0.042         0.056         0.462
tarqeq_gdc_148         88.40 mW    0.451         0.045         0.061         0.451
tarqeq_gdc_148_eco     88.48 mW    0.451         0.045         0.061         0.451
tarqeq_gdc_compact     80.35 mW    0.455         0.051         0.056         0.455
=====================  ==========  ============  ============  ============  ============

Every via layer stands below 0.13 of its limit read per cut. Read per um2
of cut, the five-cut stacks under the Metal1 rails reach 1.23 (Via1 to
Via4), which the check prints and does not take (Tarqeq-GDC Specification,
section Current density).

The largest strap current is 3.00 mA at the slow corner and 3.69 mA at the
fast one, and the largest current at a strap's end 1.98 mA, 0.90 mA/um on
2.2 um.

Checks of the check
===================

The first version judged a segment that left the special wires at the
layer's minimum width. Segments into the SRAMs' Metal4 supply pins then
read 0.93 of the limit at 0.2 um, where the pins are 2.81 to 4.42 um wide,
and segments into the cells' supply pins 0.75. The dump now holds every
supply pin of every cell and macro, and a segment counts with the width of
the shape that holds both of its ends across its direction.

``make script-checks`` runs the check on a four-segment case that passes,
and fails it on the same case with 40 mA on a 2.2 um TopMetal2 strap (1.14
of the limit) and on a line that it cannot read.

Not done here
=============

The runs above are trials on release 1.6's layouts. The runs of record of
release 1.7 renew every figure; the grid itself was not changed.
