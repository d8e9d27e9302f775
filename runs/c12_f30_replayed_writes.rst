======================================================
Runs C12 and F30: Write Hits Behind a Rewinding Lookup
======================================================

C12 is the sign-off command's function groups on the RTL of change 15 of
plan section 17, with three new cases of the bench run ``hazards``. F30 is
``make signoff`` of the same RTL in a clean clone with an empty build
folder.

-----------------------------
1. The defects and the bench
-----------------------------

The three new cases were written from the interface specification and the
plan. On the RTL of commit e452114, changes 13 and 14 without change 15,
``restore_loop`` and ``cancelled_write_injection`` fail and every other case
passes:

==========================  ==========================================================================
Case                        Failing lines on the RTL of e452114
==========================  ==========================================================================
restore_loop                "write hit of C on port 1, port 0's miss of B at edge 2 and write of A at
                            edge 3: read of B of d209f1330 on port 0 not answered within 975 cycles
                            (bound 246)", the same for the three requests behind it (bounds 486,
                            726 and 966), "0 refill reads sent, expected one of d209f1300"; in 4
                            of 6 variants, with the ports either way round
cancelled_write_injection   "tag bit 2 of 76dc20400 armed over a write cancelled 1 edges behind a
                            miss: INJECT[0] read 0 with the miss held, and no error was logged for
                            76dc20400 afterwards"; "correction counts rose by 0 in all, expected 1
                            for the way of 76dc20400"; in 8 of 8 variants
==========================  ==========================================================================

``restore_loop`` makes port 1's write hit on the clean line C of set 0x4c,
then port 0's read miss of B in the same set two edges later, its write
hit on the clean line A of that set one edge after that, and a read hit and
a write hit of other sets. It checks the acceptance edges, B's refill read,
the answers within the bound of interface section 3.5 (4(k + 1) refills of
L + 40 cycles behind k requests, L = 20) and the written bytes. On e452114 B
met C's tag write in T and was replayed, A set its dirty bit in D and was
cancelled by B's rewind, and A's restore wrote the tags of set 0x4c, which
replayed B again by the set rule. The pipeline came back to the same state
every 13 cycles.

``cancelled_write_injection`` arms a one-bit tag injection for a clean line
L and sends port 1's read miss of another set, then a write hit on L one or
two edges later, with the refill held. On e452114 the write took the flip
in D, was cancelled by the miss's park, and its restore rewrote the entry
with fresh check bits before any lookup read it.

``clean_write_tag_flip`` arms a one-bit tag injection over a write hit on a
clean line whose row holds a two-bit error. It passes on e452114, where the
failed write's own next pass reads the flipped entry before its clearing
drop rewrites it and logs it once. It failed in all four variants on
commits 243e584 and 77c4092, whose drops also logged a correctable entry of
their own line, so the flip was counted twice: "2 corrections counted,
expected 1 for the flipped entry (last in way 0)". That report was taken
out again (commit 0e5bff5).

--------------
2. Change 15
--------------

A write hit to a clean line sets its dirty bit in D. An older lookup of its
port that is replayed or parked rewinds the port from E, and when that
lookup was in D or R while the write was in T, the rewind arrives after the
write's tag write. The write is now replayed in T in that case, as it would
be cancelled in any case, so it writes no bit and no restore follows. Stage
T knows the outcome of both older lookups from its own registers, so the
checker copy of the tag pipeline makes the same choice. The restore of
change 13 stays for the one rewind that T cannot see, an older hit that
finds an uncorrectable word in a clean line in E.

A first form of the change (commit 243e584) replayed a clean write hit
behind any older lookup of its port in D or R and took the restore out. The
workload then failed: "write hits gave 205 responses in 499 cycles with
the scrubber enabled, specified at least 247". Every write hit to a fresh
line behind another request of its port lost its slot.

A weakness is left, found by reading: a write hit cancelled behind an older
hit whose row is uncorrectable still has its entry restored, and a tag
flip that its dirty-bit write took is lost without a log entry when the
restore comes before any lookup reads the entry. No case reaches it.

-------------
3. C12 result
-------------

C12 is ``.ci/run`` in a clean clone of commit 4dd3df5 with an empty home
folder, eight threads, beside F30's detailed route::

    46 passed in 320.84s (0:05:20)
    PASS  coverage     3 of 3 items passed, 873 s
    PASS  bench        16 of 16 items passed, 988 s
            note: the runs took 97 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1264 s
            note: survivor 14 (all): rtl/l2c_ecc_data_decode.sv:38: bit 0 of a constant inverted ...
            note: survivor 99 (control): rtl/l2c_tag_checker.sv:74: 'drop_pending_q[1] <= 1'b0' inverted ...
    figures: bench_hit_latency_cycles=6 bench_read_hit_bits_per_cycle=127.53 bench_hit_under_miss_bits_per_cycle=127.68

Coverage is 99.9% of lines and 98.6% of branches (C11: 99.9% and 98.7%).
The mutants group caught 29 of 30 and 19 of 20 in control logic, and the
two survivors are those that ``tests/test_mutant_proofs.py`` proves to
change no port. The read-hit figure of the workload is 127.53 bits per cycle,
as in C11, and the three new cases add about 4 s to the run ``hazards``.
The whole ``.ci/run`` passed in 45 minutes of wall time, the flow through
global placement, the early sign-off run and the floorplan check included,
while F30 routed beside it with twelve threads.

-------------
4. F30 layout
-------------

F30 is ``make signoff THREADS=12 BACKEND_CORES=12`` of commit 0e5bff5 in a
clean clone with an empty build folder. The flow's own stages ran with 8
threads up to the tree and 12 from there. Two earlier starts, from the
RTL of 243e584 and of 77c4092, were stopped in their first stages when
those commits were replaced, and are not counted. The stages took 3.5
minutes for synthesis, 8.8 for global placement, 13.4 for the tree, 16.6
for global routing and 79 for detailed routing:

==========================  =====================  =====================  =====================
Figure                      F30                    F29                    F24
==========================  =====================  =====================  =====================
Synthesised cells           71,855                 70,950                 70,872
Tree stage, setup SS        -1.9 ps                -78.1 ps               -24.2 ps
Tree stage, hold buffers    5,046                  9,158                  8,853
Global route                no overflow, -40.2 ps  no overflow, -98.4 ps  no overflow, -65.5 ps
Detailed route markers      4                      16                     2
Before the repair, SS       -37.4 ps               -117.1 ps              -67.5 ps
Before the repair, FF hold  -36.5 ps               -53.5 ps               -31.7 ps
==========================  =====================  =====================  =====================

The tree and global-route figures are the flow's, with the test enables
free. The figures before the repair are the repair stage's own, on the
routed design and its extraction::

    [INFO FLW-0801] Before ECO, 6_final.spef, slow: worst setup -37.4 ps, worst hold 5.5 ps.
    [INFO FLW-0801] Before ECO, 6_final.spef, typical: worst setup 160.3 ps, worst hold -17.4 ps.
    [INFO FLW-0801] Before ECO, 6_final.spef, fast: worst setup 235.8 ps, worst hold -36.5 ps.
    [INFO FLW-0802] Before ECO, 6_final.spef: 16 setup and 108 hold endpoints, 58 slew and 0 load pins over the limit.
    [INFO FLW-0817] 4 delay buffers at the tag macros' clock pins.
    [INFO RSZ-0032] Inserted 448 hold buffers.

The tree of F30 came out with the register arrivals at SS between 311.7
and 389.5 ps (mean 359.5 ps), and the tree stage's hold repair needed 5,046
buffers where F29's needed 9,158. Nothing in the flow changed between F29
and F30, and change 15 adds two flip-flops to each tag pipeline, so the
difference lies in the placement and tree that the changed netlist got.

The repair stage's detailed route of the changed nets stopped three times
on a pin without an access point, a new one each time::

    [ERROR DRT-1231] Pin u_port1.g_response\[4\].rdata\[77\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_writeback.buffer_q\[141\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_port1.address_q\[25\]$_DFF_P_/SE does not have access point

The stage allowed three attempts, so ``make signoff`` stopped there. The
stage's own loop, from its fourth attempt on, was then run by hand in the
same clone with the commands that make gives for it (``make -n eco``),
followed by the stage's remaining steps and stamp, and ``make signoff
THREADS=12 BACKEND_CORES=12`` was started again from the trim stage. Commit
057c4c3 lets the stage make up to eight attempts itself.

The fourth attempt stopped on ``u_refill.buffer_q[202]/SE`` and the fifth
routed to the end, with one marker left after its last round. The stage
then read, on its own extraction::

    [INFO FLW-0801] After ECO, 7_eco.spef, slow: worst setup 12.2 ps, worst hold 30.7 ps.
    [INFO FLW-0801] After ECO, 7_eco.spef, typical: worst setup 165.1 ps, worst hold 17.4 ps.
    [INFO FLW-0801] After ECO, 7_eco.spef, fast: worst setup 239.4 ps, worst hold 0.5 ps.
    [INFO FLW-0802] After ECO, 7_eco.spef: 0 setup and 0 hold endpoints, 52 slew and 0 load pins over the limit.
    [INFO FLW-0806] 0 endpoints end the stage failing and worse than they began.
    [WARNING FLW-0822] The route left 25 more wire shapes within 72 nm of a trunk wire than it found.

F28, after its trim stage, had +8.4 ps at SS and +3.1 ps at FF on the
sign-off's extraction. The 25 shapes beside the trunk (6 nets on M6, among
them ``_17380_`` and ``event_rdata[11]``, 32 nm from it) are where F24's
route left the 18 M6 spacing faults that the sign-off finds in F28.

The picture is ``runs/images/f30_repaired.png``, drawn by
``flow/layout_image.py`` from the repair stage's database (``7_eco.odb``).

``make signoff THREADS=12 BACKEND_CORES=12``, started again, kept every
stage up to the repair stage by its stamp and ran the trim stage::

    [INFO FLW-0840] Setup: 0 cells to SL.
    [INFO FLW-0841] Slew: 22 drivers to SL; 19 pins over the limit.
    [INFO FLW-0843] Clock skew: 115 drivers slower; registers of clk from 286.5 to 388.1 ps at the slow corner.
    [INFO FLW-0844] Hold: 1 cells to R.
    [INFO FLW-0801] After trim, 8_trim.spef, slow: worst setup 12.2 ps, worst hold 20.4 ps.
    [INFO FLW-0801] After trim, 8_trim.spef, fast: worst setup 239.4 ps, worst hold 5.9 ps.
    [INFO FLW-0802] After trim, 8_trim.spef: 0 setup and 0 hold endpoints, 19 slew and 0 load pins over the limit.

The sign-off command had not started its groups on F30 when this record
was written, so F30 has no sign-off figures, and F28 stays the layout of
the README. Whether the 25 shapes beside the trunk are spacing faults, and
the clock report's insertion and skew, are not known for F30. The build
folder keeps every finished stage under its stamp, the repair stage's
among them, written when its route finished by hand. ``make signoff
THREADS=12 BACKEND_CORES=12`` in the same clone, at commit 0e5bff5,
resumes at the sign-off. At a later commit the repair stage's
stamp differs, because ``flow/eco.mk`` allows more attempts, and the stage
runs again.

