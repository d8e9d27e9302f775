=====================================================
Run F10: Datapath Region, New Grid and RTL Change 3
=====================================================

F10 is the flow of commit 8a6aab1 in a clean clone, with ``build/`` under
/var/cache, run stage by stage (``make place``, ``make cts`` and
``make global-route``, eight threads each) while F9 was in detailed routing.
Against F9 it adds RTL freeze changes 2 and 3 (the retirement's tag check),
the grid of run I3 (macro M8 carried across the halos, ``flow/pdn_extend.tcl``),
the datapath region of run P4, the layer RC of run R1, the regions bound to
their groups after the tree, and gate copies clustered within one region.
Its global route stopped with congestion, so it was not routed.

----------------------------
1. Placement and clock tree
----------------------------

The floorplan made the datapath region from the traced stage-E cone::

    [INFO FLW-0012] Datapath cone: 608 and 768 registers, 7231 logic cells after them, 7213 before, 5694 between.
    [INFO FLW-0010] Region datapath (INCLUSIVE): 7070 cells at 1154 um2, 80.5 x 35.9 um at (114.2, 123.1).

The table gives the placed slack at the slow corner with ideal clocks, on
the placement estimate of each layer RC, for F9's and F10's placements.

====================  =====================  ======================
Placement             Platform RC (F9's)     Fitted RC (R1, F10's)
====================  =====================  ======================
F9                    -65.8 ps, -2.25 ns     -153.8 ps, -18.71 ns
F10                   -54.5 ps, -0.05 ns     -142.9 ps, -1.10 ns
====================  =====================  ======================

On the platform's RC, which the bound of 5% of the period (-62 ps) was set
on, F10's placement meets it with one failing endpoint
(``u_scrubber.scrub_row[7]``). The fitted RC of run R1 counts the detours
that a Steiner estimate cannot see, so it reads every placement about 90 ps
worse.

After the tree and its repair the flow read +1.1 ps of setup and +5.9 ps of
hold at its margins, with 5,545 hold buffers, and every region held its
members and no other cell::

    [INFO FLW-0053] Region tag_main: 0 members outside, 0 other cells inside.
    [INFO FLW-0053] Region tag_checker: 0 members outside, 0 other cells inside.
    [INFO FLW-0053] Region datapath: 0 members outside, 0 other cells inside.

The clock report on the tree database (placement estimate) gave 408.1 ps
of insertion and 90.9 ps of skew at SS, 308.9 ps and 77.6 ps at FF, and
3.4% of hold buffers. The tree has 378 gate copies, 291 leaf, 93 middle,
16 upper and 4 top buffers, against F9's 441, 279, 128, 32 and 8. Why the
middle and upper levels came out smaller, and the spread grew from F9's
75.5 ps, has not been traced.

--------------------
2. Global routing
--------------------

The global route stopped after its 30 extra rounds::

    M6             1722994        456831           26.51%             1 /  0 /  5
    M7             1181758        118531           10.03%             0 /  1 / 65
    [WARNING GRT-0704] Try reduce the layer adjustment from 5% to 0%
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report places the overflowed edges between the east bank's
inner column and the tag macros (x 201 to 209 um, y 107 to 218 um), on the
east bank's read and write data, the datapath's payload and repair nets.
F9, without the datapath region and on the old grid, routed there with no
overflow after 21 rounds.

------------------------------
3. Global routing trials
------------------------------

The loads of the east bank's data macros show why the corridor is full.
Over the macros only M5 (vertical), M6 (horizontal) and M7 (vertical) are
free, so every net that crosses the inner column runs on M6. In F10's
placement every read-data bit of ways 5, 6 and 7 has its two loads (the
lookup and the scrubber selects) in the spine, at x 160 to 200 um, and the
256 write registers of the east bank all stand in the datapath region
(F9 had 106 of them in the channel). Each of those nets crosses the inner
column once.

The global route was then run again on F10's tree database, in clones of
commit e4e5482 with one setting changed each (``make do-5_1_grt`` of the
flow, eight threads):

=====  ====================================================  ==================================
Trial  Layer reserves and clock layers                       Result
=====  ====================================================  ==================================
F10    M4 15%, M6 5%, others 25%; tree nets on M6 and M7     70 edges overflowed after 30 rounds
A      as F10, M7 5%                                         still overflowed at round 18, stopped
B      M4 15%, M5 15%, M6 0%, M7 5%                          no overflow after 6 rounds, 13 min
C      as A, tree nets on M4 to M7                           still overflowed at round 12, stopped
=====  ====================================================  ==================================

Trial B routed with M6 at 25.2% and M7 at 6.6% of their capacity, and its
repair left 197 slew misses to mend and setup at +0.4 ps on the repair's
own count. The flow's worst path after the regions pass (-46.9 ps) is a
scan-enable path into ``u_tag_main``, whose buffers the pass moved out of
the exclusive region. A second setup repair and regions pass after it
(trial B2) ended at -71.2 ps on the same kind of path, so it was dropped.
The sign-off's function mode holds the scan enable by case analysis, and
its shift mode times it against the shift clock, so these paths are not
the sign-off's.

B's settings are in ``flow/route.tcl`` since commit 162e859. A reserve of
0% on M6 leaves the detailed router no spare track in the corridor, which
run F11 shows.

The routed F9 tree shows the same corridor in its clock nets. The three
upper nets that feed the east bank from the spine's east edge
(``clk_upper_11``, ``clk_upper_14`` and ``clk_upper_28``, drivers at
x 193 to 196 um) were routed 2.1 to 2.7 times their half-perimeter, with
118 to 141 um of M7 each, while the median upper net was routed at 1.1
times. ``clk_upper_28`` (197.5 um of wire for 94.7 um) made the refill
buffer's registers arrive 91.9 ps after ``clk_upper_28_buf`` at FF on the
sign-off extraction, where the tree stage had estimated 52.9 ps, and that
is the 38.6 ps hold miss at the memory read-data inputs. The same nets
(``clk_upper_14`` into ``clk_middle_59``) clock the capture registers of
the TT shift-path hold misses. The repair after the tree now gives the
refill buffer's clock pins 60 ps more hold uncertainty (commit 37b2a7c).

A trial that keeps the banks' hierarchy through synthesis and places each
bank's way selects in a strip beside its inner column's pins (run H1) takes
the crossings from one per way to one per selected bit.
