=====================================
Compact derivative, first build
=====================================

.. sectnum::

Aim
===

Release 1.6 adds a derivative of the block, ``tarqeq_gdc_compact``, for a
cost-reduced SoC: the function of VERSION 0x0101 at 135 MHz on a 1.6:1
outline at 58% starting utilization in place of 52% (Tarqeq-GDC
Specification, section Compact derivative). This record gives the first
floorplan and placement with the density table by region, the trial global
route's overflow and where it lies, the setup slack by path class, what was
changed for each cause, and then the layout and the first sign-off. All runs
below are on the build folder ``build/compact`` of the working tree on
commit 759b93d, with 4 threads, unless a run names other settings.

Synthesis
=========

``make compact-synth`` synthesized the error interrupt's patched copy of the
RTL (``eco/tarqeq_gdc_irq.json``, ``MISS_DEPTH`` 8) at 7.407 ns with clock
gates. The netlist (synth-b89c0adb) is byte for byte the one that the error
interrupt revisions' sign-off takes as its synthesized reference
(``build/irq/synth/tarqeq_gdc.v``)::

    cells 33291
    registers 7018
    area 1730813.622

First floorplan
===============

``flow/compact.tcl`` sets the outline from the rule of the specification,
with the synthesized cells as the floorplan stage counts them::

    area   = (1,138,933 + 592,099) / 0.58 = 2,984,538 um2
    width  = sqrt(2,984,538 * 1.6)        = 2,185.2  -> 2,185.44 um (4,553 sites)
    height = 2,185.44 / 1.6               = 1,365.9  -> 1,364.58 um (361 rows)

Run compact-fp-01, with the released table of regions, stopped as the
floorplan stage must when the spines do not fit::

    Error: floorplan.tcl, 84 the spines need 47.0 um more than the core height at 60% density

The macro rows, spines A and B, halos and row gaps took 1,045.77 um of the
1,364.58 um core height, which leaves 318.81 um for spine F and the north
band. The released table counts 361,243 um2 of cells (flops counted as scan
flops) in spine F and 177,820 um2 in the north band, 539,063 um2 in all,
against room for 482,500 um2 at 60% (318.81 um over the core width plus the
north row's free part of 107,420 um2, times 0.60). That is the case of
design review finding C1 at a smaller margin: 67% where 60% is allowed.

Cause and change
----------------

The released placement of record (``build/place``, the released base) was
read by module against the region boxes of the released floorplan. One
module that the spine rule counts in spine F sits elsewhere: the line-use
table, 96,729 um2 placed, lay 82% in the east side region and 17% in spine
F. No other module that the rule counts in spine F or the north band had
more than half of its cells outside them except the filters, which sit in
the centre channel (79% and 99%) and are small (10,800 um2 each).

The derivative's table (``region_modules`` in ``flow/compact.tcl``) counts
the line-use table in the east side region, where the placer puts it, and
is otherwise the released table. Spine F's count falls to 260,078 um2, and
the floorplan stage then gives every region room under 60% (run
compact-place-01's floorplan). The outline was not enlarged.

First placement
===============

Run compact-place-01 placed the block on that floorplan with OCV and the
clock uncertainty in the constraints. The floorplan check passed all 11 of
its checks with the derivative's targets. The trial global route
(``make compact-route-trial``, the adjustments of release 1.0's trial)
overflowed as follows::

    [INFO GRT-9010] 503 gcell edges exceed the adjusted capacity by 702 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (777.6, 633.6) (806.4, 662.4) um: 106% of what detailed routing can fill; 0.2% of the die is above 100%.

The congestion report places 692 of the 702 tracks in spine B, all
horizontal (Metal3 and Metal5): 262 over the west bank column, 158 over the
east one, 225 within 150 um of the channel on either side, 47 in the
channel. Spine A had 6. The released base's trial route of the same
placement stage (run of the released flow on the released placement, redone
here) leaves 243 tracks, 226 of them in spine B.

Cause and change
----------------

The nets that lie within spine B need more wire per um of core width than
released. Summing the x extent of each net's pins within the spine, spine B
holds 228 mm of such wire over 2,185.44 um, 0.104 mm per um, against 202 mm
over 2,305.44 um released, 0.088 mm per um (19% more): the coordinate
generator's nets rose from 36.6 to 53.8 mm and the bank requests' from 11.8
to 28.2 mm, while the crossbar's stayed about equal (93.1 and 99.6 mm). The
narrower core leaves the same crossbar wires and more of spine F's logic in
the same spine height.

Three trials on placement, each in a build folder of its own at 3 threads,
were judged by the trial global route:

=========================================================  ==============  ===============
Trial                                                      Overflow        Die above 100%
=========================================================  ==============  ===============
compact-place-01 (spine B 92.90 um)                        702 tracks      0.2%
Soft blockages at the channel mouths 200 um wide, not 150  609 tracks      0.2%
Routability-driven global placement                        702 tracks      0.2%
Spine B two rows higher (100.46 um), from spine F          170 tracks      0.0%
=========================================================  ==============  ===============

The routability-driven placement left the placement unchanged, and wider
mouth blockages helped little, since the overflow lies along the whole
spine. Two more rows of spine B (``spine_min_height`` in
``flow/compact.tcl``) give it the tracks that its wire needs; spine F gives
them up. The plan kept spines A and B at their released heights because
routing holds them low, and the change follows that reason: spine A keeps
its height, spine B is raised.

Run compact-place-02 is the placement of record. Its trial global route::

    [INFO GRT-9010] 165 gcell edges exceed the adjusted capacity by 170 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2030.4, 662.4) (2059.2, 691.2) um: 108% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest area is the east end of spine B beside the east side region.
The overflow is below the released base's 243 tracks, which routed with no
violation.

Region table
------------

The floorplan stage's table (cell area by the spine rule, flops counted as
scan flops, density over the region's room) and the placement's density by
region (cells placed over the free area of each region box) are given below
for the released base and both placements. The north band's room includes
the north row's free part.

==============  =================  ==============  ==============  =================  =================  =================
Region          Size, compact-02   Rule, released  Rule, compact   Placed, released   Placed, compact-1  Placed, compact-2
==============  =================  ==============  ==============  =================  =================  =================
Spine F         214.57 um high     0.511           0.555           0.468              0.497              0.497
Spine B         100.46 um high     0.222           0.217           0.395              0.411              0.413
Spine A         92.90 um high      0.222           0.234           0.294              0.365              0.392
North band      96.68 um high      0.541           0.558           0.308              0.404              0.396
West side       218.2 um wide      59,648 um2      59,828 um2      0.282              0.397              0.398
East side       218.2 um wide      none            101,147 um2     0.231              0.431              0.424
Centre channel  180.32 um wide     none            none            0.346              0.410              0.406
==============  =================  ==============  ==============  =================  =================  =================

Every spine and the north band stay under the 60% spine density at the
floorplan and after placement. The side regions and the channel, which the
rule does not size, rose from 0.23 to 0.35 released to 0.40 to 0.42.

Path classes at placement
-------------------------

``make compact-classes-place`` timed run compact-place-02 by path class at
the slow corner with placement estimates, ideal clocks, the 5% derates and
0.22 ns of uncertainty, against ``constraints/tarqeq_gdc_func.sdc``. The
same report on the released base's placement is given beside it. The
derivative has no late revision, so the rows at the late AXI budgets of
release 1.5's report are left out. No class fails.

==========================================  =========  ===============  ===============
Class                                       Endpoints  Released base    compact-place-02
==========================================  =========  ===============  ===============
Register to register, coordinate generator  1,024      +1.106           +0.897
Register to register, all                   6,807      +1.091           +0.897
SRAM outputs                                791        +1.181           +1.121
SRAM inputs                                 1,090      +2.118           +2.074
AXI inputs                                  727        +1.122           +1.046
AXI outputs                                 222        +2.599           +3.021
Register port, reg_clk to core_clk          585        +1.586           +1.379
Register port, core_clk to reg_clk          19         +5.258           +3.598
Reset recovery, core reset                  1,661      +1.778           +1.312
Clock-gate enables                          62         +2.005           +2.534
Hit, conflict and stall decision            3,796      +1.206           +1.164
==========================================  =========  ===============  ===============

The hit, conflict and stall decision, which the plan feared would spread
into the side regions with spine F's lost height, keeps +1.164 ns; its worst
path is a tag bank's read data into ``tag_data0``, as released. The largest
loss is the coordinate generator's adder path (-0.209 ns), still +0.897 ns.

The route stage was also run on compact-place-01 before the change, to see
what the released route stage makes of 702 trial tracks (run
compact-route-01): its own global route with the adjustment of 0.3 ended
with no overflow and 150 gcell edges over the adjusted capacity, and
detailed routing with no violation. The layout below is that of
compact-place-02.

Layout
======

``make compact-gds compact-views`` ran the released stages on
compact-place-02: the clock tree, routing with hold repair by the wire
settings of release 1.1, spare gates after routing as in release 1.2, fill
and GDS, then the hand-off views (run compact-layout-01)::

    cts:    Port buffers added 395, Clock gates placed 59, Hold worst slack 0.031 ns
    route:  Global route overflow 0, Edges over adjusted cap. 14,
            Setup worst groute 0.395 ns, Hold worst groute 0.120 ns,
            Router violations 0, Antenna violations 0
    finish: 958 spare cells in 70 groups, farthest row 241.2 um from a group,
            DRC violations 0, Antenna violations 0,
            slow setup +0.990 ns, fast hold +0.080 ns (the flow's extraction),
            Design area 1927149 um^2 65% utilization

The routed layout's cells by class (``scripts/cell_classes.py`` on the final
DEF) against the released base revision's are listed below. The plan
budgeted the buffer trees and hold cells as released; they came out within
9% of it, and the clock tree grew by 426 cells.

=============  =============  =======
Class          Released base  Compact
=============  =============  =======
Logic          30,116         30,373
Rebuffer       5,444          5,442
Fanout         858            929
Scan enable    841            820
Hold           1,103          1,152
Clock tree     2,137          2,563
Spare          1,023          958
Placed, all    42,466         43,163
=============  =============  =======

Setup by path class on the routed layout (``make compact-classes``, the
flow's extraction, propagated clocks) is given beside the placement's. No
class fails.

==========================================  ================  ==============
Class                                       compact-place-02  Routed layout
==========================================  ================  ==============
Register to register, coordinate generator  +0.897            +1.007
Register to register, all                   +0.897            +1.007
SRAM outputs                                +1.121            +1.179
SRAM inputs                                 +2.074            +2.239
AXI inputs                                  +1.046            +0.990
AXI outputs                                 +3.021            +2.893
Register port, reg_clk to core_clk          +1.379            +1.989
Register port, core_clk to reg_clk          +3.598            +4.801
Reset recovery, core reset                  +1.312            +1.718
Clock-gate enables                          +2.534            +1.346
Hit, conflict and stall decision            +1.164            +1.243
==========================================  ================  ==============

First sign-off
==============

Run compact-signoff-01 (``make signoff-compact`` on the same build folder,
from the working tree that became commit 5b836ab) passed every check but one::

    PASS  slack        39 of 39 items passed, 103 s
    PASS  lvs          13 of 13 items passed, 593 s
    PASS  drc          3 of 3 items passed, 1564 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tarqeq_gdc_compact: run once with --record, and commit it
    SIGNOFF FAIL tarqeq_gdc_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record check fails until a recording run writes the derivative's row,
which the runs of record do. Its figures: setup +0.909 ns in func and
+1.757 ns in shift at the slow corner, hold +0.102 ns in both modes at the
fast corner, 43,163 placed cells (788,215 um2), 64.60 mW, IR drop 0.166%,
DRC, antenna and router violations 0, LVS clean, workload 1.5019 samples
per cycle.

The project's own checks then ran (``make compact-checks compact-readback``):
clock tree 1.725 ns insertion and 0.373 ns skew at the slow corner (0.855
and 0.229 ns fast) over 6,980 clock pins, scan flush 9 of 9 chains, the
four-state run, the spare-cell check on the layout and on its bad copy, and
the floorplan check 11 of 11 passed. The read-back of the views failed one
comparison::

    spef	slow	worst setup slack	0.8491	0.908929	-0.0598	0.050	FAIL

Cause and change
----------------

The views' slow SPEF timed the coordinate generator's adder path
(``u_coord_gen.step_y[3]`` to ``raw_y1[15]``, 30 stages) at +0.849 ns;
the same session with sign-off's slow SPEF read +0.950 ns, every stage
2% to 3% slower. The views take the finish stage's extraction, whose
capacitance is 2.27% over sign-off's in total (median over nets 2.8%) on
this layout. The router's extraction of the routed DEF, with the same rules
and cut resistances, gives the same 2.27%, and none of its options changed
it; OpenROAD's extraction of the same DEF with the same settings equals
sign-off's SPEF line for line. On the released base the gap is the same
(2.17%), but its worst path is an SRAM output with few stages, so its
read-back stays 0.002 ns from sign-off's.

The derivative's views now take an extraction of the routed DEF by OpenROAD
(``VIEW_EXTRACTOR`` in ``flow/backend.mk``, ``flow/extract.tcl``; commit
1f80462). The released revisions' views stay as released. The read-back then
passed all 73 comparisons (run compact-readback-02), with the slow worst
setup slack at 0.9102 ns against sign-off's 0.9089 ns.
