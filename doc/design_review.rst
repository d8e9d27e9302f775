===============================
Gizycko-L2C Slice Design Review
===============================

The plan of the slice was reviewed before any design work, and the changed
architecture was reviewed again. Each review worked concrete cases through the
plan step by step and recomputed its budgets. Every fault that could be shown
with a failing case is listed below with its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.

Testbench runs are named by their test (workload, collisions, write_edges,
misses, errors, resets, ring, lockstep, random, retirement, retired_lines).
The message and pipeline models are run by ``make model``.

---------------
1. First review
---------------

The first review covered ordinary operation, limits, errors and mode changes,
and the physical budgets. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write hit to a row is followed in the next free slot by a write to the
       same row, which reads the row before the first write is back, so the
       first write's bytes are lost. The scrubber could also address the way
       at the write edge.
     - high
     - Empty slot at the write edge, same set and half held in A, scrubber
       keeps off any way with a read, write or pending write.
     - collisions, with the scrubber on, write_edges, pipeline model
   * - R2
     - A write hit sets the dirty bit at the edge where the lookup two slots
       behind reads the tags, so that lookup reads garbage or the dirty bit is
       lost and the line is later dropped at eviction.
     - high
     - The tag write is registered in D and made one edge later, and no
       lookup is granted in the cycle of that write.
     - collisions, then eviction in misses, pipeline model
   * - R3
     - Misses to one line from both ports in adjacent slots. The second passes
       T before the first has a refill entry and takes a second one, and the
       line sits in two ways.
     - high
     - A lookup in T in the set of a lookup in D that missed, chose a victim
       or writes the tags is replayed.
     - collisions, misses, write_edges, message and pipeline models
   * - R4
     - Round-robin can grant one port's later read of a line before the other
       port's earlier write, so same-line order across ports cannot hold.
     - high
     - Order kept per port only. Across ports the grant order decides and is
       stated as free.
     - random, whose scoreboard checks per-port order and accepts either
       order across ports
   * - R5
     - A request waiting on a refill is replayed in every other slot, so the
       other port's read hits fall to 64 bits per cycle.
     - medium
     - Waiting requests are parked against their entry, and the arbiter skips
       that port.
     - misses (one port waits on a held refill while the other streams
       hits), workload
   * - R6
     - With ways 1 to 7 retired, or when pseudo-LRU returns to a way whose
       refill is still out, two refills take one frame and a line is lost.
     - high
     - Ways with a refill in flight are never victims. A miss that finds no
       way left is parked until a refill entry ends.
     - errors (retire down to one way, then two misses to one set), message
       model
   * - R7
     - An uncorrectable error in a dirty line invalidates it, and a later read
       returns stale memory data without an error. If the scrubber found it,
       no requester ever learns of it.
     - high
     - The line stays resident as poisoned, every access gets ``rsp_error``,
       and it leaves only by a write-back with ``mem_req_poison``.
     - errors (two-bit flip in a dirty line, found by a read and by the
       scrubber)
   * - R8
     - A reset of ``clk`` alone in mid-traffic. A late refill response reuses
       the ID of a new refill and is installed as the wrong line, and a
       half-sent write-back misaligns the interconnect.
     - high
     - Started bursts finish before the memory port takes the reset, and an
       epoch bit in the memory ID drops old responses.
     - resets
   * - R9
     - A corrected row has no slot for its rewrite, so a later read of the
       same way finds a row checked against the wrong address and retires a
       healthy way.
     - high
     - Corrections are rewritten by maintenance requests in their own slots.
     - errors (one-bit flip, then reads of other rows of the way, no
       retirement)
   * - R10
     - Synchronous resets leave ready at 1 for one edge after reset falls, so
       a request is accepted and lost. Bytes passing a ring slice in reset
       are dropped, and packets are cut.
     - high
     - Ready and valid outputs are gated by the synchroniser output, which
       takes the assertion at a clock edge, so both sides agree on every
       transfer and a request taken up to that edge is discarded with the
       other accepted requests. The ring has a handshake and a start bit.
     - resets, ring (each reset in mid-traffic, and an access in the first
       cycle after it ends)
   * - R11
     - The north-east corner is 505 um of wire from the clock pin. At the
       trunk's planned 0.54 ps/um, insertion there reaches 350 to 360 ps
       before derate.
     - high
     - Trunk at no more than 0.40 ps/um with large buffers, tree budget
       180 ps, port pins off the corners, buffers at the spine's north end.
     - clock report at both corners from the placed and the routed design
   * - R12
     - Inner data columns faced away from the spine, so every bank-to-spine
       net crossed them on M6. With the scrubber's raw ways too, demand was
       103% of the tracks. Four check macros in one 170 um column left no
       halo.
     - high
     - Whole 4-to-1 selects in the bank channels leave about 900 crossing
       nets. Banks are 176 um high with check macros in back-to-back pairs.
     - congestion map of the trial placement
   * - R13
     - A write hit's row is ready two edges after it was read, but the empty
       slot protected only the first edge, so the write met a lookup to the
       same way.
     - high
     - Merged with R1. The empty slot is the third behind the write, whose
       row is written from flip-flops three edges after it was read.
     - as R1
   * - R14
     - A bank draws 1.71 W/mm2. Fed at one point per bump at a 50 um pitch,
       the drop is about 2.9% against 2%.
     - medium
     - Bumps modelled as source points along the straps under the pad, at
       least one bump of each rail over each bank, strap pitch from the
       14 mV budget.
     - static drop analysis of the first routed design
   * - R15
     - The macros' clock lead of 40 to 80 ps shrinks to 22 to 48 ps at the
       fast corner, below their 50 ps hold and 10 ps uncertainty, so the
       2,756 macro inputs need 5,500 to 8,300 hold buffers.
     - medium
     - Macro clock lead of at least 45 ps at the fast corner, about 80 ps at
       the slow one. The size table was raised for repair.
     - fast-corner hold at the macro inputs and the hold-buffer share after
       clock tree synthesis

The review also recomputed and found sound the area against the core at 53%,
the pin counts per edge, the stage timing at the slow corner, the port
budgets, the address fold for every one- and two-bit difference, and the
three-cycle lockstep bound.

----------------
2. Second review
----------------

The second review worked through the fixes of the first and the protocol
rules. Its cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A lookup is replayed or parked while a younger lookup of the same port
       to the same line is in flight. The younger one completes first, and
       the port's order for the line is broken.
     - high
     - Younger lookups of the same port in flight are cancelled and issued
       again in order of acceptance.
     - collisions, pipeline model
   * - S2
     - An uncorrectable tag entry may hold a dirty line. A miss in its set
       refetches that line from memory and returns stale data without an
       error.
     - high
     - The entry is treated as possibly dirty. A lookup in the set that hits
       no other way gets ``rsp_error`` and sets ``fault_uncorrectable``
       without a refill, and the entry is never a victim or written back.
     - errors (two-bit flip in a tag entry, then misses and hits in its set)
   * - S3
     - A read of a line sent after the last beat of its write-back can pass
       the write in the interconnect and return the old data.
     - high
     - The memory answers each write-back with a write response. The line
       stays parked until it arrives, and no read of the line is sent while
       its write-back is in flight.
     - misses, with memory latencies of 20 to 80 cycles and responses out
       of order, message model
   * - S4
     - Two resets of ``clk`` in quick succession toggle the epoch back, so a
       response from before the first reset matches again and is installed.
     - high
     - The counts of old reads and of the write response survive the reset,
       no new read is sent until every old response has been dropped, and
       this state is cleared only when both resets are asserted.
     - resets (two resets of ``clk`` with late responses delivered after
       each), message model
   * - S5
     - With one address map, 15 of the 2,047 address differences give a zero
       syndrome, so a faulty row decoder that reads such a row returns wrong
       data as clean.
     - high
     - Two address maps, one for the even and one for the odd words of each
       beat, with kernels that meet only in zero. Every nonzero difference is
       uncorrectable in every beat.
     - ``python3 model/secded.py``, which enumerates every difference

----------------------------------
3. Review of RTL freeze change 2
----------------------------------

Change 2 of the RTL freeze holds the tag check of a threshold retirement in
the error log until the maintenance queue takes it. It was reviewed against
sections 4.7 and 6.4 of the specification, whose rule is that the lines of a
retired way leave their set by a tag check, and that the check asked for by
a retirement on the threshold is never dropped. Each case below was run as a
case of the bench run ``retired_lines``, with the threshold at 1 and the
scrubber off, so that only the retirement's check and the requests it makes
can clear the set. A lost check leaves the set to the scrubber, which
clears one retired line of each set per pass (32,768 cycles when idle), and
with the scrubber off the lines stay until the next reset of ``clk``.

The first two cases sweep a second request over 8 delays, 4 to 11 cycles
after the correcting read. The last column gives the result on the RTL with
change 2 and on a copy whose queue writes a row rewrite and a stage D request
that meet at one edge into two entries when two are free. All four findings
were fixed by change 3 of the RTL freeze (commit ``8b11bb0``), with which
every case passes.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - V1
     - A tag check clears one retired line and asks for the next one from
       stage D. A read hit with a correction, granted two slots ahead of the
       check, sends its row rewrite to the queue at the same edge, and the
       queue takes the rewrite and drops the request. Section 4.7 accepts
       the drop because the error is found again, which does not hold for a
       line of a retired way, since no access finds it.
     - medium
     - Fixed. The error log keeps the retirement's check after the queue has
       taken it and asks again until a check of the set reports it clear, so
       a dropped stage D request loses nothing. The two-entry queue was not
       taken, since it still drops when fewer than two entries are free.
     - ``retired_lines``, case push_edge: failed at delay 8 (1 of 8), passes
       (0 of 8)
   * - V2
     - A held check granted one or two slots behind a miss in its set is
       replayed in stage T, and a replayed maintenance request is not issued
       again. The queue took the request, so the error log has let it go,
       and the dirty line stays in its retired way.
     - medium
     - Fixed. A replayed check reports its set as open, and the error log
       asks for it again.
     - case replay: failed at delays 7 to 11 (5 of 8), passes (0 of 8)
   * - V3
     - A set holds dirty lines in two retired ways. The check writes back
       the first and asks for the second, which finds the write-back buffer
       waiting for the first line's write response and ends without asking
       again. No memory latency avoids this, so such a set loses one line
       per check.
     - medium
     - Fixed. A check that finds the buffer busy with a dirty line to clear
       reports its set as open, and the error log asks again until the
       buffer is free.
     - case writeback_busy: failed, passes
   * - V4
     - The eviction read of a dirty victim finds a correction that takes
       its way to the threshold. The check of the set runs while the refill
       is out and finds the entry already invalidated, and the refill then
       installs the missing line into the retired way, where it stays. The
       specification does not say where a refill goes when its way retires
       in flight. The case reads section 6.4, which names the eviction read
       among the finds whose set is checked at once.
     - low
     - Fixed. An install into a way that retired while its refill was out
       writes its rows and leaves the entry invalid. The waiting requests
       miss again and refetch the line into a way that is not retired.
     - case install: failed, passes

The cases below were worked through the RTL and found sound.

* A retirement reached by a tag correction checks the set of that entry. The
  ``retirement`` run has a case for it, which passes. The lookup's own tag
  rewrite is a tag check of the same set, which clears the line before the
  held check, and the held check is then replayed, so the case does not show
  the held set itself.
* Two ways that retire at one edge get a pending bit and a set each. The
  queue takes the lowest waiting way, one per edge, and ``evict_taken``
  marks the request of the way whose set it took at that edge as queued.
* A reset of ``clk`` clears the pending and queued bits together with the
  retire mask, the queue and the tag arrays, so no held check outlives its
  retirement.
* The held set cannot go stale. The check reads the tag entries again in its
  own slot, and a line of a retired way is never a victim, so it leaves only
  by a check or a line drop.
* A full queue delays the held check without losing it. The arbiter gives
  the queue its turn in the round robin, and a head held by the set
  interlock takes its turn once the write ahead of it has passed, since the
  round robin has moved on from the writing port. The scrubber's row check
  waits behind at most eight held checks.
* The push order of the queue is that of the table in section 4.7.
* The injector is not affected, since a check's invalidation is not a
  matching tag write and its eviction reads write no row.
* The checker copy receives the check through the lookup register like any
  maintenance request, and the retire mask through its own delay. No run
  raised ``fault_lockstep`` without a self-test.

----------------------------------
4. Review of RTL freeze change 3
----------------------------------

Change 3 of the RTL freeze keeps a retirement's tag check in the error log
until a check of its set, granted after the queue took the request, reports
the set clear in stage D (``tag_check_done``, ``tag_check_open``). An install
into a way that retired while its refill was out writes its rows and leaves
the tag entry invalid, and the waiting requests miss again and refetch the
line. The change was reviewed against sections 4.7, 6.4, 7 and 8 of the
specification and sections 3.5, 4 and 9 of the interface document.

Five cases were added to the bench run ``retired_lines``, each selectable by
``+case=NAME`` and set up as in section 3 (threshold 1, scrubber off). Each
was run on the RTL with change 3 and on the RTL with change 2 (commit
``5dd6d99``). The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - W1
     - A retirement's check meets the write-back buffer waiting for the
       write response of another dirty line of the set. The check reports
       the set open and is asked for again at once, and by the RTL every
       such check has a tag intent (a line of a retired way is evictable), so
       it also leaves the slot behind it empty. Port 0 alone, streaming read
       hits of other sets, gets 100 responses in 249 cycles (51 bits per
       cycle) until the write response arrives. The interface document
       (section 3.5) states that requests waiting for a write-back take no
       lookup slot and that a single port alone can take every cycle, and
       the memory may hold the write-back for any number of cycles by
       holding ``mem_req_ready`` at 0.
     - medium
     - Fixed by change 4 of the RTL freeze (commit ``a2f9815``). An open
       report made while ``writeback_free`` is 0 sets a blocked bit beside
       the way's pending and queued bits, and the request is not made again
       until ``writeback_free`` is 1, as a dirty victim waits. The waiting
       check takes no lookup slot.
     - ``retired_lines``, case busy_spin: passes (249 of 249 cycles, run
       C7b). On change 2 it gives 249 of 249 and loses the line.
   * - W2
     - A two-bit data flip armed for a line is made at the install into a
       way that retired in flight, and ``INJECT[0]`` reads 0. The entry
       stays invalid, so no lookup reads those rows, and the scrubber does
       not log an uncorrectable row of an invalid line (section 7). The
       next reads of the line are served by the refetch, and the flip is
       never reported, although section 8 requires two flipped bits to be
       reported uncorrectable on the next read. With change 2 the entry
       was valid and the next read logged the flip. The tag target already
       skips such an install, since it writes no entry.
     - low
     - Fixed by change 4. Stage T registers the retire mask bit of the
       install's way, and an install into a retired way carries it to stage
       E, where it no longer matches the data and check targets. The
       injection waits for the refetch's install, as the tag target's does.
       The case ``install``, whose one-bit flip was lost in the same way,
       now requires it at the refetch's way.
     - case install_two_bits: passes (run C7b). Passes on change 2.
   * - W3
     - The checker copy leaves ``tag_check_done`` and ``tag_check_open``
       open, and the pending and queued bits of the error log have no
       second copy. A fault that reports a set clear too early ends the
       retirement's check with a line of the retired way left in the set
       until the scrubber's next pass, or until the next reset of ``clk``
       when ``CONTROL[0]`` is 0. A fault that reports every check open
       keeps the check asked for, at the slot cost of W1. No lockstep
       compare sees either. ``tag_check_request`` was outside the compare
       before change 3 as well.
     - low
     - Fixed in part by change 4. Both reports are results of a tag check
       lookup, and the requirement is that every lookup's result is
       compared, so they join the compared results of section 9 of the
       specification (two bits of the compared record).
       ``tag_check_request`` stays outside the compare, as before change 3,
       because the error log's held request stands behind it. The error
       log's pending, queued and blocked bits have no second copy, like the
       retire mask and the correction counts beside them. The error log
       exists once, so its faults are left to the chip's safety analysis.
     - reading only. The ``lockstep`` run passes with the wider compare
       and no other run raises ``fault_lockstep`` (run C7b). No test places
       a fault on the reports.

The cases below pass with change 3. The four cases of section 3 still pass
(push_edge 0 of 8, replay 0 of 8, writeback_busy, install).

==============  =============================================================  ========  ==================
Case            Set-up and check                                               Change 3  Change 2
==============  =============================================================  ========  ==================
install_tag     one-bit tag flip armed for the line whose install goes to      passes    fails (way 0)
                retired way 0, made at the refetch's install and logged as
                a tag correction of the new way at the next read
install_writes  a read of port 1 and two writes of port 0 wait for the         passes    fails (no refetch)
                refill into retired way 0, then one refetch, both writes
                kept, no later miss, ``STATUS`` retire mask 01,
                ``CORR_COUNT0`` 1 and the other counts 0 over the ring
reset_spin      reset of ``clk`` while the check waits for the busy buffer,    passes    passes
                then no write-back of the line, retire mask 0, both lines
                read back from memory
==============  =============================================================  ========  ==================

The cases below were worked through the RTL and found sound.

* A report counts only for a way whose request the queue has taken. The
  queue takes it one edge after the retirement at the earliest, and stage D
  follows stage T by one cycle without a stall, so every counted report
  comes from a check that read a retire mask holding the way. A report for
  a request not yet taken is ignored, and the request is checked once taken,
  at the cost of one slot.
* A check reports its set clear only when no entry of a retired way is
  valid or dirty after its own invalidation, so poisoned lines count (case
  writeback_busy holds two retired ways in one set). Uncorrectable entries
  do not count, since section 6.3 keeps them until reset. A way that retires
  after the check read the mask has its own request.
* An install whose stage T read the retire mask just before the retirement
  writes a valid entry into the retired way. Its tag write lands before the
  held check reads the tags, because the install leaves empty the slot in
  which the check could first be granted, so the check clears the line.
* No waiting write is lost. An install always writes a clean entry, and a
  waiting write misses again and merges after the refetch (case
  install_writes). A poisoned line is never the victim of such a refill,
  since it sits in a retired way or in the last way that is not retired,
  which never retires.
* The refetch meets a second request of the other port as two misses to
  one line do (R3). The later request is replayed or waits on the new
  refill, and the memory sees one refetch (case install_writes).
* Both tag pipelines take the lookup and the retire mask through the same
  two-stage delay, so they decide the install's tag write alike.
* The scrubber's tag checks report like the others. One granted after the
  queue took the request gives a valid clear report, and one that clears a
  line and asks for the next reports the set open, so a drop of that
  request loses nothing.
* The ring registers show the retire mask and the correction counts as
  before (case install_writes).
* Hit latency and throughput are unchanged. The workload run gives 13,315
  cycles, a hit latency of 6 cycles and 128 bits per cycle with change 2
  and with change 3, and the misses run gives 128 bits per cycle of hits
  under a miss. Stage T gains the retire mask bit of the install's way,
  whose timing was not checked.

Coverage, mutants and gatesim were not run for this review, since coverage
and mutants stop while a bench run fails. The reference model and the
message model were not changed or run. Change 4 and its results are
recorded in run C7b.
