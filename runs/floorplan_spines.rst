===============================
Spine heights of spines A and B
===============================

.. sectnum::

Runs
====

Runs place-01 and place-02 placed netlist synth-973117f6, a synthesis of the
RTL working tree by the team's synthesis script at MISS_DEPTH 16 (35,937
cells, 7,299 registers, sha256 973117f6fd02...). Each ran ``make floorplan
place`` with 4 threads and then the trial global route of
``flow/route_trial.tcl`` (Metal2 to Metal5, adjustments 0.65, 0.5, 0.15 and
0.15). Setup figures are at the slow corner with ideal clocks.

Cause
=====

In place-01 every spine height came from its cell area at 60% density. With
48,000 um2 of cells each, spines A and B came out 51.32 um high, and the
trial route overflowed by 7,991 tracks, 85% of them in those two spines and
nearly all horizontal on Metal3::

    Metal3   359062   128439   35.77%   9 / 0 / 5641
    Total   1989629   452733   22.75%  12 / 9 / 7991
    [INFO GRT-9011] Tightest area (1396.8, 1036.8) (1425.6, 1065.6) um: 136% ...

Both bank rows beside a spine face it with their pins, and the crossbar's
local selects run east and west between them, so the spine needs tracks
rather than room for cells.

Fix
===

``spine_min_height`` in ``flow/config.tcl`` now holds spines A and B at 24
rows (90.72 um, 92.90 um as laid). Height left over goes only to the spines
that the density limit sizes (spine F and the north band), in proportion to
their cell area.

=========================  ==========  ==========
Figure                     place-01    place-02
=========================  ==========  ==========
Spine A, B height (um)     51.32       92.90
Spine F height (um)        373.33      312.85
North band spine (um)      119.36      96.68
Spine F density, placed    0.424       0.423
Setup WNS (ns)             0.108       -0.032
Overflow (tracks)          7,991       2,024
=========================  ==========  ==========

Open
====

In place-02, 1,722 of the 2,024 overflowing tracks lie in spines A and B
within 150 um of the centre channel. The record of the channel mouths takes
that up. Hold, detailed routing and DRC were not run.
