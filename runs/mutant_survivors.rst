================
Mutant survivors
================

.. sectnum::

Runs
====

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the twelve testbench runs on each. In the runs of
commits 841a8fc and later it caught 26 of 30 and 19 of 20, against limits of
85% and 70%. Each of the five survivors was rebuilt by hand in a scratch
copy of the repository and run through all twelve runs, and the per-frame
results were compared with those of the unchanged RTL. Probes went only into
further scratch copies, which are not kept.

Survivors
=========

The survivors, their effect and the reason that no test written from the
specification can fail on them are listed below.

======  ==============================================  ===========  ==============================================
Number  Change                                          Effect       Why no test fails
======  ==============================================  ===========  ==============================================
0       ``gdc_line_use.v:113``: the live bit of entry   None at the  Both slot counts are 0 after reset, so the
        34 is not reset                                 ports        "nothing live" clear of the line-use table
                                                                     clears the bit at the first clock edge, long
                                                                     before the first slot can read it
7       ``gdc_req_fifo.v:55``: the release shortcut of  Timing only  The slot is the second of a split pair in
        slot 1 of request FIFO 0 is lost, so a slot                  nearly every case (156 times in 9 of the 12
        that reaches the head by a pop in the cycle of               runs). Its first slot issued in the release
        its fill's release is ready one cycle later                  cycle, so the delayed slot is still read 5
                                                                     cycles after the last beat, within the limit
                                                                     that case F8 of the Tarqeq-GDC Design Review
                                                                     sets for it
9       ``gdc_miss_tracker.v:152``: an empty first      Timing only  Fill AR requests leave 1 to 2 cycles later
        address stage no longer loads while the next                 after an AR stall (stalls and random runs).
        stage is held                                                Every frame's cycle count is unchanged, and
                                                                     the specification bounds nothing between
                                                                     allocation and the AR request
20      ``gdc_cache_core.v:403``: the tag unit's idle   None at the  ``cache_idle`` is read only with the write
        term of ``cache_idle`` is stuck at 1            ports        master's ``plane_written``, which needs the
                                                                     last write response, and AXI4 returns it
                                                                     only after the last data beat, long after the
                                                                     plane's last pair left the tag unit
106     ``gdc_req_fifo.v:166``: the ready flag of       None at the  The flag changes only in a cycle with a pop
        prefetch entry 3 is updated rather than held    ports        and no load into entry 3, after which entry 3
        on a pop                                                     is empty, and a load overwrites the flag
                                                                     before entry 3 is valid again
======  ==============================================  ===========  ==============================================

Survivor 103 appeared in a sign-off run on commit e067d67, which was stopped
before its end, after the release priorities of case F8 changed the order
of bank reads and fill writes. It
holds bit 2 of the odd row decode of the line-use table at 0, so the lines
of source rows 32k + 5 are never marked live, and a miss can replace such a
line while queued samples still read it. The evict case guards only source
rows 9, 10, 11, 30 and 31, and in scratch copies 27 of the 32 row-decode
bits of both tag banks, held at 0 one at a time, passed the stalls run.
The evictrows case, added to the stalls run, reads one source row pair per
output row and steps 32.5 source rows from row to row, so every row pair of
the window is replaced while the row ahead is still queued. With it all 32
of those copies fail the stalls run on the output data, and the unchanged
RTL passes all twelve runs. Sign-off run signoff-04 caught 19 of 20 control
mutants again, with only survivor 106 left.

Survivors 0, 20 and 106 are equivalent at the ports, and the logic behind
them (entry 34's reset, the idle term and entry 3's hold on a pop) is
redundant by a few gates each. Survivors 7 and 9 move timing by one or two
cycles within no bound of the specification, so no test is added for them.

Release assertion
=================

While survivor 7 was examined, a copy of the RTL that drops the release
shortcut of the head's own ready flag (entry 0) passed all twelve runs,
although it delays every waiting head by one cycle. The release assertion
ended its measurement when the head was still not ready in the cycle after
the release. That exit is removed, so the assertion times the head until it
issues, and the copy now fails 11 of the 12 runs::

    Assertion failed in tarqeq_gdc_tb.dut.u_cache_core: release limit:
    head slot read 6 cycles after its last beat

The RTL passes all twelve runs with the stricter assertion, and synthesis
gives the same netlist as before, byte for byte, since the assertion's state
is removed. Survivor 7 itself is not caught by it, because it delays a slot
behind the head.

Open
====

Survivors 7 and 9 stay uncaught unless the specification bounds the issue
of a slot that reaches the head in its fill's release cycle, or the time from
allocation to the AR request. The testbench's twelve runs took 34.8 to 38.7 s
in ``scripts/run_bench.sh`` on a loaded machine, close to the limit of 40 s,
while the sign-off command measured 12.0 s for them.

Low-power revision
==================

Sign-off's mutant check on ``tarqeq_gdc_lp`` (runs lp-fast-01 and
lp-signoff-01) caught 26 of 30 mutants over all modules and 18 of 20 in
control logic. Survivors 0, 7, 9, 20 and 110 are those of the error
interrupt revision above, renumbered (110 was 106 and 107). One is new::

    survivor 103 (control): gdc_bank_array.v:172: g_bank[6].held_hit
    inverted in 'plane_start | held_hit', in the logic of held_valid

It clears bank 6's held word in almost every cycle, so the bank reads its
macro again where it could have reused the word. The data stay right and no
port or cycle changes, so no bench that sign-off runs can see it: sign-off
runs mutants without assertions, and its design check refuses a bench that
binds probes into the design. The revision's own check ``make
lp-reuse-reads`` runs the workload and the ``other`` and ``stall`` reuse
cases with ``tb/gdc_enable_count.sv`` bound to the macros, and bounds each
data bank's reads per output sample (0.0625 on the workload, where the
revision reads 0.0572 to 0.0587 and reuse off 0.1768 to 0.1801; 0.016 in the
cases, against 0.0102 to 0.0109 and 0.1367 to 0.1547). A copy of the
revision with mutant 103 fails all three runs (bank 6 at 0.1771 and
0.1395), and so does ``lp/faults/reuse_cancel_any.patch``, which drops the
held word on every fill (0.0679, 0.0219 and 0.0168); the clean revision
passes. Survivor 103 therefore stays a survivor of sign-off's check,
caught by the project's own.

The bound on the workload lies 6% above the revision and 5% below a bank
whose every fill drops its held word, so a weaker loss of reuse, under
about 5% of a bank's reads, would pass it.
