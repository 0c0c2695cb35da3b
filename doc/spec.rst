==========================================
Tarqeq-GDC Geometric Distortion Correction
==========================================

.. sectnum::

Design
======

Tarqeq-GDC corrects lens distortion and rotation for a four-camera
surround-view SoC. It reads a source plane and a warp mesh from DRAM over an
AXI4 read master, resamples the plane with a bilinear filter and writes the
corrected plane over an AXI4 write master. A frame is up to three 8-bit planes
processed in order (Y, then Cb, then Cr), each with its own mesh and
descriptors. Chroma planes are quarter size, which the descriptors express;
the engine treats every plane alike.

The datapath has two lanes. Lane 0 produces the output sample at even x and
lane 1 the sample at x + 1, so a pair of horizontally adjacent output samples
is produced per core clock cycle at peak. The sustained rate must be at least
1.4 samples per cycle on the 256x128 fisheye workload, because four 1280x800
cameras at 30 fps need 1.37 samples per cycle at 135 MHz.

The block is one flat level, ``tarqeq_gdc``, with 14 SRAM macros. The sizing
parameter is ``MISS_DEPTH``, the number of line fills that can be
outstanding (8 to 24).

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
neighbourhood therefore reads four different banks, one word each. Beat b
(0 to 3) of a line fill holds pixels 16b to 16b + 15 of the line and writes
two words, to the banks of word columns {0, 1} (b even) or {2, 3} (b odd) of
the line's row parity.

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
register. Every SRAM output is captured in a register with no logic in
between, because the slow-corner clock-to-output of the macros is 5.15 to
5.6 ns of the 7.407 ns period.

Miss handling
-------------

A lookup that misses allocates a tracker entry, writes the new tag and clears
nothing else. The tag write takes the next cycle of that tag bank. A pair
whose tag word was read in stage 1 during a tag write to that word gets the
written tag forwarded into its tag data register. A lookup that finds its
line pending in the tracker waits on that entry. Read data returns in request
order, so fills complete in allocation order and a queued sample carries only
the sequence number of the newest fill that it waits on. The sequence number
has one more bit than needed to count ``MISS_DEPTH`` entries, and a sample is
ready unless its number lies in the window of outstanding fills.

A pair whose two lanes need different words of one data bank, or different
rows of one tag bank, is split over two FIFO slots (lane 0 first).

The tag unit stalls when the tracker is full, when either request FIFO is
full, or when a miss would replace a line that a queued sample still has to
read. A line-use table with one entry per line (a live bit and the FIFO epoch
of its last lookup) decides the last case. A sample is live from its lookup
until its bank read has been issued. When the oldest live sample leaves an
epoch, the live bits of all lines last used in that epoch are cleared in one
cycle. Whenever no sample is live at all, every live bit is cleared.

A fill writes each beat to its two banks as it arrives. A fill write normally
has priority over a sample read at the same bank, so no read overtakes the
line's last write. A sample read that has lost one cycle to fill writes gets
priority in the next cycle, and read data of later beats is held by
``rd_axi_rready`` meanwhile. A fill's tracker entry completes on the
handshake of its last beat. The oldest waiting pair at a FIFO head has its
bank reads issued within 5 cycles of that handshake while the output FIFO has
room, and the pairs behind it follow at one pair per cycle.

Issue at the FIFO heads is held while the pairs in flight from bank request
to packer could exceed the free space of the output FIFO.

Mesh fetch
----------

For each 32-row band of the destination, the mesh rows j and j + 1 are read
into the mesh-row buffer before the band's coordinates are generated. A mesh
row is read in bursts that end at 256-byte address boundaries. A mesh burst
is requested only when the buffer has room for all of it.

AXI read and write behaviour
----------------------------

All read requests use one ID, so read data returns in request order. Reads
are line fills (four beats, 64-byte aligned) and mesh bursts (at most 16
beats). Writes are bursts of at most 16 beats that end at 256-byte address
boundaries, so no burst crosses a 4 KB boundary. Write data beats may be
offered before the address of their burst has been accepted, as AXI4 permits.
An error response (``rresp`` or ``bresp`` not OKAY) sets a sticky status bit;
the data returned is used as is and the frame continues.

Clocks, resets and modes
========================

Clocks
------

============  =============  ================  =================  ==========================================
Clock         Port           Functional        Scan shift         Contents
============  =============  ================  =================  ==========================================
core_clk      core_clk       7.407 ns          20 ns              Everything except the register port front end
reg_clk       reg_clk        20 ns             20 ns              Register port handshake and the interrupt output
============  =============  ================  =================  ==========================================

The clocks are asynchronous to each other.

Register port handshake
-----------------------

The register port is a four-phase request/acknowledge handshake on reg_clk.
The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until it sees ``reg_ack`` high. It then
lowers ``reg_req``, and may raise it again only after ``reg_ack`` has fallen.
For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. ``reg_ack`` and
``reg_rdata`` change only on rising edges of reg_clk.

The reg_clk side captures the request into holding registers, which have no
reset, and passes a request level to the core through a two-stage
synchronizer. The core performs the access and raises an acknowledge level,
which returns through a two-stage synchronizer, so the held address, data and
read data cross as qualified data.

Resets
------

Each clock has its own active-low reset port, asserted asynchronously and
released through a two-stage reset synchronizer in its domain.

core_rst_n clears the engine, the cache and both AXI masters. The memory
fabric port must be reset with it, as AXI requires of a master and its slave.
While it is low, ``rd_axi_arvalid``, ``wr_axi_awvalid`` and ``wr_axi_wvalid``
are low and ``rd_axi_rready`` and ``wr_axi_bready`` are low. core_rst_n is also
synchronized into reg_clk (both edges) and used as a synchronous clear of the
register port logic, so the register port outputs change only on reg_clk
edges. While the core is in reset no acknowledge is given. A request whose
acknowledge has not reached the master when the core enters reset is
performed after the core leaves reset, so a write takes effect on the reset
registers and a read returns their reset values.

reg_rst_n clears the reg_clk side of the register port and the interrupt
output. The engine keeps running. A request in flight is dropped by the
reg_clk side. If the core has already performed it, the write stands and its
acknowledge is discarded. After reg_rst_n is released, the reg_clk side
accepts no new request until it has seen the core's acknowledge low.
``irq`` is low during the reset and follows the core's interrupt level again
within four reg_clk cycles after it.

The minimum length of each reset is 120 ns (six reg_clk periods, 17 core_clk
periods).

Modes
-----

In the functional mode (``func``) both clocks run at their functional periods
and ``scan_en`` and ``scan_mode`` are 0. In the scan shift mode (``shift``)
both clocks run at 50 MHz, ``scan_en`` and ``scan_mode`` are 1, and the reset
synchronizers are bypassed so that the reset ports control every flop. Every
flop is a scan flop. Clock gates have their test enable tied to ``scan_en``.
Eight scan chains cover the core_clk domain and one covers the reg_clk
domain.

Ports
=====

AXI signals that would be constant (IDs, size, burst type, cache and
protection attributes) are left out and take their AXI defaults: ID 0, size
16 bytes, burst INCR. Bits 3:0 of both addresses are always 0.

==================  =====  =====  ==================================================
Port                Dir    Bits   Function
==================  =====  =====  ==================================================
core_clk            in     1      Core clock, 135 MHz
core_rst_n          in     1      Core reset, active low, asynchronous
reg_clk             in     1      Register port clock, 50 MHz
reg_rst_n           in     1      Register port reset, active low, asynchronous
rd_axi_araddr       out    32     Read address
rd_axi_arlen        out    8      Read burst length minus one
rd_axi_arvalid      out    1      Read address valid
rd_axi_arready      in     1      Read address ready
rd_axi_rdata        in     128    Read data
rd_axi_rresp        in     2      Read response
rd_axi_rlast        in     1      Last beat of a read burst
rd_axi_rvalid       in     1      Read data valid
rd_axi_rready       out    1      Read data ready
wr_axi_awaddr       out    32     Write address
wr_axi_awlen        out    8      Write burst length minus one
wr_axi_awvalid      out    1      Write address valid
wr_axi_awready      in     1      Write address ready
wr_axi_wdata        out    128    Write data
wr_axi_wstrb        out    16     Write strobes
wr_axi_wlast        out    1      Last beat of a write burst
wr_axi_wvalid       out    1      Write data valid
wr_axi_wready       in     1      Write data ready
wr_axi_bresp        in     2      Write response
wr_axi_bvalid       in     1      Write response valid
wr_axi_bready       out    1      Write response ready
reg_req             in     1      Register request
reg_we              in     1      Register write (1) or read (0)
reg_addr            in     10     Register word address
reg_wdata           in     16     Register write data
reg_ack             out    1      Register acknowledge
reg_rdata           out    16     Register read data
irq                 out    1      Frame done interrupt, level, reg_clk domain
scan_en             in     1      Scan shift enable
scan_mode           in     1      Scan test mode
scan_in             in     9      Scan chain inputs (chain 8 is the reg_clk chain)
scan_out            out    9      Scan chain outputs
==================  =====  =====  ==================================================

Registers
=========

Registers are 16 bits wide at word addresses. Unlisted addresses read 0 and
ignore writes. Bits not listed read 0.

=======  ============  ======  ==========================================================
Address  Name          Access  Fields
=======  ============  ======  ==========================================================
0x000    CTRL          RW      [0] START (write 1 starts a frame, reads 0), [1] IRQ_EN,
                               [4:2] PLANE_EN (Y, Cb, Cr; reset 3'b111)
0x001    STATUS        RO/W1C  [0] BUSY (RO), [1] DONE (W1C), [2] RD_ERR (W1C),
                               [3] WR_ERR (W1C), [5:4] PLANE (RO, plane in progress)
0x002    VERSION       RO      0x0100
0x003    CONFIG        RO      [7:0] MISS_DEPTH
0x004    CYCLES_LO     RO      Core cycles from START to DONE of the last frame, bits 15:0
0x005    CYCLES_HI     RO      Bits 31:16 of the same count
0x006    FILLS_LO      RO      Line fills issued in the last frame, bits 15:0
0x007    FILLS_HI      RO      Bits 31:16 of the same count
=======  ============  ======  ==========================================================

Each plane p (0 Y, 1 Cb, 2 Cr) has a descriptor block at 0x010 + 0x010 * p.

======  ============  ==========================================================
Offset  Name          Fields
======  ============  ==========================================================
+0x0    SRC_BASE_LO   Source base bits 15:0; bits 5:0 read 0
+0x1    SRC_BASE_HI   Source base bits 31:16
+0x2    SRC_STRIDE    Source row pitch in bytes; bits 5:0 read 0
+0x3    SRC_WIDTH     [11:0] source width in pixels, 2 to 2048
+0x4    SRC_HEIGHT    [11:0] source height in rows, 2 to 2048
+0x5    DST_BASE_LO   Destination base bits 15:0; bits 3:0 read 0
+0x6    DST_BASE_HI   Destination base bits 31:16
+0x7    DST_STRIDE    Destination row pitch in bytes; bits 3:0 read 0
+0x8    DST_WIDTH     [11:0] destination width, even, 2 to 2048; bit 0 reads 0
+0x9    DST_HEIGHT    [11:0] destination height, 1 to 2048
+0xA    MESH_BASE_LO  Mesh base bits 15:0; bits 3:0 read 0
+0xB    MESH_BASE_HI  Mesh base bits 31:16
+0xC    MESH_STRIDE   Mesh row pitch in bytes; bits 3:0 read 0
======  ============  ==========================================================

All registers reset to 0 except CTRL.PLANE_EN. Writes to CTRL.START and to the
descriptor registers are ignored while STATUS.BUSY is 1, so a running frame
uses exactly the descriptors it started with. When DONE is set in the same
cycle as a write of 1 to it, DONE is set. A frame with no plane enabled sets
DONE at once.

Internal interfaces
===================

The interfaces below join the cache core (tag unit, tracker, request FIFOs,
fill unit, read arbiter, bank array and crossbar) to the rest of the engine.
All are on core_clk and active high, and every valid/ready pair transfers
when both are 1.

Coordinates into the tag unit
-----------------------------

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
back-pressure.

=====================  =====  ==================================================
Signal                 Bits   Meaning
=====================  =====  ==================================================
pix_valid              1      Both lanes' neighbourhoods are valid
pix_l0_p00 .. p11      8      Lane 0 pixels P00, P10, P01, P11
pix_l0_ax, pix_l0_ay   5      Lane 0 fractions
pix_l1_*               -      The same for lane 1
=====================  =====  ==================================================

Output credit
-------------

``sink_room_pairs`` (10 bits) is a registered count of the pairs that the
filters, packer and output FIFO can still take, counting every pair already
delivered on ``pix_valid``. It may lag by two cycles. The cache core holds
issue while its pairs between bank request and ``pix_valid`` plus four are
more than ``sink_room_pairs``.

Mesh reads through the read arbiter
-----------------------------------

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

=====================  =====  ==================================================
Signal                 Bits   Meaning
=====================  =====  ==================================================
plane_start            1      One-cycle pulse before a plane's first pair;
                              clears valid bits and sequence state
src_base               32     Source base of the plane in progress
src_stride             16     Source row pitch in bytes
cache_idle             1      No sample, fill or mesh read in flight
rd_error               1      One-cycle pulse per beat with rresp not OKAY
fill_count_pulse       1      One-cycle pulse per line fill issued
=====================  =====  ==================================================
