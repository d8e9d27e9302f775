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
on global-route parasitics (F17: +0.02 ps).

The session that ran the detailed route ended during it, and the stage
was started again by ``make signoff`` in the same clone, whose build
folder had kept every earlier stage (their content stamps matched). Its
rounds read::

    39849 13511 12019 1680 513 235 144 102 76 52 50 48 48 17 17 17 10 21
    19 18 17 17 4 4 4 4 4 2 2 1 1

and it ended after its 30 rounds with one marker, an M3 spacing fault
between VSS and ``u_tag_checker/net22017`` at (133.992, 27.557) um, of
the kind that F15 and F17 left beside a supply stack. The round times
were 16, 15 and 13 minutes for the first three and peak memory 20.2 GB.

------------------------
4. F22, the repair stage
------------------------

From the stage's log, before and after the repair (``7_1_eco.log``)::

    [INFO FLW-0801] Before ECO, 6_final.spef, slow: worst setup -32.6 ps, worst hold 0.4 ps.
    [INFO FLW-0801] Before ECO, 6_final.spef, typical: worst setup 147.7 ps, worst hold -14.4 ps.
    [INFO FLW-0801] Before ECO, 6_final.spef, fast: worst setup 217.4 ps, worst hold -28.0 ps.
    [INFO FLW-0802] Before ECO, 6_final.spef: 38 setup and 399 hold endpoints, 60 slew and 0 load pins over the limit.
    [INFO FLW-0813] 0 clock drivers changed for the slew at the typical corner.
    [INFO RSZ-0038] Inserted 287 buffers in 212 nets.
    [INFO RSZ-0051] Resized 29 instances: 13 up, 0 up match, 0 down, 16 VT
    [INFO FLW-0803] Repair added 1206 cells and resized 90, 84678 cells held.
    [INFO FLW-0804] 2494 nets changed and are routed again, and 1 nets of the router's last faults.
    [INFO FLW-0809] Nets routed again: 4670 guides of 347 nets moved from M6 and M7 to M4 and M5, 0 left on M6 and M7.
    [INFO FLW-0801] After ECO, 7_eco.spef, slow: worst setup -212.6 ps, worst hold 30.2 ps.
    [INFO FLW-0801] After ECO, 7_eco.spef, typical: worst setup 64.7 ps, worst hold 17.4 ps.
    [INFO FLW-0801] After ECO, 7_eco.spef, fast: worst setup 145.7 ps, worst hold 6.0 ps.
    [INFO FLW-0802] After ECO, 7_eco.spef: 122 setup and 0 hold endpoints, 164 slew and 0 load pins over the limit.
    [INFO FLW-0806] 122 endpoints end the stage failing and worse than they began.
    [INFO FLW-0807] Worse and failing: setup slow u_datapath.payload_q[250]$_DFF_P_/D, 20.00 ps before, -212.59 ps after.
    [INFO FLW-0820] Beside the clock trunk: 211 wide shapes of 15 nets on M6, M7, 109 shapes of 29 other nets within 72 nm.

Before the repair the worst setup endpoints at SS are the address inputs
of the tag macros (``u_tag_ram1.u_macro/addr_in[5]``, -32.6 ps, 38
endpoints), as in F17 before its repair (-24.0 ps), and not the memory
port's request registers that led at the tree stage. The repair's detailed
route stopped twice on scan-enable pins without an access point
(``DRT-1231``, two pins each time); each time the stage removed those nets' wiring and ran again, and
the third attempt routed, with no marker left after 21 rounds.

The repair made setup at SS far worse. On the stage's database and
extraction (``report_checks`` in a session of its own), the worst path runs
from ``u_datapath.fill_entry[0]`` through the datapath's select logic to
``u_datapath.payload_q[250]``: the gate ``_43592_`` (AO21x1) now drives
44.9 fF at 721.5 ps of slew (279.2 ps of delay), and its wire to the slew
repair's buffer ``wire32583`` adds 126.0 ps. The stage's ``repair_design``
had split that net on placement estimates, and the stage then routed the
changed net again below M6. The second path (``u_port1.candidate[4]`` to
``u_tag_ram1.u_macro/addr_in[5]``, -103.3 ps) and the third
(``mem_rsp_error`` to ``u_error_log.memory_log_address_q[19]``, -85.8 ps,
104.3 ps of wire behind ``wire32625``) show the same pattern. The value
20.00 ps in the stage's lines stands for an endpoint missing from the list
taken before the stage, which holds only the endpoints near failing.

The hold pass did what it was for (FF hold from -28.0 to +6.0 ps). The
slew and setup passes were taken out of the stage (commit ec6fae7), and
the stage ran again as F23 (section 5).

F22's sign-off (``make signoff``, eight threads) was stopped after 31
minutes, to free memory for F23's detailed route beside it, and wrote no
``report.json``. By then 15 groups had passed (lock, size, placement,
structure, grid, design, crossings, equiv, lvs, parasitics, corners, power,
macros, ir, rtl) and these had failed::

    FAIL  electrical   slew/func/SS: 160 pins over; worst wire32510/A 0.8472 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.21259 ns, u_datapath.fill_entry[0]$_SDFF_PN0_/QN to
                       u_datapath.payload_q[250]$_DFF_P_/D; 122 of 32152 endpoints miss
                       pending/hold/func/FF: nothing fails under the pending row
    FAIL  bench        run/test=resets: first ring byte taken 4 edges after the ring reset, specified 3
    FAIL  gatesim      synth/test=resets and final/test=resets, the same line

The bench miss is the bench of commit 5fac80c, which still expected the
first ring byte at the third edge after the release; commit 6216eeb set it
to the fourth (interface section 8.2: ready at the third edge, a byte at
the next), and C9 passed with it. The mutants and coverage groups could not
start their runs for the same reason (their bench run without a mutant
failed).


--------------------------------------
5. F23, the repair stage for hold only
--------------------------------------

F23 is ``make signoff THREADS=8`` of commit ec6fae7 in a clean clone, with
its build folder a copy of F22's: every stage up to the final database
was kept by its content stamps, and the repair stage ran first. At
ec6fae7 the stage mends hold and clock slew only. Its log::

    [INFO FLW-0801] Before ECO, 6_final.spef, slow: worst setup -32.6 ps, worst hold 0.4 ps.
    [INFO FLW-0801] Before ECO, 6_final.spef, fast: worst setup 217.4 ps, worst hold -28.0 ps.
    [INFO FLW-0803] Repair added 918 cells and resized 0, 84768 cells held.
    [INFO FLW-0804] 1813 nets changed and are routed again, and 1 nets of the router's last faults.
    [INFO FLW-0809] Nets routed again: 171 guides of 39 nets moved from M6 and M7 to M4 and M5, 0 left on M6 and M7.
    [INFO FLW-0820] Beside the clock trunk: 211 wide shapes of 15 nets on M6, M7, 4 shapes of 2 other nets within 72 nm.
    [INFO FLW-0801] After ECO, 7_eco.spef, slow: worst setup -34.0 ps, worst hold 29.9 ps.
    [INFO FLW-0801] After ECO, 7_eco.spef, typical: worst setup 130.0 ps, worst hold 17.4 ps.
    [INFO FLW-0801] After ECO, 7_eco.spef, fast: worst setup 205.0 ps, worst hold 7.1 ps.
    [INFO FLW-0802] After ECO, 7_eco.spef: 51 setup and 0 hold endpoints, 58 slew and 0 load pins over the limit.

The detailed route stopped on the same four scan-enable pins as F22's, two
in each of its first two attempts, and the third routed to no marker in 8
rounds (1996 377 330 47 29 27 27 0). Setup at SS moved by 1.4 ps or less
at each endpoint that the stage made worse: the worst is still the address
of tag macro ``u_tag_ram1`` behind port 1's arbitration candidate, the
path that F17 missed by 24.0 ps. Only 4 wire shapes of 2 nets
(``u_datapath.payload[16]`` and ``payload[48]``) came within 72 nm of a
trunk wire, against F21's 121 of 29.

F23's sign-off (``signoff run signoff/l2c_slice.toml -j 8 --record``,
with F21's pending list) took 44 minutes::

    SIGNOFF FAIL l2c_slice (not signed off): 25 passed; failed: routing, slack; open: electrical; ...
    fail setup/func/SS: -0.033973 ns (at least 0), u_port1.candidate[4]$_SDFFE_PN0P_/QN to
         u_tag_ram1.u_macro/addr_in[5]; 51 of 32152 endpoints miss, by 0.6253 ns in all
    fail pending/hold/func/FF: nothing fails under the pending row l2c_slice:slack:hold/func/FF: remove the row
    fail slew/func/SS: 58 pins over; worst place16152/A 0.4963 ns (at most 0.32)
    fail slew/func/TT: 2 pins over; worst place16152/A 0.3412 ns (at most 0.32)
    fail rules/Metal_Spacing/M6: 2 ... clk_top_6 and u_datapath.payload[16] at 195.003 173.808 um,
         clk_top_6 and u_datapath.payload[48] at 193.312 174.256 um
    fail pending/rules/Metal_Spacing/M7: nothing fails under the pending row

The bench, coverage, mutants and gatesim groups pass on the present RTL
(mutants: the same two survivors, both proved). The own checks pass but
the clock report::

    slow   insertion  370.0 ps (limit 350, at u_port1.address_q[145]$_DFF_P_/CLK)  skew  92.2 ps (limit 80)  hold buffers  5.7% (limit 10%)
    fast   insertion  287.6 ps (limit 350, at u_port1.address_q[177]$_DFF_P_/CLK)  skew  90.7 ps (limit 80)  hold buffers  5.7% (limit 10%)

=========================  ===================  ===================  ===================
Figure                     F21                  F22 (stopped)        F23
=========================  ===================  ===================  ===================
setup at SS                -17.3 ps over 45     -212.6 ps over 122   -34.0 ps over 51
hold, worst corner         -5.1 ps at FF        met                  +7.1 ps
slew over 320 ps, SS / TT  63 / 3               160 / 88             58 / 2
M6 and M7 spacing faults   48                   \-                   2
insertion at SS            372.4 ps             \-                   370.0 ps
skew at SS / FF            107.2 / 102.2 ps     \-                   92.2 / 90.7 ps
static drop VDD / VSS      1.11% / 1.28%        \-                   1.10% / 1.27%
=========================  ===================  ===================  ===================

``make views-check`` in F23's clone then built the views and read
``VIEWS PASS``: the LEF's 1,018 pins, outline and obstructions as in the
layout, and the models within 0.38 ps of the netlist view at the 97
sampled ports, in both modes and at every corner (worst the setup arc of
``mem_rsp_ready``).

``signoff/pending`` now holds F23's misses; the rows for hold at FF and
M7 spacing are removed. Run again with it on F23's layout (``--only
slack,electrical``), both groups read OPEN. Two things went unchecked: the
new list was not run against the routing group (43 minutes), and a setup
pass by sizing alone, without the slew repair, was not tried on F22's
layout. The first step on setup is that pass, or margin on the candidate
to tag-macro paths before the tree.
