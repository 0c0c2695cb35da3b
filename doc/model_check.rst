==================================
Model Check of the Miss Protocol
==================================

.. sectnum::

Models
======

The miss protocol (tag unit, miss tracker, fill unit, request FIFO heads and
line-use table) is checked with two Murphi models in ``model/murphi``. They are
compiled with rumur and run by ``model/murphi/run.sh``, which ``make model``
calls. The script fails when a model reports an error, does not finish within
300 s, or gives no state count.

The message model (``miss_messages.m``) has one process per unit. Lookups are
decided in order by the tag unit, and the units exchange allocate, AR request,
beat, last beat, bank read issued and release events through channels of two
entries with arbitrary delay. A message that the receiving state does not
expect is an error. The model takes a beat's bank write as done when the fill
unit accepts the beat, and applies live-bit clears in the line-use table at
once.

The pipeline model (``miss_pipeline.m``) advances every register once per
core clock cycle: tag read in stage 1 with the stage-1 hold during a tag
write, decision in stage 2 with forwarding of a written tag, FIFO write, head
issue into the bank request register, bank arbitration between fill writes and
sample reads, the fill write register and a registered ``rd_axi_rready``. The
R channel offers a beat or not in each cycle, and the output credit allows
issue or not.

Both models are run at the smallest sizes at which requests collide.

=======================  ==========  ===========  ==============================
Size                     Message     Pipeline     Specification
=======================  ==========  ===========  ==============================
Cache lines              2           2            256
Tag values               2           2            256
Tracker entries          2           2            ``MISS_DEPTH``
Sequence number bits     2           2            One more than ``MISS_DEPTH``
                                                  needs
Request FIFO slots       3           4            256
Slots per epoch          2           2            64
Beats per line           2           2            4
Lines read by a slot     1           2            Up to 8
=======================  ==========  ===========  ==============================

Properties
==========

Every property is checked in every reachable state unless the table says
otherwise.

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
=======

Both models pass with the rules of section `Rules the models use`_. The figures
are from ``run.sh`` with rumur 2025.02.02 on 4 threads.

==============  ===========  ========  ==============
Model           States       Time (s)  Result
==============  ===========  ========  ==============
Message model   2,339,885    46        No error found
Pipeline model  1,042,745    92        No error found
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

Counterexamples
===============

Stale tag in stage 1
--------------------

Without forwarding, pair A (tag 1) misses both lines in cycle 3 while pair B
(tag 0) has its tag word read in stage 1. In cycle 4 B compares against the
old SRAM content, finds tag 0 with the valid bit now set and joins A's pending
fill of tag 1. The forwarding rule of the specification removes the case. The
directed case is a pair that reads a tag word in the cycle in which the pair
ahead of it misses in that word.

Two tags of one line in one pair
--------------------------------

The lanes of a pair can need the same line index with different tags when
their source rows are exactly 32 apart in the same line column (for example
rows 40 and 72). The tag word and the data word addresses are then the same,
so neither split rule of the specification applies. The decision in cycle 3
would have to write two tags into one tag field, and one lane would read the
other lane's line. Adjacent output samples can be up to 64 source rows apart,
so the case is reachable with a steep mesh.

Rule: a pair is also split when its lanes need different tags at one line
index, lane 0 first. The directed case is a mesh that places lane 1 32 source
rows below lane 0.

Nothing live in the cycle of a lookup
-------------------------------------

If "no sample is live" is taken from the FIFO pointers before the cycle's FIFO
write, a miss decided into an empty FIFO has its live bits cleared in the same
cycle (cycle 3). The next miss to that line then replaces it while the sample
is still queued.

Rule: nothing is live when the oldest live pointer equals the FIFO write
pointer after the cycle's write, and a live bit set in a cycle wins over a
clear in that cycle. The directed case is a miss into an empty FIFO followed
at once by a miss of another tag to the same line.

FIFO drained inside one epoch
-----------------------------

Pair A (tag 0) misses both lines in slot 0. Pair B (tag 1) needs both lines
and stalls while A is live. A's fill returns and A is read, so the FIFO is
empty with the write pointer still in epoch 0. No sample leaves epoch 0, so
without the clear of all live bits B waits for ever. This is the 90-degree
rotation pattern, in which every sample has its own slot and lines are reused
every 32 rows. The rule of the specification removes the case in both models.

Rules the models use
====================

The specification leaves the following open. The models use these rules, and
the specification should state them.

1. A pair that must be split enters the tag pipeline as two entries at the
   coordinate register, lane 0 first, so the second half gets the normal
   forwarding.
2. A tag write holds the stage-1 read of both tag banks for one cycle, because
   every pair reads a word of each. The pair in stage 1 in the cycle of a miss
   decision gets the new tag in its tag data register, also when it is held.
3. The valid bit is set by the decision, and the tag SRAM is written in the
   next cycle.
4. A sample that waits on no fill carries a flag instead of a number. A sample
   that waits on several fills carries the number with the largest distance
   from the oldest outstanding number.
5. Both request FIFOs share the write and head pointers. The epoch is the
   write pointer above the epoch size together with the wrap bit.
6. The oldest live sample is the next to be read at the banks, including the
   bank request register. Its epoch changes when that pointer crosses an epoch
   boundary.
7. The tag unit stalls when the tracker has fewer free entries than the slot
   has misses. "Tracker full" alone is not enough, because one slot can miss
   up to eight lines.
8. AR requests leave in allocation order, because completion in allocation
   order depends on it.
9. The reads of a slot issue in one cycle. A conflict with a fill write on any
   of its banks holds the whole slot.
10. A beat accepted in cycle h is in the fill write register in cycle h + 1 and
    written in cycle h + 2. The tracker entry completes at the end of cycle h,
    so the head sees the release in cycle h + 1 and the earliest bank read is
    in cycle h + 3, after the last write.
11. ``rd_axi_rready`` is a register and is low in the cycle after a read lost
    to a fill write, because that read then has priority and may hold the fill
    write register. No further skid entry is needed.
12. The release bound applies to a pair that is at the FIFO head when its
    fill's last beat is accepted. A cycle with the output credit holding issue
    ends the measurement.

What the models leave out
=========================

The models are cut to finish in well under five minutes, and they do not
check the following.

* In the pipeline model every slot reads one column group of both lines with
  one tag, so a miss waits for every queued sample of the other tag and fills
  never overlap with queued samples of another line. The message model, with
  one line per sample, covers overlapping fills, but not cycle timing.
* Because of that cut, no fill is outstanding behind the fill that releases
  the head pair, so the pipeline model never reaches a read that loses a
  cycle to a fill write inside the release bound. A copy with fixed fill
  priority also passes. At full size a slot that reads word columns 1 and 2
  can conflict with every beat of back-to-back fills of its row parity, and
  only the rule that a read which lost a cycle wins the next one bounds it.
  This needs the bench assertion on the release bound.
* A stale number can alias at full size, although not at these sizes. A
  queued sample whose fill has completed reads as waiting again once the
  allocation number has gone once round its range while the sample is queued
  (for example a pair held at the head by the output credit while 64 fills
  are allocated behind it, with ``MISS_DEPTH`` 24 and 6-bit numbers). It is then released by the
  fill that reuses its number, which is outstanding, so there is no data
  error and no deadlock, but the pair waits up to one fill latency. The
  number must be wide enough for all allocations during one FIFO residence
  (12 bits for 256 slots of up to 8 misses), or the delay must be accepted
  and the release bound assertion must count from the fill whose number the
  pair carries.
* Mesh bursts on the R channel, read error responses, the output FIFO itself
  and the filters are not modelled. The output credit is a free input.
* Plane start is modelled only while the cache is idle.
