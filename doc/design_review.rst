========================
Tarqeq-GDC Design Review
========================

.. sectnum::

Review of the plan
==================

Before design work, the architecture was reviewed as a plan against the
requirements. The review worked concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans and the design's own hazards. Each finding was
shown with a failing case and fixed in the plan, and the Tarqeq-GDC
Specification states the fixed design.

Severity High marks a case in which the design would lose data, hang or miss
a limit in ordinary operation. Medium marks a narrower case or a smaller
miss. The covering runs are the testbench's runs by name (workload, stalls,
gapless, errors, edges, wide, rotate90, missheavy, registers and resets). The
Murphi models are the message model and the pipeline model that
``make model`` runs. A status stays open until a run shows the fix.

The hit latency limit and the fill release limit are asserted in the RTL of
the cache core (Tarqeq-GDC Specification, section Pipeline and cycle budget),
so every simulation of the RTL checks them. The hit assertion times a pair
that meets empty request FIFOs with no fill outstanding and no credit hold.
The resident case of the gapless run makes such pairs after each band's mesh
fetch, and a copy of the RTL with the limit cut by two cycles failed there.
The release assertion times both slots of the pair at a FIFO head in the
gapless, missheavy and other miss runs, and prints the worst figure of each
slot in each run: at most 4 cycles for the first slot and 5 for the second.

The findings are listed below.

====  ========================================  ======  ========================================  ================================  ======
No.   Failing case                              Sev.    Fix                                       Covered by                        Status
====  ========================================  ======  ========================================  ================================  ======
R1    Tag banks, halo and mesh-row buffer       High    Mesh-row buffer moved to the north        Floorplan check in CI (macros     closed
      need 2,450.6 um of the 2,280 um row               band. The tag row holds only the tag      inside the core, channel clear),
      with the channel open                             banks, and spine F grows to 188 um        first placement run
R2    Lane 0 at (127.4, 40.6) needs xline 1     High    A tag word holds the tags of all eight    edges run (x = 127, 255, 511 and  closed
      and 2 in two words of one tag bank and            line columns of a row, and one tag is     1023), pipeline model
      can hit falsely                                   written through the bit mask
R3    A pair at x 63/64 stalls until the FIFO   High    One line-use entry per line with a live   workload run (1.4 samples per     closed
      drains (about 1.0 sample per cycle),              bit, cleared when the oldest live         cycle), missheavy run (full-FIFO
      and a 3-bit epoch aliases                         sample leaves its epoch                   eviction), Murphi models
R4    Release takes 6 cycles as laid out, and   High    Tracker completes on the last beat's      Fill release assertion            closed
      32 pairs on one line cannot all issue             handshake and signals spine F. The
      within 5                                          bound applies to the oldest waiting
                                                        pair while the output FIFO has room
R5    With wready low for 270 cycles the        High    A registered output credit holds issue    stalls run, checked sample for    closed
      32-beat output FIFO overflows at about            at the FIFO heads                         sample
      cycle 257
R6    A core reset at 45 ns lets reg_ack rise   High    core_rst_n reaches the reg_clk side       resets run                        closed
      at 60 ns with cleared or metastable               through a synchronizer, and the reset
      read data                                         lengths count it
R7    22 back-to-back mesh beats of a           Medium  Burst kinds kept in request order, a      wide run                          closed
      1280-wide band overrun the single-port            mesh staging register, and a mesh
      buffer and lose 66 vertices                       burst only with room for all of it
R8    A pair in stage 1 compares against a      Medium  The written tag is forwarded into the     pipeline model, edges run (last   closed
      tag replaced one cycle earlier and hits           stage-1 tag data register                 pair of a row evicts a line that
      the wrong line                                                                              the next row's first pair uses)
R9    With 5-bit numbers and a half-range       Medium  Window compare, and one more bit than     missheavy run at MISS_DEPTH 24    closed
      compare, a sample waiting behind 200              ``MISS_DEPTH`` needs                      with a slow output side, Murphi
      slots hangs the end of a plane                                                              models
R10   Spine F at 133 um would be 75 to 85%      Medium  Spines sized from their own cell area     Per-region density of the first   closed
      full before the clock tree and repairs            at 60% or less, spine F about 188 um      placement run, hit latency
                                                                                                  assertion
====  ========================================  ======  ========================================  ================================  ======

The rows marked closed are closed by sign-off run signoff-04 (commit
7cb29cb), and again by signoff-05 (commit a61eafd) and signoff-06 (commit
61129a2), with the same RTL and testbench,
in which every testbench run named in them passed on the RTL and on both
netlists and the cycle-limit assertions held in every RTL run. The
protocol models passed under ``make model`` on the same RTL. R9 also rests on
``scripts/run_bench_depth.sh``, which runs the missheavy and workload runs at
``MISS_DEPTH`` 24 and passed, with 24 fills outstanding. F7 stays open as a
known weakness.

R1 is closed because the floorplan check passes with both tag banks aligned
with the bank columns and the centre channel open. R10 is closed by the
per-region densities of the first placement runs: 0.51 in spine F, 0.342 in
spine A, 0.222 to 0.421 in spine B, 0.301 in the north band and 0.264 in the
west side region, all under 60%. Spine F came out at about 305 um rather than
188 um, because spines A and B were held at 24 rows and the height left over
went to spine F and the north band (Tarqeq-GDC Specification, section Spine
heights).

Further cases
=============

Four further cases (F1 to F4) were found by reading the fixed plan, three
more (F5 to F7) by the Murphi models of the miss protocol (Tarqeq-GDC
Specification, section Protocol models), and F8 by a probe of the release
assertion in the missheavy run. They are listed below.

====  ========================================  ======  ========================================  ================================  ======
No.   Failing case                              Sev.    Fix                                       Covered by                        Status
====  ========================================  ======  ========================================  ================================  ======
F1    Live bits never clear when the request    High    Every live bit is cleared whenever no     rotate90 run, pipeline model      closed
      FIFO drains inside an epoch, so a                 sample is live
      90-degree rotation hangs
F2    Fixed fill priority blocks a ready pair   Medium  A read that has lost one cycle has        gapless run (gap15 and resident   closed
      at x mod 16 = 15 for about 60 cycles of           priority in the next, and rready holds    cases), fill release and hit
      gapless read data, against the 5 and              the later fill beats. A hit that meets    limit assertions
      12 cycle bounds                                   empty FIFOs has no fill ahead of it
F3    The reset synchronizer of the R6 fix      High    The core's synchronized reset passes a    resets run                        closed
      drops reg_ack asynchronously into a               two-stage synchronizer on reg_clk and
      running register master                           holds the handshake state
F4    The source base alignment is not given,   High    Source bases are 64-byte aligned, with    registers run, the testbench's    closed
      so a line fill can cross a 4 KB                   the low six bits read-only 0              4 KB check
      boundary
F5    Two lanes of one pair need two tags of    High    A pair is also split when its lanes need  Pipeline model, directed case of  closed
      one line index (source rows 32 apart in           two tags at one line index, lane 0 first  a mesh with lane 1 exactly 32
      one line column), so one lane reads the                                                     source rows below lane 0
      other lane's line
F6    "Nothing live" judged before the FIFO     High    Nothing live is judged after the cycle's  Pipeline model, directed case of  closed
      write of its cycle clears the live bits           FIFO write, and a live bit set in a       a miss into an empty FIFO, then
      of a miss decided into an empty FIFO,             cycle wins over a clear in that cycle     a miss of another tag at the
      and the next miss replaces its line                                                         same index
F7    A record that waits behind more than      Medium  None. The record is released by the fill  seqwrap case in the missheavy     open
      2^SEQW - MISS_DEPTH allocations finds             that reuses its number, so it is delayed  run: held write beats checked
      its completed number in the window                by up to one fill latency but never       against the frame's longest
      again                                             corrupted and never deadlocks             fill, also at MISS_DEPTH 24
F8    A split pair waits at the FIFO head on a  Medium  A head in its first cycle after a         Release assertion on both slots   closed
      fill, and each slot loses a cycle to a            release, and the second slot of a split   of the head pair, missheavy run
      later line's fill write, so its second            pair, take the banks ahead of later
      slot is read 7 cycles after the last              lines' fill writes
      beat, against the plan's 5 for the pair
====  ========================================  ======  ========================================  ================================  ======

The release assertion first ended its measurement when the head was still
not ready in the cycle after the release, so a head that became ready late
was not checked. A copy of the RTL that drops the release shortcut of the
head's ready flag, which delays every waiting head by one cycle, passed all
twelve testbench runs. The assertion now times the head until it issues, and
the same copy fails 11 of the 12 runs (6 cycles against 5), while the RTL
passes all of them.

For F8 the assertion was extended to time the second slot of a split head
pair as well. On the arbitration of sign-off run signoff-03 it failed the
missheavy run with a second slot read 7 cycles after the last beat. The fix
gives a head its banks in its first cycle after a release, and keeps that
priority for the second slot of a split pair until it issues. With the fix
every run passes, with the first slot read at most 4 cycles and the second
at most 5 cycles after the last beat, and the workload still gives 1.50
samples per cycle. A copy without either of the two priorities fails the
missheavy run at 6 cycles. The fill beats that wait behind the two reads can
now be held for two cycles by ``rd_axi_rready``.

F7 now has a run. The seqwrap case at the end of the missheavy run fills the
request FIFO behind a 2,500-cycle write stall and then slows every fill to
150 cycles (Tarqeq-GDC Specification, section Request FIFOs). A scratch
probe of the RTL's internal signals, which is not kept, saw 256 records
loaded from the FIFO's SRAM part with their completed number inside the
window again, each behind 160 to 166 allocations, and held for at most 142
cycles against fills of up to 184 cycles. The testbench measures from the
ports only. It requires at least one write beat held by a reused number and
bounds each hold by the frame's longest fill plus 41 cycles, and it checks
the output. In the run 19 beats were held, for up to 160 cycles against a
limit of 219. In scratch copies the check failed with the bound cut by 73
cycles, and failed when the alias was forced off, since no beat was then
held. The row stays open, because the delay is still there. Note that the
holds repeat once the backlog is a multiple of 32 allocations, so a record
far back waits through every hold ahead of it.

The fix of F3 leaves a window of three reg_clk edges after core_rst_n falls
in which an acknowledge already crossing from the core can still reach the
master. The transfer is then complete, with the data read before the reset.
The Tarqeq-GDC Interface Specification states the outcome in section Resets
at the ports, and the resets run must check it.

Error interrupt ECO
===================

Releases 1.3 and 1.4 make the error interrupt in metal on the spare gates of
release 1.2's signed-off revisions, from a patch to a copy of the frozen RTL and
testbench (Tarqeq-GDC Specification, section Error interrupt ECO). The
cases that guard the change are listed below.

====  ========================================  ======  ========================================  ================================  ======
No.   Failing case                              Sev.    Fix                                       Covered by                        Status
====  ========================================  ======  ========================================  ================================  ======
E1    The ECO starts from a base database       High    The build compares the final DEF of each  make irq, make eco-irq, run        closed
      other than release 1.2's run of record,           floorplan's start with the SHA-256 of     record Error interrupt as a
      so the changed revisions do not share             release 1.2's run of record and stops if  metal-only change
      the released base masks                           it differs
E2    The patched RTL differs from the frozen   Medium  Release 1.2's base netlist is compared    make irq-equiv-scope              closed
      RTL in more or fewer functions than the           with the patched RTL and must fail on
      interrupt level and VERSION read-data             exactly the interrupt level and VERSION
      bit 0, unseen because the changed                 read-data bit 0
      netlists are compared only with the
      patched RTL
E3    The functional ECO moves a cell or draws  High    Each changed revision's GDS is compared   make irq-mask-diff, two           closed
      on a base layer or a top metal, so a              with that of release 1.2 on its           comparisons
      changed revision needs more than the              floorplan, tarqeq_gdc_irq with
      signal metal masks                                tarqeq_gdc and tarqeq_gdc_eco_irq with
                                                        tarqeq_gdc_eco. The new nets are held to
                                                        Metal2 and Metal3, a rerouted net keeps
                                                        its wiring above them, and only Metal1
                                                        to Metal3, Via1 and Via2 may differ
E4    After an error with DONE at 0, a driver   Medium  Error service of the Tarqeq-GDC           errors run of the patched         closed
      that clears only DONE leaves irq high,            Interface Specification, section          testbench
      and clearing the error bits with IRQ_EN           Interrupt: record the bits, write IRQ_EN
      at 1 raises irq again at the next error           0, poll for DONE, clear the bits, set
      response                                          IRQ_EN before the next START. VERSION
                                                        0x0101 tells the two behaviours apart
E5    A change on the late floorplan built on   High    Each floorplan's change starts from that  make irq-mask-diff (the write     closed
      another revision's database reroutes              floorplan's released database, behind     group's nets, Metal5 and Via4),
      released nets, so the late floorplan              its checksum gate: tarqeq_gdc_eco_irq     make eco-irq-handoff-readback
      pays every signal mask and its views              is made on release 1.2's late database
      drift from the released ones                      after its final DEF is compared with
                                                        the SHA-256 of run eco-signoff-05
====  ========================================  ======  ========================================  ================================  ======

A row is closed when its run passes. The checksum gate, the scope check and
the mask comparison are the project's own checks, so each is also run once
on a bad input, which it must fail. ``make script-checks`` holds the
checksum gate to a sum file with one wrong digit, the scope check to a run
that differs in another register and to an equivalent run, and the mask
comparison to a layout with a moved cell and to one whose power grid
differs, and the comparison of nets to a DEF in which a write net's wiring
moved and to one whose net count is wrong, and every one of them fails
there. For E4 the errors run of the
testbench, as the patch changes it, must service an error interrupt with
DONE at 0 by the sequence of the Tarqeq-GDC Interface Specification,
section Interrupt, and check that ``irq`` falls and rises again only as that
section gives.

Speed grade of 148.5 MHz
========================

Release 1.5 adds a faster speed grade of the block, built on the 135 MHz
floorplan with the function of VERSION 0x0101 (Tarqeq-GDC Specification,
section Speed grade of 148.5 MHz). Its plan was reviewed against the
requirements and the block as released at 1.4 before work on it, and named
162 MHz at the time. Each case was checked against the files and the kit's
SRAM Liberty views, and the plan was changed to 148.5 MHz. The cases are
listed below.

====  ========================================  ======  ========================================  ================================  ======
No.   Failing case                              Sev.    Fix                                       Covered by                        Status
====  ========================================  ======  ========================================  ================================  ======
S1    The fabric's read latency is fixed at     High    The grade has a design description of     Rate run (make grade-rate, in     closed
      267 to 326 ns, which the workload run             its own with core_clk at 6.734 ns. A      make signoff-148), the grade's
      sets as 36 to 44 cycles. At 148.5 MHz it          rate run from a testbench file of its     sign-off bench at 6.734 ns
      is 40 to 49 cycles, so eight fill                 own runs the workload at 40 to 49 cycles
      trackers deliver fewer lines per cycle,           and fails below 1.4 samples per cycle.
      while the throughput goal would still be          The grade's MISS_DEPTH is the smallest
      read at the old latency                           depth that meets it
S2    At 162 MHz (6.172 ns) the request FIFOs'  High    The grade is 148.5 MHz (5.5 times         Placement trial's report by       closed
      clock-to-output at the slow corner, with          27 MHz), which leaves 0.44 to 0.61 ns     class (flow/path_classes.tcl,
      the 5% late derate, leaves less than the          after setup for the wire and the skew.    run g148-trial-01), sign-off of
      capture scan flop's setup time. The bank          The SRAM output class is read in the      tarqeq_gdc_148
      read and its output register are cycles           placement trial's report by class
      5 and 6 of the 12-cycle hit path, so no
      stage can be added, and useful skew at
      14 macros would strain the 0.6 ns skew
      limit
S3    The late floorplan adds 0.741 ns of       High    The grade's late budgets are its base     Sign-off of tarqeq_gdc_148_eco,   closed
      top-level wire to every AXI path (10% of          budgets plus 0.741 ns, 3.771 ns in and    whose SDC check compares the SDC
      7.407 ns). As 55% and 45% of 6.734 ns             3.098 ns out, written in nanoseconds in   with 3.771 and 3.098 ns
      the late budgets add only 0.673 ns, so            the sign-off configuration and port SDC
      the late revision would be signed off             of tarqeq_gdc_148_eco
      against less wire than its pins have
S4    The released late revision's worst path,  High    Estimates are taken from the released     The base's report of the read     closed
      from rd_axi_rvalid to                             layouts' records. The grade's base is     inputs against 3.771 ns (late
      u_rd_arbiter.kind_count[5], has                   placed and repaired with the read group   rows of the path-class report),
      +0.335 ns at 7.407 ns and would have              at the late budgets plus the late         sign-off of tarqeq_gdc_148_eco
      about -0.04 ns at 6.734 ns with the               change's extraction aim of 0.22 ns
      budgets of S3. The late change adds no            (3.991 ns in, 3.318 ns out), while its
      flop and gained nothing by buffering on           sign-off keeps 45% and 35%. An RTL
      the 135 MHz grade, and the plan's                 change on that path would be a patch of
      estimates set figures of two layouts              the grade's own, with VERSION 0x0102
      side by side
S5    The common SDC bounds both register port  Medium  One variable for the crossing bound and   The released revisions' SDC read  closed
      crossings and both reset ports by the             one for the reset bound, set in each      back equal (write_sdc of the
      literal 7.407 ns in every mode. Left so,          mode's file. They are 7.407 ns in the     four released mode files before
      the grade carries a bound longer than             released func and shift files and         and after the change), the
      its period. Replaced by the core period,          6.734 ns in the grade's. A bound longer   grade's sign-off
      the shift mode of every revision gets             than one period would need its
      20 ns, and the released revisions' SDC            derivation and a testbench assertion
      and views change
====  ========================================  ======  ========================================  ================================  ======

Every row is closed by the runs of record of release 1.5, made from commit
8f56145 by ``make signoff SIGNOFF_RECORD=--record`` from an empty build
folder, and by the runs named below.

====  ==============================================  ============================================
No.   Run                                             Result
====  ==============================================  ============================================
S1    Rate run at MISS_DEPTH 8, 6.734 ns, 40 to 49    1.4995 samples per cycle (49,152 samples in
      cycles, in the runs of record                   32,780 cycles), at least 1.4 required; the
                                                      sign-off bench's workload at 6.734 ns 1.5025
S2    Placement trial g148-trial-01 and sign-off      SRAM outputs +0.286 ns at the trial and
      g148-signoff-01                                 +0.526 ns on the routed base, no endpoint
                                                      failing; SIGNOFF PASS
S3    Sign-off g148-eco-signoff-01                    SIGNOFF PASS, with the sdc check against
                                                      3.771 ns in and 3.098 ns out
S4    Path-class report of the grade's base, and      Read inputs at 3.771 ns +0.243 ns at the
      sign-off g148-eco-signoff-01                    trial and +0.557 ns on the routed base;
                                                      +0.534 ns at the late revision's sign-off
S5    write_sdc of the four released mode files,      Identical before and after the change; the
      released views and DEFs rebuilt, and the        released netlists, views and DEFs byte for
      grade's sign-off                                byte those of release 1.4; SIGNOFF PASS
====  ==============================================  ============================================

The review also noted smaller points, which the plan took in. The latency
range is rounded up to whole cycles at 148.5 MHz. Every path with less than
+0.673 ns at 7.407 ns fails at 6.734 ns, not only the worst of each class, so
the placement trial's report by class replaces the scaled estimates. The
reset lengths of the Tarqeq-GDC Specification and the frame times of the
Tarqeq-GDC Interface Specification are derived again at 6.734 ns. A larger
``MISS_DEPTH`` would raise the starting utilization in the fixed outline, so
the grade's sizing gives its cell count.

Compact derivative
==================

Release 1.6 adds a compact derivative of the block on a 1.6:1 outline at
58% starting utilization (Tarqeq-GDC Specification, section Compact
derivative). Its plan was reviewed against the requirements, the plan and
the block as released at 1.5 before work on it, and named 62% at the time.
Each case was checked against the floorplan scripts and the run records,
and the plan was changed to 58%. The cases are listed below.

====  ========================================  ======  ========================================  ================================  ======
No.   Failing case                              Sev.    Fix                                       Covered by                        Status
====  ========================================  ======  ========================================  ================================  ======
C1    The macro rows, spines A and B, halos     High    The outline is sized from the spine       The derivative's first floorplan  closed
      and row gaps take about 1,046 um of core          rule at 58%, where spine F and the        runs with their table by region,
      height on any outline. At 62% spine F             north band get about 319 um. Cells        the floorplan check on the
      and the north band get about 273 um,              that the rule counts there without a      derivative
      room for about 406,000 um2 of cells at            reason to sit there are counted in
      60%, while their own cells are more, so           other regions before the outline grows
      the floorplan stage stops
C2    The plan judged the outline by an         Medium  Spines A and B and the channel keep       The region table and trial        closed
      average density, while spines A and B             their released densities, the buffer      global route of the derivative's
      and the channel are held low by                   trees and hold cells are budgeted as      first placement, in its run
      routing, and counted on removing buffer           released, and the outline is judged by    record
      trees that the fanout limit needs                 the table by region
C3    No locked limits file could sign off a    Medium  The derivative has its own locked         Sign-off of tarqeq_gdc_compact    closed
      smaller outline, and the floorplan                limits with a die-area goal of at most    against its locked limits, and
      check's bounds are the released                   3,085,000 um2. The floorplan check        the floorplan check on the
      block's                                           takes the derivative's outline,           released base and on the
                                                        utilization, aspect and placed-           derivative, good and bad
                                                        utilization bound from its settings,
                                                        with defaults that leave the released
                                                        checks as they are
====  ========================================  ======  ========================================  ================================  ======

The runs that cover each row are named below (run record Compact
derivative, first build).

====  ==============================================  ============================================
No.   Run                                             Result
====  ==============================================  ============================================
C1    Floorplan runs compact-fp-01 and                compact-fp-01 stopped 47.0 um short with the
      compact-place-02, and the floorplan check       released table (67% of the room at 60%).
      on compact-place-02                             With the line-use table counted in the east
                                                      side region, where the released placement
                                                      put 82% of it, spine F reads 0.555 and the
                                                      north band 0.558 by the rule, 0.497 and
                                                      0.396 placed. The floorplan check passed
                                                      11 of 11 with the derivative's targets
C2    Region table and trial global route of          Spines A and B 0.392 and 0.413 placed, the
      compact-place-01 and compact-place-02           channel 0.406. The trial route left 702
                                                      tracks over in spine B on compact-place-01
                                                      and 170 once spine B had two more rows
                                                      (released base 243). The buffer trees were
                                                      left to the flow as released
C3    Sign-off compact-signoff-02, ``make             SIGNOFF PASS against
      compact-fpcheck-cases``, ``make fpcheck``       ``signoff/tarqeq_gdc_compact.limits.toml``
      on the released base                            (die 3,059,741 um2). The check passed on the
                                                      derivative's floorplan and failed on a copy
                                                      with the released die; on the released base
                                                      it passed 11 of 11 with the released targets
====  ==============================================  ============================================

The review also noted that the north edge holds the 368 AXI pins at 2.4 um
or more each on Metal4, so the pin order is kept (2.495 um and 2.753 um as
placed), and that IR drop and insertion delay have margin on a smaller die.

Feed points of release 1.6
==========================

A review of release 1.6 found one fault in its sign-off, listed below.

====  ========================================  ======  ========================================  ================================  ======
No.   Failing case                              Sev.    Fix                                       Covered by                        Status
====  ========================================  ======  ========================================  ================================  ======
W1    Static IR drop was measured with every    High    Each configuration's sign-off feeds       The runs of record of release     closed
      TopMetal2 strap held at the supply along          each rail at both ends of each strap,     1.7 with the new feed points,
      its whole length, where a parent can              at the slow corner. The specification     and the current-density check
      meet a strap only at its ends, and at             derives the straps' width and pitch       on each configuration and on its
      the typical corner, where the targets             from the currents, the drop and the       bad input
      stand at the slow one. The straps were            kit's DC limits, and a project script
      not derived and current density was               checks current density at the fast
      checked nowhere                                   corner
====  ========================================  ======  ========================================  ================================  ======

The runs of record of release 1.7 (rec-1.7-b, run record Sign-off runs of
record, release 1.7) fed every configuration at the strap ends at the slow
corner and gave 0.444% to 0.533% of drop (0.62% to 0.72% with the 125 C
factor), and ``make current-density`` in the same run gave a worst ratio of
0.4615 at the fast corner. ``make script-checks`` fails the current-density
check on an over-limit and on an unreadable input (run record Feed points
and current density). The row is closed.

Low-power revision
==================

Release 1.7 adds a low-power revision on both floorplans (Tarqeq-GDC
Specification, section Low-power revision). Its plan was reviewed against
the requirements, the plan and the block as released at 1.6 before work on
it, and then set 85% of the 0x0101 base's power with tag and data word
reuse as its largest levers. Each case was checked against the RTL, the
specification and the kit's SRAM model, and the plan was changed. The cases
are listed below.

====  ========================================  ======  ========================================  ================================  ======
No.   Failing case                              Sev.    Fix                                       Covered by                        Status
====  ========================================  ======  ========================================  ================================  ======
P1    The estimate counted savings that the     High    Tag word reuse is named as released       The breakdown of                  closed
      released design already makes: the tag            logic; the target is 90% of the 0x0101    ``tarqeq_gdc_irq`` at the
      unit skips a bank read when the tag               counterpart at the same corner, with      sign-off corner, and the power
      word repeats, and the data banks read             data word reuse as the one RTL lever      comparison of the runs of record
      only the words a sample needs                     and the flow for the rest
P2    The SRAM output on write and idle         Medium  The specification states the wrapper's    Bench cases with a fill to the    closed
      cycles was left open, though the                  rule (the output changes only on a        held word between two reads, and
      released tag wait relies on it                    read) and names the released wait;        with a fill to another word of
                                                        reuse is cancelled only by a fill to      the same bank
                                                        the held word
P3    The low-power revision had no version     Medium  ``tarqeq_gdc_lp_eco``, the late pin       The sign-off of                   closed
      for the late floorplan                            change on the low-power base's routed     ``tarqeq_gdc_lp_eco`` and its
                                                        database behind its checksum, the base    mask comparison with
                                                        laid out to the late read budgets         ``tarqeq_gdc_lp``
====  ========================================  ======  ========================================  ================================  ======

The runs that cover each row are named below (run record Low-power
revision).

====  ==============================================  ============================================
No.   Run                                             Result
====  ==============================================  ============================================
P1    Trial feeds-slow-tarqeq_gdc_irq and ``make      53.64 mW at the slow corner: macros 16.06,
      macro-enables``; trials lp-power-00 to          clock network 10.55, sequential 22.61,
      lp-power-03; runs of record irq-signoff-05,     combinational 4.42 mW; data banks 5.37 mW
      eco-irq-signoff-05, lp-signoff-03 and           and request FIFOs 9.27 mW. ``make
      lp-eco-signoff-04 with ``make lp-power``        lp-power`` in rec-1.7-b: 47.26 of 53.64 mW
                                                      and 47.33 of 53.70 mW, 88.1% each
P2    The bench cases fill and other of the           625 reads after a fill dropped the held word
      revision's patch, in the edges run              and 555 reuses after a fill to another word
                                                      of the bank; the faults reuse_fill_kept and
                                                      reuse_write_clobber fail the bench
P3    Sign-off lp-eco-signoff-03 of                   SIGNOFF PASS, 5 spares reconnected and no
      ``tarqeq_gdc_lp_eco``, the mask comparison      instance added, removed, resized or moved;
      with ``tarqeq_gdc_lp``, ``make lp-readback``    masks differ on Metal1 to Metal5 and vias
                                                      only; views read back 73 of 73
====  ==============================================  ============================================
