=================
Late revision ECO
=================

.. sectnum::

Start
=====

The late revision starts from the final database of the base revision, as
signed off in run signoff-02. Before the ECO was written, that layout was
timed with sign-off's slow-corner parasitics and the late budgets (55% in,
45% out). Only two AXI paths missed, both from ``rd_axi_arready``:

========================  =========  ==============  ===================
Group                     Endpoints  Worst (ns)      Under 0.5 ns
========================  =========  ==============  ===================
Read master, inputs       723        -0.058          242
Read master, outputs      42         +2.067          0
Write master, inputs      4          +0.794          0
Write master, outputs     180        +2.428          0
========================  =========  ==============  ===================

The worst path runs from ``rd_axi_arready`` through twelve cells into
``u_cache_core.u_rd_arbiter.rd_axi_araddr[19]``. The write group's pins move
by about 445 um to the west, which costs the write paths wire delay, and they
had the most slack.

Runs
====

Each run is ``make eco`` on that database, with the ECO stage of
``flow/eco.tcl``. The runs that decided something are listed below.

=========  ===============================================  =================================
Run        Change                                           Result
=========  ===============================================  =================================
eco-01     Pins and port cells moved, setup aim 0.05 ns     187 port cells legalized up to
                                                            476 um away, back near their old
                                                            places
eco-02     The 30% blockage over the north band's west      Largest move 9.5 um; the router
           corner removed before legalizing                 read +0.131 ns, so nothing was
                                                            repaired
eco-03     Setup aim 0.25 ns                                8 cells resized; the router read
                                                            +0.199 ns and sign-off +0.051 ns
eco-04     Buffer removal and pin swaps allowed too         The router read +0.188 ns; dropped
=========  ===============================================  =================================

The legalizer took the low-density blockage that the floorplan keeps over
the north band's west corner for full, so eco-01 put the port buffers back
beside their old pins and left the long wires on the ports. The ECO now
removes that blockage first, since it was kept as room for this change.

In eco-02 the router's extraction read 0.131 ns of setup slack at the worst
AXI input, while sign-off's read the same path as failing on the base
layout. The gap on that path is about 0.19 ns, so eco-03 aims at 0.25 ns.
Setup repair there can only size, since buffering gained nothing and buffer
removal in eco-04 lost slack. Sign-off's slack check of eco-03 passed, and
its frozen check failed only on the 193 moved pins, which
``signoff/tarqeq_gdc_eco.toml`` now lists as the allowed change.

Figures
=======

The figures of eco-03 are listed below against the base revision.

================================  ===============  ===============
Figure                            Base             eco-03
================================  ===============  ===============
AXI budgets, in and out           45%, 35%         55%, 45%
Setup slack, func, slow           +0.667 ns        +0.051 ns
Hold slack, fast                  +0.077 ns        +0.077 ns
Write pins moved                  0                193
Instances added                   0                0
Instances resized                 0                8
Instances moved                   0                211
Instances disturbed               0                216
Registers added                   0                0
Nets routed again                 0                664
core_clk insertion, skew (slow)   1.875, 0.450 ns  1.875, 0.450 ns
Utilization                       58.34%           58.34%
================================  ===============  ===============

The worst setup path of eco-03 at sign-off is the one found at the start,
``rd_axi_arready`` to ``u_cache_core.u_rd_arbiter.rd_axi_araddr[19]``::

    6.0662 ^ input external delay (4.0738 ns after the mean clock arrival)
    8.5665 v u_cache_core.u_rd_arbiter.rd_axi_araddr[19]$_DFFE_PP_/D
             -0.2200  clock uncertainty
             -0.3585  library setup time
    0.0510   slack (MET)

Its largest stage is ``rebuffer6964`` (``sg13g2_buf_2``), 0.50 ns into
153 fF, which the router's extraction reads lighter.

Sign-off run eco-signoff-01 is ``signoff run signoff/tarqeq_gdc_eco.toml
--record`` on the layout of eco-03, with the files of commit 58e9f46 (the
ECO script then called the router's repair directly rather than through its
hooks, which gives the same DEF). It took 62 minutes, 56 of them in DRC, and
ended::

    SIGNOFF PASS tarqeq_gdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its frozen check found no change to the ports, logic, clock tree, pin order
or outline, and only the 193 listed pin moves. DRC, LVS, routing and
antennas were clean, the static drop was 0.195% (2.34 mV) and the workload's
power 65.17 mW.

The ECO netlist is proved equal to the RTL by ``make equiv-eco``, and the
project's own checks of the late revision (``make eco-backend-checks``)
pass: the same clock tree figures, 58.34% utilization, all nine scan chains
flushed with no mismatch and 216 disturbed instances against the limit of
1,000. That count check was seen to fail on a report with 1,200 and on one
with no count.

Rerun on the rebuilt base
=========================

After the RTL change of case F8 the base revision was rebuilt, and the ECO
ran again on its final database in run eco-signoff-03 (run record Sign-off
runs of record with the fixed outline). Two changes to the ECO stage came
first. Extraction now uses the technology LEF's via resistance, which the
platform's settings had cut to a tenth. The setup aim comes from ``make
eco-gap``, which times every endpoint that an AXI input reaches with the
flow's extraction and with sign-off's slow parasitics. On the layout of
eco-03 the gap over the endpoints within 0.5 ns of failing was 0.133 ns at
most (mean 0.077 ns) with the platform's via resistance and 0.113 ns (mean
0.049 ns) with the LEF's. The aim is 0.12 ns plus 0.10 ns wanted at
sign-off, so 0.22 ns.

The ECO then disturbed 288 instances (2 added, 16 resized, 274 moved), and
sign-off found +0.170 ns of setup slack on the path from ``rd_axi_arready``
to ``u_cache_core.u_miss_tracker.request_pending[4]``, against +0.051 ns
before. The gap measured after that run was 0.088 ns at most over 184
endpoints. The list of disturbed instances is written by ``make eco`` into
the late revision's hand-off folder as ``tarqeq_gdc_eco_disturbed.txt``.
