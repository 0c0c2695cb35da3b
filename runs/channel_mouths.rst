===============================
Blockages at the channel mouths
===============================

.. sectnum::

Runs
====

Runs place-03 to place-05 continue from place-02 on the same netlist
(synth-973117f6), with the same commands and trial global route as the
record of the spine heights.

Cause
=====

With spines A and B at 92.90 um, place-02 still overflowed by 2,024 tracks,
and 85% of them lay within 150 um of the centre channel in those spines::

    [INFO GRT-9011] Tightest area (1051.2, 1022.4) (1080.0, 1051.2) um: 126% ...

The placer packs cells where the spines meet the channel, since the nets
that turn into the channel converge there, and the horizontal wires into the
channel then find no tracks.

Trials
======

Place-03 put a placement blockage of 50% greatest density over each mouth
(spine height, channel edges plus 150 um). The cells moved to the channel
and the far side of the mouths, overflow rose to 4,320 tracks and setup WNS
fell to -0.569 ns, so it was dropped.

Place-04 put soft blockages over the same boxes. The global placer keeps
cells out of them, and overflow fell to 326 tracks with WNS at +0.024 ns.
The soft blockages are now part of ``flow/macros.tcl`` (``mouth_spines``,
``mouth_width``).

Place-05 added the low-density corner that the late pin change needs: a
30% blockage over the north band west of x = 450 um. It holds no cells
after placement, and the overflow and slack did not get worse.

=========================  ==========  ==========  ==========  ==========
Figure                     place-02    place-03    place-04    place-05
=========================  ==========  ==========  ==========  ==========
Mouth blockage             none        50%         soft        soft
Overflow (tracks)          2,024       4,320       326         250
Setup WNS (ns)             -0.032      -0.569      0.024       0.231
Setup TNS (ns)             -0.032      -2.058      0.000       0.000
Spine A density, placed    0.493       0.519       0.360       0.341
Spine B density, placed    0.475       0.464       0.392       0.420
=========================  ==========  ==========  ==========  ==========

Place-05 passes ``make fpcheck`` (10 of 10 checks) and is the run of the
picture ``doc/images/tarqeq_gdc_placed.png``.

Open
====

The trial route of place-05 still leaves 250 tracks over on 210 gcell edges
(0.1% of the die above 100%), at (849.6, 720.0) um in spine B. The router's
own adjustments and detailed routing were not run, nor hold or DRC.
