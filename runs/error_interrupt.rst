=======================================
Error interrupt as a metal-only change
=======================================

.. sectnum::

Aim
===

Release 1.3 raises the interrupt when an AXI error response sets
STATUS.RD_ERR or STATUS.WR_ERR, not only with DONE, and VERSION reads
0x0101. The frozen RTL, testbench and flow of release 1.2 stay as they are.
The change is a patch (``eco/tarqeq_gdc_irq.patch``) that make applies to a
copy in ``build/irq/src``, and a metal-only ECO on release 1.2's routed base
database that builds the two new next states from spare gates. Release
1.2's late ECO then runs unchanged on the result. The function is given in
the Tarqeq-GDC Interface Specification, section Interrupt, and the ECO in
the Tarqeq-GDC Specification, section Error interrupt ECO.

ECO stage
=========

``make irq`` first compares the rebuilt base DEF with the SHA-256 of release
1.2's run of record (``eco/base_def.sha256``, run signoff-06) and stops if
it differs. It passed in every run below, which also shows that the flow
still rebuilds release 1.2's base byte for byte. ``flow/eco_irq.tcl`` then
finds the registers by name and their next-state logic by query::

    interrupt level u_csr.interrupt_level$_DFF_PP0_: D from u_csr._3405_ (u_csr._1706_)
    read data bit 0 u_csr.read_data[0]$_DFFE_PP_: register data on u_csr._2623_/A1 (u_csr._0921_)
    VERSION decode: u_csr._0909_ (address[9:4] = 0), u_csr._0048_ (address[3:0] = 2)

The interrupt level's D pin was one and2 of IRQ_EN and DONE. A spare mux2
now selects IRQ_EN while a spare nor2 of RD_ERR and WR_ERR is 0, and the
and2's output otherwise, which gives IRQ_EN and (DONE or RD_ERR or WR_ERR)
and keeps the base gate. Read-data bit 0 is an a22oi and inverter select
between the register's own output and the register data. The decode nets
were found by evaluating every gate within four levels of the ten hold
address registers over all 1,024 addresses. A spare a21oi and a spare
inv_2 add the VERSION decode to the register data ahead of the select. The
nearest free spare of each kind to the pins that it joins was taken, and
all four lie in group g024 at the west edge::

    RD_ERR nor WR_ERR              spare_g024_05_nor2_1 (sg13g2_nor2_1), 42.5 um from its pins' mean
    interrupt level next state     spare_g024_09_mux2_1 (sg13g2_mux2_1), 77.0 um from its pins' mean
    VERSION read data, inverted    spare_g024_06_a21oi_1 (sg13g2_a21oi_1), 144.6 um from its pins' mean
    VERSION read data              spare_g024_03_inv_2 (sg13g2_inv_2), 63.7 um from its pins' mean

The spares' inputs leave their tie nets. The mux2's three inputs were the
whole of tie net ``spare_g024_tie2``, whose tie cell now drives no load,
and the other spares of the two other runs stay tied. Besides the spares,
two pins change net, ``u_csr.interrupt_level$_DFF_PP0_/D`` and
``u_csr._2623_/A1``. The stage routes 10 nets again and takes under 15
seconds, and finds no instance added, removed, resized or moved.

Layers
======

The first stage routed the changed nets on every signal layer, and its GDS
differed from release 1.2's base on nine masks, Metal1 to Metal5 and Via1
to Via4. Three further trials followed, each a run of the stage and of
``scripts/mask_diff.py`` on its GDS.

=============================  ===========================================  =======================================
Trial                          Change                                       Layers that differ
=============================  ===========================================  =======================================
irq-layers-A                   Every signal layer open                      Metal1 to Metal5, Via1 to Via4
irq-layers-B                   Changed nets held to Metal2 and Metal3 by    Metal1 to Metal4, Via1 to Via3
                               the global route's layer range
irq-layers-C                   As B, and the wires of the two nets with     Metal1 to Metal4, Via1 to Via3: the
                               Metal4 segments kept                         router still moved one segment end
                                                                            of each of two nets on Metal4
irq-layers-D                   As C, with the detailed router's top layer   38,984 DRC violations and 6 antenna
                               at Metal3                                    violations: the router tore up the
                                                                            whole block; dropped
=============================  ===========================================  =======================================

B was kept (commit 7a6c212), as the simplest that shares Metal5 and Via4
with release 1.2. The Metal4 change comes from ``u_csr.rd_err`` and
``u_csr._0921_``, whose routes had Metal4 segments; holding those would
need their shapes made special wires in a scratch session, which was not
tried.

Equivalence and scope
=====================

``make irq-equiv`` proves three netlists equal to the patched RTL, with
registers free and ``scan_en`` at 0: the patched copy's synthesis (the
configurations' ``files.synth``) and both changed revisions' final
netlists. Each gave::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

``make irq-equiv-scope`` compares release 1.2's base netlist with the
patched synthesis, every register paired by name from the first frame. It
must fail, and on exactly the two registers of the change::

    Verdict: NOT-EQUIVALENT (exit 1)
    verdict NOT-EQUIVALENT, registers paired by name, 25339 points compared
    differs u_csr.interrupt_level$_DFF_PP0_:data in frame 1
    differs u_csr.read_data[0]$_DFFE_PP_:data in frame 1

A first attempt paired the netlist with the word-level reference of the
patched RTL. Its registers carry generated names, the pairing by behaviour
went wrong, and the run ended undecided with 780 points reported as
different (``unmatched-registers``), so the scope run compares with the
patched synthesis, whose register names are the netlist's.

Testbench
=========

The patch changes the existing testbench only where the specification
changed. The lines of release 1.2's testbench that it changes are listed
below. Every other line of its testbench hunks is added.

==================================  ==============================================  ==========================================
Place in release 1.2                Change                                          Reason
==================================  ==============================================  ==========================================
``gdc_tb_pkg.sv`` line 59           ``VERSION_VALUE`` 16'h0100 becomes 16'h0101     VERSION reads 0x0101
``tarqeq_gdc_tb.sv`` line 521       Comment of the irq monitor                      It names the new level
``tarqeq_gdc_tb.sv`` line 524       The irq model ``done && irq_enable`` becomes    The interrupt level is IRQ_EN and (DONE
                                    IRQ_EN and any of the three status bits         or RD_ERR or WR_ERR)
``tarqeq_gdc_tb.sv`` line 525       Failure message names all three sources         Same
``tarqeq_gdc_tb.sv`` line 1710      ``"errors": test_errors();`` becomes a block    The twelve runs that sign-off allows are
                                    that also calls ``test_error_interrupts()``     all in use
``gdc_tb_axi_read.sv`` line 209     One term ``!read_beats_held`` in the beat       The set race holds a read beat and lets
                                    condition, ahead of the random draw             it go on a chosen edge
``gdc_tb_axi_write.sv`` line 253    One term ``!responses_held`` in the response    The same for a write response
                                    condition
==================================  ==============================================  ==========================================

Calls of a new ``error_irq_settle()`` open the irq monitor's settle window
after an error response, as DONE already did, and the fabric defaults reset
the new controls. With the controls at 0 the fabric models draw the same
random sequence, and the logs of the eleven other runs are those of release
1.2 line for line.

The new cases run in the errors run after the unchanged ``test_errors``,
each from both resets with the bench's checks armed:

1. VERSION reads 0x0101 after reset, mid-frame and after the frame.
2. A read error with DONE at 0 raises ``irq`` within three reg_clk edges
   of the level, STATUS reads BUSY and RD_ERR, clearing DONE leaves ``irq``
   high and clearing RD_ERR drops it.
3. The same for a write error and WR_ERR.
4. With IRQ_EN at 0 a read error raises no ``irq`` for eight edges, and
   writing IRQ_EN 1 mid-frame raises it at once.
5. With both error bits set, clearing RD_ERR leaves ``irq`` high and
   clearing WR_ERR drops it.
6. An error on the frame's last write response, the nearest to DONE that
   legal traffic allows, then DONE.
7. A STATUS read and a write of 1 swept over eight response edges, for
   each error bit: at the edge where the set meets the write, the bit stays
   set and ``irq`` never falls.
8. A frame with an error response on every burst, serviced by the sequence
   of the Tarqeq-GDC Interface Specification through to DONE, and then a
   clean frame that interrupts on DONE alone.
9. Core reset alone after an error.
10. Register-port reset alone with WR_ERR set.

On the patched RTL the fast sign-off checks passed: 12 bench runs,
coverage 100% of lines and 99.82% of branches, and mutants 26 of 30 and 19
of 20 in control logic. The survivors are 0, 7, 9, 20 and 107, where 107 is
release 1.2's survivor 106 renumbered by one new control mutant in
``gdc_csr.v``. Release 1.2's testbench fails every run on the patched RTL
(VERSION, and ``irq is 1, DONE 0 and IRQ_EN 1``), and the patched testbench
fails every run on release 1.2's RTL, each new case on its own check.

``make irq-mutants`` plants one own mutant for each changed statement in a
copy of the patched sources and runs the errors and registers runs::

    no_read_error: caught   irq is 0, DONE 0, RD_ERR 1, WR_ERR 0 and IRQ_EN 1
    no_write_error: caught  irq not 1 by rising reg_clk edge 3 after the write error
    old_version: caught     register 002 reads 0100, expected 0101
    irq-mutants: 3 of 3 mutants caught

A patch that changes only a comment was reported as a survivor and failed
the target, as it must.

Own checks on bad inputs
========================

``make script-checks`` runs each new check once on a bad input, which it
fails: the checksum gate on a sum file with one wrong digit ("a file
differs from its sum"), the scope check on a run that differs in another
register and on an equivalent run, and the spare list on a list of
functions that names a spare that is not in use. ``irq-design-check``
failed on a copy of the patched copy's design description with one value
changed.

Figures
=======

Before are release 1.2's runs of record (signoff-06 and eco-signoff-05,
commit 61129a2), after the error interrupt revisions' runs of record
(irq-signoff-01 and eco-irq-signoff-01, commit f7e724f; run record Sign-off
runs of record, release 1.3). The same figures came from the trial runs
irq-layers-B and eco-irq-layers-B.

================================  ============  ============  ============  ============
Figure                            Base, 1.2     Base, 0x0101  Late, 1.2     Late, 0x0101
                                  signoff-06    irq-signoff   eco-signoff   eco-irq-
                                                -01           -05           signoff-01
================================  ============  ============  ============  ============
Spares used                       0             4             0             4
Spares left free                  798           794           798           794
Cells added, removed, resized,    -             0, 0, 0, 0    0, 0, 0, 0    0, 0, 0, 0
moved
Nets routed again (frozen check)  -             28            227           231
Layers that differ from release   -             Metal1 to     -             Metal1 to
1.2 on the floorplan                            Metal4, Via1                Metal5, Via1
                                                to Via3                     to Via4
Cell area                         788,770 um2   788,770 um2   788,770 um2   788,770 um2
Power, workload                   64.8193 mW    64.8195 mW    64.8881 mW    64.8884 mW
Setup slack, func, slow           +0.989906 ns  +0.989906 ns  +0.334620 ns  +0.334585 ns
Setup slack, shift, slow          +1.944182 ns  +1.942746 ns  +1.944182 ns  +1.942746 ns
Hold slack, func and shift, fast  +0.089005 ns  +0.089007 ns  +0.089176 ns  +0.089185 ns
Signal wire length                3.2663 m      3.2674 m      3.3679 m      3.3689 m
Router violations, antennas, DRC  0, 0, 0       0, 0, 0       0, 0, 0       0, 0, 0
Static IR drop, worse rail        0.176%        0.176%        0.176%        0.176%
Equivalence with the RTL          release 1.2   patched       release 1.2   patched
                                  (EQUIVALENT)  (EQUIVALENT)  (EQUIVALENT)  (EQUIVALENT)
================================  ============  ============  ============  ============

The shift mode's worst setup path lost 1.4 ps. The nets routed again are
counted by sign-off's frozen check against each configuration's start, so
the late revision's 231 are the 193 moved pins' nets and those that the
router moved around them on the changed base.

Not met or not run
==================

* No legal AXI traffic sets an error bit in the cycle that sets DONE: no
  read is outstanding at DONE and no write response follows the last. Case
  6 takes the frame's last write response instead, which sets WR_ERR three
  core cycles before DONE.
* The bound of three core cycles from an error response to the core's
  level, used by cases 2 and 3, is the testbench's own, since the
  specification gives no latency from a response to its status bit. Falls
  are timed from ``reg_ack`` rising, up to about two edges looser than the
  true fall.
* The set race of case 7 runs at seed 1 in sign-off. Seeds 2 to 7 and core
  periods of 5 to 12 ns passed in runs that were not kept.
* The irq monitor skips 100 ns after a first error, and the explicit checks
  of the new cases cover that time.
* ``irq-mutants`` runs only the errors and registers runs.
* Metal4 and Via3 change as well as Metal1 to Metal3, Via1 and Via2.
* On the late floorplan every signal layer differs from release 1.2's late
  revision (Metal1 to Metal5, Via1 to Via4; XOR 5,556 um2 on Metal5 and
  2,050 um2 on Metal4), because release 1.2's late ECO, run unchanged on the
  changed base, routes the 193 moved write nets differently. Building the
  late error interrupt revision as the same spare change on release 1.2's
  late database would keep those routes, and should hold the late
  floorplan's cost to the base floorplan's seven masks; it was not tried,
  since this release takes the late ECO on the changed base.
* The read-back of ``tarqeq_gdc_eco_irq``'s views failed 2 of 75
  comparisons in the run of record: the slow and typical Liberty views read
  the write inputs' hold slack 0.0144 and 0.0117 ns off the netlist timing,
  over the tolerance of 0.010 ns (run record Sign-off runs of record,
  release 1.3). It stands in ``signoff/pending``.
