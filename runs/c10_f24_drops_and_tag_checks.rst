===========================================================
Runs C10, E5, E6 and F24: Clearing Drops, Tag Checks, Setup
===========================================================

C10 is the sign-off command's function groups on commit 94e2a7d, which
holds changes 10 to 12 of plan section 17 and two new cases of the bench
run ``hazards``. E5 and E6 are trials of the repair stage on F23's routed
database. F24 is ``make signoff`` of the same RTL with the repair stage of
E6, in a clean clone with an empty build folder.

-----------------------------
1. The defects and the bench
-----------------------------

The run ``hazards`` gained one case for each defect. On the RTL of commit
93e17c3, the RTL of F23, both fail and every other case passes:

=================  ==========================================================================
Case               Failing lines on the RTL of 93e17c3
=================  ==========================================================================
queue_full_write   "write hit on a broken clean row with the maintenance queue full, offset 3:
                   write of cec409960 accepted at edge 46472, 3 edges after the burst's first
                   requests, answered at edge 46488 with rsp_error; the line was clean";
                   "fault_uncorrectable is 1, expected 0"; "line cec409940 not read again
                   from the memory (0 reads since the burst)"; offsets 4 to 6 the same;
                   "write hit 240 cycles ahead of the scrubber's row check of its broken
                   clean row: fault_uncorrectable is 1, expected 0"
scrub_tags_busy    "scrubber tag check under read hits in way 4: one-bit flip in the tag
                   entry of 00ba00580 (set 22) not found within 36000 cycles of CONTROL[0]
                   set; fault_corrected is 0", and the same with the lines in way 0 (set 8)
=================  ==========================================================================

The case ``queue_full_write`` fills the maintenance queue with the row
repairs of ten corrected reads, from both ports at every edge, and puts the
write to the broken clean line 2 to 6 edges after the burst's first
requests. The log holds one entry, which the first correction takes, so
the case checks the logged write through the lost-error count against the
sum of the correction counters. With offset 2 the write did not meet a full
queue on the old RTL. The part that puts the write ahead of the
scrubber's row check of its row is timed from the old walk (the walk
starts about 240 cycles before the ports open). Change 11 holds the walk
at each set's first row until its tag check is queued, so on the present
RTL that part no longer reaches the race that it was written for. It
passes, and the hold of change 10 has no case that fails without it.

The case ``scrub_tags_busy`` flips one bit of a tag entry through the
dirty-bit write of a write hit, keeps both ports on read hits at every edge
and then enables the scrubber. It allows one pass and 3,232 cycles.

Three other runs follow the changes:

- ``workload`` and ``misses`` allowed no missing response with the
  scrubber enabled, which now takes one lookup slot in every 256 cycles
  (interface section 3.5). Over a window of N cycles they allow
  ceil(N/256) slots to the scrubber, and each checks a second window with
  the scrubber disabled at the full rate. Before: "read hits gave 2987
  responses in 2999 cycles".
- ``resets`` enabled the scrubber just before a reset of ``clk`` while
  one-bit errors stood in rows of sets 1 to 3. A disabled walk now stops
  at the first row of the next set, so the walk read those rows before the
  reset and logged a correction ("fault_corrected without a correction",
  cycle 10979). The scrubber is now enabled while ``clk`` is in reset.
  The failing lookup was not traced in a waveform. The diagnosis rests on
  reading the walk and on the run passing with the change.

-------------
2. C10 result
-------------

C10 is two runs of the sign-off command on commit 94e2a7d, eight and six
threads::

    PASS  bench        16 of 16 items passed, 575 s
            note: the runs took 76 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_hit_latency_cycles=6 bench_read_hit_bits_per_cycle=127.49 bench_hit_under_miss_bits_per_cycle=127.68
    PASS  coverage     3 of 3 items passed, 553 s
    PASS  mutants      2 of 2 items passed, 970 s
            note: survivor 14 (all): rtl/l2c_ecc_data_decode.sv:38: bit 0 of a constant inverted ...
            note: survivor 98 (control): rtl/l2c_tag_checker.sv:74: 'drop_pending_q[1] <= 1'b0' inverted ...
            note: survivor 110 (control): rtl/l2c_core_port.sv:247: 'event_kind == EVENT_PARK' stuck at 1,
              in the logic of u_port0.line_claim_q

Coverage is 99.8% of lines and 98.5% of branches. The mutants group caught
29 of 30 (96.7%) and 18 of 20 in control logic (90%, against 95% in C9b).
Survivors 14 and 98 are the two that ``tests/test_mutant_proofs.py``
proves to change no port (98 is C9b's 97 under a new number). Survivor 110
is drawn from RTL that changes 10 to 12 left alone, and no case reached it.

Survivor 110 leaves port 0's refill claims cleared by a replay, which the
RTL keeps until the next commit or park. The bench case
``handover_after_replay`` (run ``hazards``, ``+case=handover``) makes port
0's waiting miss replay just as the refill entry ends, and checks that the
entry stays with it before port 1's later miss (plan section 4.6). With the
mutation applied to port 0 alone it fails in all four of its timings::

    refill entry handed over after a replay, 4 hits ahead of the write and 3 behind: port 0's
    miss of 00d4802c0, waiting when the entry ended, answered at edge 68686 after port 1's
    later miss of 00d580300 at edge 68651

C10b is the bench and mutants groups again on commit 4ac04c4, which holds
the case (six threads): bench 16 of 16 in 500 s, and mutants catch 29 of
30 and 19 of 20 in control logic, with survivors 14 and 98 alone.

``python3 -m pytest tests`` on commit 94e2a7d: 46 passed in 260 s.

The read-hit figure of the workload is 127.49 bits per cycle (2,987
responses in 2,999 cycles), against the specification's 128, because each
set's tag check now takes a lookup slot once a pass. The requirements ask
both for 128 bits per cycle of read hits and for the scrubber to have at
least one slot in every 256 cycles, and under read hits at every edge the
tag check of a set that no request reads can only take a slot from them.
The figure is listed in ``signoff/pending``.

Change 12 (memory port) was checked against its previous version by a
Yosys equivalence run (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``): all 514 outputs and register inputs proved equal,
and with ``data_send`` cut to ``burst_next`` the same run finds 316
unproven. The script is not part of the tests.

------------------------------
3. E5 and E6: the repair stage
------------------------------

F23's worst path runs from ``u_port1.candidate[4]`` to the address of tag
macro ``u_tag_ram1``, whose clock led the mean register arrival by 104 ps
at SS in the sign-off extraction. The tag macros' read paths had 224 ps of
setup slack or more, and their address inputs 25 ps of hold at FF or more.
The tree stage set the lead on placement estimates, which gave 67 ps for
all four macros.

E5 and E6 are ``make eco`` on a copy of F23's build folder, with the
repair stage of the present flow and one earlier form:

===  =======================================================  ========  =======  =======
Run  Repair stage                                             Setup SS  Hold FF  Slew SS
===  =======================================================  ========  =======  =======
F23  hold and clock slew                                      -34.0     +7.1     58
E5   delay buffers ahead of each macro's own clock buffer,    -23.8     -15.5    57
     sizing and pin swaps for setup
E6   delay buffers at each macro's clock pin, threshold-      -7.3      +5.1     56
     voltage swaps for setup
===  =======================================================  ========  =======  =======

F23's figures are the sign-off's. E5's and E6's are the stage's own, on
its extraction after the detailed route, which before the stage read F23's
setup at -32.6 ps. In E5 the buffers went on the group net, which was then
routed again below M6 and came out later at FF than the session's
estimate, so the hold pass did not see the write-data misses (-15.5 ps at
``u_tag_ram3.u_macro/wd_in[52]``). Its sizing pass took the inverter behind
``u_port1.candidate[4]`` from INVx2 to INVx3, and the rerouted input net
went from 4.5 to 10.9 fF: the flop's clock-to-output rose from 89.5 to
122.9 ps. E6 put five buffers at the macro pins (two on ``u_tag_ram1``, one
on each other macro) and swapped 16 cells' threshold voltage, which keeps
their routing. Its worst setup endpoints are ``u_mem_port.mem_req_addr``,
which change 12 shortens.

The sign-off's slack and electrical groups on E6's database
(``--only slack,electrical``, four threads) read setup at SS -8.4 ps over
29 endpoints (-0.13 ns), worst from ``mem_req_ready`` to
``u_mem_port.mem_req_addr[21]``, hold +5.1 ps, and 56 pins over the slew
limit at SS and 2 at TT, worst 501.4 ps at ``place16152/A``.

--------------
4. F24 layout
--------------

F24 is ``make eco THREADS=8`` of commit 3a258c4 in a clean clone with an
empty build folder, then ``make signoff THREADS=8`` of commit 3dca5e1,
which adds bench cases and documents only. The stages took 2.5 minutes for
synthesis, 8.2 for global placement, 11.9 for the tree, 27.4 for global
routing with no overflow, and 78 for detailed routing, which ended with 2
markers. The repair stage took about 70 minutes, most of it in two
detailed routes of the changed nets (the first stopped on two scan-enable
pins without access, ``DRT-1231``, and the second routed to 1 marker).

The flow's own figures at SS (plain SDC) before and after the repair
stage::

    [INFO FLW-0801] Before ECO, 6_final.spef, slow: worst setup -67.5 ps, worst hold 17.8 ps.
    [INFO FLW-0801] Before ECO, 6_final.spef, fast: worst setup 196.8 ps, worst hold -31.7 ps.
    [INFO FLW-0802] Before ECO, 6_final.spef: 26 setup and 63 hold endpoints, 88 slew and 0 load pins over the limit.
    [INFO FLW-0817] 10 delay buffers at the tag macros' clock pins.
    [INFO RSZ-0032] Inserted 256 hold buffers.
    [INFO FLW-0801] After ECO, 7_eco.spef, slow: worst setup -27.0 ps, worst hold 30.2 ps.
    [INFO FLW-0801] After ECO, 7_eco.spef, fast: worst setup 203.6 ps, worst hold -3.8 ps.
    [INFO FLW-0802] After ECO, 7_eco.spef: 2 setup and 4 hold endpoints, 89 slew and 0 load pins over the limit.

Before the stage the tag macros' address inputs missed by up to 67.5 ps
(``u_tag_ram1``). The stage put four buffers at the clock pin of
``u_tag_ram0``, five (its most) at ``u_tag_ram1``, none at ``u_tag_ram2``,
whose address inputs had only 16.7 ps of hold at FF, and one at
``u_tag_ram3``, and every tag macro input then met setup. The two endpoints
left, ``u_mem_port.mem_req_wdata[14]`` and ``[114]`` (-27.0 and -8.9 ps),
had over 20 ps before the stage. Each path now runs from ``mem_req_ready``
through four of the stage's hold buffers (``hold33043`` on both, then
``hold32323`` to ``hold32325`` and ``hold32150`` to ``hold32152``), which
the hold pass put on the input's own short paths into those registers at
FF, and the estimate on which it judged setup was 20 ps or more short of
the extraction after routing. Change 12 shortened the input's paths at
both ends of the window, so the same input now needs hold buffers that its
setup cannot spare. The hold
misses left are four write-data inputs of ``u_tag_ram1`` and ``u_tag_ram3``
(-3.8 ps), behind the clock buffers of the same stage.

The sign-off (``make signoff THREADS=8``, 46 minutes) read::

    FAIL  routing      5 of 7 items passed, 2438 s
            fail rules/Metal_Spacing/M3: 1 ... VSS and _27346_ at 193.345 181.980 um
            fail rules/Metal_Spacing/M6: 18 ... _00097_ and clk_top_4 at 179.732 123.696 um,
                 _02622_ and clk_top_6 at 193.856 176.816 um, clk_top_5 and net16458 at
                 209.484 176.112 um and 15 more
    FAIL  electrical   7 of 13 items passed, 419 s
            fail slew/func/FF: 2 pins over; worst rebuffer22443/A 0.3283 ns (at most 0.32)
            fail slew/func/SS: 89 pins over; worst place15725/A 0.479 ns (at most 0.32)
            fail slew/func/TT: 3 pins over; worst u_bank_east/place18535/A 0.328 ns (at most 0.32)
    FAIL  slack        39 of 42 items passed, 422 s
            fail hold/func/FF: -0.003767 ns (at least 0), u_arbiter.tag_wdata[99]$_SDFF_PP0_/QN
                 to u_tag_ram1.u_macro/wd_in[35]; 4 of 32285 endpoints miss, by 0.008093 ns in all
            fail setup/func/SS: -0.027056 ns (at least 0), mem_req_ready to
                 u_mem_port.mem_req_wdata[14]$_SDFFCE_PN0P_/D; 2 of 32291 endpoints miss,
                 by 0.03605 ns in all
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_read_hit_bits_per_cycle: 127.49 (at least 128)
    SIGNOFF FAIL l2c_slice (not signed off): 24 passed; failed: routing, slack, electrical;
      open: goals

The shift-mode lines repeat the function-mode ones. The pending list in
force was the one written for F23 with the goal's row of C10, so the new
misses (hold at FF, slew at FF, M3) and the larger counts read FAIL; the
list now holds F24's figures. Bench 16 of 16, gatesim 24 of 24, coverage
3 of 3 and mutants 2 of 2 pass on the layout's RTL and netlists, with the
mutants' survivors 14 and 98 alone. The static drop is 1.00% on VDD and
1.39% on VSS (estimates), and the power at the workload 139.2 mW.

================  ===============  ===============  ===============
Figure            F21              F23              F24
================  ===============  ===============  ===============
Setup at SS       -17.3 ps, 45     -34.0 ps, 51     -27.1 ps, 2
Setup TNS         -0.35 ns         -0.63 ns         -0.036 ns
Hold at FF        -5.1 ps          +7.1 ps          -3.8 ps, 4
Slew pins SS/TT   63 / 3           58 / 2           89 / 3 (2 at FF)
Spacing faults    47 M6, 1 M7      2 M6             18 M6, 1 M3
Drop VDD / VSS    \-               1.10% / 1.27%    1.00% / 1.39%
================  ===============  ===============  ===============

Three figures are worse than before the changes: setup's worst path
against F21, hold, which F23 met, and the slew and spacing counts. The
setup and hold misses come from the repair stage's judgment on estimates
of the nets it changes, the slew count from the placement of the new
netlist (88 pins before the stage), and the spacing faults from its
route beside the trunk. The next steps are a second round of the repair
stage on F24's database that times its hold buffers on the extraction,
and keeping the rerouted nets of the trunk corridor off M6. Neither was
run.

With the pending list that F24's figures now fill, the slack and
electrical groups on the same database (``--only slack,electrical``, six
threads) both read OPEN. The routing group was not run again with it.
``make views-check`` on F24's views reads ``VIEWS PASS: files,gds,lef,timing``,
with the models within 0.25 ps of the block at the 97 sampled ports.
