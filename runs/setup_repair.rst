=========================
Setup repair at placement
=========================

.. sectnum::

Runs
====

Three netlists of the RTL working tree were placed, each synthesized by the
team's synthesis script in a scratch folder:

================  ===========  =======  ==========  =========================
Netlist           MISS_DEPTH   Cells    Registers   sha256
================  ===========  =======  ==========  =========================
synth-973117f6    16           35,937   7,299       973117f6fd02...
synth-70c0db27    16           35,347   7,168       70c0db27a919...
synth-674526c7    24           36,099   7,309       674526c7a827...
================  ===========  =======  ==========  =========================

Each run is ``make floorplan place fpcheck route-trial`` with 4 threads, on
the floorplan of the record of the channel mouths. Setup figures are at the
slow corner with ideal clocks.

Cause
=====

Place-06 missed the target of -0.37 ns by 0.17 ns. Its worst paths start at
``u_csr.plane_start``, a pulse that reaches every unit, and cross the die
through a string of single-size inverters left by the placer::

    5  0.147  1.039  3.531 ^ rebuffer8603/Y (sg13g2_inv_1)
    5  0.154  1.167  4.698 v _2051_/Y (sg13g2_inv_1)
    ...
    -0.536   slack (VIOLATED)

The design repair corrects slew and load limits only, and those wires keep
within them.

Fix
===

``flow/place.tcl`` runs ``repair_timing -setup`` after ``repair_design``.
The repair also added 15 delay cells for hold into the SRAM data inputs,
which the floorplan check found on a scan path (probe-05 of the record of
the stage checks). Delay cells are now in ``dont_use_cells`` until hold
repair behind the clock tree, and the repair takes plain buffers instead.

=========================  ==========  ==========  ==========  ==========  ==========
Figure                     place-06    place-07    place-08    place-09    place-10
=========================  ==========  ==========  ==========  ==========  ==========
Netlist                    674526c7    674526c7    973117f6    70c0db27    674526c7
Setup repair               no          yes         yes         yes         yes
Delay cells barred         no          no          no          yes         yes
Setup WNS (ns)             -0.536      0.646       0.486       0.755       0.695
Setup TNS (ns)             -2.215      0.000       0.000       0.000       0.000
Overflow (tracks)          not run     not run     428         67          67
Cell area (um2)            789,785     784,407     780,813     768,930     783,944
=========================  ==========  ==========  ==========  ==========  ==========

Place-09 is the run of the picture ``doc/images/tarqeq_gdc_placed.png`` and
passes ``make fpcheck`` (10 of 10 checks). Its floorplan is below.

=========================  ==================================
Item                       Place-09
=========================  ==================================
Core                       2,320.80 by 1,451.52 um (1.599:1)
Die                        2,340.96 by 1,474.20 um
Utilization, floorplan     0.5196 (611,424 um2 of cells)
Utilization, placed        0.566
Spine F                    148.31 to 461.16 um, density 0.429
Spine B                    666.88 to 759.78 um, density 0.421
Spine A                    1,018.42 to 1,111.32 um, density 0.342
North band spine           1,369.96 to 1,462.86 um, density 0.301
Scan chains                8 of 889 or 890 flops, 1 of 55
=========================  ==================================

Open
====

The repair still inserts about 20 buffers for hold at placement, with ideal
clocks. Hold, the clock tree, detailed routing and DRC were not run. The
netlists are scratch syntheses of an RTL that is still changing, not the
build's own ``build/synth/tarqeq_gdc.v``, which did not exist yet.
