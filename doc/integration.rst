============================
Tarqeq-GDC Integration Notes
============================

.. sectnum::

Design
======

Tarqeq-GDC is delivered as one flat hard block, ``tarqeq_gdc``, in IHP
SG13G2. It has an AXI4 read master and an AXI4 write master to the memory
fabric on core_clk, a register port and a level interrupt on reg_clk, and
full scan. The core is 2,305.44 um by 1,440.18 um and the die 2,325.60 um
by 1,462.86 um, with margins of 10.08 um east and west and 11.34 um north and
south. The outline is fixed at RTL freeze, at 52% utilization of the frozen
netlist, and both revisions of release 1.2 keep it (sign-off runs signoff-06
and eco-signoff-05), as do the metal-only revisions of release 1.3. The
ports, registers and protocols are given in the Tarqeq-GDC Interface
Specification, and the architecture in the Tarqeq-GDC Specification.

Release 1.2 delivers two revisions. The base revision fits today's top-level
floorplan. The late revision moves the write channels' pins as described in
section `Late revision`_ and is built by a metal-only ECO on the signed-off
base database. Release 1.3 adds one revision on each floorplan that raises
the interrupt on an AXI error response, made in metal on the spare gates
and told apart by its VERSION (section `Error interrupt revisions`_).
Release 1.5 adds a speed grade with core_clk at 148.5 MHz, a drop-in
replacement on the same outline and pins (section
`Speed grade of 148.5 MHz`_).

After release 1.7 the tag unit's read was mended so that split pairs meet
the hit path of 12 cycles (Tarqeq-GDC Release Notes, section Changes after
release 1.7), and every configuration was laid out anew from the mended
RTL. The new layouts keep release 1.7's outline, ports, pin shapes and
order, power pins and register map, and the metal-only relations between
the revisions below hold among them. Their base masks are new on every
layer, so no mask of release 1.7's layouts can be reused with them.

Clocks
======

The block takes the two clocks below at its pins. The 27 MHz video reference
does not enter the block.

==========  =========  ======================================  ==========================
Clock       Frequency  Source and relation                     Pin
==========  =========  ======================================  ==========================
core_clk    135 MHz    Five times the 27 MHz video reference   South edge, centre
reg_clk     50 MHz     Register bus clock, asynchronous to     West edge
                       core_clk
==========  =========  ======================================  ==========================

Every crossing between the two clocks is synchronized inside the block, so
the chip needs no phase relation between them. In the shift mode both clocks
come from the tester at 50 MHz.

The block's core_clk tree has an insertion delay of at most 3.0 ns. In
sign-off run signoff-06 it was 1.751 ns at the slow corner and 0.869 ns at
the fast corner, with skews of 0.370 ns and 0.237 ns over every register and
macro clock pin. The late revision keeps the same tree. The top-level tree
must take this delay from the block's timing view when it balances the
fabric port's registers against the block.

The constraints assume that every input is driven by an ``sg13g2_buf_4``
cell and that every output drives 20 fF, and sign-off timed the block so. The
Liberty views give the port arcs as tables of input slew and output load, so
the parent's own drivers and loads apply to them. Inside the block every
switching port meets an ``sg13g2_buf_4`` port buffer.

Resets
======

The block has one reset per clock, listed below. Both are active low,
asserted asynchronously and released through synchronizers inside the block,
so the chip's reset controller can release them at any time.

==========  ==========  ==============================================  ==========  ==================================
Reset       Clock       Clears                                          Minimum     Must be asserted with
==========  ==========  ==============================================  ==========  ==================================
core_rst_n  core_clk    Engine, cache, registers, AXI masters           120 ns      The memory fabric port
reg_rst_n   reg_clk     reg_clk side of the register port, irq          120 ns      The register master
==========  ==========  ==============================================  ==========  ==================================

The two resets can be asserted and released in any order. The memory fabric
port must be reset with core_rst_n, because bursts in flight are abandoned.
reg_clk must run while core_rst_n is low, or reg_rst_n must be asserted as
well, because the register port sees the core reset through a reg_clk
synchronizer. A low pulse shorter than the minimum length can leave the
register port and the core disagreeing about a transfer, so the reset
controller's outputs must be free of short pulses. The minimum lengths are
derived in the Tarqeq-GDC Specification, section Minimum reset length.

Scan
====

Every flop is a scan flop on one of nine chains. Chains 0 to 7 are on
core_clk with 870 or 871 flops each, and chain 8 is on reg_clk with 54 flops,
so no chain mixes clocks. The chains are
reached through ``scan_in[8:0]`` and ``scan_out[8:0]`` on the south edge.

The tester uses the pins as follows:

* In shift, ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 50 MHz.
  The scan inputs and outputs have 8 ns of external delay against the shift
  clock of their chain.
* In capture, ``scan_en`` is 0 and ``scan_mode`` stays 1. Capture clocks must
  not be faster than 50 MHz.
* ``scan_mode`` bypasses the reset synchronizers, so the reset ports control
  every flop. Both resets must be held high during shift and capture, except
  where a pattern tests the resets.
* Clock gates are open during shift because their test enable is tied to
  ``scan_en``.
* In the functional mode ``scan_en`` and ``scan_mode`` must be tied to 0.

The SRAM macros are not on the chains, and their BIST ports are tied off
inside the block, so the block provides no memory test. The registers that
capture the macro outputs are scanned.

Top-level floorplan
===================

The pin edges are fixed by the data flow inside the block, as below. The
exact positions are given in the Tarqeq-GDC Specification, section Pins.

* The north edge faces the memory fabric. The write master's pins lie west of
  the read master's. Within each master the pins follow the fabric port's
  order: the address channel, then data, then response, with bus bits in
  ascending order from west to east.
* The west edge carries the register port, its clock and reset, and
  ``irq``.
* The south edge carries core_clk, core_rst_n, ``scan_en`` and
  ``scan_mode`` at the centre and the scan inputs and outputs in its west
  part.

North and south edge pins are on Metal4, west edge pins on Metal3. The
positions of every pin of both revisions, in die coordinates, are listed in
the run record Hand-off read-back of both revisions, section Pins. The
specification gives them in core coordinates, 10.08 um less in x.

The block uses Metal1 to Metal5 for signals and TopMetal1 and TopMetal2 for
its power grid. Top-level signal wires must not cross the block.

Halo and routing blockage
-------------------------

The abstract blocks every layer from Metal1 to TopMetal2 over the whole die,
pins included, so the parent places nothing inside the die outline and routes
no signal wire across it. Parent signal wires reach the block only at its pins
on the die edge. The parent's supply reaches it only at the TopMetal2 straps of
section `Supply pins`_, which end 10.08 um inside the east and west die edges.
TopMetal2 is the kit's top metal, so the parent must draw its supply wires on
TopMetal2 inside the die outline, over the straps or from the die edge to
their ends, although the abstract blocks that layer there. The parent's
router must therefore be allowed to connect VDD and VSS to the straps through
the obstruction. Inside the die the block keeps its cell rows and its
supply wires more than 10 um from every edge. That is more than the widest
metal spacing of the technology LEF (2 um on TopMetal2) and the 1.8 um between
N-wells of rule NW.b1, so the parent keeps no halo of its own outside the die
outline. The figures are listed below (run record Hand-off read-back of both
revisions, section Halo and routing blockage).

=============================  ==============================================
Item                           Both revisions
=============================  ==============================================
Die outline                    2,325.60 um by 1,462.86 um
Routing blockage               Metal1 to TopMetal2, whole die
Placement blockage             Whole die
Cell rows to the die edge      10.08 um east and west, 11.34 um north and
                               south
Supply wires to the die edge   10.08 um east and west, 10.71 um north and
                               south
Halo kept by the parent        None outside the die outline
=============================  ==============================================

No parent floorplan has been routed to the abstract, so it is not known
whether a parent's router reaches pins and straps that lie under the
abstract's obstructions.

Late revision
-------------

The late revision moves the write master's pins to the west end of the north
edge, with their order kept. The read master's pins and every other pin stay
where they are. The longer wires of that top-level floorplan raise the
budgets of both AXI masters, as listed below.

===============================  ==============  ==============
AXI budget (share of 7.407 ns)   Base revision   Late revision
===============================  ==============  ==============
Input delay                      45%, 3.333 ns   55%, 4.074 ns
Output delay                     35%, 2.592 ns   45%, 3.333 ns
===============================  ==============  ==============

The register port and ``irq`` keep 8 ns of input and output delay against
reg_clk in both revisions. The late revision is a metal-only change on the
base revision's cells: no instance is added, removed, resized or moved, fill
and antenna diodes included, so it can follow the base revision after its
base layers are released (section `Spare cells and shared masks`_). It keeps
the clock tree, clock gates, macros and every other pin, adds no flops and
stays equivalent to the same RTL. Its hand-off comes with the list of
instances that the ECO disturbed and of the spare cells that it reconnected,
none of either in run eco-signoff-05.

The 193 pins that move are the whole write group, on Metal4 at the north
edge. Their positions in both revisions are listed below in um along the
north edge, die coordinates, from the abstracts of runs signoff-06 and
eco-signoff-05 (run record Hand-off read-back of both revisions, section
Difference between the revisions). No other pin moves.

=======================  ==================  ==================
Pin or bus               Base revision       Late revision
=======================  ==================  ==================
``wr_axi_awaddr[31:0]``  465.12 to 546.72    20.16 to 92.16
``wr_axi_awlen[7:0]``    549.60 to 567.84    94.56 to 110.40
``wr_axi_awvalid``       570.24              112.80
``wr_axi_awready``       573.12              115.20
``wr_axi_wdata[127:0]``  575.52 to 910.08    117.60 to 411.84
``wr_axi_wstrb[15:0]``   912.96 to 952.32    414.24 to 448.80
``wr_axi_wlast``         954.72              451.20
``wr_axi_wvalid``        957.60              453.60
``wr_axi_wready``        960.00              456.00
``wr_axi_bresp[1:0]``    962.88 to 965.28    457.92 to 460.32
``wr_axi_bvalid``        968.16              462.72
``wr_axi_bready``        970.56              465.12
=======================  ==================  ==================

Spare cells and shared masks
============================

The base revision carries 75 groups of spare cells for a later change that
costs metal masks only: 798 gates and 225 tie cells, 10,810 um2 or 1.39% of
the standard-cell area (run signoff-06). Each group holds the cells below,
and the 24 dense groups along the north edge and at the write master,
packer and crossbar add a second ``sg13g2_buf_4`` and a second
``sg13g2_dlygate4sd3_1``. The grid and the mix are derived in the
Tarqeq-GDC Specification, section ECO readiness.

======================  ======  ==================================
Spare cell              Count   Use
======================  ======  ==================================
sg13g2_buf_2            75      Repeater, load split
sg13g2_buf_4            99      Repeater on a long or port wire
sg13g2_dlygate4sd3_1    99      Hold repair
sg13g2_inv_2            75      Inversion
sg13g2_nand2_1          75      Gating
sg13g2_nor2_1           75      Gating
sg13g2_a21oi_1          75      AND-OR term
sg13g2_o21ai_1          75      OR-AND term
sg13g2_xor2_1           75      Compare or parity bit
sg13g2_mux2_1           75      Select
sg13g2_tielo            225     Ties the spares' inputs low
======================  ======  ==================================

The map below shows the spare cells (red) over the macros (grey), with the
late change's room in yellow. It is drawn by ``make spare-picture`` from the
base revision's final DEF.

.. image:: images/tarqeq_gdc_spares.png
   :width: 600
   :alt: Spare cells of tarqeq_gdc over its macros

The groups stand on a staggered grid of 384 um across and 113.4 um up,
twice as dense across in the dense areas, and every row of standard cells
lies within 250 um (Manhattan) of a group's centre, 244.1 um at most. The
exception is the late change's room at the west end of the north band
(x 10 to 465 um, y 1,244 to 1,452 um in die coordinates), whose blockage
keeps every cell out of its rows at the placement check; its rows lie up to
403.6 um from a group. There are no spare flip-flops. Every spare is fixed
and dont_touch, its inputs are tied low by a tie cell of its own run of at
most 8 pins, and its outputs are open. A later change reconnects a spare's
inputs from its tie net to the design's nets and gives its output a net, on
metal only. A trial of that on the late revision, with five spare buffers
reconnected as repeaters, passed every check of the sign-off command but
the record, the frozen check with the base layers, DRC and LVS included
(run record Spare cells and the metal-only late revision). The list
``tarqeq_gdc_spares.txt`` among the views of each revision gives every
spare's group, instance, master, origin and orientation, and whether it is
free or in use.

The two revisions share every base layer. The 140,256 placed cells
(standard cells, fill and macros) are the same instances in the same places
in both GDS files, and so are TopVia1, TopMetal1, TopVia2 and TopMetal2. The
late revision differs on nine masks, Metal1 to Metal5 and Via1 to Via4, and
in the pin shapes and labels of the moved write group on Metal4
(``make mask-diff``, on the GDS of runs signoff-06 and eco-signoff-05).

Error interrupt revisions
=========================

Revisions and drivers
---------------------

The four revisions are listed below. The changed ones keep the ports, pins,
AXI budgets, outline and cells of the unchanged revision on the same
floorplan, so the parent's floorplan and constraints do not change. Only the
interrupt condition and the value of VERSION differ (Tarqeq-GDC Interface
Specification, section Interrupt).

========================  =========  ==========  =======  ===========================
Revision                  Release    Floorplan   VERSION  Interrupt level
========================  =========  ==========  =======  ===========================
``tarqeq_gdc``            1.2        Base        0x0100   IRQ_EN and DONE
``tarqeq_gdc_eco``        1.2        Late        0x0100   IRQ_EN and DONE
``tarqeq_gdc_irq``        1.4        Base        0x0101   IRQ_EN and (DONE or RD_ERR
                                                          or WR_ERR)
``tarqeq_gdc_eco_irq``    1.4        Late        0x0101   IRQ_EN and (DONE or RD_ERR
                                                          or WR_ERR)
========================  =========  ==========  =======  ===========================

A driver written for VERSION 0x0100 must not run on 0x0101. After an error
response the interrupt of 0x0101 rises with DONE at 0, so such a driver finds
no finished frame, and an error bit that it leaves at 1 keeps ``irq`` high.
The driver reads VERSION and services the interrupt as the Tarqeq-GDC
Interface Specification, section Interrupt, gives for that version.

Each changed revision is delivered with the views of section `Views`_,
built from its own final database by ``make irq-views`` (into
``build/irq/views``) and ``make eco-irq-views`` (into
``build/irq/late_views``). Release 1.4 replaces release 1.3's layouts of
both, whose late revision was built on ``tarqeq_gdc_irq`` and routed the
write group anew. Those layouts and their views are not handed off after
release 1.4. The late revision's write inputs are driven by long wires from
the moved pins to their port buffers, and the Liberty views model each pin
as a lumped capacitance, so a parent's driver at those pins is timed about
0.010 ns later by the views than through the wire's resistance at the slow
corner. A parent that closes hold at those inputs should keep that much
more margin there (run record Error interrupt on the late revision's
database, section Read-back).

Shared masks
------------

``make irq-mask-diff`` compares the GDS of each changed revision with that
of the unchanged revision on the same floorplan. The change is drawn on
Metal1 to Metal3, Via1 and Via2 only, and its new and rerouted nets are held to
Metal2 and Metal3. The two rerouted nets whose routes had Metal4 segments,
``u_csr._0949_`` and ``u_csr._1723_``, keep those routes and gain a branch
below them. Other nets with wire above Metal3 near the change sit out its
route, so that the router cannot move them. Every base layer, Via3 and every layer above it are shared on
both floorplans, and so are the routes of the late revision's write group.
Each revision is listed below with its VERSION, its free spares and the
layers that differ.

========================  ==================  =======  ===========  ========================  ========================
Revision                  Compared with       VERSION  Free spares  Layers that differ        Write nets that differ
========================  ==================  =======  ===========  ========================  ========================
``tarqeq_gdc``            (unchanged)         0x0100   808          none                      none
``tarqeq_gdc_eco``        (unchanged)         0x0100   803          none                      none
``tarqeq_gdc_irq``        ``tarqeq_gdc``      0x0101   804          Metal1 to Metal3,         0 of 193
                                                                    Via1, Via2
``tarqeq_gdc_eco_irq``    ``tarqeq_gdc_eco``  0x0101   799          Metal1 to Metal3,         0 of 193
                                                                    Via1, Via2
========================  ==================  =======  ===========  ========================  ========================

All 140,824 placed cells are the same instances in the same places in each
comparison. The base and late revisions share every base layer (section
`Spare cells and shared masks`_), so with no base layer different in either
comparison all four revisions are made on one set of base masks.

Spare cells left
----------------

The error interrupt takes its gates from the spares of the base layout, and
the spare list ``tarqeq_gdc_spares.txt`` of each changed revision marks
every spare that it reconnected as in use. The spares that stay free of the
four kinds that the change uses, and of all kinds together, are listed
below.

======================  ===========  ====================  ========================
Spare cell              Base layout  ``tarqeq_gdc_irq``    ``tarqeq_gdc_eco_irq``
======================  ===========  ====================  ========================
sg13g2_nor2_1           76           75                    75
sg13g2_mux2_1           76           75                    75
sg13g2_a21oi_1          76           75                    75
sg13g2_inv_2            76           75                    75
All spare gates         808          804                   799
======================  ===========  ====================  ========================

Late change's room
------------------

The 30% blockage at the west end of the north row and north band was kept
for the buffers of the late pin change. The late revision moves no cell, and
no revision places one there, so the room is empty in all four revisions.
Its size follows from the floorplan settings (``flow/config.tcl``) and the
core outline::

    width  = 450 * 2,305.44 / 2,280            = 455.02 um
    height = 1,440.18 - 1,232.28               = 207.90 um
    area   = 455.02 * 207.90                   = 94,599 um2
    rows   = 94,599 - (196.78 + 20.00) * 64.36 = 80,647 um2

The span of 0 to 450 um is set at the reference core width of 2,280 um and
scales with the core width of 2,305.44 um, which gives x 10.08 to 465.10 um
in die coordinates. The blockage runs from the foot of the north row, which
the floorplan stage's report places at y 1,243.62 um in die coordinates
(1,232.28 um above the core's south edge), to the core's north edge at its
height of 1,440.18 um. It therefore covers the 118.78 um north row and the
89.12 um north band. The output FIFO reaches 196.78 um into it at the foot
of the north row, 64.36 um high, with its 20 um halo on the west side. That
leaves 80,647 um2 of cell rows, the free area that the placement stage's
density report gives for the room.

These 80,647 um2, about 7.5 times the 10,810 um2 of the spare cells, are
room that the next base revision built on every layer can reclaim for logic
or fill with spare groups. As it stands, the rows of the room lie up to
403.6 um from a spare group.

Power
=====

Supply pins
-----------

The block's supply pins are its TopMetal2 straps, VDD and VSS, which run
horizontally across the core. The top-level grid connects to these straps.
The macros' ``VDD!`` and ``VDDARRAY!`` pins are joined to VDD inside the block,
so the block has one supply and one ground. Both revisions have the same
straps, as listed below with positions in um (run record Hand-off read-back of
both revisions, section Supply pins and currents).

=====  =========  ======  =====  =====  =================  =================
Rail   Layer      Straps  Width  Pitch  Centres, y         Extent, x
=====  =========  ======  =====  =====  =================  =================
VDD    TopMetal2  19      2.20   75.60  62.74 to 1,423.54  10.08 to 2,315.52
VSS    TopMetal2  19      2.20   75.60  24.94 to 1,385.74  10.08 to 2,315.52
=====  =========  ======  =====  =====  =================  =================

The parent must join every strap at both ends, at x 10.08 um and
x 2,315.52 um, with TopMetal2 of at least the strap's width (2.2 um) drawn
in the 10.08 um between the strap's end and the die edge. Nothing else may
be drawn on TopMetal2 over the die. Fed at one end, the largest strap alone
would drop about 2.9% of 1.08 V at 125 C, which leaves nothing of the
block's 3% (Tarqeq-GDC Specification, section Strap width and pitch).

The currents below come from sign-off's static IR analysis of
``tarqeq_gdc_irq``, with each strap fed at both ends, at the power of the
workload run at the slow corner (1.08 V, 125 C), which the targets name,
and at the fast corner (1.32 V, -40 C), which draws the most (run record
Feed points and current density). The released revisions differ from these
by under 0.2%, the 148.5 MHz grade draws 10% more. A strap's current is the
sum at its two ends.

======================  ====================  ====================
Current                 Slow corner           Fast corner
======================  ====================  ====================
Workload power          53.64 mW              80.65 mW
Each rail, total        49.67 mA              61.10 mA
Largest strap           3.00 mA               3.69 mA
Largest strap end       1.60 mA               1.98 mA
======================  ====================  ====================

The workload power leaves out glitches, because its activity comes from a
simulation without cell delays. Until release 1.6 these figures were taken
at the typical corner (64.82 mW for the base revision).

Static IR drop
--------------

Static IR drop inside the block must stay within 3% on each rail, measured
from the strap ends. That 3% is the block's share of the chip's budget
(Tarqeq-GDC Specification, section Power grid). Sign-off holds the 76 strap
ends at the supply and draws the slow corner's workload power. The drop it
found is listed below, with the figure at 125 C, since sign-off takes the
kit's room-temperature resistances.

======================  =================  =================  ==========
Configuration           VDD                VSS                At 125 C
======================  =================  =================  ==========
135 MHz revisions       0.513% (5.54 mV)   0.495% (5.34 mV)   0.69%
148.5 MHz grade         0.533% (5.76 mV)   0.520% (5.61 mV)   0.72%
Compact derivative      0.444% (4.80 mV)   0.459% (4.96 mV)   0.62%
======================  =================  =================  ==========

The drop of the levels above, from the chip's supply down to the strap
ends, is the parent's and adds to the block's. The block's analysis holds
every strap end at one voltage, so a difference between the parent's feed
points adds to the block's drop by up to that difference. The block's own
drop leaves 2.3% of its 3% unused at 125 C, which the chip may give to the
parent's feed, both the drop to the strap ends and their differences.

Hand-off views
==============

Views
-----

The views below are delivered for each revision. For the base revision the
Makefile's ``views`` target builds them from the finish stage's final
database into ``build/views/``, and its ``gds`` target writes
``build/gds/tarqeq_gdc.gds``. For the late revision the ``eco-views`` target
builds them from the ECO's final database into ``build/eco_views/``, and the
``eco-gds`` target writes ``build/eco_gds/tarqeq_gdc_eco.gds``. Both
revisions keep the module name ``tarqeq_gdc``, the GDS top cell
``tarqeq_gdc`` and the same ports, so the views of one replace those of the
other. The late revision's views are timed with its own constraints, which
carry the AXI budgets of section `Late revision`_.

==========================  ==========================  ==========================================  ==================
View                        File                        Made from                                   Corner and mode
==========================  ==========================  ==========================================  ==================
GDS                         As above                    Final DEF, streamed with the kit's cell     -
                                                        and SRAM layouts
Routed database             See below                   The finish stage (base revision) or the     All corners
                                                        ECO stage (late revision): routed, filled
                                                        and connected to the supplies
Routed DEF                  See below                   Written with the routed database            -
Abstract LEF                ``tarqeq_gdc.lef``          Final database, every layer in use          -
                                                        blocked over the whole die
Liberty                     ``tarqeq_gdc_slow.lib``     Final database and the slow SPEF, clocks    Slow, 1.08 V,
                                                        propagated                                  125 C, func
Liberty                     ``tarqeq_gdc_typ.lib``      Final database and the typical SPEF         Typical, 1.2 V,
                                                                                                    25 C, func
Liberty                     ``tarqeq_gdc_fast.lib``     Final database and the fast SPEF, SRAMs     Fast, 1.32 V,
                                                        at their -55 C view                         -40 C, func
Netlist                     ``tarqeq_gdc.v``            Final database, fill cells left out         -
Netlist with supply pins    ``tarqeq_gdc_pg.v``         Final database, fill cells and the VDD      -
                                                        and VSS ports included
SPEF                        ``tarqeq_gdc_typ.spef``     Extraction of the routed layout with the    Typical, nominal
                                                        kit's nominal rules and the technology      RC
                                                        LEF's via resistance
SPEF                        ``tarqeq_gdc_slow.spef``    The same, capacitance unit 1.12 pF          Slow, max RC
SPEF                        ``tarqeq_gdc_fast.spef``    The same, capacitance unit 0.88 pF          Fast, min RC
SDC                         ``tarqeq_gdc_func.sdc``     Functional constraints, read on the final   Typical, func
                                                        database with the tree built
SDC                         ``tarqeq_gdc_shift.sdc``    Shift constraints, read likewise            Typical, shift
Spare cells                 ``tarqeq_gdc_spares.txt``   Final DEF: every spare's group, master,     -
                                                        origin and orientation, free or in use
Disturbed instances         ``*_disturbed.txt``         The ECO's list of added, removed, resized   Late revision
                                                        and moved instances and of the spares it    only
                                                        reconnected, with their counts
==========================  ==========================  ==========================================  ==================

The base revision's folder has every view but the list of disturbed
instances, ``tarqeq_gdc_eco_disturbed.txt``, which ``make eco`` writes into
the late revision's folder.

The routed databases and DEFs stay where their stages write them:

==========  ========================================  ========================================  ============
Revision    Routed database                           Routed DEF                                Stage
==========  ========================================  ========================================  ============
Base        ``build/finish/tarqeq_gdc_final.odb``     ``build/finish/tarqeq_gdc_final.def``     ``finish``
Late        ``build/eco/tarqeq_gdc_eco_final.odb``    ``build/eco/tarqeq_gdc_eco_final.def``    ``eco``
==========  ========================================  ========================================  ============

The DEF is the one that the sign-off command reads, and the GDS is streamed
from it. The database holds the same layout with the tool's own state
(dont_touch marks and non-default rules); it is read by OpenROAD-based
tools of the same database version.

Each Liberty view holds one cell, ``tarqeq_gdc``, in a library named for its
corner (``tarqeq_gdc_slow`` and so on), marked as a macro, with the insertion
delay of core_clk and reg_clk as clock tree path arcs. The eight outputs that
are constant 0 (``wr_axi_awaddr[3:0]`` and ``wr_axi_awlen[7:4]``) have no
timing arc.

Timing views and constraints
----------------------------

Each corner's timing view is written from that corner's SPEF. Sign-off
takes its max and min RC corners from the nominal extraction with the wire
capacitance scaled by 1.12 and 0.88, and the corner SPEFs are scaled alike,
so the views time each corner as sign-off does (section `Read-back`_).

The port budgets count from the mean clock arrival at the block's registers.
The delivered SDC files express this with a register clock pin inside the
block as the reference of every port delay, so they apply to the netlist with
the SPEF, not to the Liberty view. A Liberty view has no registers, and with
port delays counted from the clock edge at its clock pin its input hold slack
is negative by about the insertion delay, for example -0.870 ns on the AXI
read inputs at the typical corner in the read-back of signoff-06. The parent's
tree must therefore deliver the clock to its fabric port registers as late as
the block's insertion delay, which the Liberty views give as clock tree path
arcs.

The SPEF is the finish stage's extraction, and the late revision's is the
ECO stage's. It is not sign-off's own extraction. At the typical corner it
gives a mean core_clk arrival 0.056 ns earlier than sign-off's in both
revisions, so figures that rest on the SPEF or on the timing views made from
it are estimates until the two extractions agree (section `Read-back`_).

GDS fill and density
--------------------

Neither GDS contains fill. The finish stage places only the kit's filler cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``) into the free sites of the cell
rows, and leaves out the decap cells because they break rule M1.b. No metal or
active fill is inserted, and the GDS merge adds nothing to the routed DEF and
the kit's cell and SRAM layouts. The read-back counts no shape on any of the
kit's filler or no-fill layers in either GDS, the SRAM layouts included (run
record Hand-off read-back of both revisions, section GDS). Sign-off did not
run the density rules.

The chip's fill step must therefore fill the block's area, and the chip's
density check must cover it. Fill over the block adds wire capacitance that
the SPEF and the timing views do not include.

SRAM macros in DRC and LVS
--------------------------

The 14 SRAM macros are instances of the kit's four SRAM masters, and the GDS
holds the kit's layouts of them unchanged. The sign-off configuration names
each master as a macro without a layout or netlist of its own, so sign-off
treats them as the kit's black boxes in DRC and LVS. The inside of each macro
is not checked. Its pins are compared, and the spacing and shorts of the
block's metal to the macro's metal are checked. In signoff-06 and
eco-signoff-05, LVS found every macro equal to its own GDS file and no fault
at any macro's edge, and DRC found no violation of the 862 rules that it ran.
Some cells of the kit's SRAM layouts are empty on purpose, and the GDS merge
accepts them by name.

At chip level the SRAMs stay unchecked inside unless the chip's DRC and LVS
check the kit's SRAM layouts by their own means.

Read-back
=========

The views of both revisions were read back with ``make handoff-readback`` and
``make eco-handoff-readback``, which rebuild nothing and fail when a view is
missing, a report cannot be read or a comparison is off by more than its
tolerance. Each check runs in a session of its own and each timing session
loads one corner. The checks are listed below.

==============================  ===========================================  ==========
Check                           Compared with                                Tolerance
==============================  ===========================================  ==========
Abstract pins: names,           Ports of the routed netlist                  Exact
directions, count
Abstract pins: layers, shapes   Pins of the routed DEF                       1 nm
Liberty view, worst slack of    Routed netlist and SPEF at the same corner,  0.010 ns
each port group                 with the same constraints
SPEF annotation                 Every driver that has a load                 None left
SPEF timing at each corner      Sign-off's worst slacks, mean clock          0.050 ns
                                arrivals and its input paths of that corner
==============================  ===========================================  ==========

Both sides use the same parasitics, libraries and constraints, so the
tolerance of the Liberty views covers their table lookup and the lumped
capacitance that a view gives each pin. The tolerance
against sign-off is less than the hold slack that sign-off leaves, 0.089 ns
in both revisions. Sign-off's items on output ports are reported but not held
to the tolerance, because they read 0.05 to 0.15 ns more slack than the same
paths timed from the constraints, also on sign-off's own parasitics. The
results are listed below (run record Hand-off read-back of both revisions).

===========================  ===========================  ===========================
Result                       Base, signoff-06             Late, eco-signoff-05
===========================  ===========================  ===========================
Abstract against netlist     438 of 438 signal pins       438 of 438 signal pins
                             equal                        equal
Abstract against DEF         440 of 440 pins equal        440 of 440 pins equal
Liberty against netlist      36 group slacks, largest     36 group slacks, largest
                             difference 0.004 ns          difference 0.010 ns
SPEF annotation              No loaded driver left out    No loaded driver left out
Worst setup, slow            -0.002 ns against sign-off   -0.030 ns against sign-off
Worst hold, fast             -0.003 ns                    -0.003 ns
Mean core_clk arrival        +0.008 ns at slow, +0.003    +0.008 ns at slow, +0.003
                             ns at fast                   ns at fast
Output-port items            up to -0.127 ns (reported)   up to -0.139 ns (reported)
Read-back                    passed, 74 comparisons       passed, 75 comparisons
===========================  ===========================  ===========================

The SPEF leaves 871 drivers without parasitics, none of which has a load:
73 data outputs of the two request FIFO macros, whose nets have no load,
and the 798 open outputs of the spare cells.

In the late revisions the write inputs would drive wires of about 0.5 mm
from the moved pins to their port buffers, which stay where the base
revision's pins were. A Liberty view gives each pin its wire as a lumped
capacitance, while the netlist timing sees the wire's resistance shield the
driver, so without repeaters the views read the write inputs' setup up to
0.016 ns off the netlist's. Each late change therefore gives every moved
input whose wire is longer than 375 um a spare buffer as a repeater, five
on each late revision, and the views then read within the read-back's
tolerance (run record Sign-off runs of record, split hits).

The read-back does not route a parent to the pins or straps, and does not read
the netlist with supply pins or the shift SDC.

Status
======

The table below records what has been run for each item, in the runs of
record signoff-06 and eco-signoff-05 (commit 61129a2). Those layouts are
replaced by the layouts of the mended tag read, whose figures are given in
the run record Sign-off runs of record, split hits, and in the README.

============================  ==================================  ==========================================
Item                          Base revision                       Late revision
============================  ==================================  ==========================================
Synthesis, cell count         32,894 cells at ``MISS_DEPTH`` 8    same netlist
Core outline at RTL freeze    2,305.44 um by 1,440.18 um          same outline
Clock insertion and skew      1.751 ns and 0.370 ns at slow       1.751 ns and 0.370 ns at slow
Port budgets met              45% in, 35% out, every corner       55% in, 45% out, every corner
Spare cells                   75 groups, 798 gates, 225 ties      same cells, none reconnected
Instances changed by the ECO  none                                none added, removed, resized or moved;
                                                                  227 nets routed again
Masks shared                  -                                   all but Metal1 to Metal5 and Via1 to Via4
IR drop, VDD and VSS          0.120% and 0.176%                   0.120% and 0.176%
Sign-off                      SIGNOFF PASS, run signoff-06        SIGNOFF PASS, run eco-signoff-05
Hand-off views built          yes (``make views``, ``make gds``)  yes (``make eco-views``, ``make eco-gds``)
Hand-off read-back            passed, 74 comparisons              passed, 75 comparisons
============================  ==================================  ==========================================

The revisions of release 1.3 are recorded in the run record Error interrupt
as a metal-only change, ``tarqeq_gdc_irq`` by run irq-signoff-01 and
``tarqeq_gdc_eco_irq`` by run eco-irq-signoff-01.

Speed grade of 148.5 MHz
========================

Revisions and fit
-----------------

Release 1.5 adds a faster grade of the block for a core_clk of 148.5 MHz,
5.5 times the 27 MHz video reference. It has two revisions, both with the
function of VERSION 0x0101, so they take the driver of that version (section
`Error interrupt revisions`_). The base
revision, ``tarqeq_gdc_148``, is a new implementation on every layer on the
floorplan of the 135 MHz grade. The late revision, ``tarqeq_gdc_148_eco``,
moves the write group to the west end of the north edge as section
`Late revision`_ describes, and is made in metal on the signed-off routed
database of ``tarqeq_gdc_148``.

The grade is a drop-in replacement for the 135 MHz grade. It keeps the module
name ``tarqeq_gdc``, the GDS top cell, the ports, the die outline of
2,325.60 um by 1,462.86 um, the shape, position and order of every pin, and
the TopMetal2 supply straps of section `Supply pins`_, so the parent can take
either LEF in the same place. The sign-off of ``tarqeq_gdc_148`` compares its
ports, pins, pin order and outline with the routed DEF of the 135 MHz base
revision. The sign-off of ``tarqeq_gdc_148_eco`` checks that it keeps the
ports, logic, clock tree, base layers and every pin outside the write group
of ``tarqeq_gdc_148``. The cells, clock tree and wires of the grade are its own,
so its timing views, insertion delay and spare list differ from those of the
135 MHz grade.

The parent times the grade with the clocks and budgets below.

=============================  ==========================  ==========================
Item                           ``tarqeq_gdc_148``          ``tarqeq_gdc_148_eco``
=============================  ==========================  ==========================
core_clk                       148.5 MHz (6.734 ns)        148.5 MHz (6.734 ns)
reg_clk                        50 MHz                      50 MHz
AXI input delay                45%, 3.030 ns               3.771 ns
AXI output delay               35%, 2.357 ns               3.098 ns
Register port and ``irq``      8 ns in and out             8 ns in and out
Reset ports, maximum delay     6.734 ns                    6.734 ns
=============================  ==========================  ==========================

The late budgets are the base budgets plus 0.741 ns, the top-level wire of
the late floorplan, which does not scale with the clock (Tarqeq-GDC
Specification, section Grade clocks and budgets). The resets, their minimum
length of 120 ns and the scan pins are as given in sections `Resets`_ and
`Scan`_. The fabric's read latency of 267 to 326 ns is 40 to 49 core cycles
at 148.5 MHz, and the grade is sized for it (Tarqeq-GDC Specification,
section Grade sizing).

Views and constraints
---------------------

The views of the grade are built by the targets of section `Views`_ through
the grade's prefix ``g148-``, which runs them in the build folder
``build/g148``. They have the same file names as the released views and are
listed below.

======================  ==========================================  ========================
Item                    ``tarqeq_gdc_148``                          Target
======================  ==========================================  ========================
Views                   ``build/g148/views/``                       ``make g148-views``
GDS                     ``build/g148/gds/tarqeq_gdc.gds``           ``make g148-gds``
Routed database         ``build/g148/finish/tarqeq_gdc_final.odb``  ``make g148-finish``
Routed DEF              ``build/g148/finish/tarqeq_gdc_final.def``  ``make g148-finish``
======================  ==========================================  ========================

The late revision's files are listed below.

======================  ==============================================  ========================
Item                    ``tarqeq_gdc_148_eco``                          Target
======================  ==============================================  ========================
Views                   ``build/g148/eco_views/``                       ``make g148-eco-views``
GDS                     ``build/g148/eco_gds/tarqeq_gdc_eco.gds``       ``make g148-eco-gds``
Routed database         ``build/g148/eco/tarqeq_gdc_eco_final.odb``     ``make g148-eco``
Routed DEF              ``build/g148/eco/tarqeq_gdc_eco_final.def``     ``make g148-eco``
======================  ==============================================  ========================

Each views folder holds ``tarqeq_gdc.lef``, ``tarqeq_gdc_slow.lib``,
``tarqeq_gdc_typ.lib``, ``tarqeq_gdc_fast.lib``, the SPEF files of the same
corners (``tarqeq_gdc_slow.spef`` and so on), ``tarqeq_gdc.v``,
``tarqeq_gdc_pg.v``, ``tarqeq_gdc_func.sdc``, ``tarqeq_gdc_shift.sdc`` and
``tarqeq_gdc_spares.txt``. The late revision's folder also holds
``tarqeq_gdc_eco_disturbed.txt``. A parent therefore swaps grades by taking
the other folder, GDS and DEF.

The views are timed with the grade's own constraints, which are listed below
by mode.

======================  =============================================  ==============================================
Revision                Functional mode                                Shift mode
======================  =============================================  ==============================================
``tarqeq_gdc_148``      ``constraints/tarqeq_gdc_148_func.sdc``        ``constraints/tarqeq_gdc_148_shift.sdc``
``tarqeq_gdc_148_eco``  ``constraints/tarqeq_gdc_148_eco_func.sdc``    ``constraints/tarqeq_gdc_148_eco_shift.sdc``
======================  =============================================  ==============================================

Each file sets the clock periods of its mode and the crossing and reset
bounds of 6.734 ns, and reads the common constraints of the 135 MHz grade. The late
revision's functional file adds the AXI budgets of 3.771 ns and 3.098 ns, and
its shift file the released late revision's shift budgets. The base
revision's placement and repair read ``constraints/tarqeq_gdc_148_layout.sdc``,
which raises the read group's budgets to 3.991 ns in and 3.318 ns out so that
the late revision can meet its own. That file is not part of the hand-off.

Sign-off of both revisions, with the read-back of their views, runs in
``make signoff-148``.

Layout of the grade
-------------------

The routed layout of ``tarqeq_gdc_148`` is shown below, drawn from its GDS by
``make g148-picture``. Its macros, power straps and pins stand where those
of the 135 MHz base revision stand, which ``make grade-drop-in`` checks on
the two GDS files: the 14 macros are in the same places, and TopMetal1,
TopMetal2, their vias, pins and texts are the same.

.. image:: images/tarqeq_gdc_148_layout.png
   :width: 600
   :alt: Routed layout of tarqeq_gdc_148

The late revision uses five spare buffers as repeaters on the moved write
inputs (Tarqeq-GDC Specification, section Late revision of the grade), so
its spare list marks them in use and 781 spare gates stay free. The grade's
sign-off figures are given in the Tarqeq-GDC Release Notes, section Release
1.5.

Compact derivative
==================

Outline and fit
---------------

Release 1.6 adds a derivative of the block, ``tarqeq_gdc_compact``, for a
cost-reduced SoC with a smaller slot. It has the function, ports, registers
and driver of VERSION 0x0101 (section `Error interrupt revisions`_) at
135 MHz, and the clocks, resets, scan pins and budgets of the 135 MHz base
revision (sections `Clocks`_ and `Resets`_). It keeps the module name
``tarqeq_gdc`` and the GDS top cell, but has an outline, pin positions and
power pins of its own, so it is not a drop-in for the released revisions:
the parent takes its own LEF. It has no late revision.

============================  ==========================================
Item                          ``tarqeq_gdc_compact``
============================  ==========================================
Die                           2,205.60 um by 1,387.26 um, 3,059,741 um2
Core                          2,185.44 um by 1,364.58 um, origin at
                              (10.08, 11.34) um
core_clk, reg_clk             135 MHz (7.407 ns), 50 MHz
AXI input and output delay    45% (3.333 ns), 35% (2.592 ns)
Register port and ``irq``     8 ns in and out
Layers                        signals Metal1 to Metal5, supplies
                              TopMetal1 and TopMetal2
============================  ==========================================

The halo and routing blockage of section `Halo and routing blockage`_ hold
as given, on the derivative's own outline.

Pins and power pins
-------------------

The pins keep the edges, layers and order of section `Top-level
floorplan`_. Their positions in die coordinates, read from the routed DEF
of run compact-layout-01, are listed below (Tarqeq-GDC Specification,
section Compact pins).

=====================  ======  =======  =====  ==================================
Group                  Edge    Layer    Pins   Position, die coordinates (um)
=====================  ======  =======  =====  ==================================
AXI write master       North   Metal4   193    x 441.60 to 920.64, pitch 2.495
AXI read master        North   Metal4   175    x 968.64 to 1,447.68, pitch 2.753
Register port, irq     West    Metal3   48     y 488.88 to 898.38, pitch 8.713
core_clk, core_rst_n,  South   Metal4   4      x 1,095.84, 1,100.64, 1,105.44,
scan_en, scan_mode                             1,110.24
scan_in, scan_out      South   Metal4   18     x 30.24 to 111.84, pitch 4.80,
                                               in pairs from chain 0
=====================  ======  =======  =====  ==================================

North edge pins stand at y 1,386.90 um and south edge pins at y 0.36 um, on
the die edge; west edge pins at x 0.36 um. The supply pins are the TopMetal2
straps, as in section `Supply pins`_, 18 of each rail on the smaller core.

=====  =========  ======  =====  =====  =================  =================
Rail   Layer      Straps  Width  Pitch  Centres, y         Extent, x
=====  =========  ======  =====  =====  =================  =================
VDD    TopMetal2  18      2.20   75.60  62.74 to 1,347.94  10.08 to 2,195.52
VSS    TopMetal2  18      2.20   75.60  24.94 to 1,310.14  10.08 to 2,195.52
=====  =========  ======  =====  =====  =================  =================

Compact views
-------------

The derivative's files are built by the targets of section `Views`_ through
the prefix ``compact-``, which runs them in the build folder
``build/compact``. They have the file names of the released views.

======================  ===============================================  ==========================
Item                    ``tarqeq_gdc_compact``                           Target
======================  ===============================================  ==========================
Views                   ``build/compact/views/``                         ``make compact-views``
GDS                     ``build/compact/gds/tarqeq_gdc.gds``             ``make compact-gds``
Routed database         ``build/compact/finish/tarqeq_gdc_final.odb``    ``make compact-finish``
Routed DEF              ``build/compact/finish/tarqeq_gdc_final.def``    ``make compact-finish``
======================  ===============================================  ==========================

The views folder holds ``tarqeq_gdc.lef``, ``tarqeq_gdc_slow.lib``,
``tarqeq_gdc_typ.lib``, ``tarqeq_gdc_fast.lib``, the SPEF files of the same
corners, ``tarqeq_gdc.v``, ``tarqeq_gdc_pg.v``, ``tarqeq_gdc_func.sdc``,
``tarqeq_gdc_shift.sdc`` and ``tarqeq_gdc_spares.txt``. The views are timed
with the 135 MHz block's constraints, ``constraints/tarqeq_gdc_func.sdc`` and
``constraints/tarqeq_gdc_shift.sdc``, and each timing view is written in a
session of its own corner. The read-back of section `Read-back`_ runs on
them in ``make signoff-compact`` and ``make signoff``.

Layout of the derivative
------------------------

The routed layout of ``tarqeq_gdc_compact`` is shown below, drawn from its
GDS by ``make compact-picture``. The macro stack, columns and channel are
those of the released floorplan on the smaller core; spine B is two rows
higher, and the side regions are 60 um narrower (Tarqeq-GDC Specification,
section Compact regions).

.. image:: images/tarqeq_gdc_compact_layout.png
   :width: 600
   :alt: Routed layout of tarqeq_gdc_compact

The derivative's sign-off figures are given in the Tarqeq-GDC Release Notes,
section Release 1.6.

Low-power revision
==================

Revisions and fit
-----------------

Release 1.7 adds a low-power revision of the 135 MHz block with the
function of VERSION 0x0101, so it takes the driver of that version (section
`Error interrupt revisions`_). ``tarqeq_gdc_lp`` is a new implementation on
every layer on the floorplan of ``tarqeq_gdc_irq``, and
``tarqeq_gdc_lp_eco`` moves the write group to the west end of the north
edge as section `Late revision`_ describes, in metal on the signed-off
routed database of ``tarqeq_gdc_lp``.

Each is a drop-in replacement for its counterpart: ``tarqeq_gdc_lp`` for
``tarqeq_gdc_irq`` and ``tarqeq_gdc_lp_eco`` for ``tarqeq_gdc_eco_irq``.
They keep the module name ``tarqeq_gdc``, the GDS top cell, the ports, the
die outline of 2,325.60 um by 1,462.86 um, the shape, position and order of
every pin, the macro placement and the TopMetal2 supply straps of section
`Supply pins`_, so the parent takes either LEF in the same place. ``make
lp-drop-in`` compares the macro placements and the TopMetal layers, their
vias, pins and texts of ``tarqeq_gdc_lp``'s GDS with those of
``tarqeq_gdc_irq``. The cells, clock tree and wires are the revision's own,
so its timing views, insertion delay and spare list differ from those of
the error interrupt revisions.

The clocks, budgets, resets and scan pins are those of the 135 MHz
revisions: 45% in and 35% out on the base, 55% in and 45% out on the late
revision, 8 ns on the register port and ``irq``, and 7.407 ns on the reset
ports. The revision's workload power at the slow corner is held to 90% of
its counterpart's (Tarqeq-GDC Specification, section Low-power revision).

Views and constraints
---------------------

The views of the revision are built by the targets of section `Views`_
through the prefix ``lp-``, which runs them in the build folder
``build/lp``. They have the same file names as the released views.

======================  ============================================  ========================
Item                    Base, ``tarqeq_gdc_lp``                       Target
======================  ============================================  ========================
Views                   ``build/lp/views/``                           ``make lp-views``
GDS                     ``build/lp/gds/tarqeq_gdc.gds``               ``make lp-gds``
Routed DEF              ``build/lp/finish/tarqeq_gdc_final.def``      ``make lp-finish``
======================  ============================================  ========================

======================  ============================================  ========================
Item                    Late, ``tarqeq_gdc_lp_eco``                   Target
======================  ============================================  ========================
Views                   ``build/lp/eco_views/``                       ``make lp-eco-views``
GDS                     ``build/lp/eco_gds/tarqeq_gdc_eco.gds``       ``make lp-eco-gds``
Routed DEF              ``build/lp/eco/tarqeq_gdc_eco_final.def``     ``make lp-eco``
======================  ============================================  ========================

The views are timed with the constraints of the error interrupt revisions,
``constraints/tarqeq_gdc_func.sdc`` and ``constraints/tarqeq_gdc_shift.sdc``
for the base, and ``constraints/tarqeq_gdc_eco_func.sdc`` and
``constraints/tarqeq_gdc_eco_shift.sdc`` for the late revision. The SPEF of
the views is extracted again from the routed DEF by OpenROAD's extractor, as
for the compact derivative, so that the views' slack equals sign-off's. The
base's placement and repair read ``constraints/tarqeq_gdc_lp_layout.sdc``,
which raises the read group's budgets to 4.294 ns in and 3.553 ns out so
that the late change needs no sizing on them.
