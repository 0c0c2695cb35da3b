============================================
Spare cells and the metal-only late revision
============================================

.. sectnum::

Aim
===

Release 1.1's late revision was an all-layer ECO: 13 hold buffers added and
193 port buffers moved, so the two revisions shared no mask. Release 1.2
puts spare cells into the base revision and rebuilds the late revision as a
metal-only change on the base revision's cells. The base revision's figures
must stay those of 1.1 apart from what the spares add. The grid, the mix
and the distance are derived in the Tarqeq-GDC Specification, section ECO
readiness.

Trials
======

Each trial is the flow from synthesis with ``THREADS=8`` and, where a
sign-off figure is given, ``signoff run`` with every check but DRC, the
bench, coverage and mutants (the RTL and testbench did not change). All
trials are rows of ``runs/runs.csv``.

===========  ==========================================  ========================================
Trial        Change                                      Result
===========  ==========================================  ========================================
spare-A      Spares created after global placement,      Sign-off checks passed; setup +0.929 ns,
             FIXED ahead of detailed placement, with     hold +0.098 ns, 1,184 hold cells, wire
             a ``sg13g2_dfrbpq_1`` in each dense group   3.340 m. Scan flush failed: "the chains
                                                         hold 7018 of 7043 flops"
eco-metal-A  Late revision as a metal-only change on     Sign-off checks passed, frozen check
             spare-A                                     with base_layers included; setup
                                                         +0.187 ns, 230 nets routed again
spare-B      As spare-A, spares created ahead of the     Flow only: 1,247 hold cells, wire
             timing-driven global placement              3.293 m, setup +0.904 ns on the flow's
                                                         extraction
spare-C      As spare-A, without flops                   Flow only: 1,263 hold cells, wire
                                                         3.361 m, setup +0.860 ns
spare-D      Spares in free sites after detailed         Sign-off checks passed; setup +0.990 ns,
             routing, ahead of fill, without flops       hold +0.089 ns, 1,103 hold cells, wire
                                                         3.266 m
eco-metal-D  Late revision as a metal-only change on     Sign-off checks passed; setup +0.335 ns,
             spare-D                                     227 nets routed again, no spare needed
spare-E      As spare-D, spares also in the late         The finish stage failed its placement
             change's room, PLACED there                 check: 71 spare cells "not assigned to
                                                         rows" (DPL-0033); dropped
eco-trial    eco-metal-D with the setup aim raised to    5 write inputs below the aim, each given
             2.10 ns, to drive the repeater path         a spare buffer 170 to 347 um away; their
                                                         slack fell by 0.11 to 0.25 ns and the
                                                         stage failed, as it must
===========  ==========================================  ========================================

Spares created ahead of the clock tree (spare-A to spare-C) met timing and
sign-off, but every later stage then drew differently from release 1.1. The
spares themselves disturbed the placement little: in spare-A the legalizer's total
displacement was 113,283 um against 111,410 um without them, and the
legalized wire estimate rose by 0.15%. The clock tree stage's setup repair
then only resized 674 cells, where 1.1's had removed 658 buffers, inserted
758 and resized 1,368, and hold repair, routing and the final figures
followed from there. Three placements of the spares gave 1,184 to 1,263
hold cells against 1.1's 1,103, and 0.5 to 2.5% more wire on the flow's
count.

spare-D therefore places the spares last, into the free sites of the routed
rows, where they move no cell and no stage after them repairs timing. Only
their 225 tie nets are routed, which the router does around the existing
wires. Each group is cut into runs of at most eight tied input pins, each led
by its own tie cell, so that the runs fit the gaps that the routed layout
leaves; 22 of 97 grid points found no gap and were dropped, most of them
inside macros. spare-D's layout is release 1.1's with the spares added:
the same 1,103 hold cells, 5,444 setup-repair and 858 fanout buffers, and
sign-off slacks within 0.02 ps.

The late change's room, the 30% blockage at the west end of the north band,
holds no spares. spare-A put fixed spares there and the detailed placer
refused them ("fixed and lie under a placement blockage"); spare-E put 5
groups there as PLACED after routing, and the placement check still
counted their 71 cells as outside the rows. The legalizer treats the
partial blockage as full, which is also why it holds no other cell.

The scan flush of spare-A shows why the mix holds no flop. The 25 spare
flops stood off the chains, and the flush holds every flop to a chain. The
sign-off command's equivalence, structure, gate-level simulation, clock and
constraint checks carried them without an entry, and so did the project's
own equivalence checks (``make equiv-place``, EQUIVALENT).

Repeater path
=============

In the layout of record no moved port missed the setup aim of 0.22 ns on the
flow's extraction, so the late revision reconnects no spare. eco-trial
raised the aim to 2.10 ns to drive the repeater path on the same base::

    round 0: 5 write ports below the aim of 2.10 ns
    wr_axi_awready: setup 1.939 ns, spare spare_g058_00_buf_2 at 347.0 um
    wr_axi_wready: setup 1.802 ns, spare spare_g065_00_buf_2 at 170.4 um
    wr_axi_bresp[0]: setup 1.454 ns, spare spare_g065_01_buf_4 at 171.6 um
    wr_axi_bresp[1]: setup 1.448 ns, spare spare_g065_10_buf_4 at 178.7 um
    wr_axi_bvalid: setup 0.952 ns, spare spare_g066_10_buf_4 at 344.8 um
    FLOW-FAIL: wr_axi_awready still misses the aim after a repeater: setup 1.685 ns

The stage reconnected the five spares in metal, routed them with no DRC or
antenna violation, left every instance where it was and listed the five in
its disturbed-instance file. The repeaters cost slack, because each input
already meets its port buffer and the spare only adds a stage and a detour.
The whole sign-off command then ran on the trial's DEF and GDS, with a
copy of the late configuration that names them, kept in the build folder:
30 checks passed, DRC, LVS, the frozen check with the base layers, and
equivalence among them (setup +0.335 ns, hold +0.089 ns). The record check
failed, because that copy has no recorded row in ``runs/signoff.csv``. A repeater serves a long wire with a weak
driver; the moved ports of this revision have neither.

Figures
=======

Before are release 1.1's runs of record (signoff-05, eco-signoff-04), after
the runs of record of release 1.2 (signoff-06, eco-signoff-05, run record
Sign-off runs of record, release 1.2). Cells are counted on the final DEFs
by ``scripts/cell_classes.py``; leakage is sign-off's at its power corner.

==============================  ============  ============  ============  ============
Figure                          Base, 1.1     Base, 1.2     Late, 1.1     Late, 1.2
==============================  ============  ============  ============  ============
Spare cells, with tie cells     0             798, 225      0             798, 225
Spare area                      0             10,810 um2    0             10,810 um2
Standard cells placed           41,443        42,466        41,456        42,466
Hold cells                      1,103         1,103         1,116         1,103
Cell area                       777,960 um2   788,770 um2   778,058 um2   788,770 um2
Utilization                     57.73%        58.06%        57.74%        58.06%
Power, workload                 64.816 mW     64.819 mW     64.873 mW     64.888 mW
Leakage                         0.0121 mW     0.0122 mW     not measured  0.0122 mW
Setup slack, func, slow         +0.990 ns     +0.990 ns     +0.335 ns     +0.335 ns
Hold slack, both modes, fast    +0.089 ns     +0.089 ns     +0.089 ns     +0.089 ns
Signal wire length              3.264 m       3.266 m       3.323 m       3.368 m
Overflow, DRC                   0, 0          0, 0          0, 0          0, 0
Cells added, resized, moved     -             -             13, 0, 193    0, 0, 0
Spares reconnected              -             -             -             0
Nets routed again               -             -             not counted   227
==============================  ============  ============  ============  ============

In the base revision the spares add 1,023 cells, 10,810 um2, 0.33 points of
utilization and 0.17 uW of leakage. Setup slack is 0.02 ps better and hold
slack 0.013 ps worse than 1.1's, and the workload's power is 3.5 uW higher,
of which 3.3 uW is switching power where the router moved neighbouring wires
to make way for the tie nets. The wire added is 2.7 mm, the tie nets' own.
The late revision's wire is 45 mm longer than 1.1's because the moved pins'
wires now run from the pins to port buffers that stay at their old places.

The frozen check of the late revision keeps the base layers and counts 227
nets routed again: the 193 of the moved pins, and 34 that the global router
moved out of the way when the incremental route of those 193 left an
overflow of 42 (GRT-0752). ``make mask-diff`` compares the GDS of the two
revisions::

    mask_diff: 140256 placed cells, 0 not in both at the same place
    mask_diff: 36 layers, 11 differ: Metal1, Metal2, Via1, Via2, Metal3,
               Via3, Metal4, Metal4.pin, Metal4.text, Via4, Metal5

TopVia1, TopMetal1, TopVia2, TopMetal2 and every layer inside the cells are
the same in both.

What was not checked
====================

The repeater path has been driven only by the trial, on input ports where it
cannot gain. No late change has used a spare gate other than a buffer, and
the spares have not been checked by a scan or fault simulation, since they
drive nothing.
