==========================================
Gizycko-L2C Slice Interface Specification
==========================================

----------
1. Design
----------

The ``l2c_slice`` block is one 64 KB slice of a shared L2 cache. It is 8-way
set-associative, write-back and write-allocate, with 128 sets of 64-byte lines.
Two core ports share one tag lookup per cycle, and one memory port carries
refills and write-backs. Three sticky fault outputs report lockstep mismatches,
corrected errors and uncorrectable errors. Configuration, error logs and fault injection are reached
over an 8-bit register ring that chains the slices of the chip.

The slice has two clocks, which are asynchronous to each other. Their periods
are given in the table below.

=============  ===========  ==========  ====================================
Clock          Function     Scan shift  Logic clocked
=============  ===========  ==========  ====================================
``clk``        1.25 ns      10 ns       core ports, memory port, cache, faults
``ring_clk``   5.0 ns       10 ns       ring interface and ring registers
=============  ===========  ==========  ====================================

The build has one refill entry (``REFILLS`` = 1), and no parameter is set at
the top. In function mode ``scan_en`` and ``test_mode`` must be 0.

Throughout this document, a transfer happens at a rising edge of the port's
clock where both valid and ready are 1. Cycle counts are counted in edges of
``clk`` from the edge of the request's transfer.

--------
2. Ports
--------

Every port is listed below by interface, in the order of the module header.
The column "In reset" gives the value that an output holds while its domain
is in reset (section 8).

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the table below.

==============  ====  =====  ========  =========================================
Port            Dir   Width  In reset  Description
==============  ====  =====  ========  =========================================
``clk``         in    1                cache clock
``rst_n``       in    1                reset of the ``clk`` domain, active low
``ring_clk``    in    1                ring clock
``ring_rst_n``  in    1                reset of the ``ring_clk`` domain, active low
``scan_en``     in    1                scan shift enable, also opens clock gates
``test_mode``   in    1                test mode, also opens clock gates
``scan_in``     in    8                scan chain inputs, one per chain
``scan_out``    out   8      0         scan chain outputs, one per chain
==============  ====  =====  ========  =========================================

Both resets may be asserted and released at any phase of their clocks, and
the slice takes both edges in step with its own clocks (section 8). ``scan_in`` is read by no function logic, and ``scan_out`` is 0 in the
RTL. Both are connected to the scan chains when the chains are stitched.

2.2 Core ports
--------------

The two core ports are identical. The table lists port 0, and port 1 has the
same signals with the prefix ``p1_``. All are in the ``clk`` domain. Every
response output except ``p0_rsp_valid`` is driven directly from a flip-flop,
and ``p0_rsp_valid`` is a flip-flop gated by the reset.

===================  ====  =====  ========  =====================================
Port                 Dir   Width  In reset  Description
===================  ====  =====  ========  =====================================
``p0_req_valid``     in    1                request valid
``p0_req_ready``     out   1      0         request ready
``p0_req_addr``      in    36               byte address, bits [3:0] ignored
``p0_req_write``     in    1                1 for a write, 0 for a read
``p0_req_wdata``     in    128              write data, byte k in bits [8k+7:8k]
``p0_req_wstrb``     in    16               byte strobes, bit k enables byte k
``p0_req_id``        in    8                request identifier
``p0_rsp_valid``     out   1      0         response valid
``p0_rsp_ready``     in    1                response ready
``p0_rsp_rdata``     out   128              read data, 0 for writes and errors
``p0_rsp_id``        out   8                identifier of the request
``p0_rsp_write``     out   1                ``req_write`` of the request
``p0_rsp_error``     out   1                the request failed
===================  ====  =====  ========  =====================================

2.3 Memory port
---------------

The memory port signals are listed below. All are in the ``clk`` domain.
Every request output except ``mem_req_valid`` is driven directly from a
flip-flop, and ``mem_req_valid`` is a flip-flop gated by the reset (note 1).

===================  ====  =====  ========  =========================================
Port                 Dir   Width  In reset  Description
===================  ====  =====  ========  =========================================
``mem_req_valid``    out   1      note 1    request beat valid
``mem_req_ready``    in    1                request beat ready
``mem_req_addr``     out   36               line address, bits [5:0] are 0
``mem_req_write``    out   1                1 for a write-back beat, 0 for a read
``mem_req_wdata``    out   128              write-back data, 0 on a read
``mem_req_last``     out   1                last beat of the request
``mem_req_poison``   out   1                the line written back is poisoned
``mem_req_id``       out   3                {epoch, entry[1:0]}
``mem_rsp_valid``    in    1                response beat valid
``mem_rsp_ready``    out   1      0         response beat ready
``mem_rsp_rdata``    in    128              read data, ignored on a write response
``mem_rsp_id``       in    3                ``mem_req_id`` of the request answered
``mem_rsp_last``     in    1                last beat of the response
``mem_rsp_error``    in    1                the memory could not serve the request
===================  ====  =====  ========  =========================================

Note 1: ``mem_req_valid`` stays 1 during a reset of ``clk`` alone until a
write-back burst that had started has sent its last beat (section 8.1). It is
0 otherwise.

2.4 Fault outputs
-----------------

The fault outputs are listed below. They are in the ``clk`` domain and are
driven directly from flip-flops.

=======================  ====  =====  ========  ==========================================
Port                     Dir   Width  In reset  Description
=======================  ====  =====  ========  ==========================================
``fault_lockstep``       out   1      note 2    main and checker tag pipelines disagreed
``fault_uncorrectable``  out   1      note 2    data was lost or is held back as poisoned
``fault_corrected``      out   1      note 2    a single-bit error was corrected
=======================  ====  =====  ========  ==========================================

Note 2: The fault outputs have a synchronous reset. After ``rst_n`` falls
they keep their values until the reset has passed the synchroniser at the
second edge of ``clk`` (section 8), and they are 0 from the next edge.

2.5 Ring
--------

The ring ports are listed below. All are in the ``ring_clk`` domain.
``ring_in_*`` comes from the previous slice or the ring master, and
``ring_out_*`` goes to the next slice.

===================  ====  =====  ========  ===============================
Port                 Dir   Width  In reset  Description
===================  ====  =====  ========  ===============================
``ring_in_valid``    in    1                byte valid
``ring_in_ready``    out   1      0         byte ready
``ring_in_start``    in    1                first byte of a packet
``ring_in_data``     in    8                byte
``ring_out_valid``   out   1      0         byte valid
``ring_out_ready``   in    1                byte ready
``ring_out_start``   out   1                first byte of a packet
``ring_out_data``    out   8                byte
===================  ====  =====  ========  ===============================

----------------------
3. Core port protocol
----------------------

3.1 Transfers
-------------

Every request is one 16-byte beat. Once ``req_valid`` is 1, the requester must
hold it and every request signal stable until the transfer. The slice may
change ``req_ready`` in any cycle, and the requester must not wait for
``req_ready`` before it asserts ``req_valid``. Responses follow the same rules
in the other direction. The slice holds ``rsp_valid`` and the response stable
until the transfer, and the requester may hold ``rsp_ready`` at 0 for any
number of cycles.

The slice does not interpret ``req_id``. A requester that keeps more than one
request outstanding with the same identifier can only tell their responses
apart by the ordering rules of section 3.4.

3.2 Addresses and data
----------------------

A request addresses the 16 bytes from ``{req_addr[35:4], 4'h0}`` upward. Byte k
of ``req_wdata`` and ``rsp_rdata`` is the byte at address
``{req_addr[35:4], k}``. The address splits into a tag ``addr[35:13]``, a set
``addr[12:6]``, a half line ``addr[5]`` and a beat within the half
``addr[4]``.

A write stores the bytes whose strobe is 1 and leaves the others. A write with
every strobe at 0 is handled as any other write. It allocates the line on a
miss and marks the line dirty, and it changes no byte.

3.3 Responses
-------------

Every request gets exactly one response, on the port that accepted it, with
``rsp_id`` equal to ``req_id`` and ``rsp_write`` equal to ``req_write``. A read
returns the 16 bytes in ``rsp_rdata``. A write returns ``rsp_rdata`` at 0 once
its bytes are in the cache. A response with ``rsp_error`` at 1 has
``rsp_rdata`` at 0, and a write that gets ``rsp_error`` changes nothing in the
cache. The cases that give ``rsp_error`` are listed in section 4.

3.4 Ordering and visibility
---------------------------

The slice keeps two ordering rules.

1. Every request of one port responds in the order in which the requests of
   that port were accepted, whatever their lines, and each sees the writes of
   the same port accepted before it.
2. Between the two ports the order of the lookup grants decides, and it is
   free. A read from one port and a write to the same bytes from the other,
   both outstanding at once, may see each other in either order. Two such
   writes may leave the bytes of either one.

A request accepted at or after the edge at which a write's response was
transferred sees that write, whichever port it comes from. Every read returns
for each byte the value of one write to that byte (or of the memory) that
is consistent with a single order of all lookups.

3.5 Latency and throughput
--------------------------

A read hit accepted at edge 0, with the pipeline idle and ``rsp_ready`` at 1,
has ``rsp_valid`` at 1 after edge 5, and its response is transferred at edge
6. The hit latency is therefore 6 cycles, against a bound of 7. A write hit
has the same latency. A miss waits, without taking lookup slots, until its
line is installed, then looks up again and hits. Its latency is that of the
refill and the install plus the hit latency, so it depends on the memory. The
later requests of the same port wait behind it, because the port answers in
order.

The slice has one refill entry, which the two ports take in turn when both
have misses waiting. A miss at the head of its port is therefore answered
within three refills: the rest of the refill in flight, one refill of the
other port, and its own. It takes four if its lookup is replayed just as the
entry frees. One refill with a dirty victim takes about L + 40 cycles, where
L is the memory's read latency in cycles, so the bound is about 4(L + 40)
cycles (1,760 cycles at L = 400). A request behind k others of its port
waits at most 4(k + 1) refills. The bound holds while both ports take their
responses, and a memory whose write latency exceeds its read latency adds
the difference once for each refill with a dirty victim. Drops, retirements
and memory errors can add refills.

The slice makes one lookup per cycle for both ports together. With the
scrubber disabled (``CONTROL[0]`` at 0), read hits from both ports sustain one
128-bit response per cycle in total (12.8 GB/s), and a single port alone can
take every cycle. The enabled scrubber needs one lookup slot for the tag
check of each set in each pass. It takes a slot that no request wants, so a
read hit into an idle pipeline is still answered in 6 cycles. Only when
requests leave no free slot for 16 cycles does the check take one from them,
at most one in every 256 cycles. Read hits then sustain at least 255
responses in every 256 cycles (127.5 bits per cycle, 12.75 GB/s), from both
ports together or from one port alone. A write hit, and every
lookup that writes the tags, keeps the third slot behind it empty, so write
hits alone sustain one write every two cycles. Requests that wait for a refill
or a write-back take no lookup slot, so the other port keeps its full rate of
hits. Back-pressure on one port's responses never stalls the other port.

--------------------------------
4. Errors seen at the core ports
--------------------------------

The data array and the tag array are protected by SEC-DED codes that also
cover the row and the way, so a read from a wrong row or a wrong macro is
uncorrectable. A read checks the two 64-bit words of its beat. A write hit
reads the whole 256-bit row and checks all four words before it merges its
bytes. The outcome of every error case at the core ports is given in the
table below. The log causes are those of ``ERR_INFO`` (section 7.5).

.. list-table::
   :header-rows: 1
   :widths: 26 22 18 8 36

   * - Event
     - Response
     - Fault output set
     - Cause
     - Afterwards
   * - correctable data word
     - normal, corrected data
     - ``fault_corrected``
     - 1
     - row rewritten, count of the way incremented
   * - correction count of a way reaches ``CONTROL[15:8]``
     - normal, corrected data
     - ``fault_corrected``
     - 1
     - way retired, lines of retired ways in the set written back if dirty
       and invalidated
   * - uncorrectable data, clean line
     - normal, data from a refill
     - none
     - 2
     - line invalidated, way retired, line refetched into another way
   * - uncorrectable data, dirty line
     - ``rsp_error``
     - ``fault_uncorrectable``
     - 2
     - line poisoned, way retired
   * - any access to a poisoned line
     - ``rsp_error``
     - ``fault_uncorrectable``
     - none
     - line stays poisoned
   * - correctable tag entry
     - normal
     - ``fault_corrected``
     - 3
     - entry rewritten, count of the way incremented
   * - uncorrectable tag entry, lookup hits another way
     - normal
     - ``fault_uncorrectable``
     - 4
     - way retired
   * - uncorrectable tag entry, lookup hits no other way
     - ``rsp_error``, no refill
     - ``fault_uncorrectable``
     - 4
     - way retired
   * - correctable word in the eviction read of a dirty line
     - none
     - ``fault_corrected``
     - 1
     - write-back sent with the corrected data, count of the way incremented
   * - uncorrectable row in the eviction read of a dirty or poisoned line
     - none
     - ``fault_uncorrectable``
     - 2
     - write-back sent with ``mem_req_poison``, way retired
   * - ``mem_rsp_error`` on a beat of a refill
     - ``rsp_error`` for every request waiting for its line
     - none
     - 5
     - line not installed, logged once per refill however many beats carry
       the error
   * - ``mem_rsp_error`` on a write response
     - none
     - none
     - 5
     - logged with the address of the line written back, nothing else

A way is retired at a correction that leaves its count at or above the
threshold in ``CONTROL[15:8]``. A threshold of 0 disables retirement by
corrections. A way
is never retired while it is the only way that is not retired. Its lines are
then invalidated or poisoned as the table says, and the refetch goes into the
same way. A retired way is never chosen as a victim and never refilled.
Lookups still hit valid lines in a retired way until a tag check of their set
has written them back and invalidated them. That check is made at once for
the set of a retirement on the threshold, whether a lookup, an eviction read
or the scrubber found the correction, and by the scrubber for every other
set. The request for it is made again until a check leaves no line of a
retired way in the set, also when a check is replayed or meets a busy
write-back buffer, so it is never lost. After a check that met a busy
buffer, the request waits for the buffer to be free and takes no lookup slot
meanwhile. A further check asked for by one of
the scrubber's checks can be dropped, and the scrubber then clears the set in
its next pass.

A core read logs and counts a correction once, and the rewrite of the row
that follows logs nothing. A lookup that corrects several words logs one
entry, with the syndrome of the lowest-numbered corrected word, and counts
one correction. A write hit corrects the row as it writes it. A repair that
finds the maintenance queue full is dropped, and the error is then found,
logged and counted again by the next read or by the scrubber.

A correctable tag entry is logged and counted by the lookup whose tag write
rewrites it. Every tag write rewrites the eight entries of its set
corrected, so an entry is counted once however many lookups read it before
that write. Each of them sets ``fault_corrected``. A lookup that writes no
tags, a read hit for example, asks for a tag check of the set, and that
check rewrites and logs the entry. A check that is dropped because the
maintenance queue is full, or that is replayed, leaves the entry in the
array until the next tag write of its set, which then logs and counts it.
The next lookup that reads the entry asks for a check again, and the
scrubber's tag check of the set makes one in every pass.

A poisoned line holds the tag state valid 0, dirty 1. It leaves the cache only
by a write-back with ``mem_req_poison`` at 1, either as a victim or when the
scrubber clears a retired way. The memory must keep the poison of such a line
and answer every later read of it with ``mem_rsp_error``, until the line is
written again by a write-back without poison. The slice writes only whole
lines, so a poisoned line stays in error until then.

An uncorrectable tag entry may have held a dirty line of any tag in its set.
It is never chosen as a victim and never written back, and it stays until the
next reset of ``clk``. Every lookup in its set that misses therefore gets
``rsp_error`` until then. A lookup checks all eight entries of its set, and
every lookup in that set that is not cancelled behind an older lookup of its
port sets ``fault_uncorrectable``. The entry is logged with cause 4 at every
such core-port lookup, a replayed one again at each pass, and at every tag
check of the scrubber's walk. Installs, eviction reads, row checks and the
other maintenance lookups do not log it.
The entry's way is retired at the first lookup that logs it.

The scrubber finds errors in rows that no request reads. It handles them as
the table says, without a response, and it refetches nothing. Errors that it
finds are logged and set the fault outputs as above. An uncorrectable row of
an invalid line holds no data and is neither logged nor retired. The scrubber
reads one row of one way every 16 cycles, row by row with ways 0 to 7 for each
row, and defers a read while that way is in use. A full pass over the 2,048
rows therefore takes 32,768 cycles when the slice is idle. A row whose way
stays in use for the whole 16-cycle interval is passed over until the next
pass, so a stream that keeps one way in use at every edge leaves rows of that
way unread while the other ways are read at the normal rate. Before the first
row of each set the scrubber checks the set's tag entries. The check takes a
lookup slot that no request wants, or after 16 cycles without one, a slot in
the maintenance queue's turn. The walk goes on to the row only once the check
has been granted or queued, so every set is checked once in every pass under
any traffic.

------------------------
5. Memory port protocol
------------------------

The memory port follows the transfer rules of section 3.1. The slice holds
``mem_req_valid`` and the request stable until the transfer, and the memory
holds ``mem_rsp_valid`` and the response stable until the transfer.

5.1 Refill reads
----------------

A refill read is one request beat with ``mem_req_write`` 0, ``mem_req_last``
1, ``mem_req_wdata`` 0 and ``mem_req_id`` = {epoch, entry}, where entry is the
refill entry, 0 in this build. The memory answers with four beats, each with
the same ``mem_rsp_id``, in line order. Beat 0 holds bytes 15:0 of the line,
and ``mem_rsp_last`` is 1 on beat 3 only. The write response of a write-back
may come before, between or after the beats of a read.

When ``mem_rsp_error`` is 1 on any beat of a read, the line is not installed.
The memory must still send all four beats. The request at the head of each
port that waits on that refill gets ``rsp_error``. A request that waited on
the entry for a free entry or a victim looks up again. Later requests to the
line look up again and start a new refill. The victim was removed before the
read was sent, so it stays removed.

5.2 Write-backs
---------------

A write-back is four request beats with ``mem_req_write`` 1 and
``mem_req_id`` = {epoch, 3}. Every beat carries the line address, beat b holds
bytes 16b+15 to 16b of the line, and ``mem_req_last`` is 1 on beat 3 only.
``mem_req_poison`` is 1 on every beat when the line is poisoned and 0 on every
beat otherwise. ``mem_req_valid`` stays 1 from the first beat to the last, and
no other request is sent between them.

The memory answers a write-back with one response beat with ``mem_rsp_id`` =
{epoch, 3} and ``mem_rsp_last`` 1. Its ``mem_rsp_rdata`` is ignored. The
write-back is in flight from its first beat until that response, and requests
to its line wait until then.

5.3 Limits and ordering
-----------------------

At most one read and one write-back are outstanding. A write-back has
priority over reads, and a dirty victim's write-back is sent before the read
of the refill that displaced it. A read of
a line is never sent while a write-back of that line is in flight, so the
memory needs no ordering of its own between a write-back and a read.

``mem_rsp_ready`` is 1 outside a reset of ``clk``. The release of ``rst_n``
passes the reset synchroniser, and ``mem_rsp_ready`` rises at the third edge
of ``clk`` at which ``rst_n`` is 1. The memory may hold
``mem_req_ready`` at 0 for any number of cycles. Refills then wait, while
hits on both core ports go on.

5.4 Epoch
---------

Bit 2 of ``mem_req_id`` is the epoch. It is 0 after a reset of both domains
and toggles at every release of ``rst_n``, so the first requests after
power-on carry epoch 1. A response whose epoch differs from the current one
is accepted and dropped, and it changes nothing in the cache. While the
responses of requests sent before a reset of ``clk`` drain (section 8.1),
every response is dropped, whatever its epoch.

----------------
6. Fault outputs
----------------

Every fault output is set by its event and stays at 1 until it is cleared by a
write of ``FAULT_CLEAR`` or by a reset of ``clk``. A reset of ``ring_clk``
alone leaves it as it is. When an event and a clear of the same output fall on
the same edge, the output stays at 1.

``fault_corrected`` and ``fault_uncorrectable`` follow the cases of section 4.
For an event found by a lookup, the output is 1 no later than two cycles after
the lookup's response is first valid.

``fault_lockstep`` is set when a result of the main tag pipeline differs from
that of the checker copy, which runs two cycles behind. The mismatch is
registered, and the output rises at the next edge, at most three cycles after
the checker's result. For the self-test of section 7.5, ``fault_lockstep`` is
1 no later than edge 8 after the transfer of the first core-port request
granted once the arming has taken effect, when no other request is in the
pipeline. The self-test changes no response.

----------------
7. Register ring
----------------

7.1 Packets
-----------

The ring carries bytes with a valid/ready handshake on each side.
``ring_in_start`` and ``ring_out_start`` are 1 on the first byte of a packet
and 0 on the others. Every packet is 7 bytes long, as listed below.

=====  =================  ==========================================
Byte   Command            Response
=====  =================  ==========================================
0      header, bit 7 = 0  header ``0x80``
1      opcode             opcode of the command with bit 7 set
2      register address   register address of the command
3      data [7:0]         data [7:0]
4      data [15:8]        data [15:8]
5      data [23:16]       data [23:16]
6      data [31:24]       data [31:24]
=====  =================  ==========================================

A command's header holds the hop count in bits [6:0]. The opcodes are
``0x01`` (read) and ``0x02`` (write). The data bytes of a read command are
ignored.

7.2 Forwarding and hop count
----------------------------

A slice that receives a command with hop count 0 consumes it and does not
forward any of its bytes. A command with hop count n > 0 is forwarded with
hop count n - 1, and response packets are forwarded unchanged. The first slice
after the ring master is therefore reached with hop count 0, the second with
1, and so on.

Forwarding is cut-through through one register stage, so a byte can leave on
``ring_out`` in the ``ring_clk`` cycle after it was accepted on ``ring_in``.
Outside reset the slice never drops a byte and never interleaves the bytes of
two packets. ``ring_in_ready`` is 0 from the last byte of a consumed command
until the last byte of its response has entered the output stage, so the
response always goes out between forwarded packets. Bytes that arrive outside
a packet are dropped.

A byte with ``ring_in_start`` at 1 always begins a new packet. A packet cut by
the reset of an earlier slice is forwarded as far as it came, and a cut
command with hop count 0 is dropped without a response.

7.3 Responses
-------------

A consumed command is answered with one response packet. Bit 6 of the response
opcode is 1 when the access could not be made, in the cases below.

* The register address is not in the map of section 7.4. The data is 0.
* The opcode is neither read nor write. The data is 0.
* A write to a read-only register. The data is 0, and nothing is written.
* A read of a ``clk``-domain register while ``clk`` is in reset. The data
  is 0.
* A write of ``SELFTEST``, ``FAULT_CLEAR`` or ``ERR_POP`` while ``clk`` is in
  reset. The data echoes the command, and the write has no effect.

Otherwise a read returns the register's value, and a write returns the 32
data bits of its command, also those of fields that are not stored. A read
of a write-only register returns 0 with bit 6 at 0.
Whether ``clk`` is in reset is seen through a two-flop synchroniser, so an
access within three ``ring_clk`` cycles of an edge of ``rst_n`` may take
either outcome.

A write takes effect in the ``clk`` domain no later than the transfer of the
last byte of its response.

7.4 Register map
----------------

The registers are 32 bits wide. They are listed below with their access,
their clock domain and their value after reset. RO registers are read-only
and W registers are write-only.

=======  ==================  ======  =========  ===============
Address  Name                Access  Domain     Reset value
=======  ==================  ======  =========  ===============
0x00     ``ID``              RO      ring       ``0x4C32_0001``
0x01     ``CONTROL``         RW      ring       ``0x0000_0801``
0x02     ``STATUS``          RO      clk        ``0x0000_0000``
0x03     ``INJECT``          RW      ring       ``0x0000_0000``
0x04     ``INJECT_ADDR``     RW      ring       ``0x0000_0000``
0x05     ``SELFTEST``        W       ring       none
0x06     ``FAULT_CLEAR``     W       ring       none
0x08     ``ERR_ADDR``        RO      clk        ``0x0000_0000``
0x09     ``ERR_INFO``        RO      clk        ``0x0000_0000``
0x0A     ``ERR_POP``         W       ring, clk  none
0x10+n   ``CORR_COUNTn``     RO      clk        ``0x0000_0000``
=======  ==================  ======  =========  ===============

The index n runs from 0 to 7. Every other address is unknown. Fields not listed below read 0 and ignore
writes.

7.5 Register fields
-------------------

``CONTROL`` sets the scrubber and the retirement threshold.

========  ========================  =====  =====================================
Bits      Field                     Reset  Description
========  ========================  =====  =====================================
[0]       scrub enable              1      1 lets the scrubber run
[15:8]    correction threshold      8      corrections of one way that retire it
========  ========================  =====  =====================================

``STATUS`` reports the state of the ``clk`` domain. Bit 0 rises when the
initialisation sweep after a reset of ``clk`` ends.

========  ========================  =========================================
Bits      Field                     Description
========  ========================  =========================================
[0]       init done                 the sweep has ended and the ports are open
[15:8]    retire mask               bit n is 1 when way n is retired
[16]      lockstep fault            value of ``fault_lockstep``
[17]      uncorrectable fault       value of ``fault_uncorrectable``
[18]      corrected fault           value of ``fault_corrected``
========  ========================  =========================================

``INJECT`` arms the error injector. The fields below are held until the next
write. A write with bit 0 at 0 cancels an injection that is armed and not yet
made.

========  ========================  =========================================
Bits      Field                     Description
========  ========================  =========================================
[0]       arm                       write 1 to arm one injection, reads 1
                                    until the injection has been made
[2:1]     target                    0 data row, 1 check row, 2 tag entry,
                                    3 no injection
[3]       two bits                  1 flips the second bit as well
[11:4]    first bit                 index of the first bit flipped
[19:12]   second bit                index of the second bit flipped
========  ========================  =========================================

The bit index counts in the word written. A data row has 256 bits, so every
index is valid. A check row has 32 bits (bit 8k+j is check bit j of word k),
and a tag entry has 32 bits in the layout of the tag macro (tag [22:0], valid
[23], dirty [24], check [31:25]). For these two targets only bits [4:0] of the
index are used. The flipped bits are the OR of the two one-hot positions, so
two equal indices flip one bit.

``INJECT_ADDR`` selects the write that takes the injection.

========  ========================  =========================================
Bits      Field                     Description
========  ========================  =========================================
[30:0]    address                   ``addr[35:5]`` of the write: line and
                                    half, the half ignored for a tag entry
========  ========================  =========================================

The injection is made on the next matching write of the target array after the
arming has taken effect. For the data and check targets, core write hits,
installs and row checks match when their line and half equal ``INJECT_ADDR``.
An install into a way that retired while its refill was out does not match,
and the injection is made at the refetch's install.
A row check by a maintenance request always writes its row back, repaired or
as it was read. For the tag target, the tag writes of the line that leave its
entry valid or dirty match (an install, the dirty bit of a write hit, a
poisoning). The invalidation of a victim and the rewrite of a corrected entry
do not. Writes of the initialisation sweep never match. The bits are flipped
in the word as it is written, after its check bits were computed. A write
hit behind an older request of its port that is looked up again or waits
for a refill does not write its dirty bit, so the injection stays armed for
the write's next lookup. A write hit that finds an uncorrectable word in its
clean row has its dirty bit cleared again by a drop of its entry, and a
write hit cancelled behind an older request that found such a word has its
entry restored by one. A flip that the dirty bit took is logged and counted
once, by that drop or by an earlier tag write of the set (section 4).

``SELFTEST`` arms the lockstep self-test. Writing bit 0 as 1 corrupts one
input of the checker copy for the first core-port lookup granted after the
arming takes effect. Further arming before that lookup has no further
effect.

``FAULT_CLEAR`` clears sticky fault outputs. Bit 0 clears ``fault_lockstep``,
bit 1 ``fault_uncorrectable`` and bit 2 ``fault_corrected``.

The error log holds the oldest error that has not been removed. ``ERR_ADDR``
and ``ERR_INFO`` describe it, and any write of ``ERR_POP`` removes it. A write
of ``ERR_POP`` with an empty log has no effect.

========  ========================  =========================================
Bits      Field                     Description
========  ========================  =========================================
[30:0]    address                   ``addr[35:5]`` of the failing row
[31]      valid                     the log holds an entry
========  ========================  =========================================

For tag errors only the set bits (``addr[12:6]``) of ``ERR_ADDR`` are
meaningful. For a memory error it holds the address of the line with
``addr[5]`` at 0. With the log empty, the other fields of ``ERR_ADDR`` and
``ERR_INFO``, apart from the overflow count, are free. The fields of
``ERR_INFO`` are listed below.

========  ========================  =========================================
Bits      Field                     Description
========  ========================  =========================================
[2:0]     way                       way of the failing row or entry, 0 for
                                    cause 5
[10:3]    syndrome                  syndrome of the failing word or entry
                                    (tag syndromes in bits [9:3]), 0 for
                                    cause 5
[13:11]   cause                     1 data corrected, 2 data uncorrectable,
                                    3 tag corrected, 4 tag uncorrectable,
                                    5 memory error
[23:16]   overflow                  errors lost because the log was full,
                                    saturating at 255
========  ========================  =========================================

The log takes one error per edge. When several arrive at the same edge, a
data error is taken before a tag error and a tag error before a memory error,
and the others are counted as overflow. The overflow count is cleared by a
reset of ``clk`` only. When a new error and a write of ``ERR_POP`` reach the
log at the same edge, the pop is made first and the new error is logged.

``CORR_COUNTn`` (n = 0 to 7) counts the corrections of way n in bits [7:0],
saturating at 255. Data and tag corrections both count, whether a lookup or
the scrubber found them, and a tag correction counts for the way of its
entry.

7.6 Configuration in the clk domain
-----------------------------------

``CONTROL``, ``INJECT`` and ``INJECT_ADDR`` are held in the ring domain and
copied into the ``clk`` domain through a qualified crossing. The ``clk``
domain takes the current values when it leaves reset, and again after every
write. ``SELFTEST``, ``FAULT_CLEAR`` and ``ERR_POP`` cross as single pulses.

---------
8. Resets
---------

Each domain can be reset alone, and no port accepts or offers a transfer while
the logic behind it is in reset. ``rst_n`` and ``ring_rst_n`` may be asserted
at any phase of their clocks, for any length. Each passes a synchroniser on
its own clock at the assertion as at the release, so the logic of a domain
enters reset at one edge of its clock, the second edge after the reset input
falls (the third, if the fall is within a flop's setup window of the first).
The ready and valid outputs of the domain fall after that edge, and every
transfer up to and including it is made on both sides. A request accepted up
to that edge is an accepted request, and the reset discards it. The domain
leaves reset at the third edge at which the reset input is 1.

The table below gives what each port does while one domain is in reset and
after its release. The sections that follow give the details.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Port
     - ``rst_n`` asserted
     - After ``rst_n`` release
     - ``ring_rst_n`` asserted
     - After ``ring_rst_n`` release
   * - Core ports
     - ``req_ready`` and ``rsp_valid`` 0, accepted requests get no response
     - closed during the sweep, then open
     - run on
     - run on
   * - Memory requests
     - a started write-back burst is finished, then ``mem_req_valid`` 0
     - no request until every outstanding response is back
     - run on
     - run on
   * - Memory responses
     - ``mem_rsp_ready`` 0
     - ``mem_rsp_ready`` 1, outstanding responses dropped
     - run on
     - run on
   * - Fault outputs
     - 0 from an edge of ``clk`` (section 2.4, note 2)
     - 0 until a new event
     - hold their values
     - hold their values
   * - Ring
     - runs on, clk-domain registers refused
     - runs on
     - ``ring_in_ready`` and ``ring_out_valid`` 0, packets cut
     - open, registers at reset values

8.1 Reset of clk alone
----------------------

From the second edge of ``clk`` after ``rst_n`` falls until the domain leaves
reset, ``p0_req_ready``, ``p1_req_ready``, ``p0_rsp_valid``, ``p1_rsp_valid`` and
``mem_rsp_ready`` are 0. The fault outputs are 0 from the next edge of
``clk`` (section 2.4, note 2). Requests accepted before the reset get no
response. The cache contents are lost, including dirty lines.
``clk`` must keep running while ``rst_n`` is asserted.

A write-back burst whose first beat has been sent is finished. The memory-port
logic takes the reset only after the last beat, and ``mem_req_valid`` stays 1
until then. A write-back that was loaded but had not sent its first beat is
dropped with the other dirty lines. No new request is started while the domain
is in reset.

The memory-port logic keeps, through the reset, the count of reads
outstanding and whether a write response is outstanding. After the release,
``mem_rsp_ready`` is 1, and every response is accepted and dropped until all
the responses outstanding at the reset have been received. No request is sent
until then. A write response outstanding at the reset is counted in the same
way. A further reset during the drain does not shorten it.

After the release the slice writes every tag entry invalid and every data and
check row with a valid code word. The sweep lasts 256 cycles, and
``req_ready`` is 0 until it ends. Both ``req_ready`` outputs rise no later
than 264 cycles after the first edge of ``clk`` at which ``rst_n`` is 1, and a
request can be accepted in the first cycle in which ``req_ready`` is 1.

The ring registers keep their values, and ring traffic goes on. The ``clk``
domain takes the configuration of the ring registers at the release, so an
injection armed before or during the reset stays armed.

8.2 Reset of ring_clk alone
---------------------------

From the second edge of ``ring_clk`` after ``ring_rst_n`` falls until the
domain leaves reset, ``ring_in_ready`` and ``ring_out_valid`` are 0. A packet
being received or sent is cut, and a command being served gets no
response. After the release the ring registers hold their reset values, and
``ring_in_ready`` rises at the third edge of ``ring_clk`` at which
``ring_rst_n`` is 1, and a byte can be accepted at the next edge.

The cache, the core ports, the memory port and the fault outputs run on
without a break. After the release the ``clk`` domain takes the reset
configuration of the ring (scrubbing on, threshold 8, no injection armed). An
injection that was armed but not made is cancelled.

8.3 Reset of both domains
-------------------------

When ``rst_n`` and ``ring_rst_n`` are both asserted, all state is cleared, the
memory-port state included. The memory-port state is cleared without waiting
for a clock edge: ``mem_req_valid`` falls at once, a write-back burst in
progress is cut, old responses are not awaited, and the epoch returns to 0
(section 5.4). Any overlap of ``rst_n`` and ``ring_rst_n``, however short and
in either order, is a reset of both, and the memory must be reset with the
slice. A reset of one domain alone must not overlap a reset of the other.

-----------------------------------
9. Requests that meet on a resource
-----------------------------------

Wherever two requests can meet on one address or resource, the outcome is
given below, or the order is stated as free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Both ports, the same line, the same cycle
     - The arbiter grants in round-robin order, and the order is free.
       Each request responds as if the lookups ran one after the other.
   * - One port, any lines, back to back
     - Served and answered in order of acceptance. A later read sees an
       earlier write to the same bytes.
   * - Two lines of the same set, one or two slots apart
     - The later lookup is replayed when the earlier one missed, chose a
       victim or writes the tags. Both are served, and a line never sits in
       two ways.
   * - A line whose refill is in flight
     - Requests to it wait and take no lookup slot. When the line is
       installed they look up again in order of acceptance per port and
       hit, the waiting writes as ordinary write hits. The installed line
       is not chosen as a victim before the head request of each waiting
       port has looked up again.
   * - A line whose write-back is in flight
     - Requests to it wait until the write response arrives, then miss and
       refill the line. A request that meets the write response at the edge
       where it waits is released in the next cycle.
   * - A poisoned line
     - Every access gets ``rsp_error``. A write changes nothing.
   * - A write hit followed by any access to the same row (set and half)
     - The later lookup is held until the row has been rewritten, then sees
       the write. No data is forwarded.
   * - A refill whose way retires before the install, for example at the
       eviction read of its dirty victim
     - The line's rows are written, but its tag entry stays invalid. The
       waiting requests miss again and refetch the line into a way that is
       not retired, so the memory sees a second read of the line.
       Installing into another way would need a second victim and
       write-back in the install's slot.
   * - A miss when no way is free in its set
     - Waits, without taking lookup slots, until the refill in flight ends.
       Ways with a refill in flight and retired ways are never victims.
   * - A miss while the refill entry is busy
     - Waits in the same way until the entry is free, also when the two
       misses are to different sets.
   * - A dirty victim when the write-back buffer is busy
     - Waits for the write response of the write-back in flight.
   * - Scrubber and lookups
     - The scrubber reads only a way that has no read, write or pending
       write at that edge, so it never delays a lookup. Its repairs take a
       lookup slot like a request and read the row afresh, so a write made
       since the scrub read is kept.
   * - Lookup or repair and a memory response to the same line
     - The lookup waits for the refill or is served after it. No request
       is lost or answered twice.
   * - Ring writes while ``clk`` is in reset
     - ``CONTROL``, ``INJECT`` and ``INJECT_ADDR`` are written and take
       effect at the release. ``SELFTEST``, ``FAULT_CLEAR`` and ``ERR_POP``
       are refused (section 7.3).
   * - An injection armed twice before it is made
     - The fields of the later write apply, and one injection is made. If
       the earlier arming was used while the later write was crossing, a
       second injection is made with the later fields. Either outcome is
       allowed, and a testbench should read ``INJECT[0]`` as 0 before it arms
       again.
   * - Self-test armed twice before a lookup
     - One lookup is corrupted.
   * - A fault event and ``FAULT_CLEAR`` at the same edge
     - The fault output stays at 1.
   * - A new error and ``ERR_POP`` at the same edge
     - The pop is made first, and the new error is logged.
