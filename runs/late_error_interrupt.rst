=================================================
Error interrupt on the late revision's database
=================================================

.. sectnum::

Aim
===

Release 1.3 built the late floorplan's error interrupt revision,
``tarqeq_gdc_eco_irq``, by running release 1.2's late ECO again on
``tarqeq_gdc_irq``. That ECO routed the 193 nets of the moved write group
anew, so the revision's masks differed from release 1.2's late revision on
all nine signal layers (XOR 5,556 um2 on Metal5), and the read-back of its
views failed 2 of 75 comparisons (run eco-irq-signoff-01). On the late
floorplan the masks that exist are those of release 1.2's late revision, so
release 1.4 makes the same spare change, by the same stage, on that
database. It also keeps the Metal4 routes of the two nets that the change
reroutes, on both floorplans, and finds the cause of the write inputs'
read-back offset.

Stage on the late database
==========================

``make eco-irq`` compares the rebuilt late DEF with the SHA-256 of run
eco-signoff-05 (``eco/late_def.sha256``) and stops if it differs. The gate
passed in every run below, so the flow still rebuilds release 1.2's late
revision byte for byte. ``flow/eco_irq.tcl`` then runs on
``build/eco/tarqeq_gdc_eco_final.odb`` with the late revision's functional
constraints. It found the same registers and decode nets by query as on the
base floorplan and took the same four spares, all in group g024, since the
late revision moved no cell::

    interrupt level u_csr.interrupt_level$_DFF_PP0_: D from u_csr._3405_ (u_csr._1706_)
    VERSION decode: u_csr._0909_ (address[9:4] = 0), u_csr._0048_ (address[3:0] = 2)
    RD_ERR nor WR_ERR              spare_g024_05_nor2_1 (sg13g2_nor2_1), 42.5 um from its pins' mean
    interrupt level next state     spare_g024_09_mux2_1 (sg13g2_mux2_1), 77.0 um from its pins' mean
    VERSION read data, inverted    spare_g024_06_a21oi_1 (sg13g2_a21oi_1), 144.6 um from its pins' mean
    VERSION read data              spare_g024_03_inv_2 (sg13g2_inv_2), 63.7 um from its pins' mean

``scripts/net_route_diff.py`` compares the nets of two routed DEFs as sets
of wire segments. Against release 1.2's late DEF the first trial
(eco-irq-late-A, commit c6cc227) changed 28 nets: the 4 new ones, 10 whose
pins changed and 14 neighbours that the router moved on Metal1 to Metal3.
None of the 193 write nets changed, against 192 in release 1.3's layout.

Held nets
=========

On both floorplans Metal4 and Via3 still differed, because two rerouted
nets had Metal4 segments: ``u_csr.rd_err``, which gains the nor2's input,
and ``u_csr._0921_``, whose only load moves to the VERSION path and which
gains the a21oi's input. Kept wires alone did not hold them, since the
router moved a segment end of each on Metal4 (trial irq-layers-C of
release 1.3), and a router top layer of Metal3 tore up the block
(irq-layers-D).

The stage now keeps such a net's old route, less the stub to a pin that
left it, and routes only a branch to the new pins. While the router runs,
the kept box on Metal2 or Metal3 nearest the new pin stands as a temporary
terminal of the net, the rest of the kept wire as blockages, and the net's
old pins are parked off it. Afterwards the terminal and blockages go, the
pins return, and the branch and the kept paths are written back as one
wire::

    held net u_csr._0921_: the tree check fails on the old wire as it must (1 pin(s) off the wire, 12 dead shape(s))
    held net u_csr._0921_: 9 of 14 wire shapes kept, 3 above Metal3
    held net u_csr.rd_err: 20 of 20 wire shapes kept, 3 above Metal3
    held net u_csr._0921_: 17 wire shapes, 1 connected group(s), 0 pin(s) off the wire, 0 dead shape(s)
    held net u_csr.rd_err: 35 wire shapes, 1 connected group(s), 0 pin(s) off the wire, 0 dead shape(s)

``_0921_`` loses five shapes down to the old load's pin and keeps its
Metal4 trunk, and an 8-shape branch on Metal2 and Metal3 runs from the
trunk's north via to the a21oi. ``rd_err`` keeps all 20 shapes and gains a
15-shape branch. The tree check, which fails the stage where a held net is
not one tree reaching every pin with no dead shape, runs first on each
net's old wire against its new pins, where it must fail. Two other ways
were tried first and dropped: a terminal made of all kept boxes
(irq-held-A1), which the router joined by a second copy of ``_0921_``'s
trunk on Metal2 and Metal3, and a terminal with blockages over it
(irq-held-A2), which the router took for a short and mended by moving 7
neighbours on Metal4 and Metal5.

The trials are listed below, each compared with release 1.2's revision on
the same floorplan by ``make irq-mask-diff``.

===================  ===========  =====================================  ============  ===========  =========
Trial                Commit       Change                                 Layers that   Nets that    Write
                                                                         differ        differ       nets
===================  ===========  =====================================  ============  ===========  =========
eco-irq-layers-B     dcfee13      Release 1.3: release 1.2's late ECO    Metal1 to     277          192 of
(release 1.3)                     again on ``tarqeq_gdc_irq``            Metal5, Via1               193
                                                                         to Via4
irq-late-A           c6cc227      The stage on release 1.2's late        Metal1 to     28 on each   0 of 193
                                  database, changed nets on Metal2 and   Metal4, Via1  floorplan
                                  Metal3 (base floorplan as release      to Via3
                                  1.3)
irq-held-B           5e138cf      As A, with the two Metal4 nets held    Metal1 to     26 on each   0 of 193
                                                                         Metal3, Via1  floorplan
                                                                         and Via2
===================  ===========  =====================================  ============  ===========  =========

Trial irq-held-B was kept. The whole sign-off command passed on both
floorplans (31 items each, the lock and record included), and its results
are under Figures.

Read-back
=========

Release 1.3's late layout failed the read-back on the write inputs' hold
slack, where its Liberty views read 0.0144 ns (slow) and 0.0117 ns
(typical) more slack than the netlist timing, over the tolerance of
0.010 ns. Release 1.2's late revision reads 0.0100 ns there, and the base
revision about 0.001 ns. The worst path of the group was read on both sides
with the same parasitics, libraries and constraints, each corner in a
session of its own. It starts at ``wr_axi_awready`` in every revision and
corner.

====================  ======  ==========  ========  ==========  ==========  =========  ==========
Revision              Corner  Pin load    Slew at   Driver,     Driver,     Slack,     Slack,
                              (pF)        pin (ns)  netlist     view        netlist    view
====================  ======  ==========  ========  ==========  ==========  =========  ==========
Base                  slow    0.0275      0.066     0.0332      0.0332      -1.2178    -1.2192
Late, release 1.2     slow    0.1232      0.173     0.1160      0.1256      -0.9914    -0.9814
Late, release 1.3     slow    0.1321      0.184     0.1201      0.1335      -0.9590    -0.9446
Late, release 1.4     slow    0.1232      0.173     0.1160      0.1256      -0.9914    -0.9814
Late, release 1.2     typ     0.1127      0.097     0.0635      0.0717      -0.6939    -0.6857
Late, release 1.3     typ     0.1207      0.103     0.0645      0.0760      -0.6730    -0.6613
Late, release 1.4     typ     0.1127      0.097     0.0635      0.0717      -0.6939    -0.6857
====================  ======  ==========  ========  ==========  ==========  =========  ==========

The driver is the constraints' ``sg13g2_buf_4`` at the port, and the load is
the view's pin capacitance with the constraints' 0.020 pF. In the late
revisions the pin moved about 460 um west while its port buffer stayed at
the base revision's pin, so the input is a wire of 496 um (310 um of
Metal3, 151 um of Metal5, 35 um of Metal4) driven straight from the pin,
against 30 um in the base revision. With the SPEF the netlist timing sees
that wire's resistance shield the driver and gives it 0.1160 ns at the
slow corner. The view can only give the pin its total capacitance as a
lump, so the same driver takes 0.1256 ns there, 0.0096 ns later, which is
0.0096 ns more hold slack. The clock port adds 0.0007 ns the other way,
and the hold table, read at a data slew of 0.173 ns between its indices
0.097 and 0.174 and a clock slew of 0.091 ns between 0.039 and 0.097,
accounts for the remaining 0.001 ns. Release 1.3's longer rerouted wire
(0.1321 pF) made the driver's difference 0.0134 ns.

The cause therefore lies in the layout, not in how the views are written.
The indices, slews and loads of the views match the netlist timing's, and
no Liberty pin can hold a wire's resistance, so the views were not changed
and the tolerance stays 0.010 ns. Built on release 1.2's late database, the
late error interrupt revision has release 1.2's write routes and reads the
same 0.0100 ns at the slow corner, which passes at exactly the tolerance.
A next base built on every layer would place the port buffers beside the
moved pins, as the base revision has them, which would bring the offset
back to about 0.001 ns.

Figures
=======

Before are release 1.3's runs of record irq-signoff-01 and
eco-irq-signoff-01 (commit f7e724f) and release 1.2's late revision
(eco-signoff-05, commit 61129a2), after release 1.4's runs of record
irq-signoff-02 and eco-irq-signoff-02 (commit 5e138cf; run record Sign-off
runs of record, release 1.4). The sign-off trials of irq-held-B gave the
same figures.

================================  ============  ============  ============  ============  ============
Figure                            Base, 0x0101  Base, 0x0101  Late, 1.2     Late, 0x0101  Late, 0x0101
                                  irq-signoff   irq-signoff   eco-signoff   eco-irq-      eco-irq-
                                  -01           -02           -05           signoff-01    signoff-02
================================  ============  ============  ============  ============  ============
Made on                           release 1.2   release 1.2   release 1.2   release 1.3   release 1.2
                                  base          base          base          base, 0x0101  late
Spares used, spares left          4, 794        4, 794        0, 798        4, 794        4, 794
Cells added, removed, resized,    0, 0, 0, 0    0, 0, 0, 0    0, 0, 0, 0    0, 0, 0, 0    0, 0, 0, 0
moved
Nets routed again (frozen check)  28            26            227           231           26
Write nets that differ from       0 of 193      0 of 193      -             192 of 193    0 of 193
release 1.2 on the floorplan
Layers that differ from release   Metal1 to     Metal1 to     -             Metal1 to     Metal1 to
1.2 on the floorplan              Metal4, Via1  Metal3, Via1                Metal5, Via1  Metal3, Via1
                                  to Via3       and Via2                    to Via4       and Via2
Cell area                         788,770 um2   788,770 um2   788,770 um2   788,770 um2   788,770 um2
Power, workload                   64.8195 mW    64.8196 mW    64.8881 mW    64.8884 mW    64.8883 mW
Setup slack, func, slow           +0.989906 ns  +0.989906 ns  +0.334620 ns  +0.334585 ns  +0.334628 ns
Setup slack, shift, slow          +1.942746 ns  +1.941096 ns  +1.944182 ns  +1.942746 ns  +1.941096 ns
Hold slack, func and shift, fast  +0.089007 ns  +0.089004 ns  +0.089176 ns  +0.089185 ns  +0.089176 ns
Signal wire length                3.2674 m      3.2674 m      3.3679 m      3.3689 m      3.3689 m
Router violations, antennas, DRC  0, 0, 0       0, 0, 0       0, 0, 0       0, 0, 0       0, 0, 0
Static IR drop, worse rail        0.176%        0.176%        0.176%        0.176%        0.176%
Equivalence with the RTL          patched       patched       release 1.2   patched       patched
                                  (EQUIVALENT)  (EQUIVALENT)  (EQUIVALENT)  (EQUIVALENT)  (EQUIVALENT)
Hand-off views read back          74 of 74      74 of 74      75 of 75      73 of 75      75 of 75
================================  ============  ============  ============  ============  ============

Against release 1.3 the late revision gains 43 fs of setup slack, and its
hold slack is release 1.2's again. The shift mode's worst setup path, from
``u_reg_port.hold_addr[3]`` to ``u_csr.read_data[11]``, loses 3.1 ps
against release 1.2 on both floorplans and 1.7 ps against release 1.3: the
address register's net, which the change does not touch, picks up 0.34 fF
of coupling from the rerouted neighbours (25.43 fF in release 1.2, 25.53 fF
in release 1.3, 25.76 fF now). The base revision's hold slack is 3 fs lower
than release 1.3's.

Not met or not run
==================

* The read-back of ``tarqeq_gdc_eco_irq`` passes at exactly its tolerance
  on the write inputs' hold at the slow corner (0.0100 ns), as release
  1.2's late revision does. The cause is the layout above.
* The held-net method keeps the old wire's shapes as they were drawn,
  including the router's patches, and has run only on the two nets of this
  change.
* The tree check of a held net was seen to fail only on the two old wires
  that each run feeds it.
