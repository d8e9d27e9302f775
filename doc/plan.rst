===============================
Gizycko-L2C Slice Specification
===============================

---------
1. Design
---------

``l2c_slice`` is one 64 KB slice of the shared L2 cache of a lockstep
automotive processor. It is 8-way set-associative, write-back and
write-allocate, with 128 sets of 64-byte lines. The chip has four slices,
which are shared by its lockstep core pairs. The slice is implemented flat in
ASAP7 at 800 MHz, with about 50,000 cells and 20 SRAM macros.

Two core ports arbitrate into one tag lookup per cycle. Each is a 128-bit
valid/ready read and write channel with 36-bit byte addresses, byte strobes
and 8-bit identifiers. A 128-bit memory port carries refills and write-backs.
The tag pipeline exists twice, and the checker copy runs two cycles behind the
main copy in its own placement region. Data and tags are protected by SEC-DED
codes that also cover the row and the way, so a read from a wrong row or a
wrong macro is uncorrectable. A scrubber reads idle rows, and an injector
flips chosen bits on a chosen write. Configuration, status and the error log
are reached over an 8-bit register ring that chains the four slices.

What is seen at the ports and registers is given in the *Gizycko-L2C Slice
Interface Specification*. This document gives the design behind it, its
floorplan, clocking, power grid and test.

The main units of the slice are listed below.

=======================  ===============================================
Unit                     Function
=======================  ===============================================
Core ports               request skid buffers and response queues of p0 and p1
Arbiter                  round-robin choice of p0, p1, refill and maintenance
Main tag pipeline        tag read, check, compare, victim choice, tag update
Checker copy             second tag pipeline, two cycles behind, and comparator
Data path                way select, correctors, merge and encoders
Refill unit              refill entry with its 512-bit line buffer
Write-back unit          one 512-bit write-back buffer and eviction
Memory port              request and response sequencing, epoch, drain
Scrubber                 idle-row reads through its own select and checker
Error unit               error log, correction counters, retire mask, injector
Ring                     ring interface, ring registers and their crossings
=======================  ===============================================

---------------------------
2. Clocks, resets and modes
---------------------------

The slice has two clocks, which are asynchronous to each other.

==============  ===============  ==========  =====================================
Clock           Function mode    Shift mode  Domain contents
==============  ===============  ==========  =====================================
``clk``         1.25 ns          10 ns       all cache logic and all 20 macros
``ring_clk``    5.0 ns           10 ns       ring interface and ring registers
==============  ===============  ==========  =====================================

Each clock has its own active-low reset (``rst_n`` and ``ring_rst_n``).
Each has a synchroniser (``l2c_reset_sync``) on its own clock. Its first
flop is cleared asynchronously, so that no assertion is missed, and two more
flops bring both edges into the clock domain. Every register of a domain,
and every ready and valid output gated by the synchroniser's output, thus
enters reset at the same edge, the second after the reset input falls, and
the interface partners and the state that survives a reset of one domain
agree on every transfer. A third instance clears the memory-port state that
survives a reset of ``clk`` when both resets are asserted. Its output falls
at once, because the memory is reset with the slice then. The first flops of
the three synchronisers and the second of the third are the only flip-flops
with an asynchronous reset. Every other register has a synchronous reset and
can be a scan flip-flop. Single-bit crossings go through ``l2c_sync`` (two flip-flops). Configuration crosses from ``ring_clk`` to ``clk`` as held data
with a synchronised request, and status crosses back as held data behind a
synchronised acknowledge.

The two sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_en``
and ``test_mode`` are 1 and both clocks run at 100 MHz. Every clock gate is an
``l2c_clock_gate`` whose test enable is ``scan_en`` or ``test_mode``.

------------------
3. Lookup pipeline
------------------

3.1 Stages
----------

The pipeline takes one lookup per cycle. Its stages are listed below with the
register or macro access that ends each one.

=====  ============================================================  ======================
Stage  Work                                                          Ends in
=====  ============================================================  ======================
A      round-robin choice of p0, p1, refill and maintenance,         lookup register,
       row and enable of the four tag macros                         tag macro read
T      8 tag entries checked and compared, pseudo-LRU read,          tag result register
       match against refill and write-back buffers
D      hit way to the row and enable of one data and one check       data and check
       macro, victim choice, tag and LRU update                      macro read, tag and
                                                                     LRU write registers
R      288 bits from the hit way, 4-to-1 way select in the bank,     read register
       2-to-1 bank select in the spine
E      correction of the words of the beat, response select          port response register
=====  ============================================================  ======================

Only the hit way's data and check macros are read, so 7 of the 8 ways are
idle in every lookup.

3.2 Hit latency
---------------

The hit latency follows edge by edge from the stage table. A read hit whose
request is transferred at edge 0, with the pipeline idle and ``rsp_ready`` at
1, proceeds as below.

=====  ===================================================================
Edge   Event
=====  ===================================================================
0      request transferred into the port's request register
1      grant taken into the lookup register, tag macros read the set
2      tag result register holds hit and hit way
3      data and check macros of the hit way read row {set, half}
4      read register holds the 288 bits of the row
5      port response register holds the corrected beat, ``rsp_valid`` 1
6      response transferred
=====  ===================================================================

The latency from the request's transfer to the response's transfer is 6
cycles, against the bound of 7. The spare cycle is kept for a register at the
way-select convergence, should placed timing need it.

3.3 Stage timing
----------------

The estimated stage delays at the slow corner (SS, 0.63 V, 100 C) are given
below against the time available. The time available is the period less the
40 ps setup uncertainty. Macro clock pins lead the flip-flops by about 80 ps
at this corner (section 13), which adds that lead to paths that start at a
macro and takes it from paths that end at one, together with the macro setup
time of 50 ps. Macro figures come from the typical-only SRAM views and are
estimates, and their arcs are derated by 10% in timing.

=====  ========================  ==========  ==========  =======
Stage  Path                      Estimate    Available   Margin
=====  ========================  ==========  ==========  =======
T      tag macro to register     730 ps      1,290 ps    560 ps
D      register to data macro    520 ps      1,080 ps    560 ps
R      data macro to register    500 ps      1,290 ps    790 ps
E      register to register      680 ps      1,210 ps    530 ps
=====  ========================  ==========  ==========  =======

The stage estimates were made before synthesis and will be replaced by the
figures of the placed design.

-------------
4. Slot rules
-------------

All macros are single-ported, so every write is given a slot at the edge
where it writes. The arbiter enforces the rules below by leaving slots empty
or holding requests in stage A. A lookup granted in cycle n reads the tag
macros at edge n+1 and the data macros at edge n+3. Write data and check bits
reach the macros from flip-flops loaded one edge ahead, so every write lands
one edge after its data is ready. The edges of one lookup are listed below.

=========  ==========================================================
Edge       Event
=========  ==========================================================
n+1        tag macros read
n+3        data and check macros read, tag write registered
n+4        tag macros written
n+6        data and check row written (write hit, install, row check)
=========  ==========================================================

4.1 Write-back slot
-------------------

A write hit is a read-modify-write of the 256-bit row, because the data macro
has no write mask. The row is read at edge n+3, checked, merged with the
strobed bytes and encoded in R and E, loaded into the bank's write registers
at edge n+5 and written at edge n+6. That is the data edge of a lookup granted
in cycle n+3, so the arbiter grants nothing in cycle n+3. Installs and row
checks write their rows at the same edge and keep the same slot empty. The
scrubber also keeps off the way at that edge.

4.2 Tag-write slot
------------------

A lookup registers its tag write at the end of D, at edge n+3, and writes
the tag macros at edge n+4. That is the tag read edge of a lookup granted in
cycle n+3, so the arbiter grants nothing in cycle n+3. Read hits write no tag,
because the pseudo-LRU state is held in flip-flops. The pseudo-LRU update is
written one edge after D and is forwarded to the lookup in T. Every write, hit
or miss, blanks that slot whether or not it writes the tags, so the dirty bit
and the row of a write hit share the one empty slot.

4.3 Set interlock
-----------------

Lookups granted in cycles n+1 and n+2 would read the row at edges n+4 and
n+5, before a write granted in cycle n writes it at edge n+6. Lookups to the
same set and half as a write in T or D are therefore held in A in cycles n+1
and n+2, and cycle n+3 is empty, so a same-row lookup is granted in cycle n+4
at the earliest and reads the written row. No data is forwarded.

4.4 Replay
----------

A lookup in T is replayed when either of the two older lookups ahead of it,
in D or one stage further, has the same set and missed, chose a victim or
writes the tags. It read the tags before that lookup changed them, so its
result may be stale. When a lookup is replayed or
parked, every younger lookup of the same port in flight is cancelled and
issued again in order of acceptance. The commit point is stage E, so each
port answers its requests in order of acceptance.

A write hit to a clean line sets the dirty bit in D. An older lookup of its
port that is replayed or parked rewinds the port when it reaches E, which
cancels the write after that tag write if the older lookup was in D or one
stage further. A write hit to a clean line is therefore replayed in T while
such a lookup is there, as it would be cancelled in any case. A rewind from
E reaches the lookup in D in the next cycle, before its tag write. Only an
older hit that finds an uncorrectable word in E can still cancel a write hit
after D (section 6.2).

4.5 Parking
-----------

A lookup in T that matches a line with a refill or a write-back in flight, or
that misses, is parked against that entry. A write-back is in flight until its
write response arrives. The arbiter skips a port whose next request is
parked, so a waiting request takes no lookup slots, and hits from the other
port continue at full rate. A parked request is released whenever its entry
is free, also when the entry became free at the edge where it parked, and it
then looks up again.

4.6 Misses
----------

A miss allocates a refill entry, which has a 512-bit line buffer, and is
parked against it. The build has one entry, and the RTL takes one to three.
The victim is the pseudo-LRU choice among the ways that are neither retired
nor the target of a refill in flight in that set. A dirty victim is read into
the write-back buffer (two row reads, one per half) and sent before the
refill's read. The install writes the two rows of the line and the tag entry
in slots of their own. The parked request then looks up again and hits, so a
miss costs the refill, the install and the hit latency. After the install the
entry settles: it stays busy, and its way is no victim, until the head
request of each port that waited for the line has looked up again. A later
miss therefore cannot evict the line before the requests that waited for it
have hit, even with one way left in the set. A write miss is merged
by that second lookup as an ordinary write hit. The victim is removed when the
miss allocates its entry, so a refill that fails has still removed it.

A miss that finds no free refill entry, or no way that may be a victim, waits
until a refill entry ends, whether its line was installed or the refill
failed. With one entry, a second miss always waits for the first refill to
end. The entry records the port that it served last. When it ends while the
other port has a miss waiting, it is kept for that miss, so the two ports
take the entry in turn. A port whose response queue is full takes no entry. A dirty victim that finds the write-back buffer busy waits for the write
response of the write-back in flight. Neither takes lookup slots while it
waits.

4.7 Maintenance
---------------

Row rewrites after a correction, the scrubber's finds, tag checks and the
clearing of retired ways are made by maintenance requests. These wait in a
queue of four entries and enter the arbiter like a port, under every rule
above. The arbiter turns in round-robin order among p0, p1, the refill unit
(eviction and install slots) and the maintenance queue, so while no row
write holds the request at the head of the queue, at most three other grants
come before it. A maintenance request reads its row again in its own slot,
so a write made since the scrubber's read is kept.

The scrubber's tag check of a set is first offered to the arbiter on its own,
while the queue and the drop register (section 6.2) are empty, as a
background request. The arbiter grants it only in a slot that no port, no
eviction and no install wants, so the check delays no request while idle
slots come. After 16 cycles without such a slot the check enters the queue
and waits for the maintenance turn like any other request.

The queue takes one request per edge, in the order below.

========  =====================================================  =====================
Order     Request                                                Not taken
========  =====================================================  =====================
1         row rewrite or line drop from stage E, other than the  dropped
          clearing drop of a failed write hit (section 6.2)
2         tag rewrite or next tag check from stage D             dropped
3         tag check of a threshold retirement (error log)        held by the error log
4         row check of the scrubber, or its tag check after 16   held by the scrubber
          cycles as a background request
========  =====================================================  =====================

The requests of stage E and stage D reach the queue through a register and
cannot wait. One that finds the queue full, or that meets a request of stage
E at the same edge, is dropped. The error stays in the array and is found
again by the scrubber or by the next access. The other two sources keep their
request until the queue takes it, so neither is ever dropped.

A replayed maintenance request is not issued again, and a tag check that
finds the write-back buffer busy with a dirty line to clear ends without
clearing it. The error log therefore keeps a retirement's tag check after
the queue has taken it. Every tag check reports in stage D whether it left
its set clear, which means that it was not replayed and that no line of a
retired way is left after its own invalidation. A clear report for the set
ends the request. Any other report makes the error log ask again. A report
made while the write-back buffer was busy holds the request until the buffer
is free, as a dirty victim waits (section 4.6), so the wait takes no lookup
slot however long the memory holds the write response. Only checks granted after the queue took the request are counted,
because an older check of the set may have read the retire mask before the
way retired. A stage D request for the next check of that set can therefore
be dropped without loss. The next check asked for by a scrubber's check or
by a tag rewrite can still be dropped or replayed, and the scrubber then
clears the set in its next pass.

---------------------
5. Memories and codes
---------------------

5.1 Macros
----------

The 20 macros are listed below. Each is instantiated through a wrapper
(``l2c_ram_data``, ``l2c_ram_check`` and ``l2c_ram_tag``).

======================  =====  ===============  ======  ==============================
Macro                   Count  Size (um)        Pins    Contents
======================  =====  ===============  ======  ==============================
``fakeram7_256x256``    8      33.25 x 84.0     left    data of one way, one row per
                                                        half line
``fakeram7_256x32``     8      8.36 x 42.0      left    4 x 8 check bits of that row
``fakeram7_128x64``     4      16.72 x 21.6     left    tag entries of two ways
======================  =====  ===============  ======  ==============================

Their area is 8 x 2,793 + 8 x 351 + 4 x 361, about 26,600 um2. All pins are
on the left edge on M4, and the macros block M1 to M4.

5.2 Array mapping
-----------------

The data macro of way w holds row {set, half}, 8 bits. Its 256 bits are four
64-bit words, and word k holds bytes 8k+7 to 8k of the half line. Beat b of
the half is words 2b and 2b+1. The check macro of way w has the same row and
the same chip enable and write enable as the data macro, and its byte k holds
the 8 check bits of word k. As in the space-grade L2 cache of *Design of
High-performance Multi-core S698PM for Space Applications* (section 4.2), the
check memory shares address and enables with the data memory, and the failing
address is reported.

Tag macro m (0 to 3) has row = set. Bits [31:0] hold way 2m and bits [63:32]
hold way 2m+1. Each 32-bit entry holds the tag in [22:0], valid in [23],
dirty in [24] and 7 check bits in [31:25]. The four states of an entry are
invalid (valid 0, dirty 0), clean (1, 0), dirty (1, 1) and poisoned (0, 1).

5.3 Codes
---------

The data code is a (72,64) Hsiao SEC-DED code. Its data columns have odd
weight (56 of weight 3 and 8 of weight 5), and its check columns are unit
vectors. The tag code is a (32,25) SEC-DED code over {dirty, valid, tag}, with
25 odd-weight data columns of weight 3 and 7 check bits.

Each code also folds in the address of the word. The stored check bits are
the code of the data XOR the fold of the address, and the decoder XORs in the
fold of the address that it expects. The data fold takes the 11 bits {way,
row}, and the tag fold the 10 bits {way, set}. Every address column has weight
2, so any address difference gives an even syndrome. A nonzero even syndrome
is uncorrectable, so a wrong-row or wrong-macro read is never miscorrected.

The decode rules are listed below.

=====================================  ==================================
Syndrome                               Result
=====================================  ==================================
0                                      clean
weight 1                               check bit corrected
equal to a data column                 data bit corrected
any other value                        uncorrectable
=====================================  ==================================

5.4 Address maps
----------------

One map cannot see every address difference. Its fold is linear from 11
address bits into the 7-dimensional space of even-weight syndromes, so at
least 2^4 - 1 = 15 nonzero differences give syndrome 0. The slice therefore
uses two maps. Map A serves the even words (0 and 2) and
map B the odd words (1 and 3), and the kernels of A and B meet only in zero.
Every beat holds one word of each map, so any nonzero address difference is
uncorrectable in word 2b or word 2b+1 of every beat. A beat is uncorrectable
if either of its words is. The tag code uses map A for the even ways and map B
for the odd ways, so the two entries of one tag macro row together see every
difference of {way, set}.

Each map is a bipartite graph on the check bits (every column joins one of the
lower half of the check bits to one of the upper half). Such a graph has no
cycle shorter than 4 edges, so every address difference of one to three bits
is seen by each map alone.

The detected fractions below are printed by ``python3 model/secded.py``, which
also generates ``rtl/l2c_ecc_pkg.sv`` and proves that every single-bit error
is corrected and every double-bit error detected.

========================  ==================  ==========
Code and unit             Detected            Fraction
========================  ==================  ==========
data, one word, map A     2,032 of 2,047      99.27%
data, one word, map B     2,032 of 2,047      99.27%
data, one beat            2,047 of 2,047      100.00%
tag, one entry, map A     1,008 of 1,023      98.53%
tag, one entry, map B     1,008 of 1,023      98.53%
tag, one row              1,023 of 1,023      100.00%
========================  ==================  ==========

The 15 differences that one map cannot see are its kernel, the cycle space of
its graph. An address error together with a data bit error is outside the
code's guarantee.

-----------------
6. Error handling
-----------------

6.1 Correction
--------------

A read checks the two words of its beat, and a write hit checks all four
words of the row before it merges, so that no error is hidden by the new code
word. A core read returns a correctable word corrected, logs the correction,
counts it for the way and queues a maintenance request that rewrites the row
without logging again. A write hit logs and counts a correctable word
anywhere in its row, and its own row write repairs it.
A correctable tag entry is used corrected. Every tag write rewrites all eight
entries of its set from their corrected payloads, and the lookup that makes
the write logs the entry and counts it for the entry's way. That lookup read
the tags after the last tag write of the set (sections 4.2 and 4.4), so it
finds every flip in the set, and a flip is counted once however many lookups
read it before. A lookup that finds one and writes no tags asks for a tag
check of the set from stage D. A correctable word in the eviction read of a
dirty line, for a victim or for a tag check, is logged as a data correction
and counted for its way, and the write-back carries the corrected data. Every
correction sets ``fault_corrected``.

6.2 Uncorrectable data
----------------------

An uncorrectable read of a clean line invalidates the line, retires its way
and refetches the line into a way that is not retired. The request is served
from the refill, ``fault_uncorrectable`` is not set, and the event is logged.

An uncorrectable read of a dirty line cannot be recovered. The request gets
``rsp_error``, the way is retired, and ``fault_uncorrectable`` is set. The
line stays resident as poisoned. Every later access to it returns
``rsp_error``, and it leaves the cache only by a write-back with
``mem_req_poison`` set, so the memory never serves its stale copy without an
error. A write hit that finds an uncorrectable word anywhere in its row is
handled in the same way, by the state of the line, and leaves the row as it
was read. On a clean line the write is made again after the refill. The
write hit has already set the dirty bit in stage D, so the drop of a clean
line that a write found broken writes the entry with valid and dirty both 0.
A write hit to a clean line can also be cancelled after stage D, in R or E,
when an older hit of its port finds an uncorrectable word in a clean line
and is replayed (section 4.4). It writes no data, so its restore writes the
entry valid and clean again, and the write sets the bit anew when it is
issued again. A tag injection that the write's dirty-bit write took is
logged and counted by the drop's tag write, or by an earlier tag write of
the set (section 6.1).

These clearing drops and restores do not enter the maintenance queue. Each
is taken into a drop register of four entries at the edge after the write
leaves stage E, or after it would have reached E, and the maintenance
request presents the oldest ahead of the queue's head, so a full queue
cannot lose it. From that edge until the last one is granted, every lookup
that uses the state of an entry is replayed in T, apart from clearing drops,
restores and row checks. A row check always writes its row and is never
replayed, so it is held in A instead. The hold starts with the first grant
that could read the write's dirty bit, before E has found the error, and
ends two cycles after the grant of the last clearing drop, because the next
slot is left empty for the drop's tag write. No lookup therefore reads the
dirty bit of a write hit that is not made.

A pending drop replays every lookup that reaches T, so only lookups that were
already past T when the first drop was taken can add more: the write that
made it and the three stages behind it. Four entries are therefore enough.
The slot behind a write hit to a clean line is left empty (section 4.2), and
lookups of the same set in T while that write is in D or one stage further are
replayed, so no lookup reads the bit between the write and its drop.

6.3 Uncorrectable tag entries
-----------------------------

An uncorrectable tag entry may have been a dirty line of any tag in its set,
so it is treated as possibly dirty. A lookup in that set that hits no other
way returns ``rsp_error`` and sets ``fault_uncorrectable``, without a refill.
A lookup checks all eight entries of its set, so every lookup in that set
sets ``fault_uncorrectable``. Core-port lookups and the scrubber's tag checks
also log the entry, and its way is retired at the first of them. The
*Gizycko-L2C Slice Interface Specification*, section 4, lists the lookups
that log it. The entry is never corrected, never chosen as a victim and never
written back. When its tag row is rewritten for the other entry of the macro,
it is written with two check bits inverted, so that it stays uncorrectable.
The set keeps failing its misses until the next reset of ``clk``.

6.4 Retirement
--------------

A way is retired on an uncorrectable error in it, or at a correction that
leaves its count at or above the threshold in ``CONTROL`` (a threshold of 0
disables this). The retire mask is held in flip-flops and feeds both tag
pipelines. A retired way is never chosen as a victim. Its lines are still hit
until a tag check of their set writes them back if dirty or poisoned and
invalidates them, so no dirty data is dropped. A retirement on the threshold
starts that tag check at once for the set of the correction, whether a
lookup, an eviction read or the scrubber found it, and the scrubber clears
the other sets. The error log keeps one such request for each way until a
check of the set has left no line of a retired way there (section 4.7). A
way retires once until the next reset of ``clk``, so these requests are
never dropped. The last way that is not retired is never retired. An error
in it is handled in place, and its refetch returns to the same way.

A retired way is never refilled. A refill is bound to its victim's way when
the miss allocates it, and the way can retire before the install, for
example when the eviction read of a dirty victim finds the correction that
reaches the threshold. The install then writes the line's two rows as usual
but leaves the tag entry invalid, and the requests waiting for the line miss
again and refetch it into a way that is not retired. The line is read from
memory twice, which happens only at a retirement in flight. Sending the
install to another way would need a second victim choice, with its own
eviction and write-back, in the install's slot. A check of the set after the
install would let the waiting requests hit the retired way before it. The
rows written into the retired way belong to an invalid entry and hold no
data, so an injection armed for the line is not made there (section 8).

When the eviction read of a dirty or poisoned line finds an uncorrectable
row, the write-back is sent poisoned, the event is logged as uncorrectable
data, the way is retired and ``fault_uncorrectable`` is set.

6.5 Error log
-------------

The error log holds one entry: the address, way, syndrome and cause of the
oldest error not yet removed, with a saturating count of errors lost. It takes
one error per edge. A data error found in E goes before a tag error found in
D, which goes before a memory error, and the others of that edge are counted
as lost. A write response with ``mem_rsp_error`` is logged as a memory error
with the address of the line written back. Every memory error is logged with
the line's address, half 0, way 0 and syndrome 0. The log is read and popped
over the ring. Each way has a saturating 8-bit correction count.

Error events reach the log, the correction counts and the retire mask through
a register, one cycle after the lookup's stage E. The fault outputs are set
at the response edge.

-----------
7. Scrubber
-----------

The scrubber walks every row of every way, row by row, with ways 0 to 7 for
each row. It reads one row every 16 cycles, through its own way select in the
bank channels and its own checker, which checks all four words of the row. A
read is deferred while its way has a read, write or pending write at that
edge, so its reads never take a lookup slot. A full pass of 2,048 rows
takes 2,048 x 16 = 32,768 cycles when the ways are idle. ``CONTROL[0]``
enables it.

A row whose way stays in use for the whole 16-cycle interval is passed over
until the next pass, so a stream that keeps one way in use at every edge
leaves rows of that way unread while the other ways are read at the normal
rate. The scrubber therefore reads at least one row in every 256 cycles,
unless 15 rows in succession are passed over or one of its requests waits
that long for the maintenance queue. Only a stream that keeps every way in
use in turn passes over 15 rows in succession.

Before the first row of each set in a pass, the scrubber checks the set's tag
entries through a maintenance request. The walk stays on way 0 of that row,
and reads or passes over nothing, until the maintenance queue has taken the
request. The check takes an idle lookup slot if one comes within 16 cycles,
and otherwise the maintenance queue's round-robin turn (section 4.7), so it
is made under any traffic, and every set is checked once in every pass. The
request is normally granted while the walk waits for its next interval, so it
does not lengthen the pass. While ``CONTROL[0]`` is 0 the walk stops at the
first row of the next set, which after a reset of ``clk`` is row 0. Only
traffic that leaves no idle slot for 16 cycles loses a slot to a check, and
then the 128 checks of a pass take at most one slot in every 256 cycles. A tag check clears one line of a retired way at a time,
written back first if dirty or poisoned, and queues itself again while more
remain.

A correctable or uncorrectable row takes an A slot as a maintenance request,
which reads the row and its tag entry again, logs the find, and handles it as
section 6 says, without a refetch. An uncorrectable row of an invalid line
holds no data, so it is neither logged nor retired. A correctable row is
repaired, logged and counted for its way whatever its tag entry holds, also
when the line is invalid or poisoned. Its logged address takes the tag bits of
the entry. An entry invalidated as a victim holds the tag of the miss that
removed it, and an entry cleared from a retired way or dropped after an
uncorrectable read keeps its own.

-----------
8. Injector
-----------

The injector is armed over the ring with a target (data row, check row or tag
entry), one or two bit positions and a line and half address. The chosen bits
are flipped in the next matching write after the arming, as it is written and
after its check bits were computed. For the data and check targets, the
matching writes are core write hits, installs and row checks whose tag, set
and half equal the address. An install into a way that retired while its
refill was out does not match, and the injection waits for the refetch's
install. A row check by a maintenance request always writes
its row back, repaired or as it was read. For the tag target, they are tag
writes of the line that leave the entry valid or dirty (an install, a dirty
bit or a poisoning), and not the invalidation of a victim or the rewrite of a
corrected entry. The initialisation sweep never matches. The write then
reports the injection to the ring, which clears the arm bit. One flipped bit
must be corrected on the next read, and two must be reported uncorrectable.

-----------------------
9. Lockstep tag checker
-----------------------

The checker copy receives every input of the main tag pipeline through its
own two-stage delay registers: the lookup register, the tag read data, the
retire mask and the refill match state. It keeps its own copy of the
pseudo-LRU state. Its results are compared with the main results delayed by
two cycles. The compared results are listed below.

* hit, hit way and victim way
* the lookup's outcome and park mask
* data read enables and row
* tag write enable and the 256 bits of tag write data
* LRU write enable, set and bits
* the tag check's clear and open reports

The error log, with the retire mask, the correction counts and the tag
checks it holds for retirements, exists once and feeds both copies alike, so
a fault in it is outside this compare, as a fault in the tag macros is. The
compare covers what each copy makes of those inputs.

The comparator, the delay registers and the checker copy are placed in the
checker region.

The bound of three cycles from the checker's result to ``fault_lockstep``
follows edge by edge for a lookup granted in cycle 0.

=====  ===================================================================
Edge   Event
=====  ===================================================================
2      main T results (hit, hit way, outcome) registered
3      main D results (victim, enables, row, tag and LRU writes)
4      checker T results registered, compared with main results of edge 2
5      T mismatch registered, checker D results registered
6      D mismatch registered, ``fault_lockstep`` set from a T mismatch
7      ``fault_lockstep`` set from a D mismatch
=====  ===================================================================

The output is set two edges after the checker's result in either case, within
the bound of three cycles. Counted from the request's transfer at edge 0, the
output is at 1 after edge 7.

The self-test marks the first core-port lookup granted after it was armed,
skipping maintenance and refill slots. The checker copy sees ``addr[5]`` of
that lookup inverted, so only the compared data row differs, and the two
copies agree again from the next lookup.

------------------------
10. Resets of one domain
------------------------

A reset of ``clk`` alone clears the cache and leaves the ring registers as
they are. The memory-port unit finishes a write-back burst that it has started
before it takes the reset. It keeps, through the reset, the count of reads
outstanding and whether a write response is outstanding, and it sends no new
read until every outstanding response has been received. While these drain,
every response is dropped, whatever its epoch, so two resets in quick
succession cannot bring an old epoch back. The epoch bit in the memory
request ID toggles at every release of ``rst_n``, so a refill issued before a
reset can never be installed after it. The surviving state has its own reset
synchroniser, which asserts only when ``rst_n`` and ``ring_rst_n`` are both
asserted.

After the release of ``rst_n``, an initialisation sweep writes every tag row
as invalid and every data and check row with a valid code word, one row of
every macro per cycle for 256 cycles. It also clears the pseudo-LRU state of
both tag pipelines, whose flip-flops have no reset of their own. The core ports stay closed until the
sweep ends. The ``clk`` domain then takes the current configuration from the
ring registers, an armed injection included.

A reset of ``ring_clk`` alone returns the ring registers to their reset
values and leaves the cache running. After the release the ring sends its
reset configuration to the ``clk`` domain, which cancels an injection armed
and not yet made.

What each port does in each case is given in the *Gizycko-L2C Slice Interface
Specification*, section 8.

-------------------
11. Protocol models
-------------------

The refill, write-back and replay rules are model-checked in Murphi. The
message model (``proto/messages.m``) holds the requests, the tag states, the
refill entries, the write-back buffer, the memory channel and resets of
``clk``, and makes each lookup one step. The pipeline model
(``proto/pipeline.m``) follows the lookup pipeline cycle by cycle, with its
tag row, refill table, write-back buffer, hold, set interlock, replay and
parking. Its tag writes and data row writes leave write registers and land
at the edges of section 4, the tag row at edge n+4 and the data row at edge
n+6. Both models follow the slice as specified here, with one refill entry in
the build, misses parked on their entry and looked up again after the
install, and ports that answer in order of acceptance.

``proto/run_models.sh`` runs every check and is the command behind
``make model``, which is not part of CI. rumur 2025.02.02 generates each
verifier, which is compiled with ``cc -O2 -mcx16`` and run on two threads
with a limit of 300 s. Each check covers the model's invariants and
assertions, deadlock, and that every accepted request can still complete
from every reachable state.

11.1 Results
------------

The checks below passed in one run of ``proto/run_models.sh``, made with the
pipeline model's write registers. The run took 8 min 52 s, of which about
1 min 20 s went to generating and compiling the verifiers, while other jobs
shared the machine. The message checks took 104 s together and the pipeline
checks 377 s. The pipeline check with two refill entries took 210 s of its
300 s limit.

.. list-table::
   :header-rows: 1
   :widths: 22 50 16 12

   * - Check
     - Size
     - States
     - Time
   * - ``messages_traffic``
     - 2 ports, 1 set, 2 ways, 2 lines, 1 refill entry, 3 accepted
       requests, no reset
     - 569,229
     - 30 s
   * - ``messages_refills2``
     - as above with 2 refill entries
     - 581,145
     - 39 s
   * - ``messages_reset``
     - 2 refill entries, 2 accepted requests, up to 2 resets of ``clk``
       alone
     - 592,727
     - 35 s
   * - ``pipeline``
     - 2 ports, 1 set and half, 2 ways, 3 lines, 1 refill entry, 2
       accepted requests
     - 1,599,454
     - 167 s
   * - ``pipeline_refills2``
     - as above with 2 refill entries
     - 2,054,335
     - 210 s

``proto/run_models.sh --cases`` applies each broken rule kept in
``tests/cases`` to a copy of the models and passes only when every one is
rejected. It runs on one thread, so each trace repeats exactly. Its results
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Check
     - Result
   * - ``proto_writeback_released_on_send.patch``
     - ``messages_traffic``
     - rejected, memory served a poisoned line without an error
   * - ``proto_epoch_drop_only.patch``
     - ``messages_reset``
     - rejected, unexpected read response
   * - ``proto_park_without_cancel.patch``
     - ``pipeline``
     - rejected, response overtakes an older request of the port
   * - ``proto_park_at_release.patch``
     - ``pipeline``
     - rejected, deadlock
   * - ``proto_write_hit_without_hold.patch``
     - ``pipeline``
     - rejected, read returns a value other than the last write
   * - ``proto_interlock_against_d_only.patch``
     - ``pipeline``
     - rejected, response overtakes an older request of the port
   * - ``proto_row_write_without_empty_slot.patch``
     - ``pipeline``
     - rejected, data macro used twice at one edge

11.2 Findings
-------------

Seven counterexamples were found, one for each case above. Each trace
defines a directed test of the testbench (section 11.5). The last two came
with the write registers of section 4, and the pipeline model at those write
edges finds no counterexample.

1. A write-back buffer that releases its line when the burst has been sent
   lets a later read of the line miss and send its refill read, which the
   memory may serve before the write. A poisoned line is then returned
   without an error, and a clean one returns the old data. The line therefore
   stays parked until the write response (section 4.5), and the memory then
   answers the read with ``mem_rsp_error``.
2. A response dropped by its epoch alone is accepted again after two resets
   of ``clk`` in quick succession, because the epoch is back to its old value.
   It then reaches an idle refill entry, or installs old data in a reallocated
   one. While old responses drain, every response is therefore dropped and no
   request of either kind is sent (section 10).
3. A lookup that parks in T on a write-back leaves in flight the younger
   lookup of its port granted at the same edge. That lookup hits another
   line and is answered while the older one is still parked. Younger lookups
   of the port are therefore cancelled and issued again in order (section
   4.4).
4. A lookup that parks on a write-back at the edge where its write response
   arrives is never woken, because the release acts on the requests parked
   before that edge, and the arbiter skips its port for ever. A parked
   request is therefore released whenever its entry is free, also when the
   entry became free at the edge where it parked (section 4.5). The pipeline
   model reaches the same end by parking no lookup on a write-back whose
   response has arrived, so the lookup misses and refills.
5. A read of the same row granted in the cycle after a write hit to a dirty
   line is not replayed, because that write hit writes no tag. The read takes
   the row one edge before the merged row is written and returns the old
   value. Lookups to the set and half of a write are therefore held in A
   while the write is in T or D (section 4.3).
6. A miss writes the tags one edge after D, so a lookup granted two cycles
   behind it reads the tag row before the victim is invalidated. Replayed
   against the lookup in D alone, that lookup hits the victim's line. In the
   trace it is a younger read of the miss's port, answered while the miss is
   still parked. The lookup in T is therefore replayed against both older
   lookups whose tag write is not yet made (section 4.4).
7. The row of a write hit is written at edge n+6, which is the data edge of
   the lookup granted in cycle n+3. In the trace a write hit to a dirty line,
   which writes no tag, is followed in that slot by a read of the same way,
   and both use the data macro at one edge. The slot behind every row write
   is therefore left empty (section 4.1).

11.3 Decisions
--------------

The models rest on the decisions below, which are rules of the slice.

* The drain after a reset of ``clk`` alone blocks requests of both kinds.
  It counts every response outstanding at the reset, reads and the write
  response, together with any left from an earlier reset. No write-back can
  be needed before the drain ends, because a line becomes dirty only after a
  refill.
* A write-back that was loaded but not started when ``rst_n`` is asserted is
  dropped with the other dirty lines. A started burst is finished, and its
  write response is counted in the drain.
* A poisoned line answers every access with ``rsp_error``, and a write to it
  changes nothing. It leaves only by a write-back with ``mem_req_poison``,
  and the memory then answers later reads of the line with
  ``mem_rsp_error``.
* A refill answered with ``mem_rsp_error`` installs nothing and frees its
  entry. Every request waiting for its line gets ``rsp_error``. A request
  that waited on the entry for a free entry or a victim is released and looks
  up again.
* A line in a retired way still hits until it is removed. Clean lines are
  then dropped, and dirty and poisoned lines leave through the write-back
  buffer. The last way that is not retired is never retired.
* The victim may be any way that is neither retired nor the target of a
  refill, which covers every pseudo-LRU choice.
* The arbiter leaves its slot empty when the lookup one stage after D
  missed, writes the tags or is a write. The tag write and the merged row of
  a write hit share that one empty slot.
* Lookups to the set and half of a write are held in A while the write is in
  T or D.
* A miss registers the invalidation of the victim's tag entry and allocates
  the refill entry at its D edge, together with the write-back buffer for a
  dirty victim, and parks on its entry. A lookup in T matches them from the next cycle. A miss
  with no free entry or no victim parks on a busy refill entry, and a dirty
  victim that finds the write-back buffer busy parks on the buffer.
* The victim's rows are read by eviction slots granted in A, and the refill
  read is sent after them.
* The install is a slot granted in A. It reads the tag row at its grant edge
  like a lookup and obeys the set interlock, because the tag macro has no
  write mask and the install writes the other entry of the row back from
  that copy. Its tag entry is written one edge after D. At its E edge it
  frees the refill entry and releases every request parked on it, and its row
  is written one edge later. Those requests look up again and are answered by
  that second lookup.
* The victim choice reads the pseudo-LRU state and the refill table in D. A
  copy read in T would be one update behind, which costs only hit rate.

11.4 What the models leave out
------------------------------

The message model makes a lookup one step and has no cycle timing. It has
one set with two ways and two lines, so a victim is needed only after a way
is retired. A size with three lines did not finish within five minutes on two
threads and was cut down. It holds at most three accepted requests without
reset and two with resets, one-bit data, and each burst as a single message,
so a burst cut by a reset is assumed away. It leaves out the uncorrectable tag
entry, corrections, counts and thresholds (retirement is a free event), the
scrubber's timing, write responses with ``mem_rsp_error``, back-pressure on
``rsp_ready``, the ring and its reset (so the clearing of the memory-port
state only when both resets are asserted is not checked), and three refill
entries.

The pipeline model sends every lookup to one set and one half, so the hold
and the set interlock are always active, and paths where sets or halves
differ are not checked. A line therefore has one row, one install slot and
one eviction slot. The empty slot behind a row write is needed in this model,
because the lookup granted in it reads the data macro of the written way at
the write edge (finding 7). Two parts of the slot rules are not shown
necessary. With the hold kept only for port writes in T and write hits in D,
the ``pipeline`` check still passes (1,626,442 states), and so it does without
the empty slot behind a miss whose tag write is not made (1,599,454 states),
because every tag write that is made keeps its slot empty through the write
register. A lookup that parks or is replayed in T leaves as an empty stage,
so it neither holds later lookups nor empties a slot as it does in the slice,
which only lets the model grant more. The eviction read passes its data to
the write-back buffer at its D edge, two edges earlier than the slice.
The model has at most two accepted requests, one-bit data, two ways with
a one-bit LRU, memory responses between any two edges and the write-back
burst as one step. It leaves out the scrubber and maintenance slots,
corrections, errors, poison, retirement, the checker copy, resets and
back-pressure on ``rsp_ready``.

11.5 Directed tests
-------------------

The tests below follow from the traces. X and Z are lines of one set. X is
dirty at the start of the first five tests. In the first four the memory
holds the write response of X's write-back, and it may serve a read before an
earlier write of the same line. The last two are the ``write_edges`` run of
the testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Test
     - Steps
     - Expected
   * - Read of a line whose write-back is unanswered
     - A miss to Z evicts X. The other port reads X, and the write response
       is released 20 cycles later. The test is repeated with X poisoned.
     - No read of X is sent before the write response. The read returns the
       written data, or ``rsp_error`` when X is poisoned.
   * - Two resets of ``clk`` in one drain
     - The response to a read of X is held. ``rst_n`` is pulsed twice, with
       a sweep after each, then a read of Y misses and the held response is
       delivered. The test is repeated with a held write response.
     - The held response is dropped, no request is sent before it arrives,
       and the read of Y returns Y's data.
   * - Two reads while a write-back ends
     - One port reads X and then a resident line Y in consecutive cycles.
       The write response is released 0 to 6 cycles after the second read,
       one run per delay. The test is repeated with X read twice.
     - The two responses come in order of the reads, X with the written
       data.
   * - A read that meets the end of its write-back
     - One read of X. The write response is released 0 to 6 cycles after
       the read, one run per delay.
     - The read completes within 200 cycles with the written data.
   * - Write hit and read of the same row
     - p0 writes X again and p1 reads the same beat in the next cycle, then
       in the same cycle, with the scrubber running.
     - The read returns the old or the new data, never a mix. A read after
       the write's response returns the new data, and a later eviction
       writes back the new data.
   * - Row write and a read of its way three cycles behind
     - A line in way 0 of a fresh set is written, dirty, clean or by the
       port that then reads. 0 to 5 cycles later the other half of the line,
       or a line of another set in way 0, is read.
     - Every read returns the resident data, and no way takes a read and a
       write at one edge.
   * - Lookup of the victim two cycles behind a miss
     - X is the first of eight lines loaded one at a time into a fresh set,
       so a miss to Z takes X's way. 0 to 5 cycles behind the miss, the other
       port writes or reads X, the same port writes X, or the other port
       writes Z.
     - Every access returns the data last written, X included after its
       refetch.

-------------
12. Floorplan
-------------

12.1 Outline
------------

The outline is a 1.3:1 rectangle, wider than high, at a starting utilisation
of 53%, macros and taps included. It follows from the macro area and an
estimate of the standard-cell area, which comes from the size table of
section 16. Every flip-flop is counted as a scan flip-flop (``SDFHx1``,
0.365 um2) and every other cell at a mean of 0.10 um2. The kit's x1 logic
cells range from 0.044 um2 (``INVx1``) to 0.175 um2 (``XOR2x1``), the cells
below x1 drive are not used, and the code trees are rich in XOR gates.

=====================================  ===========
Item                                   Area (um2)
=====================================  ===========
20 macros                              26,600
10,850 scan flip-flops                 3,955
38,850 other cells                     3,885
taps and end caps (estimate)           400
total                                  34,840
core at 53%                            65,740
=====================================  ===========

A core of 65,740 um2 at 1.3:1 is 292.4 um wide and 224.9 um high.

The outline was fixed at RTL freeze (section 17) from the synthesised
netlist of the frozen RTL, after every flip-flop was swapped for its scan
twin. The table below gives the areas that the flow reported.

=====================================  ===========
Item                                   Area (um2)
=====================================  ===========
20 macros                              26,598
70,371 cells, 14,303 of them scan      10,622
flip-flops
taps and end caps                      246
total                                  37,466
core at 53%                            70,691
=====================================  ===========

At 1.3:1 that core is 303.1 um wide and 233.2 um high. On the placement grid
(0.054 um sites, 0.27 um rows) it is 5,614 sites by 864 rows, 303.156 x
233.28 um, which the scan netlist fills to 52.98%. Margins of 52 sites and 8
rows give a die of 308.772 x 237.6 um, also at 1.3:1. The cell count is 42%
above the 49,700 of section 16, mainly in the two tag pipelines.

12.2 Data flow
--------------

A request enters at the north edge and is arbitrated in the north strip,
where the tag macros and the main tag pipeline sit. The hit way's row and
enable run south through the spine and into the bank channels. The selected
288 bits return from the bank channel to the read register in the spine, and
the corrected beat goes back north to the port. Refill data enters at the
east edge and is held at the north end of the spine, next to the memory pins
and the clock tap. The checker copy receives its inputs from the north strip
through its delay registers at the south end of the spine.

12.3 Regions
------------

The core is divided into the regions below. Coordinates are in um from the
core's south-west corner.

=================  ===================================  ==================================
Region             Place                                Contents
=================  ===================================  ==================================
West bank          x 0 to 107, y 0 to 176               ways 0 to 3, their check macros,
                                                        way selects and drivers
East bank          x 185.4 to 292.4, y 0 to 176         ways 4 to 7, mirror of the west
Spine              x 107 to 185.4, y 0 to 176           bank select, read register,
                                                        correctors, merge and encoders,
                                                        scrubber checker, refill and
                                                        write-back buffers at its north end
Checker region     south end of the spine, west 65%     checker copy, delay registers,
                                                        comparator, fault registers
Datapath region    spine, full width, centred between   read and payload registers,
                   checker region and north strip       correctors, merge, encoders and
                                                        bank input registers
Ring block         south end of the spine, east 35%     ring registers and synchronisers
North strip        y 176 to 224.9                       p0 logic west of centre, arbiter,
                                                        tag macros and main tag region in
                                                        the centre, p1 logic east of centre
=================  ===================================  ==================================

The main tag region and the checker region are exclusive placement regions,
each sized from the area of its own cells at a density of 40%. They are kept
apart, as the safety case requires against common-cause faults: in F8 their
centres were 153.7 um and their nearest edges 72.9 um apart.
The spine is 78.4 um wide, and the north strip is 48.9 um high, which holds
the tag macros.

The datapath region is inclusive and sized at the same density. It holds
the stage-E cone, that is every cell on a path from the read and payload
registers to the bank input registers, and the registers at both ends. The
datapath is flattened in synthesis, so the floorplan script finds the cone
by tracing the netlist, and a repair buffer joins it when all its loads are
members. The correctors, the merge and the encoders then sit beside the read
register and between the two banks, and the long wires to the macros' write
pins start at the bank input registers, on paths that had at least 464 ps of
slack at the slow corner in the sign-off of run F8. Left free, the placer put
the correction logic in the east bank channel, and the paths to the west
bank's input registers crossed the east inner data column. Note that the
placer and the legaliser keep every other cell out of a region whose group
is bound to it, whether exclusive or inclusive, so other spine logic stays
outside the datapath region in every stage.

12.4 Macro columns
------------------

Each bank has two columns of two data macros. The outer column stands at the
core edge and the inner one at the bank's spine side. A column is 2 x 84.0 um
of macros with a 2.16 um halo on either side of the gap between them, 172.3 um
in all, and the bank is 176 um high. All fakeram pins are on the left edge, so
the outer column is mirrored to face the inner one, and both face the channel
between them. That channel is 107 - 2 x 33.25 = 40.5 um wide.

The bank's four check macros stand in the middle of that channel in two
back-to-back pairs, one pair below and one above the gap between the data
rows. A pair is 2 x 8.37 = 16.74 um wide on the site grid, and it leaves
(40.5 - 16.74) / 2 - 2 x 2.16 = 7.56 um of rows on either side. In each pair
the west macro faces the outer column and belongs to one of its ways, and the
east macro is mirrored and faces the inner column. Each check macro thus faces
the data macro of its way.

The bank's whole 4-to-1 way select, for the lookup and for the scrubber, sits
in the channel with the address, enable and write-data drivers. The nets that
cross the inner data column to the spine are then 288 lookup bits, 288
scrubber bits, 288 write-data bits and the row, enable and select lines,
about 900 nets. They cross on M6 above the macros, which offer 168 / 0.064 =
2,625 tracks, so they take about 34% of them.

Synthesis keeps each bank as a module, so that its select stays whole, and
the floorplan holds the select cells in an inclusive strip 4 um wide beside
the inner column's pins. With the banks flattened, the selects of both banks
were merged into one AND-OR per bit in the spine, every way's read data
crossed the inner column, and the corridor over the east bank overflowed at
global routing (run F10). With the strips it routed on reserves of 5%
(runs H1 and F12).

The four tag macros stand in two columns of two at the north edge, 47.5 um
high with a gap of two halos (4.32 um) between the two macros of a column, on
either side of the main tag region. Stacked edge to edge, the wire to the
upper macro's lowest pin broke the M4 spacing at the lower macro's edge. Tag macros 0 and 1 (ways 0 to 3)
form the west column, which is mirrored, and tag macros 2 and 3 the east
column, so the pins of both face the main tag region. The macros sit on the
placement grid with a halo of 2.16 um, and the floorplan script finds them by
master name and way index. Their instance paths are listed below, where the
generate index is the way number.

========================  ==========================================
Macros                    Instance path
========================  ==========================================
tag macros 0 to 3         ``u_tag_ram0/u_macro`` to ``u_tag_ram3/u_macro``
data of ways 0 to 3       ``u_bank_west/g_way[w].u_data/u_macro``
check of ways 0 to 3      ``u_bank_west/g_way[w].u_check/u_macro``
data of ways 4 to 7       ``u_bank_east/g_way[w].u_data/u_macro``
check of ways 4 to 7      ``u_bank_east/g_way[w].u_check/u_macro``
========================  ==========================================

12.5 Pins
---------

The pins are grouped by interface, one group per edge, as listed below.

=================  =======  =====  =============================================
Group              Edge     Pins   Place
=================  =======  =====  =============================================
Core port 0        north    331    middle 70% of the edge, west of centre
Core port 1        north    331    middle 70% of the edge, east of centre
Memory port        east     307    upper half
Clocks and resets  south    4      west corner
Fault outputs      south    3      below the checker region
Ring               south    22     below the ring block
Scan and test      south    18     south edge, between the other groups
=================  =======  =====  =============================================

The 662 core-port pins share 204.7 um of the north edge, about 0.31 um each.
The 307 memory-port pins share 112.5 um of the east edge, about 0.37 um each.
Core ports keep off the corners of the north edge so that their registers
stay near the clock tap (section 13).

------------
13. Clocking
------------

13.1 Insertion budget
---------------------

The ``clk`` pin sits at the south-west corner, so the clock enters far from
nearly every load. A trunk of two ``BUFx24`` runs from the pin east under
the west bank and north through the spine to a tap on the spine's centre
line at the mean height of the clk registers, (154.4, 123.6) um. The trunk
is routed on M6 and M7 at 0.16 um width and double spacing. Double width
(0.064 um) is not in the width table of M6 and M7, and the DRC deck forbids
even multiples of their minimum width, so the trunk takes the table's first
wide width.

Under the tap the flow builds the tree itself in four levels of buffers
(``flow/cts.tcl``). Each level groups the loads of the level below by
halving the group along its longer side until it holds no more than a set
number within a set span, and each driver stands at the centre of its
loads. The top and upper drivers are pulled 60% and 40% of the way towards
the tap, so that the long wires hang on many drivers rather than on the
tap net. Each of the 44 clock gates is copied once for every cluster of at
most 32 of its registers within 40 um, and each copy is a leaf driver, so
gated and ungated registers are reached through the same number of stages.
Leaf clusters do not cross the edge of a tag region. The tree builder of
the flow is used for ``ring_clk`` alone. It had given the 6,415 ungated
registers a binary tree of at least seven buffers under the tap, and each
gate a tree of three to four levels of its own.

The table gives each level with the delays that the flow estimated at the
slow corner on F9's tree (run F9, tree stage, placement parasitics).

=========  ==================  ================  ==========  ============  ===============
Level      Cell                Loads             Span        Nets          Arrival (ps)
=========  ==================  ================  ==========  ============  ===============
trunk      2 x ``BUFx24``      tap, macro taps   120 um      M6/M7, rule   52.8, 128.2
tap        ``BUFx24``          8 top buffers     81 um       M6/M7, rule   191.6
top        8 x ``BUFx24``      4 upper buffers   up to 94    M6/M7, rule   226.8 to 233.1
upper      32 x ``BUFx24``     4 to 6 middle     up to 117   M6/M7, rule   257.3 to 283.8
middle     128 x ``BUFx24``    up to 10 leaf     up to 70    M6/M7         289.7 to 348.2
leaf       279 x ``BUFx16f``   up to 32 flops    up to 40    signal        315.6 to 373.4
gate copy  441 x ``ICGx8DC``   up to 32 flops    up to 40    signal        (as leaf)
=========  ==================  ================  ==========  ============  ===============

"Rule" is the trunk's non-default rule. On these estimates the latest
flip-flop is reached at 391.3 ps and the spread across flip-flops is
75.5 ps. The flow's estimate takes every clock wire at M5's resistance,
and on F8 it read the trunk about 25% slower than the sign-off's
extraction. The insertion delay on the routed layout is given in the
README's table of targets. The remaining excess lies in the trunk's second
stage (75 ps, which also drives the three macro taps), the tap (63 ps for
eight top buffers) and the middle level, whose drivers span the widest
spread (58 ps). The skew across flip-flops is held to 80 ps. On the
sign-off's extraction of the routed F9 the latest flip-flop arrived at
405.6 ps at SS and 307.1 ps at FF, with 120.9 ps and 102.3 ps of skew: the
trunk and tap were faster than estimated (158.1 ps at the tap) and the east
bank's middle and upper nets slower.

On the routed layout the trim stage (``flow/trim.tcl``) narrows the
spread from below: each leaf driver or clock-gate copy whose registers
lead the latest register by more than 88 ps at SS moves to a slower
threshold-voltage flavour, L or R, while its registers keep their setup
and hold slack, their clock pins keep 56 ps of slew at TT, and the group
stays below the latest register. In run F28 37 drivers moved, among them
the read-data gates of the datapath and the east bank's load gates, and
the project's clock report read 91.1 ps of skew at SS and 91.1 ps at FF
(F24: 102.5 and 95.5 ps). The latest register is not moved: its clock
gate and middle buffer are SL and at their strongest already.

The tap was first planned at the spine's north end, 176 um north of the
core's south edge. A trial tree from there reached the checker region
through nine to ten buffer levels, 509 ps at the slow corner (run T1), so
the tap was moved to the registers' mean height.

13.2 Macro clocks
-----------------

The macro clock pins are taken off the tree before clock tree synthesis and
hung on taps that clock them ahead of the flip-flops, by at least 45 ps at the
fast corner and about 80 ps at the slow one. At the fast corner a macro input
needs its hold time of 50 ps and 10 ps of hold uncertainty, 60 ps in all. A
lead of 45 ps leaves 15 ps for the launching flip-flop to provide, and an
``SDFHx1`` gives about 29 ps from clock to output at that corner. No hold
buffers are therefore needed on the 2,756 macro inputs. The lead gives the
read paths the same time and takes it from paths into the macros, as section
3.3 shows. The macro hold and setup times come from the typical-only views,
so the lead is an estimate until the views are replaced.

Each macro group (the west bank, the east bank and the four tag macros) has
a macro tap of its own beside the trunk's second buffer, on the trunk's
first net. The tap drives a group buffer at the centre of the group's clock
pins, which drives a ``BUFx12`` beside each pin. A group that leads by more
than 110 ps at the slow corner gets delay buffers ahead of its group buffer.
Hung on the register tree's top nets, the group wires of up to 120 um
slowed every register by 90 ps, and from one tap beside the register tap
the macros led by only 37 to 50 ps (the first two attempts of run F9). With
the taps on the trunk, F9's tree stage gave the west bank a lead of 98 to
104 ps at the slow corner and 58 to 63 ps at the fast one, but the east bank
and the tag macros only 52 to 62 ps and 21 to 29 ps. Their group nets span
both macro columns of a bank over 176 um, and the east group buffer alone
took 121 ps. Column buffers (one for each column of a group) and taps fed
from the ``clk`` pin's own net were tried on F9's placement and gave no
larger lead. The
short leads leave hold misses at those macro inputs, which the repair after
the tree mends with buffers.

The tag macros' read paths have over 200 ps of setup slack, while their
address inputs, behind the port candidates and the arbiter, are the
block's longest paths into a macro. The repair stage on the routed layout
therefore puts buffers at the clock pin of each tag macro whose inputs
miss setup, one at a time, while its read paths keep 80 ps of setup and
its address and enable inputs 20 ps of hold at the fast corner
(``flow/eco.tcl``). In run F24 this took the tag macros' lead to about 0 ps,
and their write-data inputs take hold buffers instead. Those left 3.8 ps
short at FF on the extraction, and the trim stage moved the write-data
registers and buffers of the failing paths to the R flavour (run F28).

13.3 Ring clock
---------------

``ring_clk`` enters beside ``clk`` at the south-west corner and has its own
small tree in the ring block. It has no phase relation to ``clk``.

--------------
14. Power grid
--------------

The power mesh is on M8 (horizontal) and M9 (vertical). Standard cells connect
through their M1 and M2 rails, and macros through via stacks to their M4
supply pins, so M1 to M7 carry signals only. The mesh is fed at the chip's
bumps, no denser than one per rail in each 50 x 50 um, with at least one bump
of each rail over each bank. Each bump is modelled as source points along the
M9 straps under its 16 um pad.

The static drop limit is 2% per rail, 14 mV at the typical 0.7 V. The drop
in the chip's own grid and package is budgeted by the chip and adds to this.
The macro powers below are estimates.

======================  =====  ==========  ==========
Macro                   Count  Each        Total
======================  =====  ==========  ==========
``fakeram7_256x256``    8      6.0 mW      48.0 mW
``fakeram7_256x32``     8      1.5 mW      12.0 mW
``fakeram7_128x64``     4      1.5 mW      6.0 mW
======================  =====  ==========  ==========

A bank holds 4 x 6.0 + 4 x 1.5 = 30 mW of macros in 107 x 176 um, 1.59 W/mm2,
and about 1.71 W/mm2 with the logic of its channel. A 50 x 50 um bump cell
over a bank then draws about 4.3 mW, 6.1 mA at 0.7 V. To hold 14 mV, the
grid's resistance from a bump's source points to the farthest load of its
cell must stay below about 2.3 ohm.

The mesh is listed below. Each rail has its own straps, so the pitch is
that of one rail.

=====  ==========  ======================  ===================================
Layer  Width       Pitch                   Role
=====  ==========  ======================  ===================================
M9     1.7 um      5.4 um, to the die      vertical straps fed at the bumps,
                   edge, offset 1.728 um   VSS first
M8     0.08 um     0.54 um over cells      horizontal straps, one in every
                                           gap between two rails
M8     0.16 um     0.768 um over macros    horizontal straps between the
                                           macros' M4 supply strips, carried
                                           across the halos
M1/M2  0.018 um    0.54 um                 standard-cell rails
=====  ==========  ======================  ===================================

Every macro draws its Liberty power at the workload on top of the planned
power above, about 2.3 mW (F8 power run), so a check macro draws 3.8 mW and a
data macro 8.3 mW. ``make grid-solve`` (``flow/grid_solve.tcl``) estimates a
grid on a placed design with those figures and the kit's sheet resistances
(0.401 ohm a square on M7, M8 and M9, 6.3 ohm a V8 cut and 8.2 ohm a V7 cut).
On F8's grid it reads 8.28% and 8.16%, against the sign-off's 8.30% and
8.14% (run I2). The estimates below are at the typical corner with the
typical-only SRAM views.

The drop of a grid of this kind splits into the stack and strip part under a
macro and the mesh part from the pads to it. In F8 the stack and strip part
was 7.7 mV of 58 mV at the worst node, and the rest lay in an M9 strap over
the west check column that no M8 of its rail crossed for 90 um. Each macro
grid therefore covers its macro outline, so that the abutting check macros
keep M8 of both rails and the channels and the gaps between stacked macros
keep M8 across two straps of each rail.

Under a 16 um pad every 50 um per rail, M9 straps of 1.7 um at 5.4 um leave
some macros of each rail with no fed strap across them, at any offset (run
I2). pdngen ends a macro's M8 straps inside the macro, so such a macro was
fed only along its unfed M9 straps to the core M8 at its ends (the east outer
data column drew 32.7 mV so). Each macro M8 strap is therefore carried on,
along its own track, across the macro grid's halo to the last M9 strap of
its rail in it, with a V8 array there, and the straps of abutting check
macros are joined (``flow/pdn_extend.tcl``, run after pdngen). The halo is
cleared of the core grid, so the track is free. On the side of a macro that
faces the nearest fed strap, the halo is the distance from the macro edge to
that strap's far edge plus 0.15 um, rounded up, and it must stay inside the
2.16 um in which no rows are made. The M9 offset (1.728 um, scanned in 0.054
um steps) is the one at which the largest of these halos over the data and
check macros is smallest.

The halos are listed below, in the die's axes. The inner check macro of each
pair reaches its fed strap through the joined M8 of its neighbour. The tag
macros' fed straps lie 3.3 um away, so their halos reach 1.3 um into the
rows, whose rails lose their stacks to the one strap there.

====================================  ============  ==========  ========
Macros                                Side          Needed      Halo
====================================  ============  ==========  ========
data, east outer (ways 4, 5)          west, VDD     1.86 um     2.0 um
data, west outer (ways 0, 1)          east, VSS     1.88 um     2.0 um
data, east inner (ways 6, 7)          west, VSS     1.05 um     1.2 um
data, west inner (ways 2, 3)          east, VDD     1.01 um     1.2 um
check, west outer (ways 0, 1)         west, VSS     1.22 um     1.4 um
check, east outer (ways 4, 5)         east, VDD     1.23 um     1.4 um
tag 0 and 1                           west, VSS     3.32 um     3.45 um
tag 2 and 3                           east, VDD     3.34 um     3.45 um
every other side                      \-            \-          0.1 um
====================================  ============  ==========  ========

The sizes below are set by the rules and by the stacks, not by the drop.

=========================  ==================  =====================================
Quantity                   Value               Bound
=========================  ==================  =====================================
M9 width, pitch            1.7 um, 5.4 um      whole strap of each rail across every
                                               7.5 um channel, 1.0 um spacing at 1.0
                                               um width and more
M8 over cells              0.08 um per gap     stack pads on both rails, 80 nm
                                               spacing to a pad edge under 120 nm
M8 over macros             0.16 um per gap     stack pads on both strips
Stack cuts, V4 to V8       two columns         M7 pad at most 640 nm wide (M7.W.2)
Stack cuts, V2 to V8       one column          M3 pad 40 nm across a rail, against
under a rail                                   380 nm with two columns, where the
                                               router left shorts (run F31)
=========================  ==================  =====================================

With this grid the estimate reads 0.89% (6.2 mV) on VDD and 1.26% (8.8 mV)
on VSS on F8's placed design (run I3), within the limit and the 1.5% aimed
at. The worst VDD node is the west check pair and the worst VSS node the
north tag macro (``u_tag_ram1``), whose current runs 76 um along M9. These
figures rest on the typical-only SRAM views and are estimates.

--------
15. Test
--------

Every functional flip-flop is a scan flip-flop, apart from the four
flip-flops of the reset synchronisers that have an asynchronous reset, which
no scan cell of the kit offers. There are eight chains. Chains 0 to 6 are in
the ``clk`` domain, balanced in length and stitched by location, and chain 7
is in the ``ring_clk`` domain. With about 10,550 ``clk`` flip-flops, a ``clk``
chain holds about 1,510, and one load takes about 15 us at the 100 MHz shift
clock. No chain ends on a synchroniser's first stage. During shift both reset
inputs are held at 1.

Within a chain, the flip-flops behind one clock gate are stitched as one
group, in a serpentine of their own, and the group takes its place in the
chain at its centre. A gated branch of the tree can be clocked up to 100 ps
apart from the free one, so every change of branch along a chain is a shift
path that needs hold buffers. Stitched by location alone, the chains changed
branch at 6,736 shift paths, grouped at 51 (runs F7 and F8).

Synthesis uses LVT for flip-flops and clock buffers, RVT where there is
slack, and SLVT only where repair needs it, with SLVT at most 25% of the
cells. Hold buffers must stay under 10% of the standard-cell area.

---------
16. Sizes
---------

The estimate below set the planned size of about 50,000 cells. The area
column uses the cell areas of section 12.1 and is an estimate.

============================================  ==========  ======  ===========
Unit                                          Flip-flops  Cells   Area (um2)
============================================  ==========  ======  ===========
Core ports (skid buffers, response queues)    3,000       7,000   1,494
Arbiter and lookup pipeline registers         1,000       2,500   515
Main tag pipeline with LRU state              1,300       5,000   844
Checker copy, delay registers, comparator     1,900       6,000   1,103
Data path (way select, correctors, merge)     900         8,000   1,038
Scrubber                                      350         4,500   543
Refill unit (two line buffers), memory port   1,200       3,500   667
Write-back buffer and eviction                600         1,500   309
Error log, counters, retire mask, injector    300         1,500   229
Ring interface and registers                  300         1,200   199
Repair, clock tree and hold buffers                       9,000   900
Total                                         10,850      49,700  7,840
============================================  ==========  ======  ===========

The number of refill entries is chosen so that the synthesised count comes
nearest to the planned size. The first synthesis (ORFS, slow corner) gave the
counts below, standard cells and the 20 macros together.

==============  ========  ======================
Refill entries  Cells     Area with macros (um2)
==============  ========  ======================
2               68,521    35,228
1               66,553    34,941
==============  ========  ======================

The build therefore has one refill entry, and a second miss waits until the
first refill ends. The count is still 33% above the plan. The two tag
pipelines account for most of the excess, with about 13,000 cells in the main
copy and 15,000 in the checker copy, against 5,000 and 6,000 planned.

The synthesis area counts the macros at their Liberty area, 26,143 um2, so
the standard cells of the one-entry build take 34,941 - 26,143 = 8,798 um2.
That is before scan insertion, clock tree and repair, and already above the
7,840 um2 estimated for the finished design. With the macros at their layout
area and the taps, it fills the planned core of section 12.1 to 54.4%, so the
outline fixed at RTL freeze will be larger than the planned one.

The frozen RTL synthesises to 70,371 cells with 35,721 um2 of area, the
macros counted at their Liberty area.

----------------
17. RTL freeze
----------------

The RTL is frozen at commit ``5af7020``, the last change to ``rtl/``. The
outline of section 12.1 was derived from its synthesis and is fixed. Any
later change to the RTL needs a reason from a timing or sign-off report, a
review finding or a failing test, and is listed in this section with that
reason. The changes made since the freeze are listed below.

======  ==========================================  ==============================================
Change  What changed                                Reason
======  ==========================================  ==============================================
1       The address part of the data check bits is  Sign-off of run F3c: 2,952 endpoints missed
        encoded in stage D and registered beside    setup at SS, nearly all from the set field of
        the execute stage. Stage E adds it to the   the execute stage through the decoders into the
        stored check bits, and its decoders and     port responses and write data (worst -316.8 ps).
        encoders see the data alone.                The set drove every decoder and encoder tree.
2       The error log holds the tag check of each   Bench run ``retirement`` (run C5): "threshold
        way retired on the threshold until the      reached by a read hit: tag check of set 30
        maintenance queue takes it                  lost, asked for by the retirement of way 0 at
        (``evict_taken``), instead of asking for    the correction answered in cycle 2503; dirty
        it in one cycle. A retirement reached by a  line 00e200780 not written back 1000 cycles
        tag count checks the set of that tag        later". The read's row rewrite always took
        correction.                                 the one cycle of the request.
3       The error log keeps a retirement's tag      Bench run ``retired_lines`` (run C6), findings
        check until a check of its set, granted     V1 to V4 of the design review: "push edge,
        after the queue took it, reports the set    offset 8: dirty line 00ee61180 of way 4,
        clear in stage D, and asks again after a    retired by its own correction, not written
        check that was replayed, left a line or     back 1000 cycles later"; "case replay: 5 of 8
        met a busy write-back buffer. An install    offsets lost the check 7 8 9 10 11";
        into a way that retired while its refill    "write-back busy: dirty line 00f061280 of way
        was out writes its rows but leaves the      4 ... not written back 1000 cycles after line
        entry invalid, so the waiting requests      00f001280 of way 0 in the same set"; "install:
        miss again.                                 line 00f281500 ... was installed into way 0
                                                    after that eviction read's correction retired
                                                    the way and the check of set 84 had run (way
                                                    0 count 2, mask 01)".
4       A check that reports its set open while     Bench run ``retired_lines`` (run C7), findings
        the write-back buffer is busy holds the     W1 to W3 of the design review: "busy spin:
        error log's request until the buffer is     port 0 alone gave 100 hit responses in 249
        free. An install into a way that retired    cycles while the check of set 76 waited for
        in flight no longer matches the data and    the write-back buffer, which holds line
        check injection. The tag check's clear and  00fa01300 until its write response (249
        open reports join the lockstep compare.     before the retirement)"; "install two bits:
                                                    two-bit data flip armed for 00f481580 half 0
                                                    was made (INJECT[0] reads 0) at the install
                                                    into retired way 0, whose entry stays
                                                    invalid; the next reads of the line were
                                                    served by the refetch and nothing was logged
                                                    as uncorrectable (log valid 0, cause 1)".
5       The memory port ends a write-back burst at  Bench run ``hazards``, case
        its last transfer also when a refill read   ``write_response``: "write response with the
        starts at that edge.                        refill read, misses with dirty victims in set
                                                    22: requests still waiting after 3000 cycles,
                                                    port 0 4, port 1 4"; "no write-back sent for
                                                    the dirty victims of misses in set 22".
6       The drop queued by a write hit that finds   Bench run ``hazards``, case ``clean_write``:
        an uncorrectable word in a clean line's     "fault_uncorrectable without an uncorrectable
        row clears the dirty bit that the write     event"; "unexpected rsp_error"; "line
        set in D, and other lookups are replayed    013600780 not read again from the memory".
        until the drop is granted (section 6.2).
7       After an install the refill entry settles   Bench run ``hazards``, case ``one_way``: "one
        until the waiting head request of each      way left: request 4 of port 1, accepted at
        port has looked up, its way is no victim    cycle 12424, waited 13632 cycles as the oldest
        meanwhile, and the entry passes to the      of its port, bound 2760".
        other port's waiting miss (section 4.6).
8       The reset synchronisers of ``clk`` and      Bench run ``hazards``, case ``reset_phase``,
        ``ring_clk`` clear only their first flop    the memory taking its inputs 20 ps before the
        asynchronously, and their outputs change    edge: "mem_req_valid fell inside the
        at clock edges (section 2).                 write-back burst of 013e00f00 after 1 beats";
                                                    "p0_req_ready 1 to 0, ..., between clk edges";
                                                    "ring_in_ready 1 to 0 at 58164.195 ns, between
                                                    ring_clk edges".
9       A line drop that leaves the entry invalid   Bench run ``hazards``, case ``tag_drop``:
        and clean takes no tag-target injection.    "INJECT[0] reads 0 with the refetch of
                                                    013c01180 held, so the drop's invalid entry
                                                    took the flip".
10      The clearing drop of a failed write hit     Bench run ``hazards``, case
        waits in a drop register of two entries,    ``queue_full_write``: "write hit on a broken
        which the arbiter serves ahead of the       clean row with the maintenance queue full,
        maintenance queue. Row checks are held in   offset 3: write of cec409960 accepted at edge
        A from the write until two cycles after     46472, 3 edges after the burst's first
        the drop's grant (section 6.2).             requests, answered at edge 46488 with
                                                    rsp_error; the line was clean"; "line
                                                    cec409940 not read again from the memory";
                                                    "write hit 240 cycles ahead of the
                                                    scrubber's row check of its broken clean
                                                    row: fault_uncorrectable is 1, expected 0".
11      The scrubber's tag check of each set        Bench run ``hazards``, case
        enters the maintenance queue and takes its  ``scrub_tags_busy``: "scrubber tag check
        round-robin turn, instead of waiting for a  under read hits in way 4: one-bit flip in the
        slot that no requester wants. The walk      tag entry of 00ba00580 (set 22) not found
        stays on the first row of each set until    within 36000 cycles of CONTROL[0] set;
        the check is queued, whether or not way 0   fault_corrected is 0", and the same in way 0.
        is in use, and the tag macro address no
        longer selects a scrubber request
        (sections 4.7 and 7).
12      The memory port chooses its next request    Sign-off extraction of run F23, timed at
        and the data to load from registers and     SS: ``mem_req_ready`` reached
        requests alone, and ``mem_req_ready``       ``u_mem_port.mem_req_addr[21]`` through nine
        joins only the last gate of the request     cells, slack -10.0 ps, after change 5 had
        register's enable.                          rearranged the enable logic.
13      A write hit to a clean line that its port   Bench run ``hazards``, case
        cancels in R or E, after its dirty-bit      ``cancelled_write``: "write hit cancelled
        write in D, is followed by a restore, a     behind a read, offset 1: write of 5b3b468f0
        drop that writes the entry valid and        accepted at edge 82007, 1 edges after the
        clean. The drop register holds four         read of eac54d340, answered at edge 82470
        entries, and every queued request waits in  with rsp_error; the line was clean";
        A while a clearing drop may be pending in   "fault_uncorrectable is 1, expected 0"; "line
        T (section 6.2).                            5b3b468c0 not read again from the memory";
                                                    the same at offsets 2 and 3, behind a failed
                                                    write hit and behind a read miss. Without
                                                    the hold, a first form of the case: "refill
                                                    read not sent within 400 cycles".
14      The scrubber's tag check is a background    Bench run ``hazards``, case
        request, which the arbiter grants only in   ``scrub_idle_slots``: "read hits one at a
        a slot that no other requester wants, and   time into an idle slice, scrubber enabled:
        it enters the maintenance queue after 16    read hit of 00bc08e40 on port 0 accepted at
        cycles without one (sections 4.7 and 7).    edge 96806, answered at edge 96813: latency
                                                    7 cycles, expected 6", 3 of 512 hits in
                                                    4,608 cycles.
15      A write hit to a clean line is replayed in  Bench run ``hazards``, case ``restore_loop``:
        T while an older lookup of its port in D    "write hit of C on port 1, port 0's miss of B
        or one stage further is replayed or parked  at edge 2 and write of A at edge 3: read of B
        (section 4.4), so no such lookup cancels    of d209f1330 on port 0 not answered within
        it after its dirty-bit write and the        975 cycles (bound 246)", the same for the
        restore of change 13 follows only an        three requests behind it, and "0 refill reads
        uncorrectable word found in E.              sent"; case ``cancelled_write_injection``:
                                                    "tag bit 2 of 76dc20400 armed over a write
                                                    cancelled 1 edges behind a miss: INJECT[0]
                                                    read 0 with the miss held, and no error was
                                                    logged for 76dc20400 afterwards".
16      A correctable tag entry is logged and       Bench run ``hazards``, case
        counted by the lookup whose tag write       ``restored_write_injection``: "tag bit 2 of
        rewrites it, no longer by the core-port     3a8f60a80 armed over a write on port 1 two
        lookups and reporting tag checks that read  edges behind the failing read of b43c61780:
        it. A lookup that writes no tags asks for   INJECT[0] read 0 with the refetch of
        a check of the set as before (section       b43c61780 held, and afterwards no cause 3
        6.1).                                       entry for set 42 was logged and no error was
                                                    lost (overflow 0): the flip was neither
                                                    logged nor counted"; "correction counts rose
                                                    by 0 in all, expected 1 for way 4 of
                                                    3a8f60a80"; the same for tag bits 13 and 28.
                                                    The restore of change 13 rewrote the flipped
                                                    entry without a log entry.
======  ==========================================  ==============================================

The codes of section 5 are linear, so the split leaves every check bit and
syndrome as it was. A Yosys miter of the datapath before and after the change,
with the clock gates taken as plain wires, was proved by induction from a
zero start, and the bench, coverage and mutants pass with it.

With change 2 the eleven bench runs pass, the ``retirement`` run among
them, and so do coverage (99.8% of lines, 98.2% of branches) and mutants (28
of 30, and 20 of 20 in control logic) in run C5b. The reference model already checks
the set of the correction after a threshold retirement, tag corrections
included, and is unchanged.

With change 3 the twelve bench runs pass, ``retired_lines`` among them, and
the other eleven give the cycle counts they gave before it. Coverage (99.8%
of lines, 98.4% of branches) and mutants (28 of 30, and 20 of 20 in control
logic) pass in run C6b. The reference model now leaves the tag entry of
such an install invalid and refetches the line, with a directed test of its
own, and ``make pytest`` and ``make model`` were run on the changed tree.

With change 4 the twelve bench runs pass (run C7b). Port 0 alone keeps
every cycle while a retirement's check waits for the write-back buffer, the
two-bit flip of an install into a retired way is made at the refetch's
install and reported at the next read, and the case ``install`` of
``retired_lines`` now requires its one-bit flip at the refetch's way, which
retires at the threshold of 1. Coverage (99.8% of lines, 98.4% of
branches) and mutants (28 of 30, and 20 of 20 in control logic) pass in run
C7b. The reference model makes the same injection at the refetch, with a
directed test of its own, and ``make pytest`` and ``make model`` pass.

With changes 10 to 12 the twelve bench runs pass (runs C10 and C10b), and
so do coverage (99.8% of lines, 98.5% of branches) and mutants (29 of 30,
and 19 of 20 in control logic). The case ``queue_full_write`` passes with
the write accepted 2 to 6 edges after the burst's first requests. The
proof of mutant 22 now also matches the drop register, which is loaded only
from line drops of stage E, and counts every maintenance tag check among
the lookups whose tag bits the mutant may change. A tag check logs its tag
errors with the tag bits of the address at 0, so a check's own tag bits
reach no port. With change 11 the arbiter has no request outside its
round-robin turn, so the tag macro address is chosen from the granted
candidate or a pending tag write alone. The scrubber's tag checks take one
lookup slot in every 256 cycles, so the workload's read hits give 127.49
bits per cycle with the scrubber enabled, and the bench's throughput
checks allow for that slot (interface section 3.5). A disabled walk now
stops at the first row of the next set, and the run ``resets`` enables the
scrubber while ``clk`` is in reset, so that the sweep clears its marked
rows first. Change 12 was proved equal to the memory port before it by a
Yosys equivalence run of the module. The reference model and the protocol
models hold no rule that the changes alter, and are unchanged.

With changes 13 and 14 the twelve bench runs pass (run C11), and so do
coverage (99.9% of lines, 98.7% of branches) and mutants (29 of 30, and 19
of 20 in control logic, with the two survivors that the proofs of
``tests/test_mutant_proofs.py`` show to change no port). The cases
``cancelled_write`` and ``scrub_idle_slots`` pass, and the read hits of the
workload give 127.53 bits per cycle with the scrubber enabled. The queued
tag bit proof follows the wider lookup record and the mark of a write
cancelled in R. The reference model and the protocol models are unchanged.
