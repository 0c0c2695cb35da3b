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
south (sign-off run signoff-02). The outline follows the cell area of the
frozen netlist. The ports,
registers and protocols are given in the Tarqeq-GDC Interface Specification,
and the architecture in the Tarqeq-GDC Specification.

Two revisions are delivered. The base revision fits today's top-level
floorplan. The late revision moves the write channels' pins as described in
section `Late revision`_ and is built by ECO from the signed-off base
database.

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
sign-off run signoff-02 it was 1.875 ns at the slow corner and 0.857 ns at
the fast corner, with skews of 0.450 ns and 0.233 ns over every register and
macro clock pin. The late revision keeps the same tree. The top-level tree must take this delay from the
block's timing view when it balances the fabric port's registers against the
block.

Timing views assume that every input is driven by an ``sg13g2_buf_4`` cell
and that every output drives 20 fF. Inside the block every switching port
meets an ``sg13g2_buf_4`` port buffer.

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

North and south edge pins are on Metal4, west edge pins on Metal3.

The block uses Metal1 to Metal5 for signals and TopMetal1 and TopMetal2 for
its power grid. Top-level signal wires must not cross the block.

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
reg_clk in both revisions. The late revision keeps the base revision's clock
tree, clock gates, macros and west-edge pins, changes at most 1,000
instances, adds no flops and stays equivalent to the same RTL. Its hand-off
comes with the count of instances that the ECO added, resized or moved.

Power
=====

The block's supply pins are its TopMetal2 straps, VDD and VSS, 2.2 um wide
at a pitch of 75.6 um, which run horizontally across the core. The top-level
grid connects to these straps. The macros' ``VDD!`` and ``VDDARRAY!`` pins are joined to VDD
inside the block, so the block has one supply and one ground.

Static IR drop inside the block is held within 3% on each rail, measured from
its supply pins. That 3% is the block's own share. The drop of the top-level
grid down to the block's straps adds to it, so the chip's budget must leave
its own share for the top level.

Hand-off views
==============

The views below are delivered for each revision. For the base revision the
Makefile's ``views`` target builds them from the routed database into
``build/views/``, and its ``gds`` target writes ``build/gds/tarqeq_gdc.gds``.
For the late revision the ``eco-views`` target builds them into
``build/eco_views/`` and the ``eco-gds`` target writes
``build/eco_gds/tarqeq_gdc_eco.gds``. Both revisions keep the module name
``tarqeq_gdc`` and the same ports, so the views of one replace those of the
other.

=========  ====================================================================
View       Contents
=========  ====================================================================
GDS        Layout with the cells and macros merged
LEF        Abstract with pins on their edges and layers, and obstructions
Liberty    Timing views at the slow, typical and fast corners, functional mode
Netlist    Routed Verilog netlist, with and without supply pins
SPEF       Parasitics of the routed block from the nominal extraction rules
SDC        The block's constraints for the functional and shift modes
=========  ====================================================================

Status
======

The table below records what has been run for each item, in the runs of
record signoff-03 and eco-signoff-02 (commit d471980).

============================  ==================================  ==========================================
Item                          Base revision                       Late revision
============================  ==================================  ==========================================
Synthesis, cell count         32,842 cells at ``MISS_DEPTH`` 8    same netlist
Core outline at RTL freeze    2,305.44 um by 1,440.18 um          same outline
Clock insertion and skew      1.875 ns and 0.450 ns at slow       1.875 ns and 0.450 ns at slow
Port budgets met              45% in, 35% out, every corner       55% in, 45% out, every corner
Instances changed by the ECO  none                                216 (8 resized, 211 moved)
IR drop                       0.20% per rail                      0.20% per rail
Sign-off                      SIGNOFF PASS, run signoff-03        SIGNOFF PASS, run eco-signoff-02
Hand-off views built          yes (``make views``, ``make gds``)  yes (``make eco-views``, ``make eco-gds``)
============================  ==================================  ==========================================
