=====================================
Speed grade of 148.5 MHz, first build
=====================================

.. sectnum::

Aim
===

Release 1.5 adds a grade of the block with core_clk at 6.734 ns (148.5 MHz)
and the function of VERSION 0x0101, on the 135 MHz floorplan: the base
revision ``tarqeq_gdc_148`` and the late pin revision ``tarqeq_gdc_148_eco``
(Tarqeq-GDC Specification, section Speed grade of 148.5 MHz). This record
gives the synthesis and placement trial by path class, the rate run that
sets ``MISS_DEPTH``, the layout, the late change before and after, and the
first sign-off of both revisions. All runs below are on build folders of
commit a7c1349 or its working tree, with 4 threads.

Synthesis and placement trial
=============================

``make g148-place`` synthesized the grade's copy of the RTL at 6.734 ns with
clock gates, swapped in the scan flops after the floorplan and placed the
block on the 135 MHz floorplan (outline, pins, macros, power grid unchanged).
The grade's base repairs against ``constraints/tarqeq_gdc_148_layout.sdc``,
which holds the read group at the late budgets plus the late change's aim of
0.22 ns (3.991 ns in, 3.318 ns out)::

    cells 33015
    registers 7018
    Cells                               37227
    Setup WNS (ns)                      0.023
    scan_en: 7077 sinks, 1012 buffers in 4 levels, largest fanout 8
    Shift setup WNS (ns)                0.929

``flow/path_classes.tcl`` (``make grade-classes``) timed the placement
(run g148-trial-01) at the slow corner with placement estimates, ideal
clocks, the 5% derates and 0.22 ns of uncertainty, against the grade's
sign-off SDC, and then the AXI ports against the late revision's SDC. No
class failed, so no class needed a change, and the RTL stays that of
VERSION 0x0101. The table gives the worst slack of each class at the trial
and on the routed base (run g148-base-02, the flow's own extraction and
propagated clocks).

==========================================  =========  ========  ==============  =====================================================
Class                                       Endpoints  Trial     Routed base     Worst path on the routed base
==========================================  =========  ========  ==============  =====================================================
Register to register, coordinate generator  1,024      +0.253    +0.758          ``u_coord_gen.step_x[3]`` to ``raw_x1[15]``
Register to register, all                   6,807      +0.187    +0.758          the same
SRAM outputs                                791        +0.286    +0.526          the output FIFO's ``A_DOUT[10]`` to its flop
SRAM inputs                                 1,090      +1.659    +2.022          a tag bank's ``A_MEN``
AXI inputs, 45%                             727        +0.984    +1.280          ``rd_axi_arready`` to ``request_pending``
AXI inputs, late budget 3.771 ns            727        +0.243    +0.557          the same
AXI outputs, 35%                            222        +2.035    +2.121          ``u_rd_arbiter.rd_axi_araddr`` to its port
AXI outputs, late budget 3.098 ns           222        +1.293    +1.342          the same
Register port, reg_clk to core_clk          585        +0.928    +1.557          ``hold_addr`` to ``u_csr.cycles``
Register port, core_clk to reg_clk          19         +4.654    +4.941          core reset level to ``u_core_running_sync``
Reset recovery, core reset                  1,661      +0.991    +1.756          ``u_core_reset_sync.stage2`` to a ``RESET_B``
Clock-gate enables                          62         +1.383    +1.244          ``u_tag_unit.s2_row0`` to a stage-0 gate
Hit, conflict and stall decision            3,796      +0.394    +0.639          a tag bank's ``A_DOUT[0]`` to ``tag_data0[0]``
==========================================  =========  ========  ==============  =====================================================

The SRAM outputs are the tightest class, as the 162 MHz arithmetic of the
specification expects: the request FIFOs' and banks' clock-to-output of
about 5.2 ns leaves under 0.5 ns for the wire from the macro pin to the
capture flop and the skew. The read inputs keep the late change's aim of
0.22 ns at 3.771 ns on the placement and on the routed base, so the late
floorplan needs no read-path repair (design review case S4).

Rate run and MISS_DEPTH
=======================

The fabric's read latency of 267 to 326 ns is 40 to 49 cycles at 6.734 ns.
``make grade-rate`` runs the workload test through
``tb/tarqeq_gdc_rate_tb.sv`` at that range, on the grade's design
description::

    core_clk period     6.734 ns
    MISS_DEPTH          8
    read latency        40 to 49 cycles
    latency seen        41 to 60 cycles, mean 46.6, 1829 bursts
    frame cycles        32780
    samples per cycle   1.4995 (least 1.4)
    RATE PASS

The depth sweep ran ``scripts/run_rate.sh`` with ``RATE_DEPTH`` on a copy of
the same RTL at 6.734 ns.

==========  =================  ============  =================
MISS_DEPTH  Latency (cycles)   Frame cycles  Samples per cycle
==========  =================  ============  =================
8           40 to 49           32,780        1.4995
10          40 to 49           32,714        1.5025
12          40 to 49           32,722        1.5021
8           36 to 44           32,714        1.5025
8           90 to 110          34,015        1.4450
==========  =================  ============  =================

Depth 8, the smallest accepted, meets 1.4, so the grade is built at
``MISS_DEPTH_148`` 8 and reads 0x0008 in CONFIG. The fill trackers do not
bind the rate at this depth: twice the latency costs 4%. With a bar of 1.6
in place of 1.4 the same run failed as it must::

    samples per cycle   1.4995 (least 1.6)
    RATE FAIL: 1.4995 samples per cycle is under 1.6

Layout of the base revision
===========================

The clock tree, routing, hold repair with the wire settings fitted to
sign-off's extraction (release 1.1), the spare gates after routing (release
1.2), fill and GDS are the released flow's stages, run by ``make
g148-finish`` and ``make g148-gds``.

The first sign-off (run g148-base-01) failed one electrical item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The clock tree stage gives an input port a buffer of its own unless every
load is already a buffer. On this placement ``core_rst_n`` drove only a
repair buffer, ``load_slew11535`` (``SOURCE TIMING``), so it got no port
buffer, and a later repair removed the repair buffer. A repair buffer on an
input no longer counts as the port's buffer (commit 4127070). No input of
the released placement drives a repair buffer alone, and the four released
DEFs, both netlists and every view rebuilt byte for byte after the change.
The second build (run g148-base-02) added 387 port buffers in place of 386.

The base revision's layout is summed up below (run g148-base-02; the clock
figures are those of ``make g148-clock-report`` over every register and
macro clock pin).

================================  =====================
Figure                            ``tarqeq_gdc_148``
================================  =====================
Port buffers                      387
Global route overflow             0
Setup, flow, after routing        +0.145 ns (layout SDC)
core_clk insertion, slow, fast    1.781 ns, 0.869 ns
core_clk skew, slow, fast         0.413 ns, 0.249 ns
Spare cells                       74 groups, 786 gates, 222 ties
Placed cells, utilization         43,507, 58.2%
Cell area                         792,216 um2
Signal wire length                3.182 m
Setup, func and shift, slow       +0.476 ns, +1.364 ns
Hold, func and shift, fast        +0.062 ns, +0.062 ns
Power, workload                   71.04 mW
Static IR drop                    0.18%
================================  =====================

The worst setup path at sign-off ends in the coordinate generator, and the
SRAM outputs follow at +0.526 ns on the flow's extraction.

Late revision
=============

``make g148-eco`` first compares the base DEF with ``grade/base_def.sha256``
and stops on any other. It then runs the released late change on
``tarqeq_gdc_148``'s routed database with the late functional SDC
(3.771 ns in, 3.098 ns out). In the first build (run g148-eco-02) every
write port met the aim in the first round, so the change moved only the 193
pins of the write group and routed their nets anew, with no cell added,
removed, resized or moved. That revision passed every sign-off check but the
record, and the grade's own checks, but the read-back of its views failed
on the write inputs' setup::

    liberty slow  wr_axi in setup slack  2.6867  2.7402  -0.0535  0.010  FAIL
    liberty typ   wr_axi in setup slack  2.7414  2.7781  -0.0367  0.010  FAIL
    liberty fast  wr_axi in setup slack  2.7589  2.7807  -0.0218  0.010  FAIL

The five write inputs drive 476 to 524 um of wire from their moved pins to
port buffers that stay beside the base revision's pins. A Liberty view gives
such a pin one lumped capacitance (117 fF on ``wr_axi_awready``), so its
driving cell reads slower in the view than on the routed netlist, where the
wire's resistance shields part of it. The released late revision has the
same wires of about 496 um and reads back at exactly the tolerance, on hold.

The late change now takes a limit on the wire from a moved input pin to its
first cell and gives a longer one a repeater: the free spare buffer nearest
the pin, reconnected in metal, by the same code that serves a port below the
setup aim (commit 8f56145). The grade sets 350 um, above the farthest spare
chosen. The second build (run g148-eco-03) took five spares::

    wr_axi_awready: pin wire 476 um, spare spare_g058_00_buf_2 at 343.2 um
    wr_axi_wready: pin wire 521 um, spare spare_g064_00_buf_2 at 171.1 um
    wr_axi_bresp[0]: pin wire 523 um, spare spare_g064_10_buf_4 at 171.6 um
    wr_axi_bresp[1]: pin wire 524 um, spare spare_g064_01_buf_4 at 169.9 um
    wr_axi_bvalid: pin wire 518 um, spare spare_g065_00_buf_2 at 321.5 um
    round 1: 0 write ports below the aim of 0.22 ns

and its views then read back within 0.3 ps::

    liberty slow  wr_axi in setup slack  2.6568  2.6569  -0.0001  0.010  pass
    liberty slow  wr_axi in hold slack   -0.8898 -0.8900  0.0002  0.010  pass

The released late revision keeps no limit, and its DEF rebuilt byte for
byte after the change. The late revision's figures before and after the
change are listed below.

========================================  ====================  ====================
Figure                                    g148-eco-02           g148-eco-03
========================================  ====================  ====================
Spares reconnected                        0                     5 buffers
Cells added, removed, resized, moved      0, 0, 0, 0            0, 0, 0, 0
Nets routed anew (sign-off's count)       222                   231
Setup, func and shift, slow               +0.476 ns, +1.364 ns  +0.476 ns, +1.364 ns
AXI inputs at 3.771 ns, sign-off          +0.534 ns             +0.534 ns
Extraction gap at the AXI inputs, most    0.110 ns              0.128 ns
Hold, func and shift, fast                +0.063 ns, +0.063 ns  +0.063 ns, +0.063 ns
Power, workload                           71.11 mW              71.12 mW
Signal wire length                        3.283 m               3.284 m
Layers that differ from the base          Metal1 to Metal5,     Metal1 to Metal5,
                                          Via1 to Via4          Via1 to Via4
Views read back                           71 of 74              74 of 74
========================================  ====================  ====================

The late revision's worst setup path is the base's, inside the block, so
its setup slack is above the extraction gap by 0.35 ns. The layer list
comes from ``make g148-mask-diff``, with TopMetal1, TopMetal2 and their vias
the same. Its equivalence with the grade's RTL (``make g148-equiv-eco``)
passed, and the scan chains flushed.

Sign-off
========

The development runs g148-base-02 and g148-eco-03 passed 30 checks each and
failed only the record check, because ``runs/signoff.csv`` had no row for
either configuration before a recording run::

    SIGNOFF FAIL tarqeq_gdc_148 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL tarqeq_gdc_148_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Among them are the sdc check, which compares the late revision's SDC with
the budgets of 3.771 ns and 3.098 ns in its configuration, the frozen
check of the base against the 135 MHz base revision's pins, pin order,
ports and outline, the frozen check of the late revision against the
grade's base, and the bench at 6.734 ns (workload 1.5025 samples per
cycle). The runs of record of both revisions, with the four released
revisions in the same ``make signoff``, are given in the run record
Sign-off runs of record, release 1.5.

What was not run
================

The hold gap by class (``make hold-gap``) was not measured on the grade,
since its hold repair and wire settings are those of the 135 MHz grade and
both revisions keep +0.062 ns at sign-off. No RTL change was needed, so no
VERSION 0x0102 patch exists. The spare repeaters' limit of 350 um rests on
where the spares of this layout stand, and the read-back has run only on
this layout. No parent has been routed with either grade, so the drop-in
fit rests on the pin, outline and mask comparisons above. The first two
sign-off runs (g148-base-01, g148-eco-01) were stopped once the electrical
failure was seen, because the layout they read was being rebuilt.
