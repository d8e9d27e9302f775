=====================================================
Runs F33, F34 and C13: Single-Cut Rail Stacks
=====================================================

F31's detailed route left four shorts on M3 between signal wires and the
M3 pads of the supply stacks (``f31_f32_cleanup_rounds.rst``), one of which
reached the sign-off of 8a2108f's build as the lvs and routing short. Each
stack joins a cell rail on M2 to an M9 strap through V2 to V8. With two
columns of cuts 0.34 um apart, its pads on M3, M5 and M7 were 0.38 um long
across the vertical tracks at every rail under a strap, so that a net
between two rails there had no way across the rail on M3 beside the pad.
The core grid now takes one column of cuts (``flow/pdn.tcl``), which
leaves a pad of 40 nm on M3. F33 is the build of that grid, and F34 the
same flow with change 16 of plan section 17. C13 is the sign-off
command's function groups on change 16.

------------------------
1. F33: the route
------------------------

F33 is ``make signoff`` of commit 7543498 in a clean clone with an empty
build folder, at the default thread counts. The clone was started at
d99ac03 and moved on to 7543498 while synthesis ran; the two differ only
in ``flow/eco_route.tcl``, which the repair stage reads. Its RTL is that of
8a2108f and F31. The figures below are the flow's own logs:

===================================  ==============  ==============
Figure                               F31             F33
===================================  ==============  ==============
Hold buffers after the tree          5,046           9,166
Their area                           +1.7%           +1.7%
M3 resource in global routing        1,442,459       1,651,661
M5 resource                          1,345,746       1,501,593
M7 resource                          1,522,090       1,673,199
Overflow                             0               0
Setup after global routing (SS)      -40.22 ps       +1.27 ps
Detailed route, 8 threads            2 h 10 min      1 h 11 min
Markers after round 0, 1             51,267, 14,779  48,054, 9,637
Rounds, markers left                 30, 4 shorts    13, none
Wire length                          1,241,279 um    1,217,258 um
===================================  ==============  ==============

The freed vertical tracks on M3, M5 and M7 (14%, 12% and 10% more
resource) took the route from 30 rounds with four shorts to 13 rounds
with none, in about half the time. The hold repair after the tree used
more and smaller buffers for the same area.

--------------------------
2. F33: the repair stage
--------------------------

Before its repair the stage read, on the flow's extraction of the routed
design (``7_1_eco.log``)::

    [INFO FLW-0801] Before ECO, 6_final.spef, slow: worst setup -15.1 ps, worst hold -22.8 ps.
    [INFO FLW-0801] Before ECO, 6_final.spef, typical: worst setup 133.5 ps, worst hold -37.8 ps.
    [INFO FLW-0801] Before ECO, 6_final.spef, fast: worst setup 192.4 ps, worst hold -51.9 ps.
    [INFO FLW-0802] Before ECO, 6_final.spef: 40 setup and 177 hold endpoints, 33 slew and 0 load pins over the limit.

It made clock copies for four clock gates of port 0's request registers
and one of port 1's (FLW-0812, 4 to 8 pins a copy), added 1,129 cells and
routed 2,207 nets again. Its detailed route ended with no marker and
without a pin lacking an access point, and left 26 wire shapes of 7 nets
within 72 nm of a trunk wire on M6. The first clean-up round routed the 7
nets again and left 17 shapes of 4 nets, among them ``_27745_`` at
(197.004, 182.672) and (199.116, 182.672) um in both rounds, although the
keep-out strips lay beside the trunk shapes within 20 um. The second
round routed the 4 nets again.

On the new extraction the stage read +29.7 ps of hold at SS, -18.7 ps at
FF on the scan input ``u_mem_port.mem_req_wdata[108]/SI`` (from -51.1 ps;
its hold repair ended with RSZ-0064 after 63 buffers) and -27.4 ps of
setup at SS on four ``mem_req_wdata`` registers that it had made worse.

The strip beside ``clk_top_6`` at ``_27745_``'s place was laid in both
rounds: ``trunk_keepout::create`` run again on ``7_eco.odb`` with that
net's wiring removed lays the strip (196.684, 182.656) - (201.376,
182.688) um, on the track where the net's wire runs from x = 194.876 to
199.132 um. The router did not honour strips that were laid after its
first route in the same process, while the trim route of F25 and F26,
which lays them before its only route, cleared such faults. The repair
stage now lays the strips beside the trunk shapes near every net that
routes afresh before its first route (commit 58fb4a0, 189 of the 200 wide
trunk shapes and 382 strips on F33's repaired database). F33 did not run
with that.

----------------------------
3. F33: trim and sign-off
----------------------------

The trim stage moved 6 cells to SL for setup, 17 drivers to SL for slew,
255 clock drivers slower for skew and 6 cells to R for hold, and counted
no clock pin over 58 ps at TT (FLW-0846). On its extraction it read
+5.2 ps of setup at SS and -9.9 ps of hold at FF, at the same scan input.

The sign-off command read SIGNOFF FAIL, with 21 groups passed. Against
F28, the layout before, the items are:

==============================  ===============================  ===============================
Item                            F28                              F33
==============================  ===============================  ===============================
lvs shorts                      none                             none (8a2108f's build: 1)
Short on M3                     none                             none (8a2108f's build: 1)
Spacing on M3                   1                                none
Spacing on M6 beside the trunk  18                               6
Spacing on M7 beside the trunk  none                             1 (``net15423``)
Corner and end-of-line on M6    none                             none (8a2108f's build: 2 each)
DRC, judged rules               none                             3 of V1.S.2 (V1 corner spacing)
Setup at SS                     +8.4 ps                          +5.1 ps
Hold at FF                      +3.1 ps                          -9.9 ps, 1 endpoint
Clock slew at TT                met                              55.4 ps, met (8a2108f: 98.0 ps)
Port skew of ``clk``            met                              65.3, 64.6, 65.8 ps at SS, TT,
                                                                 FF (limit 62.5 ps)
Signal slew over 320 ps         14, 3 and 2 pins at SS, TT, FF   4, 1 and 0 pins
Static drop, VDD and VSS        1.00% and 1.39%                  1.36% and 1.33%
Workload power at TT            139.1 mW                         138.5 mW
==============================  ===============================  ===============================

The port skew is set by ``u_mem_port.sending_q``, clocked by
``clk_leaf_66_buf`` (31 sinks), a driver that neither the repair nor the
trim stage changed, at 359.8 ps at SS against a mean of 294.6 ps over the
4,020 port registers. The three V1.S.2 markers lie at (252.50, 212.05),
(59.78, 228.59) and (190.40, 116.27) um, in the 149 of 744 windows that
the deck drew. Each is at the V1 that the router laid on the clock pin of
a clock-gate cell (``ICGx8DC``) for the middle clock net that feeds it
(``clk_middle_177``, ``clk_middle_106`` and ``clk_middle_45``); the other
cut of each pair is not yet identified. The worst
VDD node is now the tag macros' clock tap buffer
``clk_macro_tag_tap_buf``. The drop figures rest on the typical-only
macro views and are estimates. The rows of ``signoff/pending`` that F33
made stale were removed, and its other items are listed there.

Of the project's own checks, the scan shift simulation, the four-state
check, the SLVT share (12.8% of 86,867 cells), the hit-latency bound (6
cycles) and the floorplan check pass. The clock report fails: insertion
392.6 ps at SS (at ``u_writeback.buffer_q[202]``) and 308.1 ps at FF,
skew 110.4 ps at SS and 111.2 ps at FF, hold buffers 5.9% of the
standard-cell area (F28: 372.8 ps, 91.1 and 91.1 ps, 5.6%). F33's tree read
313.1 to 391.4 ps at SS after the repair that follows it, and the trim
stage's skew swaps left the registers between 282.1 and 392.6 ps.

------------------------
4. C13 and F34
------------------------

C13 is ``signoff run --only lock,design,bench,coverage,mutants`` on the
RTL of change 16 with the bench case ``restored_write_injection``. Every
group passes: 16 of 16 bench items, 99.85% of lines and 98.55% of branches,
29 of 30 mutants caught (96.7%) and 19 of 20 in control logic (95%), with
the same two survivors as C12. On the RTL before change 16 the new case
fails in three of its four variants with "INJECT[0] read 0 with the
refetch of b43c61780 held, and afterwards no cause 3 entry for set 42 was
logged and no error was lost (overflow 0): the flip was neither logged nor
counted"; with it, each variant reads "1 corrections, not logged, 1 lost"
(the flip counted once and lost to overflow behind X's entry).

F34 is ``make signoff`` of commit cdf2a48, which holds change 16, in a
clean clone with an empty build folder at the default thread counts. The
clone was moved on to 58fb4a0 during its detailed route, so its repair
stage is that of the head. Its stages up to the tree inserted 9,134 hold
buffers; after global routing the flow read -100.0 ps of setup at SS,
against +0.3 ps at the end of the repair there, after the regions'
legalisation moved cells by up to 22.7 um (``post_global_route.tcl``).
F33 read +1.3 ps at the same point. Its detailed route took 1 h 6 min
with 8 threads and ended its 13 rounds with no marker, as F33's did.
Before its repair, the repair stage read -142.0 ps of setup at SS, at
``u_datapath.payload_q[210]``, with the next ten worst endpoints also
``payload_q`` registers of the datapath region, and -24.0 ps of hold at
FF (F33: -15.1 and -51.9 ps). The repair stage added 576 cells (85 hold
buffers) and routed 1,120 nets again, with the keep-out strips laid
before its route (436 strips). That route ended with no marker and no
wire shape within 72 nm of a trunk wire, so the first clean-up round had
nothing to do (``7_2_eco_route_1.log``)::

    [INFO FLW-0820] Beside the clock trunk: 217 wide shapes of 15 nets on M6, M7, 0 shapes of 0 other nets within 72 nm.
    [INFO FLW-0823] Clean-up round 1: 0 shapes of 0 nets beside the trunk, 0 markers of the router.
    [INFO FLW-0801] After ECO, 7_eco.spef, slow: worst setup -29.0 ps, worst hold 30.1 ps.
    [INFO FLW-0801] After ECO, 7_eco.spef, fast: worst setup 200.3 ps, worst hold 3.1 ps.
    [INFO FLW-0802] After ECO, 7_eco.spef: 4 setup and 0 hold endpoints, 64 slew and 0 load pins over the limit.

The trim stage moved 9 cells to SL for setup, 32 drivers to SL for slew
and 6 clock drivers slower for skew, and read on its extraction +7.6 ps of
setup at SS and +3.1 ps of hold at FF, with no failing endpoint, 8 pins
over the slew limit by its own count, and the registers of ``clk`` between
273.4 and 361.0 ps at SS (F33: 282.1 to 392.6 ps). It left one clock pin
over 58 ps at TT::

    [WARNING FLW-0848] Clock slew left at u_tag_ram2.u_macro/clk: 62.5 ps at the typical corner, driven by clock_tag_delay_buf32028/Y, driver clock_tag_delay_buf32028 (BUFx4f_ASAP7_75t_SL) already SL.

That driver is one of the two delay buffers that the repair stage put at
the tag macros' clock pins (FLW-0817).

F34's sign-off was running when this record was written. The groups that
had reported:

==============  ======  =====================================================
Group           Result  Items
==============  ======  =====================================================
slack           PASS    42 of 42: setup and hold met at every corner, both
                        modes
lvs             FAIL    only on the pending row of 8a2108f's short, which
                        matches nothing (no short)
electrical      FAIL    slew over 320 ps on 8 pins at SS (worst 390.5 ps at
                        ``place15546/A``) and 1 at TT (337.1 ps at
                        ``u_bank_east/place18297/A``); the rows of FF slew
                        match nothing
others          PASS    size, structure, placement, crossings, grid,
                        design, equiv, parasitics, corners, macros, bench
                        and power
==============  ======  =====================================================

The clone of F34 holds the pending list of 58fb4a0, before F33's rows.
The routing, drc, clocks, ir, gatesim, mutants and goals groups and the
project's own checks had not reported.

----------------
5. Not checked
----------------

- Whether the router honours obstructions added after its first route at
  all; F33's clean-up rounds suggest not, and F34's route, with the strips
  laid before it, left no wire beside the trunk.
- The second cut and the cause of each of the three V1.S.2 markers.
- The cause of the port skew at ``u_mem_port.sending_q`` beyond its
  driver.
- A delay buffer at ``u_mem_port.mem_req_wdata[108]/SI``, the one hold
  miss.
- The setup paths of F34 into ``u_datapath.payload_q`` after global
  routing and after the route, and whether they follow from the regions'
  legalisation or from change 16.
