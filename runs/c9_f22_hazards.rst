==================================================
Runs C9 and F22: Five RTL Defects and Their Layout
==================================================

C9 is the sign-off command's design, bench and coverage groups
(``--only design,bench,coverage``, four threads) on commit 6216eeb, which
holds changes 5 to 9 of plan section 17 and the bench run ``hazards``. F22
is ``make signoff`` of commit 5fac80c, the same RTL and flow, in a clean
clone with an empty build folder.

-----------------------------
1. The defects and the bench
-----------------------------

The run ``hazards`` holds one case for each defect, each with the input
that reaches it (``+case=NAME`` runs one case alone). On the RTL of commit
38de071, the RTL of every layout up to F21, each case fails:

=================  ==========================================================================
Case               Failing lines on the RTL of 38de071
=================  ==========================================================================
write_response     "write response with the refill read, misses with dirty victims in set 22:
                   requests still waiting after 3000 cycles, port 0 4, port 1 4"; "no
                   write-back sent for the dirty victims of misses in set 22"
clean_write        "fault_uncorrectable without an uncorrectable event"; "unexpected
                   rsp_error"; "line 013600780 not read again from the memory"
one_way            "one way left: request 4 of port 1, accepted at cycle 12424, waited 13632
                   cycles as the oldest of its port, bound 2760"
reset_phase        "mem_req_valid fell inside the write-back burst of 013e00f00 after 1
                   beats"; "p0_req_ready 1 to 0, ..., between clk edges"; "ring_in_ready 1 to
                   0 at 58164.195 ns, between ring_clk edges"
tag_drop           "INJECT[0] reads 0 with the refetch of 013c01180 held, so the drop's
                   invalid entry took the flip"
=================  ==========================================================================

For ``reset_phase`` the memory model takes its handshake inputs as they were
20 ps before the edge, as a register whose setup window the change fell
into may, and ``rst_n`` falls 5 ps before the edge. A zero-delay
simulation cannot make the ring registers see one reset on two sides of an
edge, so the ring part of that case rests on the check that
``ring_in_ready`` and ``ring_out_valid`` change only at ``ring_clk``
edges. The memory-side disagreements in the other direction (the slice
counting a beat that the memory did not take) were not produced.

The bound of ``one_way``, 2,760 cycles, is six refill round trips of the
memory's 400 cycles and 60 cycles of beats, install and lookup. Interface
section 3.5 now states the bound of the mend, three refills or four with
a replay, about 4(L + 40) cycles.

The bench's reset checks follow interface section 8 as it now reads: a
domain takes its reset at the second edge of its clock after the fall and
leaves it at the third edge at which the reset is 1. The run
``retired_lines`` runs its cases inside ``retirement``, because the
sign-off command takes twelve runs at most, and still runs alone.

------------
2. C9 result
------------

::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 416 s
            note: the runs took 78 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 418 s
    case one_way: longest wait as the oldest request, port 0 887, port 1 891 cycles, bound 2760

Coverage reads 99.8% of lines (1,282 of 1,284) and 98.5% of branches (520
of 528); the lines not reached are two in ``rtl/l2c_refill.sv``. The
refill entry's settle after each install (change 7) makes the runs with
many misses 2% to 8% longer (misses 30,346 to 32,538 cycles, collisions
32,213 to 34,944, workload 13,315 to 14,260); the throughput and latency
figures are unchanged (128 bits per cycle, hit latency 6).

C9b is ``.ci/run`` of the same commit in a clean clone with an empty
``HOME``, whose function groups include the mutants group::

    PASS  mutants      2 of 2 items passed, 625 s
            note: survivor 14 (all): rtl/l2c_ecc_data_decode.sv:38: bit 0 of a constant inverted in
              'syndrome[3:0] == 4'(value)', in the logic of u_scrubber.g_decode[3].u_decode.low_decode
            note: survivor 97 (control): rtl/l2c_tag_checker.sv:74: 'drop_pending_q[1] <= 1'b0'
              inverted, in the logic of u_tag_checker.drop_pending_q

It catches 29 of 30 mutants (96.7%) and 19 of 20 in control logic (95%).
Survivor 14 is the scrubber decode constant that run C8b proved to change
no output of the scrubber. Survivor 97 is new: the reset value of the
checker's delayed copy of the pending-drop flag of change 6. By reading,
the flag takes its input at the first edge after the release, while the
sweep runs and no lookup is made, so the mutant is likely to change no
port. Run C9c, below, proves it.

C9c is ``python3 -m pytest tests/test_mutant_proofs.py`` on commit
5201403. Its new proof (``tests/proofs/checker_drop_reset.ys``) compares
``l2c_tag_checker`` with a copy whose ``drop_pending_q[1]`` resets to 1,
matching only ports, registers and observers. Four registers are kept
apart: the flag itself and, in the checker copy of the tag pipeline,
``result_outcome_q``, ``result_park_q`` and ``lru_write_bits_q``, which
a lookup loads whether or not it is valid. Observers bound into both
copies show each of them only where it is read: the flag with the delayed
lookup's valid bit, the outcome and park mask under ``result_valid_q``,
and the LRU bits under ``lru_write_q``. The base case runs three cycles
from zeros with ``rst_n`` low at the first edge, so that the mutated
reset value is loaded; the induction leaves ``rst_n`` free. Result: 2,890
matches proven over 1,214 cells, none unproven, so no output of the tag
checker and therefore no port of the slice differs.

Two twins must fail and do. A flag that resets to 1 and then holds until
the next reset gives a trace in which ``fault_lockstep`` differs after
nine cycles, and its proof leaves the flag's observer unproven. An
observer that shows the raw flag is refuted by the three-cycle base case,
which shows that the base case reaches the reset value (a one-cycle base
case from zeros does not).

------------------
3. F22, the layout
------------------

F22 ran the whole flow from synthesis. Its tree stage read -13.79 ps of
setup at SS after the tree (F17: -2.78 ps). The tree stage of commit
38de071, run on the same machine as a control, repeated F17 exactly (4,316
hold buffers reported by the repair, -2.78 ps), so the loss comes from the
RTL changes. The repair's own count of inserted hold buffers (8,906 in
F22) is not the number left: the tree-stage databases hold 7,883 cells
named as hold buffers in F22 and 7,794 in the control, 84,053 cells in
both. On placement parasitics at the tree stage, the worst ``clk`` path of
F22 runs from the input ``mem_req_ready`` through the memory port's
request-register enables to ``u_mem_port.mem_req_addr[21]`` (-15.9 ps),
logic that change 5 rearranged. A trial through global routing on commit
c3475d0 (changes 5 and 8 only) read -43.3 ps after the tree.

Global routing left no overflow (M3 the fullest layer at 38.2%, 1,415,393
um of wire) and, after the flow's repair, read -21.93 ps of setup at SS
on global-route parasitics (F17: +0.02 ps). Detailed routing started at
19:07 and had not finished when the session ended, so F22 has no
sign-off figures and the layout of the present RTL is not judged.
