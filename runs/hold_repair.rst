=======================================
Hold repair at the cause of the gap
=======================================

.. sectnum::

Question
========

Up to release 1.0 the route stage repaired hold with a margin of 0.25 ns on
every endpoint, because in trial-02 of signoff-04 fill data into an SRAM's
``A_DIN`` read +0.144 ns on global routes and +0.001 ns at sign-off's fast
corner. The margin raised the hold cells from 1,516 (signoff-03) to 7,586
(signoff-04): about 79,000 um2, 9% of the cell area, and 0.45 mW. This
record measures the gap by endpoint class, finds its cause, fixes it in the
flow, sets the hold margins from the measured gap, and counts the other
cells that the flow adds.

Measurement on the signed-off layout
====================================

``make hold-gap`` (``flow/hold_gap.tcl`` and ``scripts/hold_gap.py``) reads
the finished database, routes it globally again with the route stage's
settings, and times every hold endpoint at the fast corner on the
global-route estimate, in a session with both corners loaded, as the route
stage has. It then reads sign-off's fast SPEF in the same session (variant
``spef``) and compares each endpoint's slack with sign-off's own, from the
sign-off run's per-endpoint slacks of both modes (the least of func and
shift). Every endpoint that sign-off times must be timed by each variant,
or the measurement fails.

The run below is on the layout of signoff-04 (commit 7cb29cb, the same
layout as release 1.0), with sign-off's parasitics of that run. Gap is the
estimate's slack less sign-off's, in ns; positive means the estimate read
hold better than sign-off. "Near" counts the endpoints within 0.3 ns of
failing at sign-off. Excerpt of ``build/hold_gap/gap.rpt``:

.. code-block:: text

   Variant platform (slow_fast): gap = its slack - sign-off slack (ns)
     Class               Count    Mean     99%    Most    near    mean    most   arrival capture
     SRAM data             800   0.046   0.187   0.251     392   0.049   0.237     0.037  -0.003
     SRAM address          118   0.028   0.219   0.225      74   0.048   0.173     0.020  -0.006
     SRAM control          172   0.027   0.093   0.160      42   0.043   0.160     0.004  -0.020
     Flop data            6997   0.007   0.062   0.225    4453   0.008   0.100     0.002  -0.005
     Scan inputs          7018   0.005   0.049   0.576    5836   0.006   0.576     0.000  -0.005
     Reset removal        1686   0.075   0.174   0.200       0       -       -     0.069  -0.003
     Clock gate enable      59   0.016   0.115   0.115       0       -       -     0.000  -0.015
     Output ports          249  -0.047   0.082   0.141      32   0.006   0.027     0.003  -0.005
     All                 17099   0.014   0.135   0.576   10829   0.009   0.576     0.010  -0.005
     worst slack of the variant 0.232, sign-off 0.092

   Variant fitted (slow_fast): gap = its slack - sign-off slack (ns)
     Class               Count    Mean     99%    Most    near    mean    most   arrival capture
     SRAM data             800  -0.000   0.085   0.111     392   0.011   0.096     0.080   0.082
     SRAM address          118  -0.017   0.072   0.103      74  -0.002   0.103     0.061   0.079
     SRAM control          172   0.004   0.072   0.073      42   0.023   0.073     0.067   0.063
     Flop data            6997   0.011   0.058   0.182    4453   0.013   0.089     0.087   0.080
     Scan inputs          7018   0.007   0.043   0.117    5836   0.008   0.117     0.082   0.080
     Reset removal        1686   0.060   0.161   0.190       0       -       -     0.135   0.078
     Clock gate enable      59   0.043   0.099   0.099       0       -       -     0.093   0.052
     Output ports          249  -0.023   0.060   0.101      32   0.014   0.044     0.103   0.076
     All                 17099   0.013   0.107   0.190   10829   0.010   0.117     0.089   0.079
     worst slack of the variant 0.082, sign-off 0.092

The variant ``spef`` matched sign-off within 0.003 ns on every class but the
output ports, which sign-off reads 0.001 to 0.047 ns better (the known
output-port difference of the README). "Arrival" and "capture" are the mean
changes of the data arrival and of the capture clock latency against
``spef``.

The variants ``platform_cuts`` (the LEF's cut resistance) and
``platform_cuts_cap`` (and the fast corner's capacitance at 0.88) are in the
same report. The cut resistance alone moved data and clock arrivals by about
0.08 ns each and left the tails as they were (SRAM data most 0.263 ns); the
fast capacitance cut the tails by 0.03 to 0.08 ns.

Cause
=====

The candidates, each checked:

Wire estimate at the fast corner
  The platform's wire settings, which every estimate of the flow read,
  are far from sign-off's extraction. A least-squares fit of each layer's
  resistance and capacitance per um to sign-off's nominal extraction of the
  signoff-04 layout, over the 24,269 nets of at least 20 um
  (``scripts/rc_fit.py``, median error 1.8% on a net's resistance and 13.5%
  on its capacitance), gives:

  ========  ===============  ===============  ===============  ===============
  Layer     Platform R       Fitted R         Platform C       Fitted C
            (ohm/um)         (ohm/um)         (fF/um)          (fF/um)
  ========  ===============  ===============  ===============  ===============
  Metal1    8.546            0.689            0.000            0.145
  Metal2    2.535            0.447            0.169            0.163
  Metal3    1.543            0.447            0.183            0.172
  Metal4    0.631            0.438            0.166            0.136
  Metal5    0.684            0.442            0.086            0.140
  Cuts      2 ohm            20 ohm           -                -
  ========  ===============  ===============  ===============  ===============

  The platform's settings also give both corners one capacitance, where
  sign-off extracts the slow corner at 1.12 and the fast at 0.88 of
  nominal. Long fill nets run on Metal2 and Metal3, so their wire delay
  read far too slow on global routes, and hold there too good. On the path
  from ``fill_data[94]`` to ``A_DIN[30]`` of bank 7, the buffer at the end
  of a 1 mm wire read 0.334 ns on global routes and 0.156 ns at sign-off,
  and the path's hold slack +0.337 against +0.100 ns. This is the cause.

SRAM fast view
  The flow and sign-off read the same Liberty views of the SRAMs at every
  corner. The only difference is that sign-off reads the quoted
  ``max_capacitance`` of the 256x64 and 64x64 views ("6.4e-14", in farads)
  as 0.064 pF, while the flow read 6.4e-14 pF, so that all 704 data
  outputs of those macros failed their limit at every repair. This did not
  move hold, but it put a buffer behind 718 SRAM outputs.

Clock arrival at the SRAMs' ``A_CLK``
  The capture clock's part of the gap at the SRAM inputs was -0.003 ns on
  average with the platform's settings: not the cause.

Via resistance
  The platform left a tenth of the cut resistance (2 against 20 ohm). Alone
  it moved launch and capture together and did not change the tails (see
  above); it is part of the fitted settings.

Fix in the flow
===============

``flow/wire_rc.tcl``, generated by ``scripts/rc_fit.py`` (``make wire-rc``)
from the layout and typical extraction of signoff-04, holds the fitted
resistance and capacitance of each layer, the LEF's cut resistance, the
signal and clock wire settings, and sign-off's capacitance scale per
corner. ``apply_wire_rc`` (``flow/checks.tcl``) gives them to every
estimate: placement (the slow corner), the repairs after the clock tree,
global route, the finish stage, the ECO and the shift check. The clock tree
itself is built on the platform's settings as before, so that its structure
stays.

The layout stages read run-time copies of the SRAM views in which the
quoted ``max_capacitance`` is converted to the library's unit
(``scripts/liberty_units.py``, into ``build/liberty/``). Synthesis reads the
views as they are. The capacitance violations of the repairs fell from 704
to 8, and the repair buffers behind SRAM outputs from 718 to 85.

The gap that stays
------------------

With the fitted settings the tails fell to at most 0.117 ns among the
near-failing endpoints, but the SRAM inputs keep the widest gap: on the new
layout of trial G (below), 0.161 ns on SRAM data, 0.103 ns on SRAM
address, against 0.129 ns on flop data and 0.110 ns on scan inputs, with a
99th percentile of 0.074 ns on SRAM data. The largest are fill nets that end
on two banks. The fitted estimate reads their data arrival 0.15 to 0.25 ns
later than sign-off and the capture clock 0.06 to 0.11 ns later. The
router's own estimate from the extraction rules, tried on the same layout,
gave mean offsets under 0.04 ns but the same tails (SRAM data most
0.164 ns, SRAM address 0.225 ns), so these tails come from the global
routes' topology against the detailed wires, which no wire setting
models. The SRAM inputs therefore keep a larger margin than the rest.

Hold margins
============

Each attempt was built in a scratch copy of the working tree from the
synthesized netlist and judged at global route and by the sign-off
command's slack, electrical and clock checks (``--only
slack,clocks,electrical``), all of which passed in every trial. Cells are
counted by ``scripts/cell_classes.py`` on the final DEF. The trials are the
rows hold-A to hold-G of ``runs/runs.csv``; v1.0 is signoff-04. In trial G
the ECO was also run on the new base: 206 instances disturbed (13 added,
193 moved), and the late revision's slack, electrical, clock and frozen
checks passed with setup +0.335 ns and hold +0.089 ns.

=====  ====================================  =========  ==========  ===========  ==========
Trial  Change under test                     Hold       Placed      Base setup   Base hold
                                             cells      std cells
=====  ====================================  =========  ==========  ===========  ==========
v1.0   platform settings, 0.15 tree, 0.25    7,586      51,437      +0.559 ns    +0.092 ns
A      fitted; no tree margin; 0.12          923        44,619      +1.064 ns    +0.063 ns
B      fitted; no tree margin; 0.15          1,392      45,085      +1.078 ns    +0.062 ns
C      fitted; 0.15 at the tree; 0.12        1,555      45,274      +0.978 ns    +0.116 ns
E      A with SRAM views in their unit and   1,465      44,147      +0.927 ns    +0.096 ns
       0.08 ns more on SRAM inputs
F      E with 0.10 in place of 0.12          1,486      44,167      +0.915 ns    +0.075 ns
G      E with one tie cell per pin group     1,103      41,443      +0.990 ns    +0.089 ns
=====  ====================================  =========  ==========  ===========  ==========

The worst hold slack of each class at sign-off in trials A, B and C:

=================  ==========  ==========  ==========
Class              A           B           C
=================  ==========  ==========  ==========
SRAM data          +0.063      +0.062      +0.116
SRAM address       +0.081      +0.110      +0.127
SRAM control       +0.106      +0.134      +0.152
Flop data          +0.101      +0.130      +0.135
Scan inputs        +0.094      +0.116      +0.131
Output ports       +0.128      +0.157      +0.159
=================  ==========  ==========  ==========

With one margin, the flops ended 0.02 ns under it, the SRAM data pins up to
0.09 ns under it; a larger single margin (B) bought the flops slack and not
the SRAMs. The classes differ, so the SRAM inputs get 0.08 ns more than the
rest: 0.12 + 0.08 = 0.20 ns, against a measured gap of up to 0.11 ns on the
signoff-04 layout and 0.09 ns in trials A and B. In the flow, the SRAMs'
clock pins get a larger hold uncertainty while hold is repaired on global
routes, which is taken off again after it; each step is checked by the
change it makes to the worst SRAM hold slack. The clock tree stage repairs
only hold that fails on placement estimates, since trial C showed that a
margin there adds cells (1,555 against 923) for what the route stage does
with the measured gap. Trial E kept hold at +0.096 ns with
1,465 hold cells; G, the same settings with the tie cells merged, is the
layout of the runs of record.

A trial D did not keep the timing-driven placement's own repairs: it named
fewer cells rebuffer (1,921) but more load_slew (885) and fanout (665)
buffers and more tie cells, for 335 fewer placed cells in all, and was not
taken further.

Tie cells and repair cells
==========================

Repair at placement gives each tied pin its own tie cell: 2,756 in
release 1.0, 2,754 of them on SRAM pins (BIST, delay and unused port pins).
``flow/tie_merge.tcl`` gives each group of tied pins of one macro with one
value one tie cell, under a stated rule: at most 8 pins (the cell library's
fanout limit), all within 50 um of each other along the pin edge. The kept
tie cells and their nets are marked dont_touch, since later repairs would
split them again. ``check_tie_nets`` holds each tie net on macro pins to
one driver, 8 loads and 50 um, and ``make tie-check`` runs it on the placed
layout and on a copy in which 131 loads were moved onto one tie net, where
it fails. Tie cells: 2,756 to 426 (424 on macro pins and the 2 of
synthesis).

The other repair cells, on the layout of trial G, which the runs of record
rebuilt byte for byte:

=====================  ========  ========  =====================================================
Cells                  v1.0      v1.1      Left because
=====================  ========  ========  =====================================================
rebuffer               6,227     5,444     3,076 drive other rebuffer cells and 1,132 have a
                                           fanout of 8: buffer trees that the fanout limit of 8
                                           needs on wide nets. 85 (718 before) sit behind SRAM
                                           outputs.
fanout                 860       858       fanout limit of 8
load_slew              112       120       slew and capacitance limits
port buffers           390       395       every switching port has a buffer
scan-enable buffers    827       841       fanout limit of 8 on the scan enable
=====================  ========  ========  =====================================================

No further rule for the rebuffer and fanout cells was found that sign-off's
fanout, slew and capacitance limits would allow, so they are left, with the
counts above.

Checks seen to fail
===================

Each new check was run once on a bad input:

* ``scripts/liberty_units.py`` stops on a quoted limit that is not a number
  (``tests/cases/libunits_bad.lib``); ``scripts/hold_gap.py`` on a sign-off
  endpoint that the rows lack (``holdgap_signoff_bad.tsv``);
  ``scripts/cell_classes.py`` on a DEF whose component count is wrong
  (``cellclass_bad.def``). ``make script-checks`` runs all three on their
  good and bad inputs, in ``make ci``.
* ``check_tie_nets`` fails on the bad copy of ``make tie-check`` (139
  loads, 775 um), in ``make ci``.
* The SRAM margin's step check, run on the global-route database of trial G
  with the constraints' hold uncertainty given as 0 in place of 0.05 ns,
  failed: "worst SRAM hold slack went from 0.102223 to 0.072223, not down
  by 0.08".

Runs of record
==============

See the run record Sign-off runs of release 1.1 for the runs of record on
these settings and the figures before and after for each revision.
