===========================================================
Runs F31 and F32: Router Faults and Clock Slew After Repair
===========================================================

A build of commit 8a2108f from a clean checkout with ``make signoff`` at
the default thread counts (``THREADS=8``, ``BACKEND_CORES=8``) ends with
these sign-off items, none of which ``signoff/pending`` covers::

    l2c_slice:lvs:shorts: 1 shorts: VSS to _11266_
    l2c_slice:clocks:slew/func/TT: 98.037 ps (at most 60), u_refill.buffer_q[436]$_DFF_P_/CLK; 24 of 14685 pins over
    l2c_slice:clocks:slew/shift/TT: the same
    l2c_slice:routing:rules/Corner_Spacing/M6: 2 ...: clk_top_7 and net15713 at 192.488 177.840 um, clk_top_7 and net15713 at 192.488 178.032 um
    l2c_slice:routing:rules/Lef58SpacingEndOfLine/M6: 2 ...: the same two places
    l2c_slice:routing:rules/Short/M3: 1 ...: VSS and _11266_ at 193.617 179.820 um
    l2c_slice:routing: 1 more items fail

The last line does not name its item. F31 and F32 are the runs that look
for the causes and try the flow's changes for them.

------------------------
1. F31: the same route
------------------------

F31 is ``make signoff`` of commit 8a2108f in a clean clone with an empty
build folder, at the default thread counts. Its stages up to the tree
repeat F30's figures (5,046 hold buffers after the tree, -40.22 ps after
global routing, no overflow). Its detailed route took 2 h 7 min with 8
threads and left four markers (``5_route_drc.rpt``), all
shorts on M3 between a signal net and the M3 bar of a supply stack
(``flow/pdn.tcl``):

==============  ======  ==========================================
Signal net      Supply  Marker (um)
==============  ======  ==========================================
``net30954``    VSS     (193.644, 176.563) - (193.662, 176.597)
``net18136``    VSS     (193.464, 178.723) - (193.482, 178.757)
``_11266_``     VSS     (193.608, 179.803) - (193.626, 179.837)
``net30019``    VDD     (196.164, 179.533) - (196.182, 179.567)
==============  ======  ==========================================

The third is the short that the sign-off of 8a2108f's build reports, at
the same place. The three VSS markers lie along the VSS strap on M9 at
x = 193.4 um, where the stacks' two columns of cuts leave a bar 0.37 um
long on M3 at every rail. Around them stand the tag write-data registers
of ``u_arbiter`` (``tag_wdata[130]`` to ``[191]``), 20 hold buffers,
their AOI21 and AND3 drivers and the clock-gate copy
``u_arbiter.u_write_gate.u_cell_copy13`` (``ICGx8DC``) within 2 um, so
that the nets that cross a rail there have no free M3 track beside the
bar. The repair stage of 8a2108f routes the four nets again from their
guides, and the short of ``_11266_`` is the one that outlived it.

Before its repair, F31's repair stage read 46 clock pins over 58 ps at the
typical corner on the flow's extraction of the routed design
(``7_1_eco.log``, FLW-0810):

=========================================================  ====  ========
Driver                                                     Pins  Worst
=========================================================  ====  ========
``u_refill.g_entry[0].g_beat[3].u_gate.u_cell_copy2``      23    105.2 ps
``u_refill.g_entry[0].g_beat[2].u_gate.u_cell_copy2``      11    65.4 ps
``clk_leaf_31_buf``                                        12    65.0 ps
=========================================================  ====  ========

The two clock-gate copies (``ICGx8DC``, the strongest of their kind) each
drive 32 registers of the refill buffer spread over about 18 by 25 um. In
8a2108f's repair stage, each gets one copy for all its pins over 48 ps (28
of beat 3's), placed at their centre, and nothing after the repair looks
at clock slew again. The pin that the sign-off of 8a2108f's build names,
``u_refill.buffer_q[436]``, is beat 3's farthest register, at (239.76,
169.56) um, 14 um below the copy's place.

Before its repair route, F31's repair stage counted no wire within 72 nm of
a wide trunk wire (FLW-0820: 207 wide shapes of the 15 trunk nets), so the
M6 faults of 8a2108f's build are wires that the repair route laid or moved.

F31 ran the repair stage of commit 744e9d4 (section 2) and was stopped in
its third route attempt, when F32 took its place; it has no further
figures.

-----------------------
2. The flow's changes
-----------------------

- ``flow/eco_route.tcl``: after its detailed route, the repair stage runs up
  to two clean-up rounds. Each takes the nets with wires within 72 nm of a
  wide trunk wire on M6 or M7 (``flow/trunk_spacing.tcl``), the signal
  nets of the router's remaining markers and the other signal nets with a
  wire on M1 to M4 within 0.6 um of a marker, removes their wiring and
  routes them again from their guides, with the keep-out strips of
  ``flow/trunk_keepout.tcl`` beside the trunk shapes within 20 um of them.
  A fault that outlives the last round is reported (FLW-0826) and left to
  the sign-off.
- ``flow/eco.tcl``: a clock driver that is the strongest of its kind gets
  one copy for every 8 of its pins over 48 ps at the typical corner, or
  part of 8, the pins split by place (k-means), each copy at its group's
  centre.
- ``flow/trim.tcl``: after the clock skew swaps, each clock pin over 58 ps
  at the typical corner has its driver moved back to SL where that lowers
  the count, and the pins left are reported with their drivers (FLW-0848).

--------------------------------
3. F32: the first clean-up round
--------------------------------

F32 is the flow of commit 9b12a5a in a clean clone, started on a copy of
F31's build folder with every stage up to the final database kept by its
stamps (the same route as F31 and as 8a2108f's build). Its repair stage
made the clock copies as above (FLW-0812)::

    u_refill.g_entry[0].g_beat[2].u_gate.u_cell_copy2: copies 0 to 2 drive 6, 6 and 5 of its pins
    u_refill.g_entry[0].g_beat[3].u_gate.u_cell_copy2: copies 0 to 3 drive 6, 5, 7 and 10 of its pins
    clk_leaf_31_buf made stronger, BUFx16f_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL
    Repair added 710 cells and resized 1; 447 hold buffers; 1,407 nets routed again

Its repair route stopped on a pin without an access point in its first
two attempts, on ``u_port1.g_response[4].rdata[77]/D`` and
``u_writeback.buffer_q[141]/SE``, the first two of the four pins that
F30's repair route named in turn. The ``make`` that ran the stage was
stopped with F31's during the second attempt, and the stage's loop was
continued by hand with the commands that ``make -n eco`` gives. The other
two pins of F30, ``u_port1.address_q[25]/SE`` and
``u_refill.buffer_q[202]/SE``, were added to the stage's list
(``7_eco_no_access.txt``) during the third attempt, which was then
stopped, so that the fourth attempt started with all four nets' wiring
removed. A plain ``make signoff`` reaches the same start only if its routes
name the same pins.

The fourth attempt's router read 20 markers after 5 rounds
(``7_eco_route_drc.rpt-5.rpt``), 10 of them shorts on M3 between a signal
net and a supply stack's bar across the block, three of those on the new
clock copy net ``beat_clk_copy2_eco_copy2``, and 2 after its 7th round.
It ended its 30 rounds with one marker, and the stage's clean-up step
read (``7_2_eco_route_4.log``)::

    [INFO FLW-0823] Clean-up round 1: 38 shapes of 10 nets beside the trunk, 1 markers of the router.
    [INFO FLW-0824] Marker Short on M3 at (193.6080, 179.8030) - (193.6260, 179.8370) um: VSS, _11266_.
    [INFO FLW-0825] Clean-up round 1: 73 nets routed again: _00513_, _01111_, ...
    [INFO FLW-0830] Keep-out beside the clock trunk: 139 wide shapes of 15 nets near the nets routed again, 291 strips on M6, M7.

So the repair route of F32, like that of 8a2108f's build, leaves the short
of ``_11266_`` against VSS, and wires beside the trunk on M6 (among them
``_17380_`` and ``_27797_``, 32 nm from it at (194.4, 178.3) and
(192.3, 177.8) um, beside the place of 8a2108f's M6 faults). The first
clean-up round's router read 1,306 markers after its first round, then
192, 170 and 68, and stopped at the start of its fifth round::

    [ERROR DRT-1231] Pin u_writeback.buffer_q\[141\]$_DFF_P_/SE does not have access point

That is one of the four pins whose nets the attempt had routed afresh, so
a new attempt would have met the same input. F32 went no further: its
second clean-up round, the trim stage and the sign-off did not run, and it
does not show whether the changes of section 2 clear the items above.
Run F33 (``f33_f34_single_cut_stacks.rst``) takes up both faults at their
cause.

-------------------
4. Not checked
-------------------

- No sign-off run of the head's flow; the items above stand as the last
  measured figures (``signoff/pending``).
- The item that 8a2108f's sign-off left unnamed in its routing group.
- The router's removal of supply vias (the flow's ``-repair_pdn_vias``
  argument is not set) and a placement blockage under each M3 bar, the
  other two ways to keep the bars clear; F33 narrows the bars instead.
