==================================
Tarqeq-GDC Interface Specification
==================================

.. sectnum::

Design
======

Tarqeq-GDC reads a source plane and a warp mesh over an AXI4 read master and
writes the corrected plane over an AXI4 write master, both on core_clk.
Software controls it through a request/acknowledge register port on reg_clk
and is told of a finished frame by a level interrupt. This document gives
what is seen at the ports and registers. The function and the architecture
behind them are given in the Tarqeq-GDC Specification.

The block exists in two versions, which the VERSION register tells apart.
They differ only in when an AXI error response raises the interrupt. In
VERSION 0x0100 it does so only through the end of the frame, and in VERSION
0x0101 when the response arrives (section `Interrupt`_). A speed grade with
core_clk at 148.5 MHz has the ports and registers of VERSION 0x0101 (section
`Speed grade of 148.5 MHz`_).

Ports
=====

The ports are listed below. The clock column names the clock that launches or
captures the port. The reset column gives the value while the reset of that
clock is asserted, and "any" marks a payload whose value is not specified
while its valid signal is low. Budgets are the external share of the clock
period in the base revision. The late revision raises every AXI input to 55%
(4.074 ns) and every AXI output to 45% (3.333 ns).

================  ====  ====  ========  =====  ===================================  =============
Port              Dir   Bits  Clock     Reset  Function                             Budget
================  ====  ====  ========  =====  ===================================  =============
core_clk          in    1     -         -      Core clock, 135 MHz                  -
core_rst_n        in    1     async     -      Core reset, active low               Max delay
reg_clk           in    1     -         -      Register port clock, 50 MHz          -
reg_rst_n         in    1     async     -      Register port reset, active low      Max delay
rd_axi_araddr     out   32    core_clk  any    Read address, bits 3:0 are 0         Out 35%
rd_axi_arlen      out   8     core_clk  any    Read burst length minus one          Out 35%
rd_axi_arvalid    out   1     core_clk  0      Read address valid                   Out 35%
rd_axi_arready    in    1     core_clk  -      Read address ready                   In 45%
rd_axi_rdata      in    128   core_clk  -      Read data                            In 45%
rd_axi_rresp      in    2     core_clk  -      Read response                        In 45%
rd_axi_rlast      in    1     core_clk  -      Last beat of a read burst            In 45%
rd_axi_rvalid     in    1     core_clk  -      Read data valid                      In 45%
rd_axi_rready     out   1     core_clk  0      Read data ready                      Out 35%
wr_axi_awaddr     out   32    core_clk  any    Write address, bits 3:0 are 0        Out 35%
wr_axi_awlen      out   8     core_clk  any    Write burst length minus one         Out 35%
wr_axi_awvalid    out   1     core_clk  0      Write address valid                  Out 35%
wr_axi_awready    in    1     core_clk  -      Write address ready                  In 45%
wr_axi_wdata      out   128   core_clk  any    Write data                           Out 35%
wr_axi_wstrb      out   16    core_clk  any    Write strobes                        Out 35%
wr_axi_wlast      out   1     core_clk  any    Last beat of a write burst           Out 35%
wr_axi_wvalid     out   1     core_clk  0      Write data valid                     Out 35%
wr_axi_wready     in    1     core_clk  -      Write data ready                     In 45%
wr_axi_bresp      in    2     core_clk  -      Write response                       In 45%
wr_axi_bvalid     in    1     core_clk  -      Write response valid                 In 45%
wr_axi_bready     out   1     core_clk  0      Write response ready                 Out 35%
reg_req           in    1     reg_clk   -      Register request                     In 8 ns
reg_we            in    1     reg_clk   -      Register write (1) or read (0)       In 8 ns
reg_addr          in    10    reg_clk   -      Register word address                In 8 ns
reg_wdata         in    16    reg_clk   -      Register write data                  In 8 ns
reg_ack           out   1     reg_clk   0      Register acknowledge                 Out 8 ns
reg_rdata         out   16    reg_clk   0      Register read data                   Out 8 ns
irq               out   1     reg_clk   0      Interrupt, level                     Out 8 ns
scan_en           in    1     -         -      Scan shift enable                    Static
scan_mode         in    1     -         -      Scan test mode                       Static
scan_in           in    9     shift     -      Scan chain inputs, chain 8 is the    In 8 ns
                                               reg_clk chain, ignored while
                                               scan_en is 0
scan_out          out   9     shift     any    Scan chain outputs                   Out 8 ns
================  ====  ====  ========  =====  ===================================  =============

The AXI signals that would be constant are left out (Tarqeq-GDC
Specification, section Ports and registers). ``scan_en`` and ``scan_mode`` are
0 in the functional mode and 1 in the shift mode, and are constant within each
mode. The scan ports are timed in the shift mode against core_clk for chains 0
to 7 and against reg_clk for chain 8. The reset ports are asynchronous and
their paths to the synchronizers are bounded by a maximum-delay constraint.

Register port
=============

Handshake
---------

The register port is a four-phase request/acknowledge handshake on reg_clk.
The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until it sees ``reg_ack`` high. It then
lowers ``reg_req``, and may raise it again only after ``reg_ack`` has fallen.
For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. At other times
its value is not specified. ``reg_ack`` and ``reg_rdata`` change only on
rising edges of reg_clk, except when reg_rst_n is asserted.

``reg_ack`` rises only for a request that the core has performed, and each
request is performed exactly once, except where section `Resets at the
ports`_ says otherwise. Once high, ``reg_ack`` falls only after ``reg_req``
has been sampled low, also during a core reset.

Sequence
--------

A read with a usual latency runs as below. Edges are rising edges of reg_clk,
counted from the edge at which the port first samples ``reg_req`` high. Only
the order of the events and the bounds in section `Latency`_ are required.

=====  =======  =======  ============================================================
Edge   reg_req  reg_ack  Event
=====  =======  =======  ============================================================
0      1        0        Port samples the request, captures address, data and
                         direction into its holding registers and raises the
                         request level to the core
1..3   1        0        Core synchronizes the level, performs the read and raises
                         its acknowledge level with the read data
4      1        1        ``reg_ack`` rises with ``reg_rdata`` valid
5      0        1        Master has seen ``reg_ack`` and lowers ``reg_req``
6      0        1        Port samples ``reg_req`` low and lowers the request level
6..9   0        1        Core sees the level low and lowers its acknowledge level
10     0        0        ``reg_ack`` falls
11     1        0        Master may raise the next request
=====  =======  =======  ============================================================

A write runs the same way, and ``reg_rdata`` is not specified during its
acknowledge.

Latency
-------

While the core is out of reset, ``reg_ack`` rises within eight rising edges of
reg_clk after the port first samples ``reg_req`` high, and falls within eight
rising edges after the port first samples ``reg_req`` low. A register access
is never delayed by a running frame.

Registers
=========

Register map
------------

Registers are 16 bits wide at word addresses. Unlisted addresses read 0 and
ignore writes. Bits not listed read 0 and ignore writes. The access types are
RW (read and write), RO (read only), W1C (write 1 to clear) and WO (write
only, reads 0). The global registers are listed below.

=======  ============  =====  ==========  ======  ======  ==================================================
Address  Name          Bits   Field       Access  Reset   Function
=======  ============  =====  ==========  ======  ======  ==================================================
0x000    CTRL          0      START       WO      0       Write 1 to start a frame
0x000    CTRL          1      IRQ_EN      RW      0       Interrupt enable
0x000    CTRL          4:2    PLANE_EN    RW      0x7     Planes to process, bit 2 Y, bit 3 Cb, bit 4 Cr
0x001    STATUS        0      BUSY        RO      0       A frame is running
0x001    STATUS        1      DONE        W1C     0       The last frame has finished
0x001    STATUS        2      RD_ERR      W1C     0       A read response was not OKAY
0x001    STATUS        3      WR_ERR      W1C     0       A write response was not OKAY
0x001    STATUS        5:4    PLANE       RO      0       Plane in progress (0 Y, 1 Cb, 2 Cr), or the last
                                                          plane processed while BUSY is 0
0x002    VERSION       15:0   VERSION     RO      0x0100  Version of the block, interrupt on DONE only
0x002    VERSION       15:0   VERSION     RO      0x0101  Version of the block, interrupt on DONE or an
                                                          error bit
0x003    CONFIG        7:0    MISS_DEPTH  RO      8       Outstanding line fills, as built
0x004    CYCLES_LO     15:0   CYCLES      RO      0       Core cycles with BUSY at 1 in the last frame,
                                                          bits 15:0
0x005    CYCLES_HI     15:0   CYCLES      RO      0       Bits 31:16 of the same count
0x006    FILLS_LO      15:0   FILLS       RO      0       Line fills issued in the last frame, bits 15:0
0x007    FILLS_HI      15:0   FILLS       RO      0       Bits 31:16 of the same count
=======  ============  =====  ==========  ======  ======  ==================================================

The reset value of CTRL is therefore 0x001C. CONFIG reads the value of
``MISS_DEPTH`` that the block was built with, which is 8. VERSION is a
constant of the revision: 0x0100 in ``tarqeq_gdc`` and ``tarqeq_gdc_eco``,
0x0101 in ``tarqeq_gdc_irq`` and ``tarqeq_gdc_eco_irq``. Every other
register, field and reset value is the same in both versions.

Plane descriptors
-----------------

Each plane p (0 Y, 1 Cb, 2 Cr) has a descriptor block at 0x010 + 0x010 * p,
with the registers listed below. Every field is RW and resets to 0, and the
low bits named in the table are read-only 0. A 32-bit base is the LO register
in bits 15:0 and the HI register in bits 31:16.

======  ============  =====  ==================================================================
Offset  Name          Bits   Function
======  ============  =====  ==================================================================
+0x0    SRC_BASE_LO   15:6   Source base bits 15:0, bits 5:0 read 0
+0x1    SRC_BASE_HI   15:0   Source base bits 31:16
+0x2    SRC_STRIDE    15:6   Source row pitch in bytes, bits 5:0 read 0
+0x3    SRC_WIDTH     11:0   Source width SW in pixels, 2 to 2048
+0x4    SRC_HEIGHT    11:0   Source height SH in rows, 2 to 2048
+0x5    DST_BASE_LO   15:4   Destination base bits 15:0, bits 3:0 read 0
+0x6    DST_BASE_HI   15:0   Destination base bits 31:16
+0x7    DST_STRIDE    15:4   Destination row pitch in bytes, bits 3:0 read 0
+0x8    DST_WIDTH     11:1   Destination width in pixels, even, 2 to 2048, bit 0 reads 0
+0x9    DST_HEIGHT    11:0   Destination height in rows, 1 to 2048
+0xA    MESH_BASE_LO  15:4   Mesh base bits 15:0, bits 3:0 read 0
+0xB    MESH_BASE_HI  15:0   Mesh base bits 31:16
+0xC    MESH_STRIDE   15:4   Mesh row pitch in bytes, bits 3:0 read 0
======  ============  =====  ==================================================================

Offsets 0xD to 0xF of each block and addresses from 0x040 up are unlisted.

Software must keep each field within its range, ``SRC_STRIDE`` at least
``SRC_WIDTH``, ``DST_STRIDE`` at least ``DST_WIDTH`` and ``MESH_STRIDE`` at
least four times the vertices of a mesh row. Every address that a plane uses
must lie below 2^32. A plane's destination rows must not overlap its own
source or mesh rows. A later plane may read what an earlier plane of the
frame wrote. The output of a plane whose descriptors break these rules
is not specified.

Register rules
--------------

All registers reset to 0 except CTRL.PLANE_EN and the constants VERSION and
CONFIG.

A write of 1 to CTRL.START while BUSY is 0 sets BUSY and starts a frame. The
frame processes the planes enabled by the CTRL write that starts it. It
clears CYCLES and FILLS and leaves DONE, RD_ERR and WR_ERR as they are, so
software clears those before the start. A frame with no plane enabled sets
DONE and clears BUSY within two core cycles, so that a register read after
the START write sees BUSY at 0 and DONE at 1. Otherwise DONE is set and BUSY
is cleared within five core cycles of the handshake of the frame's last write
response.

While STATUS.BUSY is 1, writes to CTRL.START, CTRL.PLANE_EN and the
descriptor registers are ignored, so a running frame uses exactly the
descriptors it started with. A write to CTRL while BUSY is 1 changes IRQ_EN
only. Reads return the current values at any time.

When DONE is set in the same cycle as a write of 1 to it, DONE is set. The
same holds for RD_ERR and WR_ERR against an error response in that cycle.

CYCLES counts every core cycle in which BUSY is 1 and FILLS counts every line
fill request accepted on the AR channel while BUSY is 1. Both wrap at 2^32. While BUSY is 1
the LO and HI halves are read by separate transfers and need not match. Once
DONE is set they are stable.

AXI masters
===========

Common rules
------------

Every burst is of type INCR with 16-byte beats and ID 0, and every address is
16-byte aligned. No burst crosses a 4 KB boundary. The masters keep the AXI4
handshake rules, and every valid and ready output is low while core_rst_n is
asserted.

The chip ties the left-out ID, size and burst signals to these values at the
fabric port, and the cache and protection attributes to the values that its
fabric needs for an ordinary data access.

Read master
-----------

The read master issues the two kinds of burst listed below.

==========  ======  ==================================  =====================================
Kind        arlen   Address                             Bytes read
==========  ======  ==================================  =====================================
Line fill   3       64-byte aligned, SRC_BASE +         One 64-byte line of a source row,
                    y * SRC_STRIDE + 64 * xline         inside the row's pitch
Mesh        0..15   16-byte aligned, inside one mesh    Part of a mesh row, the last beat
                    row, ends at or before the next     rounded up to 16 bytes
                    256-byte boundary
==========  ======  ==================================  =====================================

Fills therefore read only bytes inside the rows of the source plane, each row
taken as ``SRC_STRIDE`` bytes, and mesh reads only bytes inside the mesh rows,
each taken as ``MESH_STRIDE`` bytes.

At most ``MISS_DEPTH`` line fills are outstanding at once. At most two mesh
rows are outstanding, so at most 34 mesh beats are outstanding. When a fill and a mesh burst
wait for the AR channel at the same time, the arbiter alternates between the
two kinds, so neither waits behind more than one burst of the other.

Read data returns in request order, as one ID requires. ``rd_axi_rready`` is
driven from a register and can be low for a fill beat whose bank write slot is taken by sample reads, for
at most two cycles at a time, and for a mesh beat while the staging register is full,
for at most three cycles. It is otherwise high while the core is out of reset.
A burst whose ``rd_axi_rlast`` does not match its length breaks AXI, and the
block's behaviour is then not specified.

Write master
------------

The write master writes each destination row in raster order, in bursts of at
most 16 beats (``awlen`` 0 to 15) that end at or before the next 256-byte
boundary. A burst never holds beats of two rows. Beat data carries 16 samples,
byte i on ``wr_axi_wdata[8i+7:8i]``. ``wr_axi_wstrb`` is all ones except in
the last beat of a row whose width is not a multiple of 16, where it covers
only the bytes of the row. ``wr_axi_wlast`` marks the last beat of each
burst.

Write data beats may be offered before the address of their burst has been
accepted. ``wr_axi_awvalid`` never waits for ``wr_axi_wready`` and
``wr_axi_wvalid`` never waits for ``wr_axi_awready``, so the fabric may accept
the two channels in either order. A W beat is offered at most every second
core cycle.

At most 16 write bursts wait for a response at once. ``wr_axi_bready`` is high
while the core is out of reset. The next plane starts, and DONE is set after
the last plane, only when every write response of the plane has returned.

Error responses
---------------

An error response is any ``rresp`` or ``bresp`` other than OKAY. A read error
sets STATUS.RD_ERR and a write error sets STATUS.WR_ERR, within two core
cycles of the handshake of the error response. Both bits are sticky,
and a later error response sets a cleared bit again. The data returned with a
read error is used as is, and the burst counts as complete. The frame
continues and ends with DONE as usual in both versions.

In VERSION 0x0100 an error raises the interrupt only through DONE, so it is
reported up to one frame's run after it happened. A 1280x800 frame with
quarter-size chroma planes holds 1,536,000 samples, which take 1,024,000
core cycles, or 7.6 ms, at 1.5 samples per cycle (Tarqeq-GDC
Specification, section Throughput). In VERSION 0x0101 an error raises the
interrupt in the core cycle after its bit is set, while the frame runs on
(section `Interrupt`_).

Interrupt
=========

Interrupt level
---------------

``irq`` is a level on reg_clk. The core holds an interrupt level in a
register on core_clk, which reaches ``irq`` through a two-stage synchronizer,
so ``irq`` follows it within three rising edges of reg_clk. The synchronizer
and its edge counts are the same in both versions, and only the level's
condition differs, as listed below.

=======  ==========================================  ==========================================
VERSION  Interrupt level                             ``irq`` falls when
=======  ==========================================  ==========================================
0x0100   IRQ_EN and DONE                             DONE is cleared, or IRQ_EN is 0
0x0101   IRQ_EN and (DONE or RD_ERR or WR_ERR)       DONE, RD_ERR and WR_ERR are all 0, or
                                                     IRQ_EN is 0
=======  ==========================================  ==========================================

Each status bit is cleared by writing 1 to it in STATUS. CTRL.IRQ_EN enables
every source at once, and software finds the source in STATUS.

Service at the end of a frame
-----------------------------

In normal operation the interrupt comes with DONE, and the service is the
same in both versions:

1. Read STATUS. DONE is 1 and BUSY is 0, and RD_ERR or WR_ERR tells whether
   the frame met an error response.
2. Read CYCLES and FILLS if they are wanted.
3. Write 0x000E to STATUS, which clears DONE, RD_ERR and WR_ERR. ``irq``
   falls within three rising edges of reg_clk.
4. Write the next frame's descriptors and START.

In VERSION 0x0101 step 3 must clear the error bits as well as DONE, because
an error bit left at 1 keeps the interrupt level high.

Service of an error
-------------------

In VERSION 0x0101 an interrupt can also come from an error response while
the frame runs, with DONE at 0. The frame runs on and more error responses
can follow, each of which sets its bit again and, while IRQ_EN is 1, raises
``irq`` again. The error is therefore serviced as below, with the interrupt
disabled until the frame ends:

1. Read STATUS and record RD_ERR, WR_ERR and PLANE.
2. Write CTRL with IRQ_EN at 0. While BUSY is 1 this write changes IRQ_EN
   only, and ``irq`` falls within three rising edges of reg_clk.
3. Poll STATUS until DONE is 1. Error responses meanwhile set RD_ERR or
   WR_ERR and raise no interrupt.
4. Read STATUS, add its error bits to the record, and write 0x000E to STATUS.
   Once DONE is set no burst is outstanding, so the bits stay clear.
5. Write CTRL with IRQ_EN at 1 before the next START.

If STATUS reads DONE at 1 in step 1, the frame has already ended and the
service at the end of a frame applies. Writing 1 to the error bits in place
of step 2 would lower ``irq`` only until the next error response of the
frame.

Resets at the ports
===================

Core reset
----------

While core_rst_n is low, the AXI valid and ready outputs are low and the block
accepts no AXI transfer. Bursts in flight are abandoned, and the memory
fabric port must be reset with the block. After the release, the valid
outputs stay low until a frame is started, and the ready outputs rise within
four rising edges of core_clk.

At the register port, edges are counted from the first rising edge of reg_clk
after core_rst_n falls (edge 1). The port sees the core leave reset at the
third or fourth rising edge of reg_clk after core_rst_n rises, called the
release below. The port behaves as listed below.

===============  ============================================================
Edges            Register port
===============  ============================================================
1 to 3           ``reg_ack`` can still rise, only for a request that the core
                 performed before the reset. ``reg_rdata`` then holds the
                 value read before the reset, and the transfer is complete
4 to release     ``reg_ack`` does not rise, and a request waits
From release     The port takes a waiting request as a new one, and
                 ``reg_ack`` rises within twelve rising edges of reg_clk
                 after core_rst_n rises
===============  ============================================================

A request that ``reg_ack`` has not acknowledged by edge 3 is performed after
the core leaves reset, whether or not the core performed it before the reset.
A write then takes effect on the reset registers and a read returns their
reset values. A START so performed runs a frame on the reset descriptors,
which reads 16 bytes at address 0 for each enabled plane, writes nothing and
sets DONE. A write acknowledged by edge 3 was performed before the reset
and is cleared by it. ``irq`` falls within three rising edges of reg_clk after
core_rst_n falls.

Register port reset
-------------------

While reg_rst_n is low, ``reg_ack``, ``reg_rdata`` and ``irq`` are 0, and
they fall asynchronously when it is asserted. The register master must be
reset with the port. The engine keeps running, and the AXI ports are not
affected.

A request in flight when reg_rst_n falls is dropped by the port. If the core
has already performed it, a write stands and a read has no effect, and the
acknowledge is discarded. A dropped request is therefore performed once or
not at all. After the release, the port first samples ``reg_req`` at the third
or fourth rising edge of reg_clk, and takes no new request until it has seen
the core's acknowledge low. ``irq`` follows the core's interrupt level again
within four rising edges of reg_clk after the release.

Both resets
-----------

The two resets can be asserted and released in any order. Each must be low
for at least 120 ns (Tarqeq-GDC Specification, section Minimum reset length).
reg_clk must run while core_rst_n is low, because the port sees the core
reset through a reg_clk synchronizer. If reg_clk is stopped during a core
reset, reg_rst_n must be asserted as well.

A request raised in the first cycle after either reset ends is held by the
master until it is acknowledged, and is performed once when the port and the
core are both out of reset.

Requests that meet
==================

The outcomes where two requests meet on one address or resource are listed
below. Where an order is free, the testbench must accept either result.

========================================  ===================================================
Case                                      Outcome
========================================  ===================================================
Register write while BUSY                 Writes to CTRL.START, CTRL.PLANE_EN and the
                                          descriptors are ignored. IRQ_EN and the W1C bits of
                                          STATUS take effect
START while BUSY                          Ignored, the running frame continues, and nothing
                                          records it
Write in the cycle in which a frame ends  Free. A write of START or of a descriptor is either
                                          ignored or takes effect, because the port's
                                          crossing hides the exact cycle
W1C of DONE in the cycle DONE is set      DONE is set
W1C of an error bit as it is set          The bit is set, and in VERSION 0x0101 the
                                          interrupt level stays high while IRQ_EN is 1
Register access during core reset         Section `Core reset`_
Register access during reg_rst_n          Not accepted, and the master is in reset too
Fill write and sample read at one bank    The fill write wins, except against a read that has
                                          lost one cycle, a head in its first cycle after a
                                          release, and the second slot of a split pair.
                                          ``rd_axi_rready`` holds the fill beats meanwhile
Fill write and sample read on one line    Cannot occur. A sample is ready only after the
                                          bank writes of its line's last beat are issued,
                                          and no fill replaces a line that a queued sample
                                          still reads
Two lanes at one word of a bank           One read serves both lanes
Two lanes at two words of one bank        The pair is split over two FIFO slots, lane 0 first
Two lanes at different source rows        The pair is split over two FIFO slots, lane 0 first
Two lanes at two tags of one line index   The pair is split over two FIFO slots, lane 0 first
Both lanes miss on different lines        Free. A slot's lines are allocated one per cycle,
                                          and a line whose victim a queued sample still reads
                                          waits while the others go ahead
Lookup of a line already pending          Hits on the tag written at allocation, waits on the
                                          newest fill allocated so far, and no burst is
                                          issued
Tag write and tag read of one word        The write takes the next cycle of the tag bank and
                                          holds the lookups for one cycle. A pair that read
                                          the word earlier, or reads it in the cycle of the
                                          allocation, gets the written tag forwarded into an
                                          overlay of its tag data register
Mesh beat and fill beats on R             Beats return in request order. A waiting mesh beat
                                          holds the fill beats behind it for at most three
                                          cycles
Fill and mesh requests for AR             The arbiter alternates when both wait
Write data before write address           Allowed, and neither channel waits for the other
Error response                            Sticky RD_ERR or WR_ERR, data used as is, frame
                                          continues to DONE. In VERSION 0x0101 ``irq``
                                          rises while IRQ_EN is 1
core_rst_n during a burst                 Valid and ready outputs fall at once, the burst is
                                          abandoned, and the fabric port is reset with the
                                          block
reg_rst_n during a burst                  No effect on the AXI ports
========================================  ===================================================

Speed grade of 148.5 MHz
========================

The 148.5 MHz grade runs core_clk at 6.734 ns and has the ports, registers,
protocols and interrupt of VERSION 0x0101 (Tarqeq-GDC Specification, section
Speed grade of 148.5 MHz). Both of its revisions, ``tarqeq_gdc_148`` and
``tarqeq_gdc_148_eco``, read 0x0101 in VERSION and 0x0008 in CONFIG, because
the grade is built with ``MISS_DEPTH`` 8. The values at the ports that depend
on the core clock are listed below against those of the 135 MHz revisions.

============================================  ===================  ===================
Item                                          135 MHz              148.5 MHz
============================================  ===================  ===================
core_clk                                      135 MHz, 7.407 ns    148.5 MHz, 6.734 ns
VERSION                                       0x0100 or 0x0101     0x0101
CONFIG                                        0x0008               0x0008
AXI input budget, base floorplan              45%, 3.333 ns        45%, 3.030 ns
AXI output budget, base floorplan             35%, 2.592 ns        35%, 2.357 ns
AXI input budget, late floorplan              55%, 4.074 ns        3.771 ns
AXI output budget, late floorplan             45%, 3.333 ns        3.098 ns
Reset ports, maximum delay                    7.407 ns             6.734 ns
Fabric read latency of 267 to 326 ns          36 to 44 cycles      40 to 49 cycles
1280x800 frame at 1.5 samples per cycle       7.6 ms               6.9 ms
============================================  ===================  ===================

On the late floorplan the grade's budgets are its base budgets plus 0.741 ns,
the delay of the top-level wire that the late floorplan adds, which does not
scale with the clock. A 1280x800 frame with quarter-size
chroma planes holds 1,536,000 samples, which take 1,024,000 core cycles at
1.5 samples per cycle, or 6.9 ms at 6.734 ns (section `Error responses`_).

Every bound given in core_clk cycles holds as given, among them the ready
outputs after a core reset, a frame with no plane enabled, the spacing of W
beats and the hold of ``rd_axi_rready``, so each takes 9% less time. CYCLES
counts periods of 6.734 ns. The register port's bounds are counted in rising
edges of reg_clk and hold as given, because the core's part of each handshake
and reset is a fixed number of core_clk cycles, which take less time at
6.734 ns. The minimum reset length of 120 ns holds as well.

Compact derivative
==================

The compact derivative, ``tarqeq_gdc_compact``, has the ports, registers,
protocols, resets and interrupt of the error interrupt revisions
``tarqeq_gdc_irq`` and ``tarqeq_gdc_eco_irq``, since it is built from the
same RTL at the same ``MISS_DEPTH`` (Tarqeq-GDC Specification, section
Compact derivative). VERSION reads 0x0101 and CONFIG reads 0x0008, so it
takes the driver of VERSION 0x0101. Its core_clk is 135 MHz (7.407 ns) and
reg_clk 50 MHz, and every value of this document that depends on the core
clock holds as given for the 135 MHz revisions, among them the AXI budgets
of 45% in and 35% out, the register port's 8 ns and the reset ports'
maximum delay of 7.407 ns. Only its outline, pin positions and power pins
differ (Tarqeq-GDC Integration Notes, section Compact derivative).

Low-power revision
==================

The low-power revisions, ``tarqeq_gdc_lp`` and ``tarqeq_gdc_lp_eco``, have
the ports, registers, protocols, resets and interrupt of the error interrupt
revisions ``tarqeq_gdc_irq`` and ``tarqeq_gdc_eco_irq``. VERSION reads
0x0101 and CONFIG reads 0x0008, so they take the driver of VERSION 0x0101.
Their core_clk is 135 MHz (7.407 ns) and reg_clk 50 MHz. ``tarqeq_gdc_lp``
keeps the AXI budgets of 45% in and 35% out, and ``tarqeq_gdc_lp_eco`` the
late revision's 55% in and 45% out, with the write group's pins at the west
end of the north edge. The changes inside (Tarqeq-GDC Specification,
section Low-power revision) only leave SRAM reads and register loads out
where their result is already held, and every bench run takes the same
number of cycles on the revision as on the error interrupt revision.
