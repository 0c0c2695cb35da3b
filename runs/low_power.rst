==================
Low-power revision
==================

Reference
=========

The revision's target is 90% of the workload power of ``tarqeq_gdc_irq``
(base floorplan) and of ``tarqeq_gdc_eco_irq`` (late floorplan) at the slow
corner. The references are the trial runs feeds-slow-tarqeq_gdc_irq and
feeds-slow-tarqeq_gdc_eco_irq on release 1.6's layouts (run record Feed
points and current density): 53.64 mW and 53.70 mW, so the revision must
draw at most 48.28 mW and 48.33 mW.

Breakdown
=========

``scripts/power_breakdown.py`` on the run feeds-slow-tarqeq_gdc_irq, with
the enables of ``make macro-enables`` (32,727 workload cycles):

.. code-block:: text

   group                          mW   share
   macro                       16.06   29.9%
   clock                       10.55   19.7%
   sequential                  22.61   42.2%
   combinational                4.42    8.2%
   leakage                      0.06    0.1%

   clock tree                            10.39   19.4%
   u_cache_core.u_bank_array              3.68    6.9%
   u_cache_core.u_tag_unit                3.52    6.6%
   u_coord_gen                            3.36    6.3%

   u_cache_core.u_bank_array.g_bank[0].u_sram.g_256x64.u_macro   0.678   8837   1816   32.6%
   u_cache_core.u_req_fifo0.u_sram.u_macro                       4.636  28370  28370   96.9%
   u_out_fifo.u_macro.g_64x64.u_macro                            1.002   6144   6144   37.5%

The plan counted 12.7 mW at typical for the data banks' reads; sign-off
gives all eight banks 5.37 mW at the slow corner, while the two request
FIFOs draw 9.27 mW. The flops' clock pins and the clock tree are 62% of the
block.

Trials
======

Each trial is a full layout (synthesis to finish, 4 threads) in a build
folder of its own, then ``signoff run --only power`` on its final DEF with
the revision's feed points and the slow corner. All stages finished with no
violation and no overflow.

===========  ================================================  =========  =======  ===========
Run          Change                                            Power      Ratio    Slack, hold
===========  ================================================  =========  =======  ===========
lp-power-00  0x0101 RTL laid out anew against the late read    54.20 mW   101.0%   0.378, 0.054
             budgets, released settings
lp-power-01  as 00, leaf clusters of 120 um                    52.97 mW   98.8%    0.416, 0.100
lp-power-02  as 01, with the revision's RTL                    47.44 mW   88.4%    0.151, 0.105
lp-power-03  as 02, power recovery on 50% of the paths         47.26 mW   88.1%    0.365, 0.076
===========  ================================================  =========  =======  ===========

Ratio is against 53.64 mW; slack and hold are the finishing stage's worst
setup at the slow corner and hold at the fast one, in ns. The groups move as
below.

=============  ===========  ===========  ===========  ===========
Group, mW      00           01           02           03
=============  ===========  ===========  ===========  ===========
Macros         16.09        16.09        12.59        12.59
Clock network  11.10        9.95         9.40         9.36
Sequential     22.64        22.59        20.88        20.89
Combinational  4.36         4.34         4.57         4.42
=============  ===========  ===========  ===========  ===========

Laying the base out against the late read budgets costs 0.56 mW over the
released layout. Leaf clusters of 120 um cut the tree of core_clk from 2,288
buffers (1,834 leaves, 3.8 sinks each) to 1,488 (1,156 leaves), with the
same skew of 0.32 ns. The revision's RTL takes 3.50 mW off the macros (the
data banks read 67.5% less) and 1.71 mW off the flops and 0.55 mW off the
clock network (the capture registers behind their gates), and adds 0.23 mW
of combinational logic for the held words. Power recovery sized 326 cells
down and 54 up and saved 0.18 mW.

The late change on lp-power-02 (lp-power-02e) moved the 193 write pins and
routed their nets again with no instance disturbed, and drew 47.51 mW,
88.5% of 53.70 mW.

Power recovery keeps every cell on an AXI port path, from a port to the
first register or from the last register to a port, at its size and place:
the 2,858 cells are held and locked, and the stage fails if any of them
changed. A copy of the stage without the hold sized or moved 156 of them
and failed.

Clock gates inferred by synthesis
=================================

Synthesis can turn register enables into clock gates. On the 0x0101 RTL it
inferred 262 gates, 256 of them 3-bit gates on the line-use table's epoch
registers behind the RTL's row gates, and gated 27 more flops, about 0.2 mW
of their power. Most enables of the 2,950 flops with an enable on a free
clock (13.1 mW) pass through the reset synchronizers' scan bypass, which the
inference does not take: without the bypass a scratch copy gated 5,249
flops. The lever was not taken, and no layout was made with it.

Sign-off trials
===============

``signoff run signoff/tarqeq_gdc_lp.toml`` on the layout of lp-power-02
(lp-signoff-01, before power recovery was set) passed 29 checks and failed
only record, which had no row. On the final settings, whose base equals
lp-power-03 byte for byte, the base with ``--record`` (lp-signoff-02) and
the late revision without it (lp-eco-signoff-01) and then with it
(lp-eco-signoff-02) gave the figures below.

==========================  ==================  ===================
Figure                      ``tarqeq_gdc_lp``   ``tarqeq_gdc_lp_eco``
==========================  ==================  ===================
Run                         lp-signoff-02       lp-eco-signoff-03
Verdict                     SIGNOFF PASS        SIGNOFF PASS
Setup, func, slow corner    +0.745 ns           +0.538 ns
Hold, fast corner           +0.080 ns           +0.080 ns
Workload power, slow        47.26 mW            47.33 mW
Against the counterpart     88.1% of 53.64 mW   88.1% of 53.70 mW
IR drop, VDD and VSS        0.472%, 0.466%      0.472%, 0.466%
Cells after synthesis       33,394              33,394
Mutants, all and control    26 of 30, 18 of 20  26 of 30, 18 of 20
Views read back             72 of 72            73 of 73
Insertion, skew, slow       1.936, 0.454 ns     same tree
==========================  ==================  ===================

The first late change (lp-eco-signoff-01 and -02) moved the 193 write pins
and routed their nets again with no instance touched, and signed off, but
the read-back of its views failed: the Liberty views read the write inputs'
setup up to 0.025 ns slower than the netlist, past the tolerance of
0.010 ns, since a view gives a pin one lumped capacitance. As on the
148.5 MHz grade, each moved input with a pin wire over 350 um now gets a
spare buffer beside the pin, in metal: 5 spares reconnected, no instance
added, removed, resized or moved, and the views then read within
0.003 ns. A first sign-off of that change read a GDS from before it and
failed LVS with opens and shorts at the five spares; with the GDS rebuilt
the sign-off passed (lp-eco-signoff-03). The frozen check found no change
to the ports, logic, clock tree, base layers, pins, pin order or outline.
Its masks differ from the base's only on Metal1 to Metal5, their vias and
the Metal4 pins and texts, with every placed cell in the same place. The
drop-in check found the base's macros and TopMetal layers, vias, pins and
texts equal to those of ``tarqeq_gdc_irq``, and only standard cells in
other places. The base's own checks (clock tree, scan flush, four-state
run, spare cells on the layout and on a bad copy) passed, and current
density at the fast corner stands at 0.411 of the limit.

With trial sign-offs of ``tarqeq_gdc_irq`` and ``tarqeq_gdc_eco_irq`` at the
slow corner in the same build (both passed every check but record), ``make
lp-power`` passed: 47.26 mW against 53.64 mW (88.1%) and 47.33 mW against
53.70 mW (88.1%).

Not done here
=============

The power ratio check needs sign-off runs of ``tarqeq_gdc_irq`` and
``tarqeq_gdc_eco_irq`` at the slow corner from the same build; the runs of
record of all nine configurations, the read-back of the revision's views,
and the release run are still to come.
