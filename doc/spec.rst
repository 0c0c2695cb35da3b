==========================================
Tarqeq-GDC Geometric Distortion Correction
==========================================

-------------
Specification
-------------

.. sectnum::

Design
======

Tarqeq-GDC corrects lens distortion and rotation for a four-camera
surround-view SoC. It reads a source plane and a warp mesh from DRAM over an
AXI4 read master, resamples the plane with a bilinear filter and writes the
corrected plane over an AXI4 write master. A frame is up to three 8-bit planes
processed in order (Y, then Cb, then Cr), each with its own mesh and
descriptors. Chroma planes are quarter size, which the descriptors express,
and the engine treats every plane alike.

The datapath has two lanes. Lane 0 produces the output sample at even x and
lane 1 the sample at x + 1, so a pair of horizontally adjacent output samples
is produced per core clock cycle at peak. The sustained rate must be at least
1.4 samples per cycle on the 256x128 fisheye workload (section `Throughput`_).

The block is one flat level, ``tarqeq_gdc``, in IHP SG13G2. Its main figures
are listed below.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Core clock                     135 MHz (7.407 ns), five times the 27 MHz
                               video reference
Register port clock            50 MHz (20 ns), asynchronous to the core clock
Standard cells                 32,856 after synthesis (about 31,000 planned)
SRAM macros                    14, 1,138,933 um2
Core                           2,305.44 um by 1,440.18 um (section
                               `Core size`_)
Sizing parameter               ``MISS_DEPTH``, outstanding line fills, 8 as
                               built (8 to 24 accepted)
=============================  ==============================================

The RTL is frozen at the revision that passed sign-off run signoff-02. A
later change to it needs a reason from a report, a review or a failing test,
named in its commit, and the core outline of section `Core size`_ is fixed
with it. Two changes have been made since then, both in the cache core. The
release assertion times the head until it issues and times both slots of a
split head pair, which simulation alone reads. The bank arbitration gives a
released head pair priority over later lines' fill writes, so that both
slots meet the release limit (Tarqeq-GDC Design Review, case F8).

Release 1.3 adds an interrupt on AXI error responses and leaves the frozen
RTL and testbench as they are. The change is a patch,
``eco/tarqeq_gdc_irq.patch``, which the build applies to a copy of both in
the build folder, and the layout takes it in metal on the spare gates of
the signed-off base and late revisions (section `Error interrupt ECO`_).

Release 1.5 adds a speed grade with core_clk at 148.5 MHz and the function
of VERSION 0x0101, on the same outline and pins (section
`Speed grade of 148.5 MHz`_).

Function
========

Frame sequence
--------------

Software writes the descriptors of each plane, then writes ``CTRL.START``.
The engine processes each plane enabled in ``CTRL.PLANE_EN`` in the order Y,
Cb, Cr. A plane starts only after every write response of the previous plane
has returned. When the last enabled plane has been written and its last write
response has returned, ``STATUS.DONE`` is set and ``STATUS.BUSY`` is cleared.

The core's interrupt level depends on the version of the block, which
``VERSION`` reads, as listed below. ``irq`` follows the level through the
synchronizer of section `Register port crossing`_, with the same edge counts
in both versions.

=======  ================================================================
VERSION  Interrupt level
=======  ================================================================
0x0100   ``CTRL.IRQ_EN`` and ``STATUS.DONE``
0x0101   ``CTRL.IRQ_EN`` and (``STATUS.DONE`` or ``STATUS.RD_ERR`` or
         ``STATUS.WR_ERR``)
=======  ================================================================

Each status bit is cleared by its write of 1, so the level falls when every
bit of its condition is 0 or when ``IRQ_EN`` is 0. In version 0x0100 an AXI
error response reaches software only with ``DONE``, up to one frame's run
after it happened. In version 0x0101 it raises the interrupt, while
``IRQ_EN`` is 1, in the core cycle after its bit is set, and the frame
continues. Both sources share ``IRQ_EN``, because the change adds no
register (section `Error interrupt ECO`_). The service of each case is
given in the Tarqeq-GDC Interface Specification, section Interrupt.

At the start of each plane every cache line is marked invalid, so data of the
previous plane is never used.

Output order
------------

Output samples are produced in raster order of the destination plane. Pair k
of row oy holds samples (2k, oy) on lane 0 and (2k + 1, oy) on lane 1.
``DST_WIDTH`` must be even.

Warp mesh
---------

The mesh gives one source position for every vertex of a 32-pixel grid laid
over the destination plane. A plane of width W and height H has
``MW = ceil(W / 32) + 1`` vertices per mesh row and ``MH = ceil(H / 32) + 1``
mesh rows. Vertex (i, j) is the 32-bit little-endian word at byte address
``MESH_BASE + j * MESH_STRIDE + 4 * i``. Bits 15:0 hold the source x and bits
31:16 the source y, both unsigned with five fraction bits (units of 1/32
pixel). A rotation is expressed as a mesh like any other distortion.

Coordinate interpolation
------------------------

For output sample (ox, oy), let ``i = ox >> 5``, ``fx = ox & 31``,
``j = oy >> 5`` and ``fy = oy & 31``. With V00 = vertex (i, j), V10 = vertex
(i + 1, j), V01 = vertex (i, j + 1) and V11 = vertex (i + 1, j + 1), each
source component c (x or y) is computed exactly as::

    sum   = V00.c * (32 - fx) * (32 - fy) + V10.c * fx * (32 - fy)
          + V01.c * (32 - fx) * fy        + V11.c * fx * fy
    raw.c = (sum + 512) >> 10

The sum is at most 65535 * 1024, so ``raw.c`` fits in 16 bits. Any order of
evaluation that gives the same integer is correct, and the hardware steps the
sum incrementally along the row.

Border rule
-----------

The source position is clamped so that the whole 2x2 neighbourhood lies inside
the source plane of width SW and height SH::

    sx = min(raw.x, 32 * (SW - 1) - 1)
    sy = min(raw.y, 32 * (SH - 1) - 1)

SW and SH must be at least 2. Samples that map beyond the right or bottom edge
therefore take the edge pixels, and the last 1/32 of a pixel next to those
edges is not reached. No position is below zero, because the mesh is unsigned.

Bilinear filter
---------------

With ``ix = sx >> 5``, ``ax = sx & 31``, ``iy = sy >> 5`` and
``ay = sy & 31``, the four pixels are P00 = src(ix, iy), P10 = src(ix + 1,
iy), P01 = src(ix, iy + 1) and P11 = src(ix + 1, iy + 1), where src(x, y) is
the byte at ``SRC_BASE + y * SRC_STRIDE + x``. The filter interpolates
horizontally, then vertically::

    h0  = P00 * (32 - ax) + P10 * ax
    h1  = P01 * (32 - ax) + P11 * ax
    out = (h0 * (32 - ay) + h1 * ay + 512) >> 10

The result is at most 255, so no saturation is needed.

Destination layout
------------------

Output row oy starts at ``DST_BASE + oy * DST_STRIDE``. Sample ox of the row is
byte ox of the row. Each row is written as 128-bit beats, 16 samples a beat,
byte i of a beat on ``wr_axi_wdata[8i+7:8i]``. The last beat of a row whose
width is not a multiple of 16 has write strobes only for the bytes of the row.
Bytes between rows are never written.

Throughput
----------

Four 1280x800 cameras at 30 frames per second, with quarter-size Cb and Cr
planes (1.5 samples per luma pixel), need::

    4 * 1280 * 800 * 30 * 1.5 / 135e6 = 1.37 samples per core cycle

The requirement of 1.4 samples per cycle on the 256x128 fisheye workload
leaves 2.5% over this. The workload's Y view is 256x128, a rectilinear view
with a focal length of 300 pixels, turned by 40 degrees yaw, -20 degrees pitch
and 2 degrees roll, of a 1280x800 equidistant fisheye with a field of 190
degrees centred at (642.3, 398.2). Cb and Cr take the same view at 128x64
from 640x400 chroma planes. Reads return 36 to 44 core cycles after their
address, write responses 2 to 6 cycles after a burst's last beat, and every
channel is always ready. The workload run of the testbench measures the rate
over a frame of all three planes. At ``MISS_DEPTH`` 8 it gave 1.50 samples
per cycle (49,152 samples in 32,715 core cycles) in the bench check of the
sign-off run of the first routed layout.

Units
=====

The units below are listed in data-flow order. Each is one module in one file.
SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``gdc_sram_1p``, ``gdc_sram_2p``, ``gdc_clock_gate``, ``gdc_sync2``
and ``gdc_reset_sync``.

==================  ===========================================  ==============
Unit                Function                                     Memories
==================  ===========================================  ==============
gdc_reg_port        reg_clk side of the register handshake,      none
                    interrupt synchronizer
gdc_csr             Control, status and plane descriptors,       none
                    frame sequencing, counters
gdc_mesh_fetch      Reads the mesh rows of each 32-row band      1P 256x32
                    into the mesh-row buffer
gdc_coord_gen       Interpolates the mesh to one source          none
                    position per lane per cycle
gdc_cache_core      Joins the cache units below and their        none
                    shared state
gdc_tag_unit        Tag lookup for both lanes, pair split,       2 x 1P 64x64
                    hit, miss and stall decision
gdc_line_use        Line-use table that guards the victims of    none
                    misses
gdc_miss_tracker    ``MISS_DEPTH`` outstanding line fills, fill  none
                    sequence numbers, AR requests
gdc_req_fifo        One per lane, holds samples across misses,   2P 256x32 each
                    bypass when empty
gdc_fill_unit       Two-beat fill buffer, beat to bank writes,   none
                    line release
gdc_rd_arbiter      Shares the AR channel between fills and      none
                    mesh reads, R beat buffers, rready
gdc_bank_array      Fill write or sample read at each of the     8 x 1P 256x64
                    eight data banks, bank output registers
gdc_xbar            Selects each lane's 2x2 pixels from the      none
                    bank words
gdc_filter          Bilinear filter, one per lane                none
gdc_packer          Packs two samples per cycle into 128-bit     none
                    beats, row ends and write strobes
gdc_out_fifo        Output FIFO of 64-bit half beats             1P 64x64
gdc_wr_master       Write bursts, AW, W and B channels,          none
                    response counting, plane-end condition
==================  ===========================================  ==============

Memory system
=============

Source cache
------------

The cache holds 16 KB in 256 lines of 64 bytes. A line holds 64 consecutive
source pixels of one row, starting at a multiple of 64 in x, and is fetched as
one AXI burst of four 128-bit beats. Because ``SRC_BASE`` and ``SRC_STRIDE``
are multiples of 64, every line is 64-byte aligned and no line crosses a 4 KB
boundary.

For pixel (x, y), with ``xline = x >> 6``, the line index and tag are::

    index = {xline[2:0], y[4:0]}            8 bits, 256 lines
    tag   = {y[10:5], xline[4:3]}           8 bits

The cache therefore covers a window of 512 pixels by 32 rows. Source planes
are at most 2048 by 2048 pixels. Valid bits are flops.

Data banks
~~~~~~~~~~

Eight 256x64 single-port data banks hold the lines. A 64-bit word holds eight
pixels. Pixel (x, y) lies in bank ``{y[0], x[4:3]}`` at word address
``{xline[2:0], y[4:1], x[5]}``, in byte ``x[2:0]`` of the word. A 2x2
neighbourhood therefore reads one word from each of up to four different
banks, and never two words of one bank.
Beat b (0 to 3) of a line fill holds pixels 16b to 16b + 15 of the line and
writes two words, to the banks of word columns {0, 1} (b even) or {2, 3}
(b odd) of the line's row parity.

Tag banks
~~~~~~~~~

Two 64x64 single-port tag banks are split by row parity (y[0]). Word
``y[4:1]`` of a tag bank holds the 8-bit tags of all eight line columns
(xline[2:0]) of that row, tag of column c in bits 8c+7:8c. A 2x2 neighbourhood
reads exactly one word of each tag bank. A single tag is written through the
bit mask. Words 16 to 63 are not used.

Pipeline and cycle budget
-------------------------

The hit path of a pair that meets empty request FIFOs runs through the stages
below.

=====  ==========================================================
Cycle  Stage
=====  ==========================================================
0      Coordinate register
1      Tag SRAM read, tag data register
2      Hit, miss and stall decision (one cycle)
3      FIFO write or bypass register
4      Bank request register
5      Data bank read
6      Bank output register
7      Crossbar local select
8      Crossbar central select, ``pix_valid``
9, 10  Filter, horizontal then vertical interpolation
11     Packer input register
=====  ==========================================================

A hit reaches ``pix_valid`` 8 cycles after its coordinate register, and the
second slot of a split pair one cycle later. It therefore reaches the packer
input register in cycle 11, or 12 for the second slot of a split pair, which
meets the limit of 12 cycles with no cycle left for a wire stage. The
packer input register follows ``pix_valid`` by exactly three cycles, through
the two filter stages and its own register, none of which can stall.

The hit limit assertion of the cache core checks the 8 and 9 cycles to
``pix_valid`` in every RTL simulation, for each pair that meets empty request
FIFOs, allocates no fill, waits on no fill and sees no cycle of credit hold.
Such a pair can meet no fill write at its banks, because every fill that has
been allocated belongs to a slot still in the FIFOs until its last bank
writes are issued, and a fill allocated after the pair returns no earlier
than one read latency later. The resident case of the testbench's gapless
run makes such pairs. Its planes are two and four samples wide, so a band
takes fewer cycles than the fetch of the next mesh row, the coordinate
generator waits at each band, and the request FIFOs drain. Every source row
fits the cache, and each 2x2 at x 15/16 or 47/48 spans word columns 1 and 2.
A temporary copy of the RTL with the limit set to 7 cycles failed that run on
its first timed pair, which took 8 cycles. The rotate90 run plays the
rotate90hits case, which follows the rotation's plane with a plane that times
both slots of split pairs. That plane is two samples wide with lane 1 two
source rows below lane 0 at the same x, so every pair is split on its rows,
and output rows 33 to 63 walk back over source rows of a 64 by 32 source
that the cache holds, so they hit with nothing outstanding.

Every SRAM output is captured in a register placed beside the macro's pins,
with no logic in between (section `SRAM outputs`_).

The decision of cycle 2 holds cycles 0 to 2 of both lanes. To keep its fanout
small, it drives the enable of one clock gate per stage and lane rather than
the enable of each flop, and its logic is placed between the two lanes.

Pair split
----------

A pair enters the tag pipeline as one slot when both lanes can share it, and
otherwise as two slots, lane 0 first. The pair is split when any of the
following holds:

* the lanes have different source rows ``iy``,
* the lanes need two different words of one data bank column, or
* the lanes need two lines that share a line index but have different tags.

The third rule covers two lanes whose source rows are exactly 32 apart in
the same line column, whose tag word and data word addresses are the same
(section `Protocol models`_). Two lanes that need the same word of one bank
share its read. The split decision is taken on the incoming pair, before the
coordinate register, so each slot of a split pair passes the tag pipeline
like any other slot.

Tag lookup
----------

Each slot reads one word of each tag bank in stage 1. A slot whose word in a
tag bank equals that of the slot before it skips the read of that bank and
keeps the tag data register and its overlay, so a run of slots on one pair of
source rows reads each word once.

The read address and enable come from the coordinate register, and the macro
output is taken into the tag data register when the slot moves from stage 1
to stage 2. A read therefore waits for a tag write to its bank, and for a
stage 1 that is held with that bank's output still to capture. It does not
wait for a stage 1 that passes its slot on in the same cycle, since the tag
data register takes the output at the edge at which the read changes it, so
the second slot of a split pair reads one cycle after the first.

A miss allocates a tracker entry and writes the new tag in the next cycle of
that tag bank, through the bit mask. The tag and the valid bit count as
written at allocation. Every tag written after the tag data register was
loaded is forwarded into an overlay beside that register, which holds one tag
per line column and takes precedence over the register in the compare. A read
in the cycle of an allocation to its word misses that tag, which is written
one cycle later, so in its first cycle in stage 1 the slot takes the
allocation from the tag write register. A slot that reads a new word starts
with an overlay that holds only that tag, if any. A slot can therefore never
hit on a replaced tag or miss on a tag already allocated, including a slot
that skipped its read. A check in the tag unit stops any RTL simulation in
which a miss allocates a line that holds its tag already; synthesis removes
it.

The decision in stage 2 compares up to 16 lookups (two tag words of eight
line columns). A slot allocates at most one miss per cycle and stays in
stage 2 until all its misses are allocated, holding stages 0 and 1 behind it.
Stage 2 also holds while the tracker is full, while either request FIFO has
no room, and while every miss it has left has a live victim in the line-use
table.

Miss handling
-------------

A later lookup of a line whose fill is outstanding finds the new tag and the
set valid bit, so it is a hit, and no lookup of pending lines is needed. The
fill is merged because every slot waits on the newest fill allocated up to
its own commit. Read data returns in request order, so fills complete in
allocation order, and that fill completes no earlier than any fill that the
slot needs. The rule can hold a slot behind fills that it does not need, but
never longer than the slot ahead of it that allocated that fill, because
slots issue in order.

Request FIFOs
-------------

The two request FIFOs advance in lockstep. Both are written by every commit,
lane 1 with its present bit clear when the slot holds lane 0 only and the
reverse, and both heads leave together. Lane 0's copy of the head decides
readiness for both. A FIFO record is 32 bits wide, as listed below.

=======  ==========  =====================================================
Bits     Field       Meaning
=======  ==========  =====================================================
31       present     The lane has a sample in this slot
30:22    ix[8:0]     Source x, integer part, bits 8:0
21:17    ax          Source x, fraction
16:12    iy[4:0]     Source y, integer part, bits 4:0
11:7     ay          Source y, fraction
6        -           Not used, 0
5:0      seq         Wait sequence number, low ``SEQW`` bits used
=======  ==========  =====================================================

The integer bits kept are those that the bank word address and the crossbar
need. A record is ready unless its number lies in the window
``[oldest, oldest + outstanding)`` of outstanding fills. When a FIFO is empty
the record bypasses the macro through the bypass register.

The sequence number is ``SEQW = ceil_log2(MISS_DEPTH + 1) + 1`` bits wide,
as listed below.

==========  ============  =======  ===============  =======================
MISS_DEPTH  SEQW          Numbers  Largest window   Stale after allocations
==========  ============  =======  ===============  =======================
8           5 bits        32       8                more than 24
16          6 bits        64       16               more than 48
24          6 bits        64       24               more than 40
==========  ============  =======  ===============  =======================

The window holds at most ``MISS_DEPTH`` numbers, at most half of the number
space, so an outstanding fill is always inside it and a record is never ready
before its fill. A record that waits behind more than ``2^SEQW - MISS_DEPTH``
allocations after its fill has completed can find its number inside the
window again. It is then held until the fill that reuses the number
completes. That fill is outstanding, so the record is delayed but never
corrupted and never deadlocks. The delay is a known weakness and is listed
in the Tarqeq-GDC Design Review.

The seqwrap case, run at the end of the missheavy run, reaches this state.
The write side stalls for 2,500 cycles at the frame's first beat, so the
request FIFO fills with 16 output rows whose slots all allocate, and the
stall ends with no fill outstanding. Fills then take 150 cycles. A write
beat whose samples were all committed before the stall ended, whose lines
had all completed, and which still follows a silence of more than 32 cycles
was held by a reused number. The run requires at least one such beat, and
requires each hold to be no longer than the frame's longest fill, from AR
to last beat at the port, plus 41 cycles for the allocation, the release
and the other pairs of the beat. The 8 of those 41 cycles that cover
allocation to AR are read from the RTL, not measured. In the run 19 beats
were held, for up to 160 cycles against a limit of 219, and the output
matched the model. At a ``MISS_DEPTH`` of 24 the same frame held 15 beats
for up to 129 cycles against 273. The holds repeat: once the backlog is a
multiple of 32 allocations, every record behind it is held in turn, so the
records further back wait through all the holds ahead of them. In this case
that cost the frame 135 cycles (1.7%).

Line-use table
--------------

A line-use table with one entry per line (a live bit and a 3-bit epoch)
guards the victims of misses. Slot positions are counted by a 9-bit count of
committed slots, bypassed slots included, and a second count of issued
slots. An epoch is bits 8:6 of the commit count, so it spans 64 slot
positions. A commit sets the live bits of the lines that the slot uses and
writes the commit epoch into their entries.

When the slot at position 63 of an epoch issues, the live bits of every line
whose entry holds that epoch are cleared in one cycle. Whenever the commit
count equals the issue count, no slot is live and every live bit is cleared.
A live bit set in a cycle wins over a clear in that cycle, so nothing live is
in effect judged after that cycle's FIFO write. A victim is safe when its
live bit is clear. An entry is cleared at the latest when its own epoch
leaves, and the live slots number little more than the 256 FIFO words, far
fewer than the 512 positions of eight epochs, so an epoch cannot alias. Fills
therefore never wait for the FIFO.

Fills and bank access
---------------------

The read arbiter holds a two-beat buffer for fill beats and one for mesh
beats, both written straight from the R channel. ``rd_axi_rready`` is a
flop, high while each buffer would keep room for one more beat after the
current cycle, so it can count a beat in every cycle in which it is high.

A fill writes each beat to its two banks from the fill buffer. A fill write
normally has priority over a sample read at the same bank, so no read
overtakes the line's last write. A sample read wins instead in three cases.
A read that has lost one cycle to a fill write gets priority in the next
cycle. A head that has waited on a fill gets priority in its first ready
cycle. The second slot of a split pair gets priority from the cycle after its
first slot issues until it issues itself. The fill buffer holds the fill
beats meanwhile, so ``rd_axi_rready`` can hold a fill beat for up to two
cycles. The read that wins is for a completed line, and the line-use table
keeps every fill away from lines that queued samples still read, so the two
never meet on one line.

A fill is released when the bank writes of its last beat are issued, not at
the handshake of that beat, so a sample that waits on it reads the banks at
least one cycle later. The release goes straight to the FIFO heads in
spine F, and every record that waits on the fill is ready from then on. Both
slots of the pair waiting at the FIFO head when the last beat is accepted
must have their bank reads issued within 5 cycles of that handshake while
the output FIFO has room. With the last beat written in the next cycle, the
head issues two cycles after the handshake and the second slot of a split
pair one cycle later, so their bank reads come 4 and 5 cycles after it.

The release assertion of the cache core checks this bound in every RTL
simulation and prints the worst figure of each slot in each run. It times
the head slot from each last beat at which the head waits, and the second
slot of a split head pair from each last beat of the fill that it waits on,
until the slot issues. A slot that waits on a later fill is timed again from
that fill's last beat, and a cycle of credit hold ends the measurement of
the pair without a check. In every bench run the first slot was read at
most 4 cycles and the second slot at most 5 cycles after the last beat. On
the arbitration without the two new read priorities, the missheavy run
failed with a second slot read 7 cycles after the last beat, and with either
priority alone it failed at 6 cycles. The slots behind the head pair follow
at one slot per cycle, or at one slot in two cycles while the beats of later
fills take the banks that they need.

Because fills never wait for the request FIFO, a plane whose fills need far
less than the read bandwidth never runs its output dry for long. Within such
a plane, counted from its first write beat, ``wr_axi_wvalid`` is never low for
more than the largest read latency plus four beats plus the 5-cycle release
limit. The bound is derived from the rules above rather than proved, and it
does not hold where fills or write stalls limit the rate (the stalls,
missheavy and plane-shape cases of the testbench).

Output credit
-------------

Issue at the FIFO heads is held while the pairs in flight from bank request
to packer could exceed the free space of the output side. The free space
arrives as ``sink_room_pairs`` from the packer (section
`Output credit signal`_), with a lag of two cycles. Issue is held while the
pairs between bank request and ``pix_valid`` plus four are more than
``sink_room_pairs``. The test is registered against the room of the previous
cycle, which adds one cycle, so the lag is three cycles. At most three pairs
reach ``pix_valid`` during the lag, which the margin of four covers.

Only the first slot of a pair takes credit. The second slot of a split pair
is never held behind its own first slot and takes no credit.

Coordinate generator
--------------------

For every output row, the coordinate generator forms one column value per
vertex column i and component::

    L(i) = Vt(i) * (32 - fy) + Vb(i) * fy

where Vt and Vb are the vertices of mesh rows j and j + 1. With
``d(i) = L(i + 1) - L(i)``, the sum of section `Coordinate interpolation`_ for
lane 0 at ``fx`` is ``32 * L(i) + 512 + fx * d(i)``. The first column of a
row gives the start value with the rounding constant folded in, and each
further column gives the step d. The sum moves by ``2 * d(i)`` per pair and
runs on into the next cell, because fx = 32 of cell i is fx = 0 of cell
i + 1. The sums are kept modulo 2^26, which is exact because every sum used
lies in 0 to 2^26 - 1. The border limits are taken modulo 2^16, which is
exact for widths and heights up to 2048.

``coord_ready`` reaches only the generator's output register and a one-pair
skid register, and the stages behind them move on the registered skid state.

Mesh fetch and read arbiter
---------------------------

Mesh row m is held in half ``m[0]`` of the mesh-row buffer. Row j + 1 of a
band stays in the buffer for the next band, so each band fetches one new row,
and the first band of a plane fetches two. Row m is requested only after the
coordinate generator has left band m - 2, whose row it replaces, so the
buffer always has room for its bursts, and at most two rows are outstanding.
A mesh row holds at most 65 vertices (a 2048-pixel row) in 17 beats, read in
bursts that end at 256-byte address boundaries. The coordinate generator reads
a band only after both of its rows are written, so writes and vertex reads
never meet.

The read arbiter alternates between fills and mesh bursts when both wait for
the AR channel. It keeps the kind of every outstanding burst in a 32-entry
FIFO in request order, and issues no burst while that FIFO is full. A mesh
beat is taken from the mesh buffer into a 128-bit staging register, which is
written into the single-port mesh-row buffer as four vertices in four
cycles. The next beat is taken in the cycle of the fourth write.

Output FIFO and write master
----------------------------

The output FIFO stores 64-bit half beats (eight samples) in the 64x64
single-port macro, so it holds 32 beats of 16 samples. A write always wins
the port. Reads use the free cycles to fill a queue of four half beats, from
which the write master forms its beats. The packer writes at most one word in
four cycles at the peak rate.

The packer reports ``sink_room_pairs`` as the free FIFO words times p, less
the pairs already delivered on ``pix_valid`` whose word is not yet written.
Here p is the fewest pairs that one word of the plane holds, ``(W / 2) mod 4``
for a destination width W, or 4 when that is 0.

Write bursts are generated in ``gdc_wr_master``. The address and data
channels walk the rows independently, so the data channel never waits for
the address channel. A burst ends at the end of its row or at a 256-byte
boundary, which also limits it to 16 beats. At most 16 bursts await a
response. A W beat is loaded only while ``wr_axi_wvalid`` is low, so
``wr_axi_wready`` reaches the valid flop alone, and a beat leaves at most
every second cycle. A plane has been written when no response is outstanding
after its last address.

AXI behaviour
-------------

All read requests use one ID, so read data returns in request order. Reads
are line fills (four beats, 64-byte aligned) and mesh bursts (at most 16
beats). Writes are bursts of at most 16 beats that end at 256-byte address
boundaries, so no burst crosses a 4 KB boundary. Write data beats may be
offered before the address of their burst has been accepted, as AXI4 permits.
An error response (``rresp`` or ``bresp`` not OKAY) sets a sticky status bit,
the data returned is used as is, and the frame continues. In version 0x0101
the bit also raises the interrupt (section `Frame sequence`_). The full
behaviour at the ports is given in the Tarqeq-GDC Interface Specification,
section AXI masters.

Protocol models
===============

Models
------

The miss protocol (tag unit, miss tracker, fill unit, request FIFO heads and
line-use table) is checked by two Murphi models in ``model/murphi``, and the
word reuse by a third (section `Word reuse model`_), which
``make model`` compiles and runs outside CI. The run fails when a model
reports an error, does not finish within 300 s, or gives no state count.
Every counterexample became a directed case of the testbench, listed in the
Tarqeq-GDC Design Review.

The message model has one process per unit. Lookups are decided in order by
the tag unit, and the units exchange allocate, AR request, beat, last beat,
bank read issued and release events through channels of two entries with
arbitrary delay. A message that the receiving state does not expect is an
error. The model takes a beat's bank write as done when the fill unit accepts
the beat, and applies live-bit clears in the line-use table at once.

The pipeline model advances every register once per core clock cycle: the
tag read in stage 1 with the stage-1 hold during a tag write, the decision in
stage 2 with forwarding of a written tag, the FIFO write, head issue into the
bank request register, bank arbitration between fill writes and sample reads,
the fill write register and a registered ``rd_axi_rready``. The R channel
offers a beat or not in each cycle, and the output credit allows issue or
not.

Both models are run at the smallest sizes at which requests collide, as
listed below.

=======================  ==========  ===========  ==============================
Size                     Message     Pipeline     Design
=======================  ==========  ===========  ==============================
Cache lines              2           2            256
Tag values               2           2            256
Tracker entries          2           2            ``MISS_DEPTH``
Sequence number bits     2           2            ``SEQW``
Request FIFO slots       3           4            256
Slots per epoch          2           2            64
Beats per line           2           2            4
Lines read by a slot     1           2            Up to 8
=======================  ==========  ===========  ==============================

Properties
----------

Every property below is checked in every reachable state unless the table
says otherwise.

====================  ==============================================================
Property              Check
====================  ==============================================================
Ownership             Every line of a queued sample is valid, live and holds its tag
Data                  A bank read returns words written by the fill of the sample's
                      own line
Order                 Samples are read in lookup order, fills complete in allocation
                      order, AR requests leave in allocation order
No early release      A sample never reads as ready while its fill is outstanding
Number aliasing       A sample whose fill has completed never reads as waiting
Tracker               A pending line is live and resident, one entry per line, the
                      window counts exactly the valid entries
Release bound         The oldest waiting pair at the FIFO head is read within 5
                      cycles of its fill's last beat while the output has room
                      (pipeline model)
Deadlock              Message model: from every state all samples can leave.
                      Pipeline model: with an R beat offered every cycle, output
                      room and no new pairs, a sample is decided or read within
                      16 cycles
====================  ==============================================================

Results
-------

Both models pass. The figures below are from ``make model`` on 4 threads.

==============  ===========  ========  ==============
Model           States       Time (s)  Result
==============  ===========  ========  ==============
Message model   2,339,885    26        No error found
Pipeline model  1,042,745    66        No error found
==============  ===========  ========  ==============

The worst release time reached by the pipeline model is 3 cycles from the last
beat's handshake to the bank read. A copy with the bound set to 2 fails, so the
check is live.

Each model was also run from temporary copies with one rule broken, and each
copy failed as listed below. These copies are not kept.

==================================================  ==========  ===============================
Broken rule                                         Model       Failure
==================================================  ==========  ===============================
No forwarding of a written tag                      Pipeline    False hit after 4 cycles
A pair needing two tags of one line is not split    Pipeline    Two tags in one slot, 3 cycles
"Nothing live" taken before the cycle's FIFO write  Pipeline    Ownership after 3 cycles
No clear when nothing is live                       Pipeline    Deadlock after 26 cycles
No clear when nothing is live                       Message     Deadlock (liveness)
No live check on the victim                         Message     Ownership
Release bound of 2 cycles                           Pipeline    Release bound after 9 cycles
==================================================  ==========  ===============================

Models and RTL
--------------

The models fix rules that the design keeps: a split pair enters the tag pipeline as two slots, a tag write holds
the stage-1 read of both tag banks and forwards into the pair in stage 1,
AR requests leave in allocation order, the reads of a slot issue in one
cycle, and ``rd_axi_rready`` is a register. The RTL differs from the models
in the following points, each of which keeps their properties:

* A sample that waits on no fill carries a flag in the models. In the RTL
  every slot carries the number of the newest fill allocated up to its
  commit (section `Miss handling`_).
* The models stall a slot that has more misses than the tracker has free
  entries. The RTL allocates one miss per cycle and holds the slot in
  stage 2 until all are allocated.
* The models share one pair of FIFO pointers. The RTL has two request FIFOs
  that advance in lockstep, with lane 0's copy deciding readiness.
* The models release a fill at the end of the cycle in which its last beat
  is accepted. The RTL releases it when that beat's bank writes are issued,
  which is no earlier.

What the models leave out
-------------------------

The models are cut to finish in well under five minutes, and they do not
check the following.

* In the pipeline model every slot reads one column group of both lines with
  one tag, so a miss waits for every queued sample of the other tag and fills
  never overlap with queued samples of another line. The message model, with
  one line per sample, covers overlapping fills, but not cycle timing.
* Because of that cut, no fill is outstanding behind the fill that releases
  the head pair, so the pipeline model never reaches a read that loses a
  cycle to a fill write inside the release bound. A copy with fixed fill
  priority also passes. At full size only the rule that a read which lost a
  cycle wins the next one bounds the release.
* A stale sequence number (section `Request FIFOs`_) cannot occur at the
  model sizes.
* Mesh bursts on the R channel, read error responses, the output FIFO and the
  filters are not modelled. The output credit is a free input.
* Plane start is modelled only while the cache is idle, which the RTL
  enforces (section `Plane control`_).

Word reuse model
----------------

The word reuse model (``word_reuse.m``), which ``make model`` runs with the
other two, holds the released tag word reuse and the held data word of the
low-power revision at cycle level. Stage 0 reads the tag bank unless its
word equals that of the slot before it, and never while a held stage 1 waits
on the macro output or a tag write takes the port. A read in the cycle of an
allocation to its word carries that tag into stage 2, where the slot's
overlay starts with it. Stage 2 compares against the tag data register, its
row-valid snapshot and the written-tag overlay, and the fill check fails an
allocation of a line that holds its tag already. The data bank keeps the
address and valid flag of the word it read last; a read of that word leaves
the macro disabled and takes the output as last read, and a fill write to the
word clears the flag, as do reset and the plane start.
Both macros change their outputs only on a read (section `SRAM output
rule`_). The data check compares every word that a sample gets, read or
reused, with its line as filled, and the ownership, order and progress
checks of the pipeline model apply as well. It passes with 2,300,813 states
in 14 s on 4 threads, and the three models take 106 s together.

``make model-faults`` runs eleven copies of the model with one rule broken,
kept as ``model/murphi/mutants/*.patch``, and each fails with its expected
error, as listed below.

==================================  ==========  ========================================
Broken rule                         Failure     Counterexample, in the bench
==================================  ==========  ========================================
Held word kept after a fill to it   Data        Case fill; fault reuse_fill_kept
Held word dropped a cycle late      Data        Case fill; fault reuse_late_drop
Second slot of a split pair does    Data        Case split; fault reuse_split_second
not update the held word
A read lost to a fill write marks   Data        Case lost (no fault patch kept)
its word held
Data output changes on a write      Data        Case other (the kit's model keeps the
                                                output, so no fault is planted)
Tag output changes on a write       Fill        Case tag_wait (no fault patch kept)
No written-tag overlay              Fill        Released logic, review finding R8
Tag read while a held stage 1       Ownership   Released logic, review finding R8
waits
No tag forwarded from the cycle     Ownership   Edges run: an RTL copy without it fails
of the read                                     the tag unit's fill check
Plane start keeps the tag           Ownership   Case tag_planes (no fault patch kept)
registers
A fill waits for the held word      Progress    Case idle_fill; a copy whose fill write
                                                waits stalls and fails the bench
==================================  ==========  ========================================

The model holds one tag bank with one line column per word and one data bank
with one word per line, two lines and two tags, one tracker entry, two FIFO
slots and one beat per line. It leaves out the other banks and line columns,
which behave alike, a sample that needs words of two banks, overlapping
fills, the two-beat fill buffer and registered ``rd_axi_rready`` (a
one-beat register stands in), the read priority of a released head and the
release bound, and live bits one cycle old. Arbitration, the request
register and the macro access take one cycle, so the held flag is judged at
the issue decision and the RTL clears it in the cycle that grants the fill
write. The clears at reset and plane start cannot be observed in the model,
since every line is filled before it is read; the RTL keeps them.

Internal interfaces
===================

The interfaces below join the cache core (tag unit, line-use table,
tracker, request FIFOs, fill unit, read arbiter, bank array and crossbar) to
the rest of the engine.
All are on core_clk and active high, and every valid/ready pair transfers
when both are 1.

Coordinates into the tag unit
-----------------------------

The coordinate generator offers one pair of source positions per cycle on
these signals.

=====================  =====  ==================================================
Signal                 Bits   Meaning
=====================  =====  ==================================================
coord_valid            1      A pair of source positions is offered
coord_ready            1      The tag unit takes it, registered (low while
                              its one-pair skid register is full)
coord_x0, coord_y0     16     Lane 0 position, clamped, five fraction bits
coord_x1, coord_y1     16     Lane 1 position, clamped, five fraction bits
=====================  =====  ==================================================

Pairs into the filters
----------------------

The crossbar delivers whole pairs in the order of their coordinates, with no
back-pressure, on the signals below.

=====================  =====  ==================================================
Signal                 Bits   Meaning
=====================  =====  ==================================================
pix_valid              1      Both lanes' neighbourhoods are valid
pix_l0_p00 .. p11      8      Lane 0 pixels P00, P10, P01, P11
pix_l0_ax, pix_l0_ay   5      Lane 0 fractions
pix_l1_*               -      The same for lane 1
=====================  =====  ==================================================

Output credit signal
--------------------

``sink_room_pairs`` (10 bits) is a registered count of the pairs that the
filters, packer and output FIFO can still take, counting every pair already
delivered on ``pix_valid``. It is the free words of the output FIFO times p,
less the pairs delivered and not yet written, with p as given in section
`Output FIFO and write master`_. It may lag by two cycles. The use of the
count is given in section `Output credit`_.

Mesh reads through the read arbiter
-----------------------------------

The mesh fetch unit reaches the AR and R channels through the read arbiter on
these signals.

=====================  =====  ==================================================
Signal                 Bits   Meaning
=====================  =====  ==================================================
mesh_req_valid         1      Mesh burst request
mesh_req_ready         1      Accepted into the read arbiter
mesh_req_addr          32     Burst address, 16-byte aligned
mesh_req_len           8      Beats minus one
mesh_beat_valid        1      A mesh beat waits
mesh_beat_ready        1      The mesh fetch staging register is empty
mesh_beat_data         128    Beat data
=====================  =====  ==================================================

Plane control
-------------

The control unit drives and reads the cache core through these signals.

=====================  =====  ==================================================
Signal                 Bits   Meaning
=====================  =====  ==================================================
plane_start            1      One-cycle pulse before a plane's first pair,
                              only while cache_idle is 1, clears valid
                              bits and sequence state
src_base               32     Source base of the plane in progress
src_stride             16     Source row pitch in bytes
cache_idle             1      No sample, fill or mesh read in flight,
                              registered
rd_error               1      One-cycle pulse per beat with rresp not OKAY
fill_count_pulse       1      One-cycle pulse per line fill accepted on AR
=====================  =====  ==================================================


Clocks, resets and modes
========================

Clocks
------

The block has the two clocks below, which are asynchronous to each other. The
27 MHz video reference does not enter the block.

============  =============  ================  =================  ==========================================
Clock         Port           Functional        Scan shift         Contents
============  =============  ================  =================  ==========================================
core_clk      core_clk       7.407 ns          20 ns              Everything except the register port front end
reg_clk       reg_clk        20 ns             20 ns              Register port handshake and the interrupt output
============  =============  ================  =================  ==========================================

Timing is closed at the slow corner (1.08 V, 125 C) with 5% on-chip
variation, and hold also at the fast corner. The clock uncertainty is
0.22 ns for setup and 0.05 ns for hold on both clocks.

Register port crossing
----------------------

The register port is a four-phase request/acknowledge handshake on reg_clk
(Tarqeq-GDC Interface Specification, section Register port). Control and status
registers live in the core domain.

The reg_clk side captures the request into holding registers, which have no
reset, and passes a request level to the core through a two-stage
synchronizer. The core performs the access and raises an acknowledge level,
which returns through a two-stage synchronizer, so the held address, data and
read data cross as qualified data. The core holds the read data of an access
in a register without reset, so a core reset cannot change it while the
reg_clk side samples it. A reg_clk reset cannot change the holding registers
while the core samples them, for the same reason. ``reg_ack`` is bit 1 of the
handshake state register, so it changes only on reg_clk edges.

The core's interrupt level crosses through a two-stage synchronizer whose
output is the ``irq`` port itself, with no further register, so ``irq``
follows the level within three reg_clk edges.

Core reset
----------

Each clock has its own active-low reset port, asserted asynchronously and
released through a two-stage reset synchronizer in its domain.

core_rst_n clears the engine, the cache, the control and status registers and
both AXI masters. Bursts in flight are abandoned. The memory fabric port must
be reset with it, as AXI requires of a master and its slave, because a
response to a burst issued before the reset would otherwise be taken for a
response to a later one. While it is low, ``rd_axi_arvalid``,
``wr_axi_awvalid`` and ``wr_axi_wvalid`` are low and ``rd_axi_rready`` and
``wr_axi_bready`` are low.

The core's own synchronized reset, not the core_rst_n port, is passed
through a two-stage synchronizer on reg_clk, so the register port sees the
core leave reset only after the core's logic has left it. While that
synchronizer's output is low, the request level to the core is held low, a
request that waits for its acknowledge returns to wait, and no new request is
taken. The master still holds the request, so it is taken again and
performed after the core leaves reset. A write then takes effect on the reset
registers and a read returns their reset values.

The synchronizer delays the register port's view of the core reset by up to
three reg_clk edges. An acknowledge that the core raised before the reset
can still rise at ``reg_ack`` in the first three reg_clk edges of the reset,
and such a transfer is complete, with the data read before the reset. After
that, while the core is in reset, no acknowledge is given. The exact edges
are given in the Tarqeq-GDC Interface Specification, section Resets at the
ports.

Register port reset
-------------------

reg_rst_n clears the reg_clk side of the register port and the interrupt
output. The engine keeps running and the registers keep their values. A
request in flight is dropped by the reg_clk side. If the core has already
performed it, the write stands and its acknowledge is discarded. After
reg_rst_n is released, the reg_clk side accepts no new request until it has
seen the core's acknowledge low. ``irq`` is low during the reset and follows
the core's interrupt level again within four reg_clk cycles after it.

Minimum reset length
--------------------

The minimum length of each reset is 120 ns (six reg_clk periods, or 16.2
core_clk periods). It is derived below from the clocks, synchronizers and
handshakes that each reset must clear. The sums use 1 ns for the clock to
output and setup times of the flops involved, which is an estimate for the
slow corner.

core_rst_n must clear the items below.

=================================  =========================================  ===========
Item                               Condition on the length L                  L at least
=================================  =========================================  ===========
Engine, cache, AXI masters         Asynchronous clear, no clock edge needed   pulse width
Synchronizer into reg_clk          Low at one reg_clk edge with setup and     21 ns
                                   hold met, 20 ns + 1 ns
Request level to the core          The reset's synchronizer drops the         46.2 ns
                                   request level at most 3 x 20 ns + 1 ns
                                   after the fall. The core's request
                                   synchronizer samples no earlier than
                                   2 x 7.407 ns after the rise, so
                                   L >= 61 ns - 14.8 ns
Acknowledge synchronizer           Flushed at most 3 x 20 ns + 1 ns after     21 ns
                                   the fall, while the clear lasts until at
                                   least 2 x 20 ns after the rise, so
                                   L >= 20 ns + 1 ns
=================================  =========================================  ===========

Pulse width is the minimum pulse width of the flops' reset pins in the kit's
Liberty views. The third item sets the need of core_rst_n at 46.2 ns. A shorter reset could
let the core leave reset while the reg_clk side still presents the request
level of a transfer that it has already acknowledged, and the core would then
perform that transfer a second time.

reg_rst_n must clear the items below.

=================================  =========================================  ===========
Item                               Condition on the length L                  L at least
=================================  =========================================  ===========
reg_clk side, interrupt output     Asynchronous clear                         pulse width
Acknowledge of a dropped request   The core lowers it at most 4 x 7.407 ns    none
                                   = 29.6 ns after the request level falls.
                                   The reg_clk side samples it no earlier
                                   than 2 x 20 ns after the rise, which is
                                   later for any L
=================================  =========================================  ===========

The specified 120 ns covers every need above with at least 73 ns to spare. The
memory fabric port and the register master are reset with the block, and the
chip's reset controller must meet their own minimum lengths as well.

Modes
-----

In the functional mode (``func``) both clocks run at their functional periods
and ``scan_en`` and ``scan_mode`` are 0. In the scan shift mode (``shift``)
both clocks run at 50 MHz, ``scan_en`` and ``scan_mode`` are 1, and the reset
synchronizers are bypassed so that the reset ports control every flop. Every
flop is a scan flop. Clock gates are ``sg13g2_slgcp_1`` cells behind the
wrapper ``gdc_clock_gate``, with their test enable tied to ``scan_en``. Eight
scan chains cover the core_clk domain and one covers the reg_clk domain, so no
chain mixes clocks (section `Scan chains`_).

Ports and registers
===================

AXI signals that would be constant (IDs, size, burst type, cache and
protection attributes) are left out and take their AXI defaults: ID 0, size
16 bytes, burst INCR. Bits 3:0 of both addresses are always 0. Port names are
fixed because the sign-off limits name them.

The ports fall into the groups below. Each port, its reset value and timing
budget are given in the Tarqeq-GDC Interface Specification, section Ports,
and the pin placement in section `Pins`_ below.

==================  ==========  ================================================
Group               Clock       Ports
==================  ==========  ================================================
AXI read master     core_clk    ``rd_axi_*`` (AR and R channels)
AXI write master    core_clk    ``wr_axi_*`` (AW, W and B channels)
Register port       reg_clk     reg_clk, reg_rst_n, reg_req, reg_we, reg_addr,
                                reg_wdata, reg_ack, reg_rdata
Interrupt           reg_clk     irq
Core clock, reset   core_clk    core_clk, core_rst_n
Test                both        scan_en, scan_mode, scan_in[8:0], scan_out[8:0]
==================  ==========  ================================================

The registers are 16 bits wide at word addresses on a 10-bit address. Eight
global registers (control, status, version, configuration and two 32-bit
counters) are followed by one descriptor block per plane. Their fields, access
and reset values are given in the Tarqeq-GDC Interface Specification, section
Registers. ``VERSION`` reads 0x0100 or 0x0101 by revision (section
`Error interrupt ECO`_), so that software can tell the two interrupt
conditions apart.

Floorplan
=========

Core size
---------

The core is a 1.6:1 rectangle, long side north, at 52% utilization of
standard cells and macros together. The macros are listed below with their
sizes from the kit's LEF views.

=================================  ========================  =====  ================  ============
Macro                              Use                       Count  Size (um)         Area (um2)
=================================  ========================  =====  ================  ============
RM_IHPSG13_1P_256x64_c2_bm_bist    Data banks                8      784.48 x 118.78      745,444.3
RM_IHPSG13_1P_64x64_c2_bm_bist     Tag banks, output FIFO    3      784.48 x 64.36       151,467.4
RM_IHPSG13_2P_256x32_c2_bm_bist    Request FIFOs             2      702.83 x 136.97      192,533.3
RM_IHPSG13_1P_256x32_c2_bm_bist    Mesh-row buffer           1      416.64 x 118.78       49,488.5
Total                                                        14                        1,138,933.4
=================================  ========================  =====  ================  ============

The first estimate of 0.55 mm2 of standard cells gave a core of 2,280 um by
1,425 um::

    area   = (1,138,933 + 550,000) / 0.52 = 3,247,949 um2
    width  = sqrt(3,247,949 * 1.6)        = 2,280 um
    height = 2,280 / 1.6                  = 1,425 um

The same rule, applied to the measured cell area of the frozen netlist
(sign-off run signoff-02, 588,250 um2 of cells counted as scan flops) with
the sides rounded to the placement grid, gave the outline below::

    area   = (1,138,933 + 588,250) / 0.52 = 3,321,506 um2
    width  = sqrt(3,321,506 * 1.6)        = 2,305.44 um (4,803 sites of 0.48 um)
    height = 2,305.44 / 1.6               = 1,440.18 um (381 rows of 3.78 um)

=========================  ======================================
Item                       Value
=========================  ======================================
Core                       2,305.44 um by 1,440.18 um (1.601:1)
Die                        2,325.60 um by 1,462.86 um
Margin to the die edge     10.08 um east and west, 11.34 um north
                           and south
Utilization, floorplan     0.52
=========================  ======================================

The outline is fixed at RTL freeze. The layout settings hold the core's
width and height as constants, so a later change to the RTL cannot move it,
and the floorplan check fails a die or core that differs from the table by
more than 1 nm. The die area of 3,402,027 um2 lies within the goal of
3,370,000 to 3,403,000 um2 that the sign-off limits hold.

Macros block Metal1 to Metal4, and their signal pins lie on one long edge on
Metal2. Metal5 is horizontal, so no signal can cross a macro from north to
south. All north-south traffic uses the centre channel or the side regions.

Regions
-------

The floorplan stacks the macro rows around four logic spines. The regions
are listed below from north to south. Macro rows take the height of their
tallest macro, and the gaps of about 21 um between rows whose facing sides
have no pins are halos.

==================  ===========  ================================================
Region              Height (um)  Contents
==================  ===========  ================================================
North band          rest         AXI port registers, fill unit, read arbiter,
                                 mesh fetch, write master, packer
North row           118.78       Output FIFO, mesh-row buffer
Bank row E0, E1     118.78       Even-row banks, word columns 0 and 1
Spine A             92.90        Even banks' request and write registers,
                                 output registers, local crossbar
Bank row E2, E3     118.78       Even-row banks, word columns 2 and 3
Bank row O0, O1     118.78       Odd-row banks, word columns 0 and 1
Spine B             92.90        As spine A, for the odd banks
Bank row O2, O3     118.78       Odd-row banks, word columns 2 and 3
Tag row             64.36        Tag banks 0 and 1
Spine F             about 305    Coordinate generator, tag unit, line-use
                                 table, tracker, FIFO control, bank request
                                 registers
FIFO row            136.97       Request FIFOs 0 and 1, flush with the south
                                 edge of the core
==================  ===========  ================================================

The floorplan script places the macros and sizes the spines from the rules
below and reports every region's bounds and cell density.

Macro placement
---------------

The macros are placed as listed below. Orientation R0 puts the pins on the
south edge (pins down) and MX on the north edge (pins up), so every pin edge
faces a spine.

==================  ===========  =======================  ===================
Macros              Orientation  Column                   Pins face
==================  ===========  =======================  ===================
Output FIFO         MX           West, 20 um from the     North band
                                 channel
Mesh-row buffer     MX           East, at the outer edge  North band
E0, E1              R0           West, east               Spine A
E2, E3              MX           West, east               Spine A
O0, O1              R0           West, east               Spine B
O2, O3              MX           West, east               Spine B
Tag banks 0, 1      R0           West, east               Spine F
Request FIFOs 0, 1  MX           West, east               Spine F
==================  ===========  =======================  ===================

The two bank columns, each 784.48 um wide, sit either side of a centre channel
of 180.48 um on the core's centre line. Every data bank and tag bank is
aligned with its column, and the request FIFOs are aligned with the channel
side of their column.

Tag row
-------

The tag row holds only the two tag banks, aligned with the bank columns, and
the centre channel stays open through it. At the outline of section
`Core size`_ the row is filled as follows::

    2 * 784.48 + 180.00 = 1,748.96 um of 2,305.44 um

This leaves 278.24 um at each end for the side regions. The mesh-row buffer
cannot join the row, because with a 20 um halo one half row would need
784.48 + 20 + 416.64 = 1,221.12 um beside the channel. It is placed in the
north row instead. The floorplan check of CI passes with both tag banks
aligned with the bank columns and the channel open.

Spine heights
-------------

Each spine is sized from the cell area placed in it at a density of at most
60%, with a floor of its own. Spines A and B have a floor of 24 rows (90.72 um,
92.90 um as laid). At the 51 um that their cell area gives at 60%, the trial
global route of run place-01 overflowed by 7,991 tracks, nearly all
horizontal on Metal3 in those spines, because the crossbar's local selects
run east and west between the bank rows that face each spine (run record
Spine heights of spines A and B). The height left over goes to spine F and
the north band in proportion to their cell area, which gives spine F about
305 um.

The per-region densities of the first placement runs were 0.51 for spine F,
0.342 for spine A, 0.222 to 0.421 for spine B, 0.301 for the north band and
0.264 for the west side region, all under the limit of 60%.

Centre channel and side regions
-------------------------------

The centre channel stays open from the FIFO row to the north band. It carries
fill data down to spines A and B, bank requests up from spine F, the clock
trunk and the crossbar results to the filters.

The west side region holds ``gdc_reg_port`` and ``gdc_csr`` next to the
register port pins. The east side region carries the mesh-row buffer's
registered read data and address between the north band and the coordinate
generator. The spines run the full width of the core and meet the side
regions at their ends.

Every AXI port is driven from or captured into a flop in the north band with
at most a few gates between.

Placement blockages
-------------------

The placement blockages below are part of the floorplan.

=========================  =========================================  =========
Area                       Reason                                     Kind
=========================  =========================================  =========
Mouths of the centre       Cells packed where spines A and B meet     Soft
channel in spines A and B  the channel left no horizontal tracks
(spine height, channel     into it (run record Blockages at the
edges plus 150 um)         channel mouths)
North row and north band   Kept at low density as room for a late     30%
west of x = 450 um at the  change (section `ECO readiness`_). No
reference width            revision places a cell in it
=========================  =========================================  =========

A 50% blockage over the channel mouths was tried and dropped, because the
cells moved into the channel and the overflow rose.

Pins
----

The pins are placed as listed below. Within each AXI group the pins follow the
fabric port's order: the address channel, then data, then response, with bus
bits in ascending order from west to east. The north edge spans are given at
the reference core width of 2,280 um and scale with the core width, so at
2,305.44 um the write group spans about 455 to 961 um.

=====================  ======  =======  ===============================================
Group                  Edge    Layer    Position
=====================  ======  =======  ===============================================
AXI write master       North   Metal4   x 450 to 950 um at the reference width
AXI read master        North   Metal4   x 1,000 to 1,500 um at the reference width
Register port          West    Metal3   35% to 65% of the edge height
Interrupt              West    Metal3   With the register port
core_clk, core_rst_n   South   Metal4   Centre of the edge
scan_en, scan_mode     South   Metal4   Centre of the edge, with the clock and reset
scan_in, scan_out      South   Metal4   West part of the edge, in pairs
=====================  ======  =======  ===============================================

In the base revision the west end of the north edge is free. The late
revision moves the write group to the west end of the north edge with its
order kept, to x 10 to 450 um at the reference width (section
`Late revision`_), and leaves the other pins where they are.

Power grid
==========

The power grid is listed below. The macros' ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins run vertically on Metal4, and the Metal5 stripes over each
macro join them and rise to the TopMetal1 straps above.

============================  ===========  =========  ==========  ============
Layer                         Direction    Width      Pitch       Where
============================  ===========  =========  ==========  ============
Metal1 rails                  Horizontal   Cell rail  Row         Cell rows
TopMetal1 straps              Vertical     2.2 um     75.6 um     Whole core
TopMetal2 straps              Horizontal   2.2 um     75.6 um     Whole core
Metal5 stripes                Horizontal   2.0 um     20 um       Every SRAM
============================  ===========  =========  ==========  ============

The block's supply pins are its TopMetal2 straps. Static IR drop must stay
within 3% on each rail at the slow corner (1.08 V, 125 C), and that figure is
the block's own share of the chip's budget.

Feed points
-----------

TopMetal2 is the kit's top metal, so a parent can meet the straps only at
their ends, 10.08 um inside the west and east die edges. Each rail is fed at
both ends of each of its 19 straps, 38 points a rail, and nowhere else. The
points stand in ``signoff/feeds/NAME.toml`` for each sign-off configuration,
taken from its routed DEF by ``flow/feed_points.tcl`` (``make feed-points``),
and ``make feed-check`` holds them to the DEFs. Sign-off draws the workload
power at the slow corner and solves the grid from those points.

Strap width and pitch
---------------------

A strap of length L and width W, with sheet resistance rho, fed at both ends
and loaded evenly with a current I, drops I x R / 8 at its middle, where
R = rho x L / W. The table below gives the inputs, from sign-off's power and
IR runs of ``tarqeq_gdc_irq`` at the slow and the fast corner (run record
Feed points and current density).

=======================================  ==============================
Input                                    Value
=======================================  ==============================
Strap length L                           2,305.44 um
TopMetal2 sheet resistance rho           0.0145 ohm/sq (kit, room
                                         temperature)
Resistance at 125 C                      x 1.353 (kit's aluminium
                                         parasitic resistor, TC1
                                         0.00353 /K, 25 to 125 C)
Rail current, slow corner                49.67 mA (53.64 mW at 1.08 V)
Rail current, fast corner                61.10 mA (80.65 mW at 1.32 V)
Largest strap current, slow corner       3.00 mA
Largest strap-end current, fast corner   1.98 mA
TopMetal2 DC limit                       16 mA/um
=======================================  ==============================

With the released 2.2 um (R = 15.2 ohm), the largest strap drops 5.7 mV at
its middle at the kit's resistance, 0.53% of 1.08 V, and 7.7 mV (0.71%) at
125 C. Fed at one end the drop would be four times that, 2.9% at 125 C for
that strap alone, which leaves nothing of the 3% for the layers below, so
every strap must be fed at both ends. Holding the strap's own share to 1%
at 125 C needs W of at least 1.353 x rho x L x I / (8 x 10.8 mV) = 1.6 um.
The DC limit needs far less: the largest end current of 1.98 mA needs
0.12 um. The drop, not the current, sets the width, and 2.2 um keeps 27%
margin on the 1.6 um.

The pitch of 75.6 um gives each rail 19 straps, so a strap carries about a
nineteenth of the rail current. Doubling the pitch would double each
strap's current and its drop (1.4% at 125 C) while the TopMetal1 straps,
on the same pitch, would reach half as many of the Metal5 stripes over the
macros. The straps of both rails take 5.8% of TopMetal2.

The whole grid's drop from the feed points is listed below for every
configuration, as sign-off measured it at the kit's resistances and scaled
by 1.353 for 125 C, against the 3% limit.

======================  ==========  ==========  ===============
Configuration           VDD         VSS         Largest at 125 C
======================  ==========  ==========  ===============
``tarqeq_gdc``          0.513%      0.495%      0.69%
``tarqeq_gdc_eco``      0.513%      0.495%      0.69%
``tarqeq_gdc_irq``      0.513%      0.495%      0.69%
``tarqeq_gdc_eco_irq``  0.513%      0.495%      0.69%
``tarqeq_gdc_148``      0.533%      0.519%      0.72%
``tarqeq_gdc_148_eco``  0.533%      0.520%      0.72%
``tarqeq_gdc_compact``  0.444%      0.459%      0.62%
======================  ==========  ==========  ===============

Current density
---------------

Sign-off does not judge current density. ``scripts/current_density.py``
checks every segment and via of sign-off's current files against the
technology LEF's DCCURRENTDENSITY AVERAGE of its layer, and ``make
current-density`` runs it for every configuration at the fast corner, whose
current is the largest (23% above the slow corner's), from a power and IR
run of its own. A segment counts with the width of the supply wire or pin
that holds it across its direction, or the narrowest shape at one end, or
the layer's minimum width. A via counts its array's cuts.

The LEF gives no unit. It defines a cut layer's value per um2 of cut, but
read so, one 0.19 um Via1 cut would carry 0.0144 mA, a twenty-eighth of a
minimum-width Metal2 wire (0.2 um x 2 mA/um = 0.4 mA) that lands on it. Read
per cut, a Via1 to Via4 cut carries exactly that wire's 0.4 mA, TopVia1
1.4 mA and TopVia2 10 mA, so the check takes the values per cut. The report
also prints each via layer's ratio read per um2, where the grid's five-cut
stacks under the Metal1 rails stand at 1.23 of the limit at the fast
corner.

=============  ===================  ============================
Layer          Limit                Worst ratio, fast corner
=============  ===================  ============================
Metal1         1 mA/um              0.46 (a cell's supply pin)
Metal4         2 mA/um              0.05 (an SRAM's supply pin)
Via1 to Via4   0.4 mA per cut       0.04
TopVia1        1.4 mA per cut       0.13
TopMetal1      15 mA/um             0.03
TopVia2        10 mA per cut        0.05
TopMetal2      16 mA/um             0.06
=============  ===================  ============================

The figures are those of ``tarqeq_gdc_irq``; the other configurations
stand within 0.01 of them, the worst ratio of any being 0.462.

Scan chains
===========

The flops are swapped for scan flops after the floorplan and stitched by
location after a first global placement, as listed below.

===========  ==========  ===========  ===========================================
Chains       Clock       Flops        Order
===========  ==========  ===========  ===========================================
0 to 7       core_clk    870 or 871   Serpentine bands across the core
8            reg_clk     54           By location in the west side region
===========  ==========  ===========  ===========================================

No chain ends on the first stage of a synchronizer. ``scan_en`` reaches its
loads through a buffer tree built by location, with no net driving more than
8 loads.

Clock tree
==========

The core_clk root enters at the centre of the south edge and runs up the
centre channel to the spines and the north band, where branches run east and
west. The tree has one level of clock gating at most. Before the tree is
built, every clock gate is moved to the centroid of the registers that it
drives. The tree builder is given a skew bound of 0.30 ns, and the upper
half of the tree levels use a non-default rule.

Insertion delay must be at most 3.0 ns and skew at most 0.6 ns over all
core_clk registers and macro clock pins. A project script measures both on
the extracted layout at the slow and fast corners, taking each sink's arrival
at the midpoint of its early and late arrival. In sign-off run signoff-05 it
gave the figures below, and the late revision keeps the same tree.

======  ======  =================  ===========  ===========
Corner  Sinks   Insertion (ns)     Skew (ns)    Limit (ns)
======  ======  =================  ===========  ===========
Slow    6,980   1.751              0.370        3.0, 0.6
Fast    6,980   0.869              0.237        3.0, 0.6
======  ======  =================  ===========  ===========

The first estimate was 2.5 to 2.8 ns of insertion delay to the corners of
the north band.

The reg_clk tree serves the west side region only.

Timing budgets
==============

SRAM outputs
------------

The kit's Liberty tables at the slow corner (1.08 V, 125 C) give a
clock-to-output time of 5.02 to 5.46 ns for the single-port macros and 5.15 to
5.57 ns for the two-port request FIFOs. Against the period this leaves::

    7.407 - 0.22 - 5.57 = 1.62 ns

for the setup time of the capture flop, the wire to it and the skew between
the macro's clock pin and the flop. No logic can be afforded on this path, so
every SRAM output goes straight into a flop placed beside the macro's pins.

Port budgets
------------

The external part of each AXI path is a share of the core_clk period, as
listed below. The late revision's budgets apply to both AXI masters.

========================  ==============  ==============  =======================
Direction                 Base revision   Late revision   Ports
========================  ==============  ==============  =======================
Input delay               45%, 3.333 ns   55%, 4.074 ns   Every AXI input
Output delay              35%, 2.592 ns   45%, 3.333 ns   Every AXI output
========================  ==============  ==============  =======================

After the 0.22 ns uncertainty, an input path keeps 3.854 ns (3.113 ns in the
late revision) from the clock at the pin to the capture flop, plus that flop's
insertion delay. An output path keeps 4.595 ns (3.854 ns), and the launch
flop's insertion delay comes out of it. At the slow corner's insertion of
1.751 ns (sign-off run signoff-05), about 2.8 ns (2.1 ns in the late
revision) is left for the flop's clock to output and the wire to the pin.
This is why every AXI port has its own flop in the north band.

The register port and ``irq`` have 8 ns of input and output delay against
reg_clk, and the scan ports 8 ns against their shift clock.

Every port that switches meets an ``sg13g2_buf_4`` port buffer rather than
logic, and timing repair leaves these buffers in place. The clock ports get
the root of their tree instead, and outputs driven by a tie cell get none.

Hold and corners
----------------

Every estimate of the layout flow reads wire settings fitted to sign-off's
extraction (``flow/wire_rc.tcl``), with sign-off's capacitance scale of each
corner. The platform's own settings had 5.7 and 3.5 times the extracted
resistance on Metal2 and Metal3, so that long fill nets into the SRAMs read
up to 0.25 ns better for hold on global routes than at sign-off, which a
margin of 0.25 ns on every endpoint had covered at the cost of about 6,000
hold cells (release 1.0).

Hold repair now keeps no margin after the clock tree and 0.12 ns on global
routes, and 0.20 ns on the SRAM inputs, which keep a gap of up to 0.11 ns
between global routes and the detailed wires that no wire setting models.
The margins come from the gap measured by endpoint class (run record Hold
repair at the cause of the gap). They leave about 1,100 hold cells.

The kit has no fast view of the SRAMs at -40 C, so their fastest view, at
-55 C, is used for the fast corner together with the cells' -40 C view.

Sizing and late change
======================

``MISS_DEPTH`` is 8. Of the accepted depths 8 to 24, it gives the cell count
nearest 31,000, as listed below.

==========  =======  ===================
MISS_DEPTH  Cells    Over 31,000
==========  =======  ===================
8           32,856   6%
16          35,136   13%
24          36,117   17%
==========  =======  ===================

The counts at 16 and 24 were taken on an earlier revision of the RTL, and
the count at 8 on the frozen RTL. The design is therefore 6% over the first
estimate at the smallest accepted depth. No logic was added or cut to approach the estimate. The workload rate
of section `Throughput`_ was measured at this depth.

ECO readiness
-------------

The base revision carries spare cells, so that a change found after the base
layers are frozen costs metal masks only. The spares stand in groups on a
staggered grid over the standard-cell rows. The finish stage places them in
free sites among the routed cells, after detailed routing and ahead of fill,
so that no routed cell moves and only the spares' tie nets are routed after
them (``flow/spares.tcl``, settings in ``flow/config.tcl``).

Each group holds the cells below. A late change on this block needs
repeaters and load splitting on its longer port wires, delay for hold
repair, and small logic fixes (an inversion, a gate, an AND-OR term, a
compare bit, a select). The dense groups add a second buffer and a second
delay cell.

======================  ================  =====  =====  ================================
Cell                    Width (um)        Base   Dense  Use
======================  ================  =====  =====  ================================
sg13g2_buf_2            2.40              1      1      Repeater, load split
sg13g2_buf_4            3.84              1      2      Repeater on a long or port wire
sg13g2_dlygate4sd3_1    4.32              1      2      Hold repair
sg13g2_inv_2            1.92              1      1      Inversion
sg13g2_nand2_1          1.92              1      1      Gating, AND with inversion
sg13g2_nor2_1           1.92              1      1      Gating, OR with inversion
sg13g2_a21oi_1          2.40              1      1      AND-OR term
sg13g2_o21ai_1          2.40              1      1      OR-AND term
sg13g2_xor2_1           3.84              1      1      Compare or parity bit
sg13g2_mux2_1           4.80              1      1      Select
sg13g2_tielo            1.92              3      3      Ties, at most 8 inputs each
Group area                                134.3  165.1  um2, rows of 3.78 um
======================  ================  =====  =====  ================================

Every input is tied low by the tie rule of the SRAM pins: one tie cell for
at most 8 input pins, all within 50 um. A group is cut into runs of abutted
cells, each led by its own tie cell (a run is at most 19 um long), and every
run takes the nearest free span of sites that fits it. Outputs stay open.
The spares are fixed and dont_touch, and their names begin with
``spare_``. The group's number and the cell's kind follow, for example
``spare_g012_04_nand2_1``.

The mix holds no flip-flop, because the project's own scan flush holds every
flop to a chain. In trial spare-A, 25 spare ``sg13g2_dfrbpq_1`` stood off
the chains and the flush failed ("the chains hold 7018 of 7043 flops"),
while the sign-off command's equivalence, structure, gate-level simulation,
clock and constraint checks and the project's equivalence checks carried
them (run record Spare cells and the metal-only late revision). This is a
rule of the project, not a limit of the tools. The next base revision built
on every layer would stitch its spare flops into the chains or name them in
the flush. Until then a late change that needs a register has to take it
from the logic or cost a base layer, which is why the error interrupt
shares ``IRQ_EN`` with ``DONE`` (section `Error interrupt ECO`_).

The area aim is 1 to 2% of the standard cells, 7,780 to 15,560 um2 of
release 1.1's 777,960 um2. The grid has one point per 384 um across (800
sites) and 113.4 um up (30 rows), and every second line is shifted by
192 um. Over the core of 3,320,249 um2 that gives 76 points, about a third
of them inside macros. The grid is twice as dense across where the data
flow puts a late change: in the rows within 90 um of the north edge, which
hold the AXI port flops and the write master's port buffers, and in bins of
192 um by 113.4 um that hold at least 80 cells of the write master, the
packer or the crossbar. A point where a run finds no free span within half
a pitch up or down and a quarter pitch across is dropped. The low-power
revision and the compact derivative let such a group look half a pitch
across, and the compact derivative adds a base group at each of three rows
of spines A and B that its packed spines left beyond the reach
(``flow/compact.tcl``). With the base revision's figures of the finish
stage, listed below, the spares take 1.38% of the 794,971 um2 of standard
cells.

============================  ==========================
Item                          Value
============================  ==========================
Grid points                   97, of which 21 dropped
Groups, base and dense        52 and 24
Spare cells                   808, and 228 tie cells
Area                          10,944.5 um2
Farthest row from a group     235.9 um (limit 250 um)
============================  ==========================

In open rows no site is farther from a group centre than a quarter pitch
across and half a pitch up, 96 + 56.7 = 152.7 um Manhattan. Where a macro
takes a grid point, the rows along its edge take their group from a point a
quarter pitch further away, so the stated distance is 152.7 + 96 = 248.7,
rounded to 250 um. At that length a signal wire has 113 ohm and 43 fF at the
slow corner (``flow/wire_rc.tcl``). The flow samples every row every 24 um,
fails when a row is farther than 250 um from a group, and counts the rows
of the late change's room apart. That room, the 30% blockage over the west
end of the north row and north band (section `Placement blockages`_), holds
no spares, because the placement check counts no cell under a blockage as
standing in a row, placed or fixed (run record Spare cells and the
metal-only late revision). Its rows lie up to 403.6 um from a group. The write group's new
pins lie above it, but their port buffers stay at x 455 to 961 um, beside
the north band's groups.

Late revision
-------------

The late I/O change is a second revision of the same level, built by a
metal-only ECO on the signed-off base database. Every cell of the base
revision stays in its place, fill and antenna diodes included, so both
revisions share every base layer. The ECO keeps the clock tree, clock gates,
macros and every pin outside the write group, adds no flops, stays
equivalent to the unchanged RTL, and closes with inputs at 55% and outputs
at 45% of the core_clk period (section `Port budgets`_).

The ECO is a stage of its own (``flow/eco.tcl``) that reads the base
revision's final database and changes it in the steps below. The RTL, the
base constraints and every script of the base revision stay as they are. The
late revision's constraints source the base ones and then replace the AXI
budgets, so both revisions share every other constraint.

====  ========================================================================
Step  Change
====  ========================================================================
1     The 193 write group pins move to x 10 to 450 um at the reference width
      (20.2 to 465.1 um here) on Metal4, in the order of section `Pins`_
2     The wires of the 193 nets of the moved pins are removed and routed
      again, first globally and then in detail, with antennas cured by metal
      bridges alone; the router may move neighbouring wires to make way
3     Timing is taken on extracted wires at both corners. A moved port whose
      worst path has less setup slack than the aim, or a moved input whose
      wire to its first cell is longer than 375 um, gets the free spare
      buffer nearest its pin as a repeater, reconnected in metal, in up to
      three rounds
4     DRC and antennas are checked, and the stage fails if any instance was
      added, removed, resized or moved, or if a spare other than those
      chosen changed its connections
====  ========================================================================

The aim is 0.22 ns of setup slack on the flow's extraction. ``make eco-gap``
times every endpoint that an AXI input reaches with the flow's extraction
and with sign-off's slow-corner parasitics. On the late revision of run
eco-signoff-02, over the endpoints within 0.5 ns of failing, the flow's
extraction read at most 0.113 ns more slack than sign-off's, once both use
the technology LEF's via resistance. The aim is that gap, rounded up to
0.12 ns, plus 0.10 ns wanted at sign-off.

The port buffers stay beside the old pins, so the longer wire runs on the
port's own net. A Liberty view gives an input pin its wire as one lumped
capacitance, and without repeaters the views read the write inputs' setup
0.016 ns off the routed netlist, past the read-back's tolerance of
0.010 ns. The five write inputs, with wires of 476 to 523 um, therefore
take spare buffers at 171 to 360 um from their pins as repeaters, and the
views then read within 0.001 ns. The figures of sign-off, ``make eco-gap``
and the read-back are given in the run record Sign-off runs of record,
split hits.

Error interrupt ECO
-------------------

The interrupt change of section `Frame sequence`_ is made in metal on the
spare gates of the signed-off base layout. The patched RTL
differs from the frozen RTL in two next-state functions only: that of the
interrupt level register, and that of bit 0 of the core's read-data register,
which returns ``VERSION`` bit 0 at address 0x002. No register is added,
because the spares hold no flop (section `ECO readiness`_).

The change is a stage of its own (``flow/eco_irq.tcl``) that runs on the
signed-off routed database of each floorplan, after the build has compared
that floorplan's final DEF with its SHA-256 (``eco/base_def.sha256`` and
``eco/late_def.sha256``).
Every cell stays in its place, fill and antenna diodes included. The stage
builds the two functions from the free spare gates listed below, takes the
free spare of each kind nearest the pins that it joins, and routes the
changed nets in metal only. The new and rerouted nets are held to Metal2 and
Metal3. A rerouted net whose old route climbs above Metal3 keeps that
route, less the stub to a pin that left it, and gains only a branch on
Metal2 and Metal3 to its new pin. Metal4 and everything above it then keep
the signed-off revision's shapes on both floorplans, and the late revision's
write group keeps its routes.
The router may move a neighbouring wire to make way and lay it anew, which
could add shapes above Metal3. Every other net with wire above Metal3
within 50 um of the changed pins therefore sits out the route, its wire
standing as blockages, unless its wire crosses a changed pin or carries a
non-default rule. Apart from the spares' own pins, only the interrupt level's D pin and the
register-data pin of read-data bit 0's select move to new nets, and every
base gate keeps its function and its other loads.

=========================  ===============  ==========================================  ========================
Function                   Spare cell       Connection                                  Instance
=========================  ===============  ==========================================  ========================
Error select               sg13g2_nor2_1    RD_ERR nor WR_ERR                           ``spare_g022_05_nor2_1``
Interrupt level            sg13g2_mux2_1    IRQ_EN while an error bit is set, else the  ``spare_g022_09_mux2_1``
                                            existing gate of IRQ_EN and DONE. Drives
                                            the level's D pin
VERSION decode             sg13g2_a21oi_1   Address bits 9:4 at 0 and bits 3:0 at 2     ``spare_g024_06_a21oi_1``
                                            (both existing nets), or register data
                                            bit 0, inverted
Read-data bit 0            sg13g2_inv_2     Restores the polarity and drives the        ``spare_g024_03_inv_2``
                                            register-data pin of bit 0's select
=========================  ===============  ==========================================  ========================

The stage takes the same four spare gates on both floorplans, from groups
g022 (x 204 um, y 514 um) and g024 (x 16 um, y 631 um) at the west side
beside the control and status unit, and the spare list of each changed
revision marks them as in use. It fails if any instance is added, removed,
resized or moved. The level has the four revisions listed below. All four
keep the base revision's outline, cells and base layers.

========================  ==========================================  ==========  =======
Revision                  Made from                                   AXI budget  VERSION
========================  ==========================================  ==========  =======
``tarqeq_gdc``            The base revision                           45%, 35%    0x0100
``tarqeq_gdc_eco``        The late revision, metal only on the base   55%, 45%    0x0100
``tarqeq_gdc_irq``        The error interrupt ECO on ``tarqeq_gdc``   45%, 35%    0x0101
``tarqeq_gdc_eco_irq``    The error interrupt ECO on                  55%, 45%    0x0101
                          ``tarqeq_gdc_eco``
========================  ==========================================  ==========  =======

Sign-off compares the changed revisions with the patched RTL. The base
netlist, compared with the same RTL, must fail on exactly the two
functions above, and each changed revision's masks are compared with those
of the unchanged revision on its floorplan (Tarqeq-GDC Design Review,
section Error interrupt ECO).

Speed grade of 148.5 MHz
========================

Release 1.5 adds a faster speed grade of the block for SoCs that clock the
engine from the 148.5 MHz HD video clock, 5.5 times the 27 MHz reference. Its
core_clk period is 6.734 ns, rounded down as 7.407 ns was. The grade has the
function of VERSION 0x0101. Its RTL and testbench are the patched copies of
section `Error interrupt ECO`_, with the top's ``MISS_DEPTH`` default set to
the grade's depth, and its design description gives core_clk at 6.734 ns, so
that the testbench, the gate-level simulation and the power run use the new
clock ratio. The grade has the two revisions listed below.

======================  ==============================================  ==================  =======
Revision                Made from                                       AXI budget, func    VERSION
======================  ==============================================  ==================  =======
``tarqeq_gdc_148``      A new implementation on every layer on the      45%, 35%            0x0101
                        floorplan of section `Floorplan`_
``tarqeq_gdc_148_eco``  The late pin change of section `Late            3.771 ns, 3.098 ns  0x0101
                        revision`_, made on the signed-off routed
                        database of ``tarqeq_gdc_148``
======================  ==============================================  ==================  =======

The outline, pins, macro placement and power grid are those of the 135 MHz
floorplan, so either grade fits the same place in the parent. The clock
uncertainty, the 5% derates, the corners, the insertion delay and skew limits
of 3.0 ns and 0.6 ns, the routing layers, the IR drop limit of 3% and the
limit of 62,000 standard cells are those of the 135 MHz grade. The register
port and the scan shift stay at 50 MHz.

Grade throughput
----------------

Four 1280x800 cameras at 30 frames per second, with quarter-size chroma
planes, need::

    4 * 1280 * 800 * 30 * 1.5 / 148.5e6 = 1.24 samples per core cycle

The unchanged requirement of 1.4 samples per cycle on the workload therefore
leaves 13% over this, for a memory fabric shared with more masters.

The fabric's read latency is fixed in time at 267 to 326 ns, which the
workload run of the testbench sets as 36 to 44 core cycles at 135 MHz. At
6.734 ns the same latency is::

    267 / 6.734 = 39.65, rounded up to 40 cycles
    326 / 6.734 = 48.41, rounded up to 49 cycles

Both ends are rounded up, which can only lower the rate. The workload run
keeps its 36 to 44 cycles at any clock, so the grade's rate is measured by a
run of its own. The rate run (``make grade-rate``, testbench
``tb/tarqeq_gdc_rate_tb.sv``) runs the workload at 40 to 49 cycles and at the
grade's clock, and fails below 1.4 samples per cycle or when a burst returns
sooner than the range allows. It is part of ``make signoff-148``.

SRAM access at 162 MHz
----------------------

A grade at 162 MHz (six times 27 MHz, 6.172 ns) was rejected, because the SRAM
outputs cannot be captured in that period at the slow corner. Every SRAM
output goes straight into a scan flop beside the macro's pins (section
`SRAM outputs`_). The clock-to-output time from ``A_CLK`` to ``A_DOUT`` in the
kit's Liberty views at the slow corner (1.08 V, 125 C) is listed below. The
two-port macro's read port (``B_CLK`` to ``B_DOUT``), which the request FIFOs
use, has the same table as its ``A_DOUT``. The first column of times covers
the tables' clock transitions of 0.008 to 0.595 ns at loads of 0.8 to 10 fF.
The second gives the rising output, the slower edge, at a clock transition of
0.0616 ns and a load of 5.1 fF, about one flop input and a short wire.

===============================  ======================  ================  ==========================
Macro                            Use                     Small loads (ns)  At 0.0616 ns, 5.1 fF (ns)
===============================  ======================  ================  ==========================
RM_IHPSG13_1P_256x64_c2_bm_bist  Data banks              5.041 to 5.353    5.190
RM_IHPSG13_1P_64x64_c2_bm_bist   Tag banks, output FIFO  5.043 to 5.354    5.192
RM_IHPSG13_1P_256x32_c2_bm_bist  Mesh-row buffer         5.016 to 5.328    5.165
RM_IHPSG13_2P_256x32_c2_bm_bist  Request FIFOs           5.145 to 5.457    5.294
===============================  ======================  ================  ==========================

The capture flop, ``sg13g2_sdfrbpq_1``, has a setup time of 0.342 ns for a
falling and 0.318 ns for a rising D at the smallest transitions of its table
(0.0186 ns on both pins). The request FIFOs are the slowest macros. After the
5% late derate on their clock-to-output, the 0.22 ns uncertainty and the
setup time, they leave the following for the wire from the macro's pin to the
flop and for the skew between the two clock pins::

    slowest, small loads     6.172 - 0.22 - 1.05 * 5.457 - 0.342 = -0.120 ns
                             6.734 - 0.22 - 1.05 * 5.457 - 0.342 = +0.442 ns
    0.0616 ns, 5.1 fF        6.172 - 0.22 - 1.05 * 5.294 - 0.342 = +0.051 ns
                             6.734 - 0.22 - 1.05 * 5.294 - 0.342 = +0.613 ns

At 6.172 ns the derated clock-to-output of the slowest case leaves 0.222 ns of
the period, less than the setup time, and even at a fast clock transition
only 0.05 ns remain. A stage behind a bank cannot be added, because the bank
read and its output register are cycles 5 and 6 of the hit path, which uses
all 12 cycles of its limit (section `Pipeline and cycle budget`_). Useful
skew of 0.3 ns or more at 14 macros would take half of the skew limit. At
6.734 ns 0.44 to 0.61 ns remain for the wire and the skew.

Grade clocks and budgets
------------------------

The clocks of the grade are listed below.

============  =============  ======================  ==========
Clock         Port           Functional              Scan shift
============  =============  ======================  ==========
core_clk      core_clk       6.734 ns (148.5 MHz)    20 ns
reg_clk       reg_clk        20 ns                   20 ns
============  =============  ======================  ==========

The base revision's AXI budgets are the shares of section `Port budgets`_,
45% in and 35% out. The late floorplan's extra delay is top-level wire,
0.741 ns in both directions (4.074 - 3.333 and 3.333 - 2.592 ns at 135 MHz),
and wire does not scale with the clock. The late revision's budgets are
therefore the base budgets plus 0.741 ns, given in nanoseconds. As 55% and
45% of 6.734 ns they would add only 0.673 ns. The budgets are listed below.

============  ==============  ========================  =============================
Direction     Base revision   Late revision             Base placement and repair,
                                                        read group
============  ==============  ========================  =============================
Input delay   45%, 3.030 ns   3.030 + 0.741 = 3.771 ns  3.771 + 0.22 = 3.991 ns
Output delay  35%, 2.357 ns   2.357 + 0.741 = 3.098 ns  3.098 + 0.22 = 3.318 ns
============  ==============  ========================  =============================

After the 0.22 ns uncertainty, an input path keeps 3.484 ns (2.743 ns in the
late revision) from the clock at the pin to the capture flop, and an output
path keeps 4.157 ns (3.416 ns).

The late change adds no flop, and on the 135 MHz grade it gained little by
sizing and nothing by buffering (run record Late revision ECO). A read path
that the base revision leaves short could hardly be recovered in the late
revision. The base revision is placed and repaired with the read group at
the late budgets plus the late change's extraction aim of 0.22 ns (section
`Late revision`_), in ``constraints/tarqeq_gdc_148_layout.sdc``. The write
group keeps the base budgets there, because the late change moves its pins
and routes its paths again. Sign-off of the base revision, its views and its
read-back use the grade's functional constraints with 45% and 35%. If a read
path can be closed only in the RTL, the change is a patch of the grade's own,
and its VERSION reads 0x0102.

The register port and ``irq`` keep 8 ns of input and output delay against
reg_clk, and the scan ports 8 ns against their shift clock. In the shift mode
every AXI budget is the share of the 20 ns shift period that the released
revision on the same floorplan has.

Grade resets and crossings
--------------------------

The register port crossings and the paths from both reset ports are bounded
by a maximum delay of one functional core_clk period, which each mode's
constraints set. The bound is 7.407 ns in the func and shift files of the
released revisions and 6.734 ns in both files of the grade. The receiving
side takes a qualified word only after the level that qualifies it has passed
a two-stage synchronizer, at least two edges of its clock later, so one core
period covers the word's settling.

The items of sections `Register port crossing`_ to `Minimum reset length`_
that depend on the core period are derived again below.

=============================================  ==============================  ==============================
Item                                           135 MHz grade                   148.5 MHz grade
=============================================  ==============================  ==============================
Crossing bound, both directions                7.407 ns                        6.734 ns
Reset port bound                               7.407 ns                        6.734 ns
core_rst_n, request level to the core          61 - 2 x 7.407 = 46.2 ns        61 - 2 x 6.734 = 47.5 ns
reg_rst_n, acknowledge of a dropped request    4 x 7.407 = 29.6 ns, no need    4 x 6.734 = 26.9 ns, no need
Minimum reset length                           120 ns, 16.2 core_clk periods   120 ns, 17.8 core_clk periods
Margin over the largest need                   73.8 ns                         72.5 ns
=============================================  ==============================  ==============================

The core's request synchronizer samples sooner after the reset at the shorter
period, so the need of core_rst_n rises by 1.3 ns to 47.5 ns, which 120 ns
still covers. The acknowledge of a dropped request falls sooner, so reg_rst_n
still needs no length for it. The other needs of section `Minimum reset
length`_, 21 ns for each synchronizer into reg_clk and the pulse width of the
reset pins, do not depend on the core period. The edge counts of sections
`Register port crossing`_, `Core reset`_ and `Register port reset`_ are
counted in reg_clk edges and do not change either. ``irq`` follows the
interrupt level within three reg_clk edges, the register port sees the core
reset within three reg_clk edges, and ``irq`` follows the level again within
four reg_clk cycles after reg_rst_n.

Grade sizing
------------

``MISS_DEPTH`` of the grade is the smallest accepted depth whose rate run
meets 1.4 samples per cycle. Rate runs of the workload at 6.734 ns on the
grade's design description (``scripts/run_rate.sh``, with the depth and the
latency range set as listed) gave the figures below, each over the frame of
49,152 samples.

==========  ======================  ============  =================
MISS_DEPTH  Read latency (cycles)   Frame cycles  Samples per cycle
==========  ======================  ============  =================
8           40 to 49                32,780        1.4995
10          40 to 49                32,714        1.5025
12          40 to 49                32,722        1.5021
8           36 to 44                32,714        1.5025
8           90 to 110               34,015        1.4450
==========  ======================  ============  =================

Depth 8, the smallest accepted, meets the requirement with 7% to spare, and
deeper trackers gain 0.2%. At the 135 MHz grade's latency in cycles the rate
is 1.5025, and at about twice the grade's latency it is still 1.4450, so the
fill trackers do not limit the rate at this depth. The grade is built at
``MISS_DEPTH`` 8, which ``CONFIG`` reads.

Synthesis of the grade at 6.734 ns (``make g148-synth``) gave 33,015 cells,
7,018 of them registers, before the scan flops are swapped in after the
floorplan. That is 6.5% over the planned 31,000 cells and 53% of the limit of
62,000.

Sign-off counts 33,001 cells in the synthesized netlist and 43,507 placed
cells in the routed layout of ``tarqeq_gdc_148`` (run g148-base-02), under
the limit of 62,000. In the same run the sign-off bench's workload at 36 to
44 cycles gave 1.5025 samples per cycle at 6.734 ns.

Placement trial
---------------

The first placement of ``tarqeq_gdc_148`` (run g148-trial-01) was timed by
path class with ``flow/path_classes.tcl`` at the slow corner, with placement
estimates and ideal clocks, against ``constraints/tarqeq_gdc_148_func.sdc``.
The AXI ports were timed again with the late revision's functional
constraints. No endpoint failed, so no class needed a change and the RTL
stays that of VERSION 0x0101. The same report on the routed base, with the
flow's extraction and the built clock tree (``make grade-classes``, layout of
run g148-base-02), gives the second column. The worst setup slack of each
class is listed below.

==========================================  ==========  ===========
Path class                                  Trial       Routed base
==========================================  ==========  ===========
Register to register, coordinate generator  +0.253 ns   +0.758 ns
Register to register, all                   +0.187 ns   +0.758 ns
SRAM outputs                                +0.286 ns   +0.526 ns
SRAM inputs                                 +1.659 ns   +2.022 ns
AXI inputs, 45%                             +0.984 ns   +1.280 ns
AXI inputs, late budget of 3.771 ns         +0.243 ns   +0.557 ns
AXI outputs, 35%                            +2.035 ns   +2.121 ns
AXI outputs, late budget of 3.098 ns        +1.293 ns   +1.342 ns
Register port, reg_clk to core_clk          +0.928 ns   +1.557 ns
Register port, core_clk to reg_clk          +4.654 ns   +4.941 ns
Reset recovery, core reset                  +0.991 ns   +1.756 ns
Clock-gate enables                          +1.383 ns   +1.244 ns
Hit, conflict and stall decision            +0.394 ns   +0.639 ns
==========================================  ==========  ===========

The hit, conflict and stall decision class holds the paths from the tag
unit's registers and the tag SRAMs. The worst AXI input at the late budget
is a read input (``rd_axi_arready``), 0.023 ns above the late change's
extraction aim of 0.22 ns at the trial and 0.337 ns above it on the routed
base. The SRAM outputs keep the least slack of any class, as the arithmetic
of section `SRAM access at 162 MHz`_ expects.

Late revision of the grade
--------------------------

The grade's late change moves the write group's pins as in section `Late
revision`_. Its five write inputs then drive 485 to 528 um of wire to port
buffers that stay beside the base revision's pins. A Liberty view gives such
a pin one lumped capacitance, and the late revision's views read the write
inputs' setup up to 0.054 ns slower than its routed netlist. The late change
therefore gives each moved input whose wire to its first cell is longer than
375 um the free spare buffer nearest its pin as a repeater, reconnected in
metal. Five spares at 142 to 360 um from the pins serve. The change adds,
removes, resizes and moves no cell.

Compact derivative
==================

Purpose
-------

Release 1.6 adds a derivative of the block, ``tarqeq_gdc_compact``, for a
cost-reduced SoC that gives the engine a smaller slot. It has the function
of VERSION 0x0101 at 135 MHz: the RTL and testbench are the patched copies
of section `Error interrupt ECO`_ at ``MISS_DEPTH`` 8, synthesized at
7.407 ns with the constraints by mode of the 135 MHz block. The outline is a
1.6:1 rectangle, long side north, at 58% starting utilization in place of
52%. The derivative has its own LEF, pin positions and power pins, so it is
not a drop-in for the released revisions, and it has no late revision. No
RTL change belongs to it: a path that the layout could not close at this
outline would be a finding against the outline.

Outline
-------

The outline follows the rule of section `Core size`_ with the synthesized
cell area of the 0x0101 netlist as the floorplan stage counts it,
592,099 um2, and the sides rounded to the placement grid::

    area   = (1,138,933 + 592,099) / 0.58 = 2,984,538 um2
    width  = sqrt(2,984,538 * 1.6)        = 2,185.44 um (4,553 sites of 0.48 um)
    height = 2,185.44 / 1.6               = 1,364.58 um (361 rows of 3.78 um)

=========================  ======================================  ======================================
Item                       Compact derivative                      Released block
=========================  ======================================  ======================================
Core                       2,185.44 um by 1,364.58 um (1.602:1)    2,305.44 um by 1,440.18 um (1.601:1)
Die                        2,205.60 um by 1,387.26 um              2,325.60 um by 1,462.86 um
Die area                   3,059,741 um2                           3,402,027 um2
Margin to the die edge     10.08 um east and west, 11.34 um        the same
                           north and south
Utilization, floorplan     0.5805                                  0.5207
=========================  ======================================  ======================================

The die is 10.1% smaller than the released one and lies under the goal of
3,085,000 um2 of the derivative's sign-off limits. The starting utilization
is measured as for the released block: synthesized cells, with each flop
counted as the flop that synthesis gave, and macros over the core. Counting
each flop as the scan flop that replaces it after the floorplan, the cells
take 693,966 um2 and the core would be 0.615 full. The derivative's
settings (``flow/compact.tcl``) hold the core's width and height, and the
floorplan check holds the die, the core, a starting utilization of 0.58 to
0.59, the aspect of 1.6:1 within 1% and a placed utilization of at most
0.68 as the derivative's own targets. The last allows the same 10 points of
growth from the start to placement as the released bound of 0.62 over 0.52.

Why not 62%
-----------

The macro rows, spines A and B at their released heights, their halos and
the row gaps take 1,045.77 um of core height on any outline, since the
macro heights and the spines' Metal3 tracks fix them (1,053.33 um with the
derivative's higher spine B of section `Compact regions`_). Spine F and the north band share what is
left, and must hold their own cells at the spine density of 60%::

    62%:  core 2,113.44 by 1,319.22 um; spine F and north band 273.45 um
          room at 60% = (273.45 * 2,113.44 + 98,860) * 0.60 = 406,100 um2
    58%:  core 2,185.44 by 1,364.58 um; spine F and north band 318.81 um
          room at 60% = (318.81 * 2,185.44 + 107,420) * 0.60 = 482,500 um2

The second term is the free part of the north row beside its two macros.
The cells that the spine rule counts in spine F and the north band are
539,063 um2 with the released table of regions, and 437,898 um2 once the
line-use table is counted in the east side region (section `Compact
regions`_). At 62% either is over the room (133% and 108% of it), so the
floorplan stage stops with "the spines need ... um more". At 58% the second
fits, at a density of 54.5%; the first did not, and the floorplan stage
stopped 47.0 um short before the table was changed (run record Compact
derivative, first build).

Compact regions
---------------

The floorplan is the released one written for this outline: the same macro
stack, orientations and columns, the centre channel of 180 um, the spine
density rule, the soft blockages at the channel mouths and the power grid's
straps at the same pitch. Two settings differ, each for a cause found on
the first floorplan and placement (run record Compact derivative, first
build).

* The line-use table is counted in the east side region, not in spine F.
  The placer put 82% of it there in the released placement of record, and
  the released table left spine F and the north band 47.0 um short at 58%.
* Spine B is two rows higher, 100.46 um as laid in place of 92.90 um. On
  the narrower core its nets need 19% more wire per um of width, and the
  first placement's trial global route left 702 tracks over in it; with the
  two rows, which spine F gives up, 170 tracks, under the released base's
  243.

The north-west low-density corner that the late pin change needed is not
kept, since the derivative has no late revision. The regions and their
densities are listed below, from the floorplan stage's table (the spine
rule's cell area, flops counted as scan flops, over the region's room) and
from the placement of record, run compact-place-02 (cells placed over the
free area of each region's box).

==============  ============================  ============================  ============  ===========
Region          Size                          Contents                      Rule density  Placed
==============  ============================  ============================  ============  ===========
North band      96.68 um high, and the north  AXI port registers, fill      0.558         0.396
                row beside its macros         unit, read arbiter, mesh
                                              fetch, write master, packer
Spine A         92.90 um high                 Even banks' registers,        0.234         0.392
                                              crossbar
Spine B         100.46 um high                Odd banks' registers,         0.217         0.413
                                              crossbar
Spine F         214.57 um high                Coordinate generator, tag     0.555         0.497
                                              unit, tracker, FIFO control
West side       218.24 um wide                Register port, CSR            59,828 um2    0.398
East side       218.24 um wide                Line-use table, mesh data     101,147 um2   0.424
Centre channel  180 um wide                   Channel traffic               none          0.406
==============  ============================  ============================  ============  ===========

Every spine and the north band stay under 60% at the floorplan and after
placement. Spines A and B keep the low densities that routing needs; the
side regions and the channel, which the rule does not size, rise from 0.23
to 0.35 released to 0.40 to 0.42. The macro rows keep their heights of
section `Regions`_, and the side regions are 60 um narrower than the
released 278.24 um.

Compact pins
------------

The pins keep their edges, layers and order (section `Pins`_), with the
north edge spans scaled to the shorter core width of 2,185.44 um. The pin
positions below are in die coordinates, read from the routed DEF of run
compact-layout-01.

=====================  ======  =======  =====  =============================  ==========
Group                  Edge    Layer    Pins   Position (um)                  Pitch (um)
=====================  ======  =======  =====  =============================  ==========
AXI write master       North   Metal4   193    x 441.60 to 920.64             2.495
AXI read master        North   Metal4   175    x 968.64 to 1,447.68           2.753
Register port, irq     West    Metal3   48     y 488.88 to 898.38             8.713
core_clk, core_rst_n,  South   Metal4   4      x 1,095.84 to 1,110.24         4.80
scan_en, scan_mode
scan_in, scan_out      South   Metal4   18     x 30.24 to 111.84              4.80
=====================  ======  =======  =====  =============================  ==========

The write group's pitch of 2.495 um is 5.2 Metal4 tracks of 0.48 um, and
the read group's 5.7, so each AXI pin keeps at least 5 tracks.

Compact power grid and clock tree
---------------------------------

The power grid is that of section `Power grid`_ on the smaller core: the
same layers, widths, pitches and offsets, so TopMetal2 carries 18 straps of
each rail in place of 19, and every SRAM has its Metal5 stripes. The clock
tree is built by the released stage with the same settings. The project's
clock tree script measured the routed layout of run compact-layout-01 as
below, over every core_clk register and macro clock pin, on the routed
layout's own extraction.

======  ======  =================  ===========  ===========
Corner  Sinks   Insertion (ns)     Skew (ns)    Limit (ns)
======  ======  =================  ===========  ===========
Slow    6,980   1.725              0.373        3.0, 0.6
Fast    6,980   0.855              0.229        3.0, 0.6
======  ======  =================  ===========  ===========

Insertion delay is 0.026 ns shorter and skew 0.003 ns larger than on the
released base revision (1.751 ns and 0.370 ns), on a core 75.6 um lower
and 120 um narrower.

What is unchanged
-----------------

The clocks and their names, the modes, the clock uncertainty, the 5% OCV
derates, the corners, the AXI budgets of 45% in and 35% out, the register
port's 8 ns, the limits of 3.0 ns insertion delay and 0.6 ns skew, the
routing layers (signals on Metal1 to Metal5, supplies on TopMetal1 and
TopMetal2), the IR drop limit of 3%, the limit of 62,000 cells, full scan
with nine chains, clock gating, the spare gates after routing of section
`ECO readiness`_ and the hold repair of release 1.1 are those of the
released 135 MHz block. Its ports and registers are those of the error
interrupt revisions (Tarqeq-GDC Interface Specification, section Compact
derivative).

Low-power revision
==================

Configurations
--------------

Two configurations keep the ports, registers, VERSION 0x0101 and function of
the error interrupt revisions at 135 MHz and draw less power. Each must stay
at or under 90% of its counterpart's workload power at the slow corner, from
runs of the same commit.

==========================  =======================  =================================  ===============
Configuration               Drop-in for              Built from                         AXI budgets
==========================  =======================  =================================  ===============
``tarqeq_gdc_lp``           ``tarqeq_gdc_irq``       a new layout on every layer        45% in, 35% out
``tarqeq_gdc_lp_eco``       ``tarqeq_gdc_eco_irq``   the late pin change on the routed  55% in, 45% out
                                                     base, behind its checksum
==========================  =======================  =================================  ===============

A drop-in has the outline, pin shapes and order, macro placement and
TopMetal power pins of its counterpart. The revision's RTL is the error
interrupt's copy with one more patch, ``lp/tarqeq_gdc_lp.patch``, and its
layout reads ``flow/lp.tcl`` after the released settings. Its base is laid
out against the late read budgets of 55% in and 45% out plus the late
change's extraction aim of 0.22 ns (``constraints/tarqeq_gdc_lp_layout.sdc``),
so that the late change needs no sizing of the read group, and no power
setting sizes or moves a cell on an AXI port path.

Power of the error interrupt revision
-------------------------------------

Sign-off's power of ``tarqeq_gdc_irq`` on the workload at the slow corner
(1.08 V, 125 C) is 53.64 mW, split by group as below (trial run
feeds-slow-tarqeq_gdc_irq on the released layout, run record Low-power
revision; the run of record irq-signoff-05 gives the same total).

==============  ========  ======
Group           mW        Share
==============  ========  ======
Macros          16.06     29.9%
Clock network   10.55     19.7%
Sequential      22.61     42.2%
Combinational   4.42      8.2%
Leakage         0.06      0.1%
==============  ========  ======

The clock tree's buffers draw 10.39 mW of the standard cells' 37.58 mW, and
each module below 3.7 mW. By macro, with each macro's enables on the
workload (``make macro-enables``, 32,727 cycles), the table below holds.

=======================  ===========  =========  =========  ==========
Macros                   mW each      Reads      Writes     Enabled
=======================  ===========  =========  =========  ==========
Data banks (8)           0.66 - 0.68  8,688 to   1,816 to   32.1% to
                                      8,853      1,820      32.6%
Request FIFOs (2)        4.64         28,370     28,370     96.9%
Tag banks (2)            0.19         4,511 to   908 to     16.6%
                                      4,535      910
Output FIFO              1.00         6,144      6,144      37.5%
Mesh buffer              0.04         3,584      108        11.3%
=======================  ===========  =========  =========  ==========

The request FIFOs draw more than all eight data banks, since every sample
that waits for a fill passes through them, a write and a read a cycle. The
sequential group is mostly the flops' clock pins, 3.2 uW a flop, and 2,735
of the 7,018 flops sit behind the RTL's 59 clock gates.

SRAM output rule
----------------

The kit's SRAM model changes ``A_DOUT`` only on a clock edge with ``A_MEN``
and ``A_REN`` high, and shows the written word when ``A_WEN`` is high too.
The wrappers ``gdc_sram_1p`` and ``gdc_sram_2p`` drive ``A_REN`` low on a
write, so a write or an idle cycle leaves the output as last read. This is
the rule of the SRAM wrapper. The released tag pipeline relies on it: a slot
that read a tag bank can wait in stage 1 across a tag write of that bank,
for example while the miss tracker is full, and capture ``A_DOUT`` later.
Data word reuse and the gated capture registers below rely on it too.

Data word reuse
---------------

Each data bank keeps the address of its last read and a valid bit. A bank
request for that address, with no fill write to that word since, leaves the
macro disabled, and the output as last read serves it two cycles later as
before. A fill write to the held word clears the valid bit, and a fill to
another word of the bank does not, since the output stays as last read.
Reset and the plane start clear it too. A split pair whose two slots need
two words of one bank reads the second word, which then becomes the held
word. The hit path keeps its 12 cycles and a fill's last beat still
releases its waiting samples within 5 cycles.

On the workload the data banks read 22,777 times in place of 70,168 (67.5%
fewer), and their enables fall by 55.9%, since the fill writes stay.

Capture registers
-----------------

The 64-bit capture register beside each SRAM wrapper loaded every cycle. It
now loads only in the cycle after a read, behind a clock gate whose enable
is the registered read, a one-cycle path with a fanout of one. By the SRAM
output rule the register holds the same value in every cycle as before.

Power settings of the layout
----------------------------

The clock tree's leaf clusters may span 120 um in place of 60 um. At 60 um
the tree of core_clk had 1,834 leaf buffers for 6,980 sinks, 3.8 sinks each,
far below the fanout limit of 8; at 120 um it has 1,156, and 1,488 buffers
in all in place of 2,288, with the same skew of 0.32 ns in the tree
builder's estimate. The skew bound of 0.30 ns stays. On the routed and
extracted base the project's clock tree check reads 1.936 ns of insertion
and 0.454 ns of skew at the slow corner, against 1.751 ns and 0.370 ns on
``tarqeq_gdc_irq``, within the limits of 3.0 ns and 0.6 ns.

Savings
-------

The table below gives each lever's estimated and measured saving at the
slow corner. The measured figures are differences between placed and routed
trials on the workload (run record Low-power revision); the two RTL levers
came in one trial and are split by sign-off's power groups.

=================================  ===========================  ================================
Lever                              Estimate                     Measured
=================================  ===========================  ================================
Late read budgets in the base      none                         +0.56 mW (54.20 against 53.64)
Clock tree clusters of 120 um      about 1,000 fewer leaf       -1.23 mW (clock network -1.15)
                                   buffers
Data word reuse                    13% planned at typical;      -3.50 mW (macros)
                                   data banks 5.4 mW, reads
                                   67.5% fewer
Gated capture registers            about 670 flops, 2 to 3 mW   -2.26 mW (sequential -1.71,
                                                                clock network -0.55)
Held-word logic                    none                         +0.23 mW (combinational)
Power recovery off the AXI paths   none; sizing off the         -0.18 mW (47.26 against 47.44):
                                   critical paths on half of    326 cells down, 54 up
                                   them
Clock gates inferred by synthesis  2,950 enable flops on a      not taken: 262 gates, 27 more
                                   free clock, 13.1 mW          flops gated, about 0.2 mW
=================================  ===========================  ================================

Before power recovery ``tarqeq_gdc_lp`` drew 47.44 mW in the trial, 88.4%
of ``tarqeq_gdc_irq``, and its late change 47.51 mW. In the runs of record
of the split hits (lp-signoff-04 and lp-eco-signoff-05, run record Sign-off
runs of record, split hits) ``tarqeq_gdc_lp`` draws 48.18 mW, 87.8% of
``tarqeq_gdc_irq``'s 54.86 mW (irq-signoff-07), and ``tarqeq_gdc_lp_eco``
48.24 mW, 87.8% of ``tarqeq_gdc_eco_irq``'s 54.94 mW (eco-irq-signoff-07).
Against release 1.7's 53.64 mW of ``tarqeq_gdc_irq`` the revision would
stand at 89.8%, since the reference's clock network grew with its new
layout.
Synthesis infers few gates because most enables pass through the reset
synchronizers' scan bypass, which the inference does not take; that lever
stays open for a later revision.
