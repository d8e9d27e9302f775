===================================================
Runs C11 and F29: Cancelled Writes, Idle Tag Checks
===================================================

C11 is the sign-off command's function groups on the RTL of changes 13 and
14 of plan section 17, with two new cases of the bench run ``hazards``. F29
is ``make signoff`` of the same RTL in a clean clone with an empty build
folder, eight flow threads.

-----------------------------
1. The defects and the bench
-----------------------------

Both new cases were written from the interface specification and the plan.
On the RTL of commit 1bb68d3, the RTL of F28, both fail and every other case
passes:

=================  ==========================================================================
Case               Failing lines on the RTL of 1bb68d3
=================  ==========================================================================
cancelled_write    "write hit cancelled behind a read, offset 1: write of 5b3b468f0 accepted
                   at edge 82007, 1 edges after the read of eac54d340, answered at edge 82470
                   with rsp_error; the line was clean"; "fault_uncorrectable is 1, expected
                   0"; "line 5b3b468c0 not read again from the memory after the write
                   accepted at edge 82007 (1 reads since the pair)"; "read of 5b3b468f0
                   after the write got rsp_error 1"; the same at offsets 2 and 3, behind a
                   write hit of X at offsets 1 and 2, and behind a read miss at offset 1
scrub_idle_slots   "read hits one at a time into an idle slice, scrubber enabled: read hit of
                   00bc08e40 on port 0 accepted at edge 96806, answered at edge 96813: latency
                   7 cycles, expected 6", 3 of 512 hits, on both ports
=================  ==========================================================================

The case ``cancelled_write`` installs two clean lines, X (eac54d340, set
0x4d) and L (5b3b468c0, set 0x23), each with a two-bit flip in the half
that the later requests read, and puts L and X in different ways. Port 1
then sends a read or a write hit of X's broken half, or a read that misses,
and 1 to 3 edges later a write to L's broken half. The refill of the older
line is held until X's log entry has been read and removed, so that the log
then shows the write's own error. The case checks the write's response,
``fault_uncorrectable``, cause 2 for L, the retire mask, the refetch of L
and the written bytes read back. A write 40 edges behind the read, while
the read waits for its refill, is the control, and passes on both RTLs.

The write at offset 3 also fails on the old RTL, also with the input
exactly as first written down (no held refill, no extra line). A trace
made while the case was written, with a bench copy that reached into the
design and was not kept, showed why: X's replay is itself replayed by the
set rule of plan section 4.4 and then parks on its refill, and the write,
issued again one slot behind it, sets L's dirty bit in D each time before it
is cancelled. A read miss ahead of the write, with no error in its own
line, poisons L in the same way at offsets 1 and 2. Change 13 covers every
cancellation after D, by a replay or a park.

The case ``scrub_idle_slots`` keeps ``CONTROL`` at its reset value and sends
read hits one at a time, each accepted three edges after the previous
response with ``rsp_ready`` at 1, from port 0 and then from port 1, nine
tag checks long each (4,608 cycles, 512 hits). Every hit must be answered
in 6 cycles. Hits come every 9 cycles and tag checks every 256, which is 4
modulo 9, so any nine checks include one whose request meets a waiting
hit, and a port running alone comes after the maintenance queue in the
round robin. The case relies on that spacing; the bench cannot show that a
check met a hit on the mended RTL. A second form of the case, with eight
hits of each port in turn over half a pass, found 9 late hits of 1,820 on
the old RTL and none on the new one; it was not kept.

--------------------
2. Changes 13 and 14
--------------------

Change 13 marks a write hit to a clean line that its port's flush cancels
in R, and one cancelled in E, and stage E then sends a line drop with
``clear_dirty`` and ``restore`` set. It takes the drop register of change
10, which now holds four entries, and writes the entry valid and clean. A
pending drop replays every lookup that reaches T, so the only lookups that
can add an entry once one is pending are the write that made it and the
three behind it.

The first form of change 13 (commit 3eefdc1) held only row checks while a
drop was pending, as change 10 did. A first form of the case then hung at
offset 1 behind a read: "write hit cancelled behind a failed read, offset
1: refill read not sent within 400 cycles". The read of X failed, its port's flush cancelled
the write to L, and L's restore became pending just as the queue granted
X's drop, which T replayed and so lost. X's own replay then failed again
and cancelled the write again, without end. The hold of the queue now
covers every queued request and the scrubber's background check (commit
50420a2), and every offset passes.

Change 14 offers the scrubber's tag check to the arbiter as a background
request while the queue and the drop register are empty. The arbiter
grants it only when no port, eviction or install requests. After 16
cycles without such a slot the request enters the queue and takes the
maintenance turn, as change 11 made it. Under read hits at every edge the
case ``scrub_tags_busy`` finds its flipped tag entries 5,351 and 1,763
cycles after the scrubber is enabled (5,319 and 1,743 on the old RTL).

The queued tag bit proof of ``tests/test_mutant_proofs.py`` follows the
lookup record, which is now 49 bits wide, and the datapath observer shows
the whole execute register while the mark of a write cancelled in R is set.
Without the latter the induction step reached a mark beside a tag check
(``execute_shown[29]`` unproven). The seven proofs pass.

-------------
3. C11 result
-------------

C11 is the sign-off command's function groups as ``make test`` runs them,
in a clean clone of commit b19f15f with an empty home folder (``.ci/run``,
eight threads), beside F29's detailed route::

    PASS  bench        16 of 16 items passed, 362 s
            note: the runs took 71 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 418 s
    PASS  mutants      2 of 2 items passed, 618 s
            note: survivor 14 (all): rtl/l2c_ecc_data_decode.sv:38: bit 0 of a constant inverted ...
            note: survivor 98 (control): rtl/l2c_tag_checker.sv:74: 'drop_pending_q[1] <= 1'b0' inverted ...
    figures: bench_hit_latency_cycles=6 bench_read_hit_bits_per_cycle=127.53 bench_hit_under_miss_bits_per_cycle=127.68

Coverage is 99.9% of lines and 98.7% of branches (C10: 99.8% and 98.5%).
The mutants group caught 29 of 30 and 19 of 20 in control logic, and both
survivors are those that ``tests/test_mutant_proofs.py`` proves to change no
port. ``python3 -m pytest tests`` in the same run: 46 passed. The whole
``.ci/run`` passed. The bench runs take 71 s together, against the 40 s
that the sign-off command asks for; the run ``errors`` alone takes about
40 s. The same groups passed on commit d7a77bf, with the second form of
``scrub_idle_slots``, in another clean run.

The read-hit figure of the workload is 127.53 bits per cycle (C10: 127.49).
The tag check of a set now takes a slot from the read hits only after 16
cycles without an idle one, so under hits at every edge a pass takes a few
cycles longer and its 128 checks are spread over more cycles.

---------------
4. F29 layout
---------------

F29 is ``make signoff THREADS=8`` of commit 50420a2 in a clean clone with
an empty build folder. A first start of the same run from commit 3eefdc1
(F29a) was stopped after its tree when change 13 gained the queue hold. The
stages took 2 minutes for synthesis, 5.5 for global placement, 15.2 for the
tree, 27.3 for global routing and 91 for detailed routing:

==========================  =====================  =====================
Figure                      F29                    F24
==========================  =====================  =====================
Synthesised cells           70,950                 70,872
Tree stage, setup SS        -78.1 ps               -24.2 ps
Tree stage, hold buffers    9,158                  8,853
Global route                no overflow, -98.4 ps  no overflow, -65.5 ps
Detailed route markers      16                     2
Before the repair, SS       -117.1 ps              -67.5 ps
Before the repair, FF hold  -53.5 ps               -31.7 ps
==========================  =====================  =====================

The tree and global-route figures are the flow's, with the test enables
free, and F29a's tree read -16.5 ps. At the tree stage the worst paths of
F29 ran from ``scan_en`` to the test pins of the core ports' request clock
gates (-78.1 ps at ``u_port0.g_request[1].u_gate.u_cell_copy6/SE``), which
the sign-off does not time in the function mode. The figures before the
repair are the repair stage's own, on the routed design and its
extraction. A timing session of the same database and extraction with both
test enables at 0 gives the same worst path::

    Startpoint: mem_req_ready (input port clocked by clk)
    Endpoint: u_mem_port.mem_req_id[2]$_SDFFE_PN0P_
        337.0  962.0   clock network delay (propagated), input external delay
     57   41.6   50.2  131.5 1334.0 v place17533/Y (BUFx12f_ASAP7_75t_SL)
        272.0 1522.0   clock network delay (propagated), capture
                            -117.3   slack (VIOLATED)

The port's input delay is taken from the mean arrival of ``clk`` (337 ps),
and the memory port's registers are clocked 65 ps earlier. The input goes
through one buffer that drives 57 pins before the enable logic of
``mem_req_id`` and ``beat_q`` (-117.3 to -79.4 ps). The session reads
-1.55 ns of total negative slack at SS, and the repair stage counts 80
setup and 580 hold endpoints on its plain constraints. The tag macros'
address inputs miss by up to 50.4 ps, and the repair stage put 7 delay
buffers at their clock pins. F24, whose stages F28 keeps, read -67.5 ps at
the same point.

The repair stage added 1,782 cells, most of them hold buffers for the 985
hold endpoints under its margins (F24: 256 hold buffers), and routes 3,442
nets again. Its router stopped twice on a pin without access (DRT-1231, at
``u_bank_west/g_way[0].check_bits[3]`` and ``u_port1.g_response[1].rdata[2]``)
and was in its third attempt, at 4,696 violations and 80%, when the run was
stopped.

The run's repair stage, trim stage and sign-off have not run to the end,
so F29 has no sign-off figures, and F28 stays the layout of the README. The
build folder keeps every finished stage under its stamp, and ``make signoff
THREADS=8`` in the same clone resumes at the repair stage, which starts
again from its first step. No picture of
F29 is committed, since it has no final database.
