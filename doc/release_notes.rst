========================
Tarqeq-GDC Release Notes
========================

.. sectnum::

Releases
========

Tarqeq-GDC is delivered as the flat hard block ``tarqeq_gdc`` in IHP SG13G2,
in revisions that share one set of base masks. A release is a tagged commit
of this repository. Its runs of record come from ``make signoff
SIGNOFF_RECORD=--record`` in a fresh clone and an empty build folder, which
writes the main figures of each revision to ``runs/signoff.csv``. Its
release run is ``make signoff SIGNOFF_RELEASE=--release`` from a clean
checkout of the tag and an empty build folder, beside the locked limits. The
release run applies the release bars and holds every main figure to its
tolerance of the record. The releases are listed below.

=======  ====  ==========  ======================  ===========  ======================
Release  Tag   Commit      Runs of record          Commit of    Release runs
                                                   the runs
=======  ====  ==========  ======================  ===========  ======================
1.0      v1.0  8c0a644     signoff-04,             7cb29cb      release-1.0,
                           eco-signoff-03                       release-1.0-eco
1.1      v1.1  8f763b7     signoff-05,             a61eafd      release-1.1,
                           eco-signoff-04                       release-1.1-eco
1.2      v1.2  b5d9b78     signoff-06,             61129a2      release-1.2,
                           eco-signoff-05                       release-1.2-eco
1.3      v1.3  ee43c30     signoff-07,             f7e724f      release-1.3,
                           eco-signoff-06,                      release-1.3-eco,
                           irq-signoff-01,                      release-1.3-irq,
                           eco-irq-signoff-01                   release-1.3-eco-irq
1.4      v1.4  78a3c44     signoff-08,             5e138cf      release-1.4,
                           eco-signoff-07,                      release-1.4-eco,
                           irq-signoff-02,                      release-1.4-irq,
                           eco-irq-signoff-02                   release-1.4-eco-irq
1.5      v1.5  9add27f     signoff-09,             8f56145      release-1.5,
                           eco-signoff-08,                      release-1.5-eco,
                           irq-signoff-03,                      release-1.5-irq,
                           eco-irq-signoff-03,                  release-1.5-eco-irq,
                           g148-signoff-01,                     release-1.5-148,
                           g148-eco-signoff-01                  release-1.5-148-eco
1.6      v1.6  the tag     signoff-10,             0844eec      release-1.6,
                           eco-signoff-09,                      release-1.6-eco,
                           irq-signoff-04,                      release-1.6-irq,
                           eco-irq-signoff-04,                  release-1.6-eco-irq,
                           g148-signoff-02,                     release-1.6-148,
                           g148-eco-signoff-02,                 release-1.6-148-eco,
                           compact-signoff-02                   release-1.6-compact
=======  ====  ==========  ======================  ===========  ======================

The revisions are listed below with the releases that deliver them. The two
floorplans differ in the place of the write master's pins and in the AXI
budgets (Tarqeq-GDC Integration Notes, section Late revision), and the two
versions in the interrupt condition (Tarqeq-GDC Interface Specification,
section Interrupt).

========================  =========  =======  ========  ==============================================
Revision                  Floorplan  VERSION  Releases  Made as
========================  =========  =======  ========  ==============================================
``tarqeq_gdc``            Base       0x0100   1.0 to    Full layout, with spare cells from release 1.2
                                              1.6
``tarqeq_gdc_eco``        Late       0x0100   1.0 to    ECO on the base revision, on every layer in
                                              1.6       1.0 and 1.1 and metal-only from 1.2
``tarqeq_gdc_irq``        Base       0x0101   1.3 to    Metal-only change on four spare gates of
                                              1.6       release 1.2's base revision, with Metal4
                                                        kept from 1.4
``tarqeq_gdc_eco_irq``    Late       0x0101   1.3 to    Release 1.2's late ECO on ``tarqeq_gdc_irq``
                                              1.6       in 1.3, replaced in 1.4 by the same spare
                                                        change on release 1.2's late revision
``tarqeq_gdc_148``        Base       0x0101   1.5, 1.6  New layout at 148.5 MHz on the same floorplan
``tarqeq_gdc_148_eco``    Late       0x0101   1.5, 1.6  Late pin change in metal on
                                                        ``tarqeq_gdc_148``, with five spare repeaters
``tarqeq_gdc_compact``    Compact    0x0101   1.6       New layout at 135 MHz on a 1.6:1 outline at
                                                        58% starting utilization, 3.06 mm2
========================  =========  =======  ========  ==============================================

Release 1.0
===========

Sign-off
--------

Release 1.0 is commit 8c0a644, tagged ``v1.0``. It signs off the base
revision ``tarqeq_gdc`` and the late revision ``tarqeq_gdc_eco``, the same
RTL and module with the write pins moved. The runs of record are signoff-04
and eco-signoff-03, made from commit 7cb29cb, and the tag commit adds their
records (run record Sign-off runs of record with the fixed outline).

``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=2`` from a clean
checkout of the tag and an empty build folder gave ``SIGNOFF PASS`` for both
revisions under the release bars in 31 minutes, with the locked limits
compared and every figure within its tolerance of the record. The project's
own checks and the read-back of both revisions passed (run record Release
run, v1.0). Nothing was open at sign-off.

Contents
--------

The core outline is fixed at RTL freeze and held as constants in the flow.
The RTL has changed once since the freeze, in the bank arbitration of the
cache core, so that both slots of a released split pair meet the 5-cycle
release limit (Tarqeq-GDC Design Review, case F8). The late revision of this
release is an ECO on every layer, which disturbed 288 instances. Its
figures are listed beside those of release 1.1 in section `Release 1.1`_.

The views of each revision are built by ``make handoff`` (or ``make
signoff``) into the folders below. The Tarqeq-GDC Integration Notes
describe each view.

===================  ==============================  ==================================
Views                Base revision                   Late revision
===================  ==============================  ==================================
GDS                  ``build/gds/tarqeq_gdc.gds``    ``build/eco_gds/tarqeq_gdc_eco.gds``
LEF, Liberty,        ``build/views/``                ``build/eco_views/``
netlists, SPEF, SDC
Disturbed instances  none                            ``build/eco_views/``
                                                     ``tarqeq_gdc_eco_disturbed.txt``
===================  ==============================  ==================================

Limits known since this release
-------------------------------

The limits below hold for every release from 1.0 on. The other known
weaknesses are stated in the documents that the README names for each.

* Sign-off's output-port timing items read 0.05 to 0.15 ns more slack than
  the same paths timed from the delivered constraints, also on sign-off's
  own parasitics. The read-back therefore reports them and does not hold
  them to its tolerance. The cause has not been found.
* From a random start state in RTL simulation, descriptor registers behind
  their clock gate can keep random values when the core reset is already low
  at time zero, because an asynchronous reset acts in simulation only on its
  edge or a clock edge. The gate-level runs of the sign-off command pass.
* The block is flat, so flat timing across a hierarchy has no separate run.

Release 1.1
===========

Sign-off
--------

Release 1.1 is commit 8f763b7, tagged ``v1.1``. The runs of record are
signoff-05 and eco-signoff-04, made from commit a61eafd (run record Sign-off
runs of record, release 1.1). ``make signoff SIGNOFF_RELEASE=--release
SIGNOFF_JOBS=2`` from a clean checkout of the tag and an empty build folder
gave ``SIGNOFF PASS`` for both revisions under the release bars in 32
minutes, with the locked limits compared and every figure within its
tolerance of the record. Its final DEFs and netlist are byte for byte those
of the runs of record (run record Release run, v1.1).

Changes
-------

Against release 1.0 only the layout flow changed. The RTL, testbench,
constraints and their budgets, outline, floorplan and the clock tree's
settings are those of 1.0 (run record Hold repair at the cause of the gap).
The changes are the following:

* Every estimate of the flow reads wire settings fitted to sign-off's
  extraction (``flow/wire_rc.tcl``), per corner, in place of the platform's,
  which read long Metal2 and Metal3 wires up to 0.25 ns too slow for hold.
* The layout stages read the SRAM views with their capacitance limits in the
  library's unit, as sign-off does.
* The hold margins are set by endpoint class from the measured gap, with
  none at the clock tree, 0.12 ns on global routes and 0.20 ns on the SRAM
  inputs, in place of 0.15 and 0.25 ns on every endpoint.
* One tie cell serves each group of at most 8 tied pins of a macro within
  50 um, in place of one for each pin.

Figures
-------

The figures of both releases are compared below.

============================  ===================  ===================  ===================  ===================
Figure                        Base, v1.0           Base, v1.1           Late, v1.0           Late, v1.1
============================  ===================  ===================  ===================  ===================
Run                           signoff-04,          signoff-05,          eco-signoff-03,      eco-signoff-04,
                              release-1.0          release-1.1          release-1.0-eco      release-1.1-eco
Hold cells                    7,586                1,103                7,586                1,116
Tie cells                     2,756                426                  2,756                426
Setup-repair cells            6,227                5,444                6,229                5,444
(rebuffer), fanout buffers    and 860              and 858              and 860              and 858
Standard cells placed         51,437               41,443               51,439               41,456
Cell area                     877,444 um2          777,960 um2          877,500 um2          778,058 um2
Utilization                   60.73%               57.73%               60.73%               57.74%
Power, workload               65.57 mW             64.82 mW             65.62 mW             64.87 mW
Setup slack, func, slow       +0.559 ns            +0.990 ns            +0.170 ns            +0.335 ns
Hold slack, both modes, fast  +0.092 ns            +0.089 ns            +0.092 ns            +0.089 ns
Signal wire length            3.361 m              3.264 m              3.427 m              3.323 m
Global route overflow, DRC    0, 0                 0, 0                 0, 0                 0, 0
Instances disturbed by ECO    -                    -                    288                  206
============================  ===================  ===================  ===================  ===================

Views
-----

The views of each revision are built by ``make handoff`` (or ``make
signoff``) into the folders below. The Tarqeq-GDC Integration Notes
describe each of them.

===================  =========================================  =============================================
Views                Base revision                              Late revision
===================  =========================================  =============================================
GDS                  ``build/gds/tarqeq_gdc.gds``               ``build/eco_gds/tarqeq_gdc_eco.gds``
LEF, Liberty,        ``build/views/``                           ``build/eco_views/``
netlists, SPEF, SDC
Routed database      ``build/finish/tarqeq_gdc_final.odb``      ``build/eco/tarqeq_gdc_eco_final.odb``
and DEF              and ``.def``, written by ``make finish``   and ``.def``, written by ``make eco``
Disturbed instances  none                                       ``build/eco_views/``
                                                                ``tarqeq_gdc_eco_disturbed.txt``
===================  =========================================  =============================================

Release 1.2
===========

Sign-off
--------

Release 1.2 is commit b5d9b78, tagged ``v1.2``. The runs of record are
signoff-06 and eco-signoff-05, made from commit 61129a2 (run record Sign-off
runs of record, release 1.2). ``make signoff SIGNOFF_RELEASE=--release
SIGNOFF_JOBS=2`` from a clean checkout of the tag and an empty build folder
gave ``SIGNOFF PASS`` for both revisions under the release bars in 16
minutes, with the locked limits compared and every figure within its
tolerance of the record. The project's own checks and the read-back of both
revisions passed, and the final DEFs and netlist are byte for byte those of
the runs of record (run record Release run, v1.2).

``make ci`` took 6.3 minutes on 15 cores from an empty build folder and an
empty home folder on the tag commit, beside the release run.

Changes
-------

Against release 1.1 the RTL, testbench, constraints and their budgets,
outline, floorplan, clock tree settings, fitted wire settings and hold
margins are unchanged. Two things changed, both in the layout flow:

* The finish stage places 75 groups of spare cells in free sites of the
  routed rows, ahead of fill, on a staggered grid that is twice as dense
  along the north edge and at the write master, packer and crossbar
  (``flow/spares.tcl``, Tarqeq-GDC Specification, section ECO readiness).
  No routed cell moves, so the base revision is 1.1's layout with the
  spares added. ``make views`` lists them in ``tarqeq_gdc_spares.txt``.
* The late revision is a metal-only change (``flow/eco.tcl``). The write
  group's pins move and their nets are routed again, and a port below the
  setup aim would get a spare buffer reconnected in metal. The late
  configuration's frozen check keeps ``base_layers``.

Figures
-------

The figures of both releases are compared below. Cells are counted on the
final DEFs by ``scripts/cell_classes.py`` (run record Spare cells and the
metal-only late revision).

============================  ===================  ===================  ===================  ===================
Figure                        Base, v1.1           Base, v1.2           Late, v1.1           Late, v1.2
============================  ===================  ===================  ===================  ===================
Run                           signoff-05,          signoff-06,          eco-signoff-04,      eco-signoff-05,
                              release-1.1          release-1.2          release-1.1-eco      release-1.2-eco
Spare cells and tie cells     none                 798 and 225          none                 798 and 225
Spare area, leakage           none                 10,810 um2, 0.17 uW  none                 10,810 um2, 0.17 uW
Hold cells                    1,103                1,103                1,116                1,103
Setup-repair cells            5,444                5,444                5,444                5,444
(rebuffer), fanout buffers    and 858              and 858              and 858              and 858
Standard cells placed         41,443               42,466               41,456               42,466
Cell area                     777,960 um2          788,770 um2          778,058 um2          788,770 um2
Utilization                   57.73%               58.06%               57.74%               58.06%
Power, workload               64.82 mW             64.82 mW             64.87 mW             64.89 mW
Setup slack, func, slow       +0.990 ns            +0.990 ns            +0.335 ns            +0.335 ns
Hold slack, both modes, fast  +0.089 ns            +0.089 ns            +0.089 ns            +0.089 ns
Signal wire length            3.264 m              3.266 m              3.323 m              3.368 m
Global route overflow, DRC    0, 0                 0, 0                 0, 0                 0, 0
Cells added, resized, moved   -                    -                    13, 0, 193           0, 0, 0
Spares reconnected            -                    -                    -                    none
Nets routed again             -                    -                    not counted          227
Masks shared with the base    -                    -                    none                 all but Metal1 to
                                                                                             Metal5, Via1 to Via4
============================  ===================  ===================  ===================  ===================

Against release 1.1 the base revision's hold slack is 0.013 ps lower
(+0.089005 against +0.089018 ns) and its workload power 3.5 uW higher,
beside the spares' own area and leakage. The spares' tie nets, and the
neighbouring wires that the router moved for them, are the only change to
the routing, so both differences come from there.

The routed layout of the late revision is shown below.

.. image:: images/tarqeq_gdc_eco_layout.png
   :width: 480
   :alt: Routed layout of the late revision of tarqeq_gdc

Views
-----

The views of each revision are built by ``make handoff`` (or ``make
signoff``) into the folders below. The Tarqeq-GDC Integration Notes
describe each of them and the spare cells.

===================  =========================================  =============================================
Views                Base revision                              Late revision
===================  =========================================  =============================================
GDS                  ``build/gds/tarqeq_gdc.gds``               ``build/eco_gds/tarqeq_gdc_eco.gds``
LEF, Liberty,        ``build/views/``                           ``build/eco_views/``
netlists, SPEF, SDC
Spare cells          ``build/views/tarqeq_gdc_spares.txt``      ``build/eco_views/tarqeq_gdc_spares.txt``
Routed database      ``build/finish/tarqeq_gdc_final.odb``      ``build/eco/tarqeq_gdc_eco_final.odb``
and DEF              and ``.def``, written by ``make finish``   and ``.def``, written by ``make eco``
Disturbed instances  none                                       ``build/eco_views/``
and spares in use                                               ``tarqeq_gdc_eco_disturbed.txt``
===================  =========================================  =============================================

Release 1.3
===========

Sign-off
--------

Release 1.3 is commit ee43c30, tagged ``v1.3``. The runs of record are
signoff-07, eco-signoff-06, irq-signoff-01 and eco-irq-signoff-01, made
from commit f7e724f by ``make signoff SIGNOFF_RECORD=--record`` with 4
threads from an empty build folder (run record Sign-off runs of record,
release 1.3). They gave ``SIGNOFF PASS`` for release 1.2's base revision
(28 checks passed) and late revision (29 checks passed), and for the error
interrupt revisions on each floorplan (29 checks passed each). The project's
own checks of every revision passed after it, and so did the read-back of
the hand-off views of three revisions. The read-back of
``tarqeq_gdc_eco_irq`` failed (section `Open at release 1.3`_).

``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=4`` from a clean
checkout of the tag and an empty build folder, beside the locked limits,
gave ``SIGNOFF PASS`` for all four revisions under the release bars in 38
minutes, with every figure within its tolerance of the record and every
final DEF byte for byte that of the runs of record. The project's own
checks passed but for the open read-back of ``tarqeq_gdc_eco_irq`` (run
record Release run, v1.3). The masks of the late floorplan were corrected
in the documents after the tag, without a change to any layout.

Release 1.2's two revisions are rebuilt from the same frozen sources and
flow and signed off again in the same run. The build holds every ECO to
release 1.2's base. Before the error interrupt ECO runs, the rebuilt base
DEF must equal the SHA-256 of run signoff-06 (``eco/base_def.sha256``), and
it did in every run.

Changes
-------

Release 1.3 adds the error interrupt revisions ``tarqeq_gdc_irq`` and
``tarqeq_gdc_eco_irq``, which raise the interrupt when an AXI error response
sets STATUS.RD_ERR or STATUS.WR_ERR and read VERSION 0x0101. Each is a
metal-only functional change on four spare gates of release 1.2's revision
on the same floorplan. No instance is added, removed, resized or moved, and
the base layers and the top metals are shared. Against release 1.2 the
following changed, all outside the frozen design:

* Function. The core's interrupt level is IRQ_EN and (DONE or RD_ERR or
  WR_ERR), through the same synchronizer with the same edge counts, so an
  AXI error raises ``irq`` while the frame runs on. VERSION reads 0x0101.
  No register is added, so both sources share IRQ_EN. The service sequence
  for an error with DONE at 0 is given in the Tarqeq-GDC Interface
  Specification, section Interrupt. A driver written for 0x0100 must not
  run on 0x0101 (Tarqeq-GDC Integration Notes, section Error interrupt
  revisions).
* Sources. ``eco/tarqeq_gdc_irq.patch`` changes two statements of
  ``rtl/gdc_csr.v`` and the testbench, and ``make irq-src`` applies it to a
  copy in ``build/irq/src``. The changed revisions' synthesis, bench,
  coverage and mutants read that copy (``eco/tarqeq_gdc_irq.json``). CI runs
  the patched testbench on the patched RTL and three mutants of the change
  (``make irq-mutants``).
* Layout. ``flow/eco_irq.tcl`` finds the interrupt level and VERSION's
  read-data bit 0 by name and their next-state logic by query, and builds
  the new next states from the nearest free spares, all four in group g024
  (``spare_g024_05_nor2_1``, ``spare_g024_09_mux2_1``,
  ``spare_g024_06_a21oi_1`` and ``spare_g024_03_inv_2``). Their nets are
  held to Metal2 and Metal3. Release 1.2's late ECO then runs unchanged on
  the result. The spare list of each changed revision names the function
  that each used spare serves.
* Masks. ``make irq-mask-diff`` finds all 140,256 placed cells the same
  instances in the same places on both floorplans, and every base layer and
  TopVia1, TopMetal1, TopVia2 and TopMetal2 shared with release 1.2. On the
  base floorplan Metal5 and Via4 are shared too, and only Metal1 to Metal4
  and Via1 to Via3 differ. On the late floorplan Metal1 to Metal5 and Via1
  to Via4 differ, since the unchanged late ECO routes the write group's nets
  anew on the changed base (XOR 5,556 um2 on Metal5).
* Configurations. ``signoff/tarqeq_gdc_irq.toml`` starts its frozen check at
  release 1.2's base DEF and keeps ports, clock tree, base layers, pins, pin
  order and outline (not logic, which the change alters).
  ``signoff/tarqeq_gdc_eco_irq.toml`` starts at ``tarqeq_gdc_irq``'s DEF
  with the late revision's keep list and exceptions. Both include the same
  limits and add goals of no cell added, removed, resized or moved.
* Equivalence. Both changed netlists and the patched synthesis are proved
  equal to the patched RTL (``make irq-equiv``). Release 1.2's base netlist,
  compared with the patched synthesis with every register paired by name,
  differs in exactly ``u_csr.interrupt_level`` and ``u_csr.read_data[0]``
  (``make irq-equiv-scope``).

Figures
-------

The figures of both releases are compared below (run record Error interrupt
as a metal-only change).

============================  ===================  ===================  ===================  ======================
Figure                        Base, v1.2           Base, v1.3, 0x0101   Late, v1.2           Late, v1.3, 0x0101
============================  ===================  ===================  ===================  ======================
Revision                      ``tarqeq_gdc``       ``tarqeq_gdc_irq``   ``tarqeq_gdc_eco``   ``tarqeq_gdc_eco_irq``
Run                           signoff-06,          irq-signoff-01       eco-signoff-05,      eco-irq-signoff-01
                              signoff-07                                eco-signoff-06
Spares used, spares left      none, 798            4, 794               none, 798            4, 794
Cells added, removed,         -                    0, 0, 0, 0           0, 0, 0, 0           0, 0, 0, 0
resized, moved
Nets routed again             -                    28                   227                  231
Layers that differ from       -                    Metal1 to Metal4,    -                    Metal1 to Metal5,
release 1.2 on the floorplan                       Via1 to Via3                              Via1 to Via4
Cell area                     788,770 um2          788,770 um2          788,770 um2          788,770 um2
Power, workload               64.819 mW            64.820 mW            64.888 mW            64.888 mW
Setup slack, func, slow       +0.990 ns            +0.990 ns            +0.335 ns            +0.335 ns
Setup slack, shift, slow      +1.944 ns            +1.943 ns            +1.944 ns            +1.943 ns
Hold slack, func and shift,   +0.089 ns            +0.089 ns            +0.089 ns            +0.089 ns
fast
Signal wire length            3.266 m              3.267 m              3.368 m              3.369 m
Router violations, antennas,  0, 0, 0              0, 0, 0              0, 0, 0              0, 0, 0
DRC
Equivalence                   RTL of v1.2          patched RTL          RTL of v1.2          patched RTL
============================  ===================  ===================  ===================  ======================

The change itself costs 0.3 uW of workload power in each revision, 1.1 mm
and 1.0 mm of wire, 1.4 ps of setup slack in the shift mode of both and
0.04 ps in the late revision's functional mode. Hold rose by 0.002 ps in the
base revision and 0.009 ps in the late one. The nets routed again are those
that the frozen check counts against each configuration's start. They are
the 10 nets that the ECO reconnected and the neighbours that the router
moved, and in the late revision also the 193 moved pins' nets with theirs.
The standard cells of the 0x0101 revisions are those of the base. The
patched copy's synthesis, which sign-off's equivalence check takes as the
reference, counts 33,277 cells.

Views
-----

The views of the changed revisions are built by ``make irq-handoff`` (or
``make signoff``) into the folders below.

===================  =============================================  =============================================
Views                Base floorplan, 0x0101                         Late floorplan, 0x0101
===================  =============================================  =============================================
GDS                  ``build/irq/gds/tarqeq_gdc_irq.gds``           ``build/irq/late_gds/tarqeq_gdc_eco_irq.gds``
LEF, Liberty,        ``build/irq/views/``                           ``build/irq/late_views/``
netlists, SPEF, SDC
Spare cells          ``build/irq/views/tarqeq_gdc_spares.txt``      ``build/irq/late_views/tarqeq_gdc_spares.txt``
Routed database      ``build/irq/eco/tarqeq_gdc_irq_final.odb``     ``build/irq/late/tarqeq_gdc_eco_final.odb``
and DEF              and ``.def``, written by ``make irq``          and ``.def``, written by ``make eco-irq``
Disturbed instances  ``build/irq/eco/disturbed.txt``                ``build/irq/late/disturbed.txt``
and spares in use
===================  =============================================  =============================================

Open at release 1.3
-------------------

One of the project's own checks is open and stands in ``signoff/pending``.
The read-back of ``tarqeq_gdc_eco_irq``'s views failed 2 of its 75
comparisons. Its slow and typical Liberty views read the write inputs' hold
slack 0.0144 and 0.0117 ns off the netlist timing, over the read-back's
tolerance of 0.010 ns, where release 1.2's late revision read 0.0100 ns.
Release 1.2's late ECO, which must run unchanged, drives those long input
wires straight from the pins, and its routes on the changed base came out
slightly different (run record Sign-off runs of record, release 1.3).

On the late floorplan the change costs all nine signal masks, Metal1 to
Metal5 and Via1 to Via4, because release 1.2's late ECO, run unchanged on
the changed base, routes the moved write nets differently. The same spare
change made on release 1.2's late database was not tried in this release
(run record Error interrupt as a metal-only change). Release 1.4 makes the
late error interrupt revision that way (section `Release 1.4`_).

Release 1.4
===========

Sign-off
--------

Release 1.4 is commit 78a3c44, tagged ``v1.4``. Its runs of record are
signoff-08, eco-signoff-07, irq-signoff-02 and eco-irq-signoff-02, made from
commit 5e138cf by ``make signoff SIGNOFF_RECORD=--record`` with 4 threads in
a fresh clone and an empty build folder (run record Sign-off runs of record,
release 1.4). Each gave ``SIGNOFF PASS``, and the project's own checks and
the read-back of all four revisions' views passed after them. The release
run from a clean checkout of the tag and an empty build folder gave
``SIGNOFF PASS`` for all four revisions under the release bars, with every
own check passing and every final DEF byte for byte that of the runs of
record (run record Release run, v1.4).

Changes
-------

Release 1.4 rebuilds both error interrupt revisions. ``tarqeq_gdc_eco_irq``
is now the same spare change as ``tarqeq_gdc_irq``, made by the same stage
(``flow/eco_irq.tcl``) on release 1.2's late routed database, where release
1.3 ran release 1.2's late ECO again on ``tarqeq_gdc_irq``. Before the stage
runs, the rebuilt late DEF must equal the SHA-256 of run eco-signoff-05, as
the base DEF must equal that of signoff-06. The write group's 193 nets
therefore keep their released routes, and the views read back within
tolerance. On both floorplans the stage now keeps the Metal4 routes of the
two nets that it reroutes and adds only a branch on Metal2 and Metal3, so
each error interrupt revision differs from release 1.2's revision on its
floorplan on Metal1 to Metal3, Via1 and Via2 only (run record Error
interrupt on the late revision's database). The function, the spares used
and VERSION 0x0101 are those of release 1.3.

Release 1.3's layouts of the error interrupt revisions are replaced, and
are not handed off after this release. Release 1.2's two revisions stay as
released. The revisions of this release are listed below.

========================  =========  =======  ==============================================
Revision                  Floorplan  VERSION  Made from
========================  =========  =======  ==============================================
``tarqeq_gdc``            Base       0x0100   Release 1.2, as released
``tarqeq_gdc_eco``        Late       0x0100   Release 1.2, as released
``tarqeq_gdc_irq``        Base       0x0101   The spare change on release 1.2's base revision
``tarqeq_gdc_eco_irq``    Late       0x0101   The spare change on release 1.2's late revision
========================  =========  =======  ==============================================

Figures
-------

The figures of the error interrupt revisions are compared below with those
of release 1.3, and for the masks with release 1.2's revision on the same
floorplan.

============================  ===================  ===================  ===================  ===================
Figure                        Base, v1.3, 0x0101   Base, v1.4, 0x0101   Late, v1.3, 0x0101   Late, v1.4, 0x0101
============================  ===================  ===================  ===================  ===================
Run                           irq-signoff-01       irq-signoff-02       eco-irq-signoff-01   eco-irq-signoff-02
Spares used, spares left      4, 794               4, 794               4, 794               4, 794
Cells added, removed,         0, 0, 0, 0           0, 0, 0, 0           0, 0, 0, 0           0, 0, 0, 0
resized, moved
Nets routed again             28                   26                   231                  26
Write nets that differ        0 of 193             0 of 193             192 of 193           0 of 193
Layers that differ from       Metal1 to Metal4,    Metal1 to Metal3,    Metal1 to Metal5,    Metal1 to Metal3,
release 1.2 on the floorplan  Via1 to Via3         Via1 and Via2        Via1 to Via4         Via1 and Via2
Power, workload               64.820 mW            64.820 mW            64.888 mW            64.888 mW
Setup slack, func, slow       +0.990 ns            +0.990 ns            +0.335 ns            +0.335 ns
Setup slack, shift, slow      +1.943 ns            +1.941 ns            +1.943 ns            +1.941 ns
Hold slack, func and shift,   +0.089 ns            +0.089 ns            +0.089 ns            +0.089 ns
fast
Signal wire length            3.267 m              3.267 m              3.369 m              3.369 m
Router violations, antennas,  0, 0, 0              0, 0, 0              0, 0, 0              0, 0, 0
DRC
Equivalence                   patched RTL          patched RTL          patched RTL          patched RTL
Hand-off views read back      74 of 74             74 of 74             73 of 75             75 of 75
============================  ===================  ===================  ===================  ===================

The late revision's read-back passes at exactly its tolerance on the write
inputs' hold at the slow corner (0.0100 ns), as release 1.2's late revision
does. Its input pins drive 0.5 mm wires to port buffers that stayed at the
base revision's pins, and a Liberty view can only give such a pin a lumped
capacitance (run record Error interrupt on the late revision's database,
section Read-back). The shift mode's worst setup path loses 3.1 ps against
release 1.2 through coupling from the rerouted neighbours.

Views
-----

The views of the error interrupt revisions are built by ``make
irq-handoff`` (or ``make signoff``) into the folders below. The views of
release 1.2's revisions are those of section `Release 1.2`_.

===================  =============================================  =============================================
Views                Base floorplan, 0x0101                         Late floorplan, 0x0101
===================  =============================================  =============================================
Routed database      ``build/irq/eco/tarqeq_gdc_irq_final.odb``     ``build/irq/late/tarqeq_gdc_eco_irq_final.odb``
GDS                  ``build/irq/gds/tarqeq_gdc_irq.gds``           ``build/irq/late_gds/tarqeq_gdc_eco_irq.gds``
Abstract, Liberty,   ``build/irq/views/``                           ``build/irq/late_views/``
SPEF, netlist, SDC
Spare list with the  ``build/irq/views/tarqeq_gdc_spares.txt``      ``build/irq/late_views/tarqeq_gdc_spares.txt``
spares in use
===================  =============================================  =============================================

Open at release 1.4
-------------------

No own check is open, and ``signoff/pending`` does not exist. The weaknesses
that stay are listed in the README, each with the document that states it.

Release 1.5
===========

Sign-off
--------

Release 1.5 is commit 9add27f, tagged ``v1.5``. Its runs of record are
signoff-09, eco-signoff-08, irq-signoff-03, eco-irq-signoff-03,
g148-signoff-01 and g148-eco-signoff-01, made from commit 8f56145 by ``make
signoff SIGNOFF_RECORD=--record`` with 4 threads in a fresh clone and an
empty build folder (run record Sign-off runs of record, release 1.5). Each
gave ``SIGNOFF PASS``, and the project's own checks, the grade's rate run
and the read-back of all six revisions' views passed after them. The four
released revisions rebuilt byte for byte and gave the figures of release
1.4.

The release run, ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=3``
with 4 threads from a clean checkout of the tag and an empty build folder
(61 min), gave ``SIGNOFF PASS`` for all six revisions under the release
bars, with the lock and record checks passing, every own check and all six
read-backs passing, and every final DEF, synthesized netlist and hand-off
view byte for byte that of the runs of record (run record Release run,
v1.5). A first attempt with six runs side by side ran out of memory and is
listed as release-1.5-try.

Changes
-------

Release 1.5 adds a speed grade of the block with core_clk at 148.5 MHz
(6.734 ns), for an SoC that clocks the engine from its HD video clock
(Tarqeq-GDC Specification, section Speed grade of 148.5 MHz). It has the
function of VERSION 0x0101, at ``MISS_DEPTH`` 8, and two revisions on the
135 MHz floorplan. ``tarqeq_gdc_148`` is a new implementation on every
layer with the outline, pins, pin order, macro places and TopMetal layers of
the 135 MHz base revision. ``tarqeq_gdc_148_eco`` is the late pin change on
its signed-off routed database, behind a checksum gate on its DEF, in metal
on five spare buffers. The grade's design description, constraints by mode,
sign-off configurations and flow (``make g148-TARGET``) are new, and ``make
signoff`` signs off all six revisions.

The released revisions rebuild byte for byte. The crossing and reset bounds
became variables of each mode's SDC file (7.407 ns in the released files),
which the timer writes back as before. The clock tree stage no longer takes
a repair buffer on an input for the port's own buffer, and the late change
takes a limit on a moved input's pin wire that is empty for the released
late revision. Neither changes a released layout, and the four released DEFs
equal their release 1.2 and 1.4 sums in every run.

The revisions of this release are listed below.

==========================  =========  =======  ==============  ==============================================
Revision                    Floorplan  VERSION  core_clk        Made from
==========================  =========  =======  ==============  ==============================================
``tarqeq_gdc``              Base       0x0100   135 MHz         Release 1.2, as released
``tarqeq_gdc_eco``          Late       0x0100   135 MHz         Release 1.2, as released
``tarqeq_gdc_irq``          Base       0x0101   135 MHz         Release 1.4, as released
``tarqeq_gdc_eco_irq``      Late       0x0101   135 MHz         Release 1.4, as released
``tarqeq_gdc_148``          Base       0x0101   148.5 MHz       A new layout on the 135 MHz floorplan
``tarqeq_gdc_148_eco``      Late       0x0101   148.5 MHz       The late pin change on ``tarqeq_gdc_148``
==========================  =========  =======  ==============  ==============================================

Figures
-------

The grade's figures are compared below with those of the 135 MHz
revisions of the same function.

============================  =====================  =====================  =====================  =====================
Figure                        Base, 135 MHz, 0x0101  Base, 148.5 MHz        Late, 135 MHz, 0x0101  Late, 148.5 MHz
============================  =====================  =====================  =====================  =====================
Run                           irq-signoff-03         g148-signoff-01        eco-irq-signoff-03     g148-eco-signoff-01
core_clk period               7.407 ns               6.734 ns               7.407 ns               6.734 ns
AXI budgets, in and out       45%, 35%               45%, 35%               55%, 45%               3.771 ns, 3.098 ns
Setup slack, func, slow       +0.990 ns              +0.476 ns              +0.335 ns              +0.476 ns
Setup slack, shift, slow      +1.941 ns              +1.364 ns              +1.941 ns              +1.364 ns
Hold slack, both modes, fast  +0.089 ns              +0.062 ns              +0.089 ns              +0.063 ns
core_clk insertion, skew,     1.751, 0.370 ns        1.781, 0.413 ns        1.751, 0.370 ns        1.781, 0.413 ns
slow
Power, workload               64.82 mW               71.04 mW               64.89 mW               71.12 mW
Cell area                     788,770 um2            792,216 um2            788,770 um2            792,216 um2
Signal wire length            3.267 m                3.182 m                3.369 m                3.284 m
Spares in use                 4                      0                      4                      5
Workload, samples per cycle   1.50 (36 to 44         1.50 (36 to 44),       same RTL               same RTL
                              cycles)                1.4995 (40 to 49)
Hand-off views read back      74 of 74               74 of 74               75 of 75               74 of 74
============================  =====================  =====================  =====================  =====================

The grade's worst setup path ends in the coordinate generator on both
floorplans, and the SRAM outputs follow (Tarqeq-GDC Specification, section
Placement trial). Power rises with the clock by 9.6%, less than the 10% of
the frequency, because the workload's activity per cycle is the same and
leakage is small.

Views
-----

The views of the grade are built by ``make g148-views`` and ``make
g148-eco-views`` (or ``make signoff``) into the folders below, with the
file names of the released views.

===================  =============================================  =============================================
Views                ``tarqeq_gdc_148``                             ``tarqeq_gdc_148_eco``
===================  =============================================  =============================================
Routed database      ``build/g148/finish/tarqeq_gdc_final.odb``     ``build/g148/eco/tarqeq_gdc_eco_final.odb``
GDS                  ``build/g148/gds/tarqeq_gdc.gds``              ``build/g148/eco_gds/tarqeq_gdc_eco.gds``
Abstract, Liberty,   ``build/g148/views/``                          ``build/g148/eco_views/``
SPEF, netlist, SDC
Spare list           ``build/g148/views/tarqeq_gdc_spares.txt``     ``build/g148/eco_views/tarqeq_gdc_spares.txt``
===================  =============================================  =============================================

Open at release 1.5
-------------------

The release run of release 1.5 is open, and with it the tag. No own check
is open. The weaknesses that stay are listed in the README, each with the
document that states it.

Release 1.6
===========

Sign-off
--------

Release 1.6 is tag ``v1.6``. It adds the compact derivative
``tarqeq_gdc_compact`` and hands off seven configurations. Its runs of record are signoff-10, eco-signoff-09,
irq-signoff-04, eco-irq-signoff-04, g148-signoff-02, g148-eco-signoff-02
and compact-signoff-02, made from commit 0844eec by ``make signoff
SIGNOFF_RECORD=--record`` with 4 threads in a fresh clone and an empty build
folder (run record Sign-off runs of record, release 1.6). Each gave
``SIGNOFF PASS``, and the project's own checks and the read-back of all
seven configurations' views passed after them. The six released revisions
rebuilt byte for byte and gave the figures of release 1.5. The derivative's
netlist and final DEF are byte for byte those of its development runs.

The release run of the tag, ``make signoff SIGNOFF_RELEASE=--release
SIGNOFF_JOBS=3`` from a clean checkout of commit 538028f and an empty build
folder, gave ``SIGNOFF PASS`` under the release bars for all seven
configurations (release-1.6, release-1.6-eco, release-1.6-irq,
release-1.6-eco-irq, release-1.6-148, release-1.6-148-eco and
release-1.6-compact), with the figures of the runs of record; every own
check and the read-back of all seven configurations' views passed after it.
Its final DEFs, netlists and views are byte for byte those of the runs of
record, apart from the date line of the derivative's SPEF files, and its
GDS files equal theirs on every layer (run record Release run, v1.6).

Changes
-------

The derivative has the function of VERSION 0x0101 (the error interrupt's
RTL and testbench at ``MISS_DEPTH`` 8) at 135 MHz with the released
constraints by mode, on a 1.6:1 outline at 58% starting utilization
(Tarqeq-GDC Specification, section Compact derivative). Its settings are
``flow/compact.tcl``, its flow ``make compact-TARGET`` in ``build/compact``,
and its sign-off configuration ``signoff/tarqeq_gdc_compact.toml``, which
includes the locked ``signoff/tarqeq_gdc_compact.limits.toml``. No RTL
changed.

The flow reads a derivative's settings file last (``FLOW_VARIANT``), makes
the north-west low-density corner only where a span is set, and can take
the views' SPEF from an open extractor of the routed DEF
(``VIEW_EXTRACTOR``). The floorplan check takes its targets from the
settings and reads several settings files. With none of these set, the six
released revisions rebuild byte for byte.

The derivative differs from the released floorplan in two settings, each
for a cause found on its first floorplan and placement (run record Compact
derivative, first build): the line-use table is counted in the east side
region, where the released placement put it, and spine B is two rows higher
for the horizontal tracks that its nets need on the narrower core. Its
hand-off SPEF is extracted from the routed DEF by OpenROAD, whose
extraction is sign-off's; the router's own extraction read 2.3% more
capacitance and failed the read-back by 0.010 ns on the derivative's worst
path (Tarqeq-GDC Tools, the step table).

Figures
-------

The derivative's figures are compared below with those of the 135 MHz base
revision of the same function.

===============================  ===================  ===================
Figure                           ``tarqeq_gdc_irq``   ``tarqeq_gdc_compact``
===============================  ===================  ===================
Run                              irq-signoff-04       compact-signoff-02
Die                              2,325.60 x 1,462.86  2,205.60 x 1,387.26
                                 um, 3,402,027 um2    um, 3,059,741 um2
Core aspect                      1.601:1              1.602:1
Utilization, start and routed    52.1%, 58.1%         58.05%, 64.6%
Setup slack, func, slow          +0.990 ns            +0.909 ns
Setup slack, shift, slow         +1.941 ns            +1.757 ns
Hold slack, both modes, fast     +0.089 ns            +0.102 ns
core_clk insertion, skew, slow   1.751, 0.370 ns      1.725, 0.373 ns
Cells, synthesis and placed      33,277, 42,466       33,277, 43,163
Cell area, placed                788,770 um2          788,215 um2
Power, workload                  64.82 mW             64.60 mW
IR drop, worst rail              0.176%               0.166%
Signal wire length               3.267 m              3.227 m
Spare cells                      1,023, 4 in use      958, none in use
Hand-off views read back         74 of 74             73 of 73
===============================  ===================  ===================

The derivative's densities by region at its placement of record
(compact-place-02) are spine F 0.497, spine A 0.392, spine B 0.413, the
north band 0.396, the west side 0.398, the east side 0.424 and the centre
channel 0.406. Its trial global route left 170 tracks over, at the east end
of spine B. The setup slack of each path class at that placement (placement
estimates, ideal clocks) and on the routed layout (the flow's extraction,
propagated clocks), at the slow corner, is listed below.

==========================================  =========  ============
Path class                                  Placement  Routed
==========================================  =========  ============
Register to register, coordinate generator  +0.897     +1.007
Register to register, all                   +0.897     +1.007
SRAM outputs                                +1.121     +1.179
SRAM inputs                                 +2.074     +2.239
AXI inputs                                  +1.046     +0.990
AXI outputs                                 +3.021     +2.893
Register port, reg_clk to core_clk          +1.379     +1.989
Register port, core_clk to reg_clk          +3.598     +4.801
Reset recovery, core reset                  +1.312     +1.718
Clock-gate enables                          +2.534     +1.346
Hit, conflict and stall decision            +1.164     +1.243
==========================================  =========  ============

Views
-----

The derivative's views are built by ``make compact-views`` (or ``make
signoff``) with the file names of the released views.

===================  =================================================
Views                ``tarqeq_gdc_compact``
===================  =================================================
Routed database      ``build/compact/finish/tarqeq_gdc_final.odb``
GDS                  ``build/compact/gds/tarqeq_gdc.gds``
Abstract, Liberty,   ``build/compact/views/``
SPEF, netlist, SDC
Spare list           ``build/compact/views/tarqeq_gdc_spares.txt``
===================  =================================================

Open at release 1.6
-------------------

No own check is open. The weaknesses that stay are listed in the README,
each with the document that states it; the derivative adds three: the released revisions' hand-off SPEF reads 2.2% more
capacitance than sign-off's extraction, the derivative's side regions and
channel are 0.40 to 0.42 full at placement, and its 58% counts synthesized
flops (61.5% as scan flops).

Release 1.7
===========

Sign-off
--------

Release 1.7 is tag ``v1.7``. It adds the low-power revision
``tarqeq_gdc_lp`` and its late pin revision ``tarqeq_gdc_lp_eco`` and hands
off nine configurations. Its runs of record are signoff-11, eco-signoff-10,
irq-signoff-05, eco-irq-signoff-05, g148-signoff-03, g148-eco-signoff-03,
compact-signoff-03, lp-signoff-03 and lp-eco-signoff-04 (together
rec-1.7-b), made from commit 1cb9d19 by ``make signoff
SIGNOFF_RECORD=--record SIGNOFF_JOBS=3`` with 4 threads in a fresh clone and
an empty build folder in 151 minutes (run record Sign-off runs of record,
release 1.7). Each gave ``SIGNOFF PASS``, and the project's own checks, the
feed-point and current-density checks and the read-back of all nine
configurations' views passed after them. The seven released configurations
rebuilt byte for byte. The release run of the tag, ``make signoff SIGNOFF_RELEASE=--release
SIGNOFF_JOBS=3`` from a clean checkout of commit 741c99e and an empty build
folder, gave ``SIGNOFF PASS`` under the release bars for all nine
configurations (release-1.7, release-1.7-eco, release-1.7-irq,
release-1.7-eco-irq, release-1.7-148, release-1.7-148-eco,
release-1.7-compact, release-1.7-lp and release-1.7-lp-eco) in 95 minutes,
with the figures of the runs of record; every own check and the read-back
of all nine configurations' views passed after it. Its final DEFs,
netlists and views are byte for byte those of the runs of record, apart
from the date line of the SPEF views of the derivative and of
``tarqeq_gdc_lp`` (run record Release run, v1.7).

==================  ========  ========  =========  ========  ===============  =======
Configuration       Setup,    Setup,    Hold,      Power,    IR drop, VDD     Current
                    func      shift     fast       slow      and VSS, slow    ratio
==================  ========  ========  =========  ========  ===============  =======
tarqeq_gdc          +0.990    +1.944    +0.089     53.64 mW  0.513%, 0.495%   0.461
tarqeq_gdc_eco      +0.335    +1.944    +0.089     53.70 mW  0.513%, 0.495%   0.462
tarqeq_gdc_irq      +0.990    +1.941    +0.089     53.64 mW  0.513%, 0.495%   0.461
tarqeq_gdc_eco_irq  +0.335    +1.941    +0.089     53.70 mW  0.513%, 0.495%   0.462
tarqeq_gdc_148      +0.476    +1.364    +0.062     58.78 mW  0.533%, 0.519%   0.451
tarqeq_gdc_148_eco  +0.476    +1.364    +0.063     58.85 mW  0.533%, 0.520%   0.451
tarqeq_gdc_compact  +0.909    +1.757    +0.102     53.47 mW  0.444%, 0.459%   0.455
tarqeq_gdc_lp       +0.745    +1.576    +0.080     47.26 mW  0.472%, 0.466%   0.411
tarqeq_gdc_lp_eco   +0.538    +1.576    +0.080     47.33 mW  0.472%, 0.466%   0.412
==================  ========  ========  =========  ========  ===============  =======

Slacks are in ns: setup at the slow corner, hold at the fast corner, the
same in both modes. The current ratio is the worst segment or via against
the technology LEF's DC limit at the fast corner. The low-power revisions
draw 88.1% of ``tarqeq_gdc_irq``'s and ``tarqeq_gdc_eco_irq``'s power
(``make lp-power`` on this run's reports).

Changes
-------

Every configuration's sign-off feeds each rail at both ends of each of its
TopMetal2 straps, where a parent can meet them, in place of the whole
strap, and draws its power at the slow corner (1.08 V, 125 C) in place of
the typical one. The feed points stand in ``signoff/feeds/NAME.toml``,
taken from each routed DEF by ``flow/feed_points.tcl``; ``make feed-check``
holds them to the DEFs. The released layouts, netlists and views do not
change. Their power and IR figures do, as below in the runs of record (equal to
the trials feeds-slow-NAME), beside release 1.6's figures at the typical
corner.

======================  ==================  ==================
Configuration           1.6, typical        1.7, slow         
======================  ==================  ==================
``tarqeq_gdc``          64.82 mW, 0.176%    53.64 mW, 0.513%
``tarqeq_gdc_eco``      64.89 mW, 0.176%    53.70 mW, 0.513%
``tarqeq_gdc_irq``      64.82 mW, 0.176%    53.64 mW, 0.513%
``tarqeq_gdc_eco_irq``  64.89 mW, 0.176%    53.70 mW, 0.513%
``tarqeq_gdc_148``      71.04 mW, 0.179%    58.78 mW, 0.533%
``tarqeq_gdc_148_eco``  71.12 mW, 0.179%    58.85 mW, 0.533%
``tarqeq_gdc_compact``  64.60 mW, 0.166%    53.47 mW, 0.459%
======================  ==================  ==================

``make current-density`` runs power and IR again at the fast corner and
checks every segment and via against the technology LEF's DC limits
(worst ratio 0.462). The specification derives the straps' width and pitch
(Tarqeq-GDC Specification, section Strap width and pitch), and the
integration notes require both ends of every strap.

The low-power revision adds ``tarqeq_gdc_lp`` and ``tarqeq_gdc_lp_eco``
with the function of VERSION 0x0101 (Tarqeq-GDC Specification, section
Low-power revision): data word reuse in the data banks and gated SRAM
capture registers in ``lp/tarqeq_gdc_lp.patch``, leaf clusters of 120 um
and power recovery off the AXI paths in ``flow/lp.tcl``, and a base laid out
to the late read budgets. Its trial on the final settings drew 47.26 mW,
88.1% of ``tarqeq_gdc_irq``. The clock tree's cluster settings, power
recovery and a wider search for spare groups are new settings of
``flow/config.tcl`` whose defaults leave the released layouts byte for
byte as they were.

The test command runs the sign-off command's fast checks (lock, design,
bench, coverage and mutants) and synthesis of the low-power revision. On
the tag it runs the fast checks through ``tarqeq_gdc_lp``'s configuration
only; commit e73800b, after the tag, adds the same checks through
``tarqeq_gdc_lp_eco``'s (``make lp-eco-signoff-fast``), which reads the
same RTL and testbench copy.

Changes after release 1.7
=========================

Tag read
--------

The tag unit read a tag bank only when no slot in stage 1 held a read of
that bank, even in a cycle in which stage 1 passed its slot on. The second
slot of a split pair, and a slot behind one that read the same bank, then
reached ``pix_valid`` a cycle late, 10 or 11 cycles after its coordinate
register against 9, so a hit could reach the packer in 13 or 14 cycles
against the 12 that the requirements allow. The read now waits only for a
held stage 1, and a tag allocated in the cycle of a read is forwarded into
the slot's overlay (Tarqeq-GDC Specification, section Tag lookup; run
record Split hits and the tag read). The rotate90 run plays the
rotate90hits case, whose second plane times split hits, and a check in the
tag unit stops any simulation in which a line is allocated twice with the
same tag. Ports, registers and the function do not change.

Layouts
-------

Every configuration was laid out anew from the mended RTL, so every base
mask differs from release 1.7's. The outline, pins, power pins and the
metal-only relations between the revisions stay. Settings that followed
the new layouts are listed below.

========================  =====================================================
Setting                   Change
========================  =====================================================
Spare groups              The compact derivative adds a base group at three
                          rows of spines A and B
Late pin changes          Every moved input with more than 375 um of wire takes
                          a spare repeater, now on the 135 MHz late revision too
Error interrupt ECO       Nets with wire above Metal3 near the change sit out
                          its route
Low-power late views      SPEF from the open extractor, as the base's views
Read-back                 Worst slacks over register endpoints only
========================  =====================================================

The runs of record are listed below (run record Sign-off runs of record,
split hits). No tag and no release run have been made of this state.

======================  ====================  ========  ========  ========  =======
Configuration           Run                   Setup     Hold      Power     IR
======================  ====================  ========  ========  ========  =======
``tarqeq_gdc``          signoff-12            +0.946    +0.078    54.86 mW  0.585%
``tarqeq_gdc_eco``      eco-signoff-12        +0.205    +0.079    54.94 mW  0.585%
``tarqeq_gdc_irq``      irq-signoff-07        +0.946    +0.078    54.86 mW  0.585%
``tarqeq_gdc_eco_irq``  eco-irq-signoff-07    +0.205    +0.079    54.94 mW  0.585%
``tarqeq_gdc_148``      g148-signoff-04       +0.474    +0.096    59.14 mW  0.607%
``tarqeq_gdc_148_eco``  g148-eco-signoff-04   +0.474    +0.096    59.21 mW  0.609%
``tarqeq_gdc_compact``  compact-signoff-04    +0.990    +0.080    54.68 mW  0.490%
``tarqeq_gdc_lp``       lp-signoff-04         +0.753    +0.048    48.18 mW  0.466%
``tarqeq_gdc_lp_eco``   lp-eco-signoff-05     +0.751    +0.048    48.24 mW  0.466%
======================  ====================  ========  ========  ========  =======

Setup is at the slow corner and hold at the fast corner, in ns; IR is the
larger rail's drop at the slow corner.
