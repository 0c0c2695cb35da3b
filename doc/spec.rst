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
Standard cells                 about 31,000 (estimated at 0.55 mm2)
SRAM macros                    14, 1,138,933 um2
Core                           2,280 um by 1,425 um (section `Core size`_)
Sizing parameter               ``MISS_DEPTH``, outstanding line fills,
                               8 to 24 (16 planned)
=============================  ==============================================

Function
========

Frame sequence
--------------

Software writes the descriptors of each plane, then writes ``CTRL.START``.
The engine processes each plane enabled in ``CTRL.PLANE_EN`` in the order Y,
Cb, Cr. A plane starts only after every write response of the previous plane
has returned. When the last enabled plane has been written and its last write
response has returned, ``STATUS.DONE`` is set and ``STATUS.BUSY`` is cleared.
The interrupt ``irq`` is high while ``STATUS.DONE`` and ``CTRL.IRQ_EN`` are
both 1.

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
leaves 2.5% over this. The workload run of the testbench measures the rate.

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
gdc_tag_unit        Tag lookup for both lanes, bank conflicts,   2 x 1P 64x64
                    line-use table, hit, conflict and stall
                    decision
gdc_miss_tracker    ``MISS_DEPTH`` outstanding line fills,       none
                    merge of later misses, AR requests
gdc_req_fifo        One per lane, holds samples across misses,   2P 256x32 each
                    bypass when empty
gdc_fill_unit       R channel skid buffer, beat to bank          none
                    writes, line release
gdc_rd_arbiter      Shares the AR channel between fills and      none
                    mesh reads
gdc_bank_array      Fill write or sample read at each of the     8 x 1P 256x64
                    eight data banks, bank output registers
gdc_xbar            Selects each lane's 2x2 pixels from the      none
                    bank words
gdc_filter          Bilinear filter, one per lane                none
gdc_packer          Packs two samples per cycle into 128-bit     none
                    beats, row ends and write strobes
gdc_out_fifo        Output FIFO of beats                         1P 64x64
gdc_wr_master       AW, W and B channels, response counting,     none
                    frame-done condition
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

The hit path of a pair that meets empty request FIFOs is budgeted as follows.

=====  ==========================================================
Cycle  Stage
=====  ==========================================================
0      Coordinate register
1      Tag SRAM read, tag data register
2      Hit, conflict and stall decision (one cycle)
3      FIFO write or bypass register
4      Bank request register
5      Data bank read, bank output register
6, 7   Crossbar, local select then central select
8, 9   Filter, horizontal then vertical interpolation
10     Packer input register
=====  ==========================================================

A hit reaches the packer input register within 12 cycles of its coordinate
register. The stages above take 10 cycles, so two cycles are left for wire
stages found at placement, and the second lane of a split pair uses one of
them. The testbench asserts this bound in every run.

Every SRAM output is captured in a register placed beside the macro's pins,
with no logic in between (section `SRAM outputs`_).

The decision of cycle 2 holds cycles 0 to 2 of both lanes. To keep its fanout
small, it drives the enable of one clock gate per stage and lane rather than
the enable of each flop, and its logic is placed between the two lanes.

Miss handling
-------------

A lookup that misses allocates a tracker entry, writes the new tag and clears
nothing else. The tag write takes the next cycle of that tag bank and holds
the lookups for one cycle. A pair whose tag word was read in stage 1 during a
tag write to that word gets the written tag forwarded into its tag data
register, so it cannot hit on the replaced tag. A lookup that finds its line
pending in the tracker waits on that entry and issues nothing. When both lanes
of a pair miss on different lines, lane 0's line is allocated first.

Read data returns in request order, so fills complete in allocation order and
a queued sample carries only the sequence number of the newest fill that it
waits on. The sequence number has one more bit than needed to count
``MISS_DEPTH`` entries, and a sample is ready unless its number lies in the
window of outstanding fills. The width is ``ceil(log2(MISS_DEPTH)) + 1``, as
listed below.

==========  ==============  =================  ==========================
MISS_DEPTH  Number width    Numbers            Largest window
==========  ==============  =================  ==========================
8           4 bits          16                 8
16          5 bits          32                 16
24          6 bits          64                 24
==========  ==============  =================  ==========================

The window holds at most ``MISS_DEPTH`` numbers, at most half of the number
space, so an outstanding fill is always inside it and a sample is never ready
before its fill. A completed number can fall inside the window again once the
numbers wrap. Its sample then waits for fills that complete without it, which
costs time but cannot hang the engine.

A pair whose two lanes need different words of one data bank, or different
rows of one tag bank, is split over two FIFO slots (lane 0 first). Two lanes
that need the same word of one bank share its read.

The tag unit stalls when the tracker is full, when either request FIFO is
full, or when a miss would replace a line that a queued sample still has to
read.

Line-use table
--------------

A line-use table with one entry per line (a live bit and the FIFO epoch of its
last lookup) decides the last stall case. A sample is live from its lookup
until its bank read has been issued, including the stages between the FIFO
head and the bank. When the oldest live sample leaves an epoch, the live bits
of all lines last used in that epoch are cleared in one cycle. Whenever no
sample is live at all, every live bit is cleared. A victim is safe when its
live bit is clear, so epochs are compared only while they are live and cannot
alias. Fills therefore never wait for the FIFO.

Fills and bank access
---------------------

A fill writes each beat to its two banks as it arrives. A fill write normally
has priority over a sample read at the same bank, so no read overtakes the
line's last write. A sample read that has lost one cycle to fill writes gets
priority in the next cycle, and read data of later beats is held by
``rd_axi_rready`` meanwhile. The read that wins is for a completed line, and
the line-use table keeps every fill away from lines that queued samples still
read, so the two never meet on one line.

A fill's tracker entry completes on the handshake of its last beat, and the
release goes straight to the FIFO heads in spine F. The oldest waiting pair at
a FIFO head has its bank reads issued within 5 cycles of that handshake while
the output FIFO has room, and the pairs behind it follow at one pair per
cycle. The budget of the release is shown below.

=====  =================================================================
Cycle  Step
=====  =================================================================
0      Handshake of the last beat at the R port register
1      Tracker entry complete, release registered in spine F
2      Ready decision at the FIFO head
3      Bank request register
4      Data bank read
5      Left for one fill write that takes the bank in cycle 4
=====  =================================================================

A wire stage found at placement on this path must come out of cycle 5, so
none is planned. The testbench asserts the 5-cycle bound in every run.

Output credit
-------------

Issue at the FIFO heads is held while the pairs in flight from bank request
to packer could exceed the free space of the output FIFO. The output FIFO
holds 32 beats of 16 samples, which is 256 pairs.

The free space arrives as ``sink_room_pairs``, a registered count that may lag
by two cycles (section `Output credit signal`_). Issue is held while the pairs
between bank request and ``pix_valid`` plus four are more than
``sink_room_pairs``. The margin of four covers two pairs that can reach
``pix_valid`` during the two cycles of lag, and two wire stages that placement
may add between the bank request and ``pix_valid``.

Mesh fetch and read arbiter
---------------------------

For each 32-row band of the destination, the mesh rows j and j + 1 are read
into the mesh-row buffer before the band's coordinates are generated. A mesh
row holds at most 65 vertices (a 2048-pixel row), so the two rows of a band
take at most 130 of the buffer's 256 words. A mesh row is read in bursts that
end at 256-byte address boundaries. A mesh burst is requested only when the
buffer has room for all of it.

The read arbiter keeps the kind of each outstanding burst in request order, so
``rd_axi_rready`` for a fill beat depends only on its bank write slot. A mesh
beat waits for a 128-bit staging register, which is emptied into the
single-port mesh-row buffer at one vertex per cycle in four cycles. A waiting
mesh beat therefore holds the fill beats behind it for at most three cycles.

AXI behaviour
-------------

All read requests use one ID, so read data returns in request order. Reads
are line fills (four beats, 64-byte aligned) and mesh bursts (at most 16
beats). Writes are bursts of at most 16 beats that end at 256-byte address
boundaries, so no burst crosses a 4 KB boundary. Write data beats may be
offered before the address of their burst has been accepted, as AXI4 permits.
An error response (``rresp`` or ``bresp`` not OKAY) sets a sticky status bit,
the data returned is used as is, and the frame continues. The full behaviour
at the ports is given in the Tarqeq-GDC Interface Specification, section AXI
masters.

Protocol models
---------------

The miss protocol (tag unit, tracker, fill unit, FIFO heads and line-use
table) is model-checked in Murphi at the smallest size at which requests
collide, before its RTL is written. One model covers the messages between the
units and one the pipeline cycle by cycle, with all its tables and only the
stalls and bypasses stated here. ``make model`` runs them outside CI. Every
counterexample becomes a testbench case.

Internal interfaces
===================

The interfaces below join the cache core (tag unit, tracker, request FIFOs,
fill unit, read arbiter, bank array and crossbar) to the rest of the engine.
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
coord_ready            1      The tag unit takes it (low during a stall)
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
delivered on ``pix_valid``. It may lag by two cycles. The cache core holds
issue while its pairs between bank request and ``pix_valid`` plus four are
more than ``sink_room_pairs``.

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
                              clears valid bits and sequence state
src_base               32     Source base of the plane in progress
src_stride             16     Source row pitch in bytes
cache_idle             1      No sample, fill or mesh read in flight
rd_error               1      One-cycle pulse per beat with rresp not OKAY
fill_count_pulse       1      One-cycle pulse per line fill issued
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
while the core samples them, for the same reason.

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

core_rst_n is also synchronized into reg_clk (both edges) and used as a
synchronous clear of the register port logic, so the register port outputs
change only on reg_clk edges. An acknowledge that the core raised before the
reset can still reach the master during the first three reg_clk cycles of the
reset, and such a transfer is complete. After that, while the core is in
reset, no acknowledge is given. A request whose acknowledge has not reached
the master by then is performed after the core leaves reset, so a write takes
effect on the reset registers and a read returns their reset values. The
exact edges are given in the Tarqeq-GDC Interface Specification, section
Resets at the ports.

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
Request level to the core          The synchronous clear drops the request    46.2 ns
                                   level at most 3 x 20 ns + 1 ns after the
                                   fall. The core's request synchronizer
                                   samples no earlier than 2 x 7.407 ns
                                   after the rise, so L >= 61 ns - 14.8 ns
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
chain mixes clocks.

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
Registers.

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

With an estimated 0.55 mm2 of standard cells, the core area and sides are::

    area   = (1,138,933 + 550,000) / 0.52 = 3,247,949 um2
    width  = sqrt(3,247,949 * 1.6)        = 2,280 um
    height = 2,280 / 1.6                  = 1,425 um

The cell area is an estimate, so the outline is fixed at RTL freeze from the
measured cell area by the same rule. The die adds a margin of 10.08 um on each
side of the core.

Macros block Metal1 to Metal4, and their signal pins lie on one long edge on
Metal2. Metal5 is horizontal, so no signal can cross a macro from north to
south. All north-south traffic uses the centre channel or the side regions.

Regions
-------

The floorplan stacks four macro rows and the tag and FIFO rows around three
logic spines. The regions are listed below from north to south. Coordinates
are approximate and are measured from the core's lower left corner. The
floorplan script places the macros from the same rules and reports their
final positions.

================  ===============  ===================================================
Region            y (um)           Contents
================  ===============  ===================================================
North band        1,165 to 1,425   AXI pins, R and AW/W port registers, fill unit, read
                                   arbiter, mesh fetch, write master, packer, output
                                   FIFO, mesh-row buffer
Bank row E0, E1   1,046 to 1,165   Even-row banks, word columns 0 and 1
Spine A           926 to 1,046     Even banks' request and write registers, output
                                   registers, local crossbar
Bank row E2, E3   807 to 926       Even-row banks, word columns 2 and 3
Bank row O0, O1   668 to 787       Odd-row banks, word columns 0 and 1
Spine B           548 to 668       As spine A, for the odd banks
Bank row O2, O3   429 to 548       Odd-row banks, word columns 2 and 3
Tag row           345 to 409       Tag banks 0 and 1
Spine F           157 to 345       Coordinate generator, tag unit, line-use table,
                                   tracker, FIFO control, bank request registers
FIFO row          20 to 157        Request FIFOs 0 and 1
================  ===============  ===================================================

The gaps of 20 um between bank rows E2, E3 and O0, O1, and between bank row
O2, O3 and the tag row, are the halos of macro sides without pins.

Macro placement
---------------

The macros are placed as listed below. Orientation R0 puts the pins on the
south edge (pins down) and MX on the north edge (pins up), so every pin edge
faces a spine or the north band.

==================  ===========  ====================  ===================
Macros              Orientation  x (um)                Pins face
==================  ===========  ====================  ===================
Output FIFO         MX           245 to 1,030          North band
Mesh-row buffer     MX           1,598 to 2,015        North band
E0, E1              R0           265 to 1,050,         Spine A
                                 1,230 to 2,015
E2, E3              MX           as E0, E1             Spine A
O0, O1              R0           as E0, E1             Spine B
O2, O3              MX           as E0, E1             Spine B
Tag banks 0, 1      R0           as E0, E1             Spine F
Request FIFOs 0, 1  MX           347 to 1,050,         Spine F
                                 1,230 to 1,933
==================  ===========  ====================  ===================

The output FIFO and mesh-row buffer sit at the south edge of the north band,
20 um above bank row E0, E1. Halos are 20 um on macro sides without pins and
the full spine on sides with pins.

Tag row
-------

The tag row holds only the two tag banks, aligned with the bank columns. With
the centre channel open, the row is filled as follows::

    265 + 784.48 + 180 + 784.48 = 2,013.96 um of 2,280 um

This leaves 266 um at the east end for the east side region. The mesh-row
buffer cannot join the row. With a 20 um halo it would need 436.64 um more,
ending at 2,450.6 um. Even with the channel closed, the three macros, two
halos and the west side region need 2,290.6 um. The buffer is placed in the
north band instead.

Spine heights
-------------

Each spine is sized from its own cell area at a placement density of at most
60%, and the spine heights and the place of the filters (spines A and B, the
channel or the east side region) are set after the first synthesis. Spine F
holds at least 1,584 flops, most of them the 256 valid bits and the line-use
table. As sg13g2 scan flops of 63.5 um2, they take 100,600 um2. With the match
and read multiplexers, spine F was estimated at 75 to 85% of a
2,280 um by 133 um spine before the clock tree and repairs. At 60% it needs::

    0.85 * 133 um / 0.60 = 188 um

which is the height given in section `Regions`_. Spines A and B keep 120 um
until the first synthesis. A 120 um spine holds 164,160 um2 of cells at 60%. These
figures are estimates until a placement run reports each region's density.

Centre channel and side regions
-------------------------------

The two bank columns sit either side of a centre channel 180 um wide (x about
1,050 to 1,230), which stays open from the FIFO row to the north band. It
carries fill data down to spines A and B, bank requests up from spine F, the
clock trunk and the crossbar results to the filters.

The west side region (x 0 to 265) holds ``gdc_reg_port`` and ``gdc_csr`` next
to the register port pins. The east side region (x 2,015 to 2,280) carries
the mesh-row buffer's registered read data and address between the north
band and the coordinate generator. The spines run the full width of the core
and meet the side regions at their ends.

Every AXI port is driven from or captured into a flop in the north band with
at most a few gates between, and the north-west part of the north band is kept
at low density for the buffers of the late revision (section
`Sizing and late change`_).

Pins
----

The pins are placed as listed below. Within each AXI group the pins follow the
fabric port's order: the address channel, then data, then response, with bus
bits in ascending order from west to east. North and south edge pins are on
Metal4, west edge pins on Metal3.

=====================  ======  ==========================================================
Group                  Edge    Position
=====================  ======  ==========================================================
AXI write master       North   x about 450 to 950 um, west of the read master
AXI read master        North   x about 1,000 to 1,500 um
Register port          West    Middle of the edge, next to the west side region
Interrupt              West    With the register port
core_clk, core_rst_n   South   Centre, below the centre channel
Test                   South   scan_en and scan_mode at the centre, chains in the gap
                               west of the FIFO row
=====================  ======  ==========================================================

In the base revision the west end of the north edge is free. The late
revision moves the write group to the west end of the north edge with its
order kept, and leaves the other pins where they are.

Power grid
==========

Standard-cell rails are on Metal1. TopMetal1 (vertical) and TopMetal2
(horizontal) straps carry power across the core, and Metal5 stripes over each
macro join its ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, which run vertically
on Metal4. The block's supply pins are its TopMetal2 straps. Static IR drop
must stay within 3% on each rail, and that figure is the block's own share of
the chip's budget.

Clock tree
==========

The core_clk root enters at the centre of the south edge and runs up the
centre channel to the spines and the north band, where branches run east and
west. The trunk uses wide wires on Metal4 and Metal5 and one level of clock
gating at most. Clock gates are placed at the centroid of their registers.

Insertion delay must be at most 3.0 ns and skew at most 0.6 ns over all
core_clk registers and macro clock pins, measured by a project script. The
farthest sinks are at the corners of the north band, about 1,300 um up the
channel and 1,140 um along the band from the pin, or 2.6 mm of wire with the
detours around the macros. That length is estimated at 2.5 to 2.8 ns of
insertion delay, which leaves 0.2 to 0.5 ns against the limit. Both figures
are estimates until the first clock tree run.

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
flop's insertion delay comes out of it. At the estimated 2.8 ns for the north
band, about 1.8 ns (1.05 ns in the late revision) is left for the flop's
clock to output and the wire to the pin. This is why every AXI port has its
own flop in the north band.

The register port and ``irq`` have 8 ns of input and output delay against
reg_clk, and the scan ports 8 ns against their shift clock.

Sizing and late change
======================

``MISS_DEPTH`` is 16 as planned, and 8 to 24 is accepted. It is set after the
first synthesis to bring the design nearest 31,000 cells.

The late I/O change is a second revision of the same level, built by ECO from
the signed-off base database. The ECO keeps the clock tree, clock gates,
macros and west-edge pins, changes at most 1,000 instances, adds no flops,
stays equivalent to the unchanged RTL, and closes with inputs at 55% and
outputs at 45% of the core_clk period (section `Port budgets`_).
