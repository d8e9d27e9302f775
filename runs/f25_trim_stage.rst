================================================================
Runs E7, E8, F25, F26, F27 and F28: Trim Stage on F24's Layout
================================================================

F24 (``runs/c10_f24_drops_and_tag_checks.rst``) missed setup at SS by
27.1 ps at two ``mem_req_wdata`` registers, hold at FF by 3.8 ps at four
tag macro write-data inputs, the slew limit on 89 pins at SS, and the
LEF's 72 nm beside the wide clock-trunk wires on M6 in 18 places; its
clock report read 102.5 ps of skew at SS. E7 and E8 are trials of a trim
stage after the repair stage, on copies of F24's build folder. F25 is
``make signoff`` of commit 9a2d594, in a clean clone whose build folder
held F24's stages up to the repair stage, so that every stage up to
``make eco`` was kept by its stamp; it was stopped after its trim stage.
F26 is ``make signoff`` of commit 4550881 in the same clone and build
folder, which kept F25's trim route (below). F27 is ``make signoff`` of
commit 62d238e, whose trim stage swaps on the repair stage's database
without the route, in a clean clone whose build folder again held F24's
stages up to the repair stage; its trim stage was built first by
``make trim`` in the same folder, and its sign-off was stopped once it had
read the groups below. F28 is ``make signoff`` of commit 8cc65cb in the
same clone and build folder.

---------------------------
1. What the trim stage does
---------------------------

``flow/trim_route.tcl`` reads the repair stage's database (``7_eco.odb``),
removes the wiring of every net that has a shape within 72 nm of a wide
trunk shape on M6 or M7 (``flow/trunk_spacing.tcl``) and of the nets in
``flow/trim_nets.txt``, blocks the track beside each wide trunk shape
within 20 um of those nets with an obstruction strip 32 to 64 nm off its
long sides (``flow/trunk_keepout.tcl``), and routes in detail in a process
of its own. It then removes the strips, compares the trunk nets' wiring
with that before the route and counts the shapes beside the trunk again.

``flow/trim.tcl`` extracts the routed database with the flow's rules,
reads the extraction into the slow, typical and fast corners and the SDC
again after it (as ``flow/eco_route.tcl`` does for its figures), and then
changes cells only to another threshold-voltage flavour of the same cell.
The flavours share outline and pins, so no wire changes and the
extraction stays exact. Each swap is kept only if the timer, after it,
finds that it served and that its guards hold:

======  ==============================================  ================================================
Step    Swap                                            Kept while
======  ==============================================  ================================================
Setup   cells of each path under 5 ps at SS, registers  the endpoint gains 0.5 ps or more and the
        and clock gates left out, to SL                 cell's pins keep 10 ps of hold at every corner
Slew    the driver of each pin over the limit, unless   the count of pins over the limit falls and the
        a register or clock gate, to SL                 cell's pins keep 5 ps of hold (or what they had)
Skew    the leaf driver or clock-gate copy of each      its registers stay 2 ps below the latest one,
        register group that leads the latest register   keep their setup and hold slack (or 5 ps), and
        by more than 88 ps at SS, to L and then to R    their clock pins keep 56 ps of slew at TT
Hold    cells of each path under 3 ps of hold, clock    the endpoint gains 0.5 ps or more, the cell's
        gates left out, to R                            pins keep 20 ps of setup at SS and no pin goes
                                                        over the slew limit
======  ==============================================  ================================================

Registers are not made faster, because a faster register also shortens
its scan shift paths, which the stage does not time (it reads the function
mode's SDC alone). Every swap is written to ``8_trim_swaps.txt`` among the
flow's reports.

-----------------------------
2. Trial E7: the route
-----------------------------

E7 ran ``flow/trim_route.tcl`` of an earlier form on a copy of F24's build
folder: strips within 10 um of the rerouted nets, cut 64 nm short of any
metal of the layer, and the net ``_27346_`` of F24's M3 spacing fault in
the list. The first attempt stopped on DRT-1231 at
``u_tag_checker/u_tag_copy.update_set_q[2]/SI``, the pin that had stopped
the repair stage's first route of F24 too; its net was added to the list.
The second attempt routed 15 nets in 1,819 s: the router's rounds read 334,
26, 25, 7, 7 and then 1 to the 30th round, the one left being the M3
spacing of ``_27346_`` against VSS beside a supply via stack, where F24's
sign-off found it. The 15 trunk nets kept their wiring exactly. 24 shapes
of 8 nets were still within 72 nm of the trunk, one of them
(``u_bank_east/net15716``) a net that the stage had not routed again. The
strips had been cut wherever a wire ran on the next track out, 32 nm from
the strip, which is legal spacing; so in the stage as committed a strip is
cut only by metal on its own track, the window is 20 um, and ``_27346_``
is no longer listed, since the router itself reports that fault and could
not clear it.

-----------------------------
3. Trial E8: the swaps
-----------------------------

E8 ran ``flow/trim.tcl`` on a copy of F24's build folder with F24's
repaired database in place of the routed one (no route), with a skew bar
of 90 ps. Its figures, on its own extraction:

============================  ========  ========  ========  =====
State                         Setup SS  Hold TT   Hold FF   Slew
============================  ========  ========  ========  =====
F24's database                -27.0     13.5      -3.8      89
After 5 setup swaps           9.0       13.5      -3.8      89
After 44 slew swaps           9.0       13.5      -3.8      14
After 29 clock-driver swaps   9.0       12.4      -3.8      14
After 10 hold swaps           9.1       8.6       3.1       14
============================  ========  ========  ========  =====

Slacks are in ps, slew in pins over the limit at any corner. No endpoint
ended the stage failing and worse than after the repair stage. The 14
pins left are driven by cells that are SL already, by cells whose SL
flavour still left the pin over the limit, or by the scan-enable buffer
``wire32058``. The project's clock report, run on E8's database with its
extraction for both corners, read insertion 372.8 ps at SS and 287.5 ps at
FF and skew 91.1 ps at both (F24: 102.5 and 95.5 ps). A timing session of
the shift mode's SDC on the same database and extraction at FF read
+3.06 ps of hold. The fast corner's skew being above F23's 90.7 ps, the
stage as committed uses a bar of 88 ps.

-----------------------------
4. Run F25
-----------------------------

F25 ran the stage of commit 9a2d594. Its route took 1,848 s over the
router's 30 rounds (342, 30, 26, 9, then 1 to the end: the M3 spacing of
``_27346_`` against VSS that F24's sign-off found, which the router
reports and could not clear). It routed 14 nets, laid 192 strips beside
93 trunk shapes, kept the wiring of all 15 trunk nets, and left no shape
of another net within 72 nm of a trunk wire (F24: 48 shapes of 13 nets).

Its swaps read as E8's up to the hold step: setup at SS +9.6 ps after 5
setup and 44 slew swaps, 14 pins over the slew limit, and 34 clock drivers
slower, the registers of ``clk`` then from 281.7 to 372.5 ps at SS. The
hold step then took five clock buffers (``clk_middle_114``, ``_121``,
``_123``, ``_139`` and ``clk_leaf_75``) and five data buffers to R. Hold
at FF came to +3.1 ps, but setup at SS fell to -7.0 ps over three
endpoints (``mem_req_wdata[14]``, ``[114]`` and ``mem_req_addr[13]``). A
hold path holds the launch clock's buffers too; the stage had left out
only the registers' clock pins (``is_clock``), and a clock buffer's pins
carry no slack, so the setup guard let them through. E8 had made the same
swaps, and there the setup figure had stayed at +9.1 ps. The run was
stopped before the sign-off.

Commit 4550881 leaves out of every step each pin that a clock reaches as
a clock (the timer's ``clocks`` property, which a session on F24's
database gave for the tree's buffers and clock gates and for no data pin
that it was asked about), and gives the route and the swaps stamps of
their own. The route's inputs are those of 9a2d594, so F26 kept F25's
route: the stamp of the new route step was written with the flow's own
hash of those inputs (a make file that includes the project's and prints
``flow_hash``), and every later step ran afresh.

F26's trim stage, on F25's route, swapped 5 cells for setup, 44 drivers
for slew, 34 clock drivers for skew (registers of ``clk`` from 281.7 to
372.5 ps at SS) and 16 cells for hold, 14 of them ``tag_wdata`` and other
registers and buffers on the tag macros' write data, and no cell of the
clock network. The stage's endpoint list after the swaps held no setup
endpoint within 20 ps of failing and hold at FF at +3.06 ps at
``u_tag_ram1`` ``wd_in[1]``. Its own line of worst slacks read -1206.8 ps
at SS next to a count of 0 failing endpoints: a fresh timing session of
the stage's database and extraction (function mode) read +8.42 ps of
setup at SS (``mem_req_wdata[14]``), +3.06 ps of hold at FF and 14 slew
pins at SS, so that line of the stage's log is not to be trusted after
register swaps; the endpoint list and the sign-off are.

F26's sign-off (``signoff run``, 8 threads) read, among its groups:

- slack: FAIL only because the pending rows of setup at SS and of hold at
  FF (function and shift mode) match nothing: setup and hold are met.
- electrical: 14 slew pins at SS, 3 at TT and 2 at FF, in both modes
  (F24: 89, 3 and 2).
- lvs: FAIL. "1 shorts: VSS to _27346_", and "8 wires, vias or pins of
  the database are missing from the GDS", on M2 at 152.754 7.443,
  176.694 137.655, 156.756 157.797, 56.994 181.017 and 201.216 184.095 um
  and three more. The route's own report ends with the same short
  (``8_trim_route_drc.rpt``: Short, ``_27346_`` and VSS on M3 at
  193.608 181.963 um): F25's route had not listed ``_27346_``, but the
  router's repair rounds worked on F24's spacing fault there for all 30
  rounds and left a short. A comparison of F24's and F26's GDS within
  0.3 um of the five named places found them the same but for one M2 and
  one M3 sliver at 201.216 184.095 um, and the database's M1 to M4 wiring
  within 0.15 um of them differs from F24's only in two nets that the
  router's repair moved (``net15041``, ``net17259``); the cause of the
  eight places was not found.
- routing: FAIL with tens of thousands of faults that F24 did not have:
  minimum area 30,659 on M2, 2,587 on M3, 3,656 on M4, 4,022 on M5 and
  212 on M6; corner spacing 1,222 on M2, 7,188 on M3, 3,384 on M4, 2,026
  on M5, 53 on M6 and 7 on M7; the short; and a few end-of-line and
  spacing faults on M2 to M4. No Metal_Spacing fault on M6 is left, so
  the pending row for it matched nothing. drc: FAIL, among others 30,907
  markers of V1's enclosure by M2 and 2,993 M3 corner spacings, and the
  same eight places as the lvs group. Whether the router's repair rounds
  over the whole block or the writing of the database and GDS caused
  these was not found.
- mutants, bench, gatesim, coverage, clocks, ir and the rest of the
  function and layout groups: PASS. SIGNOFF FAIL: 22 groups pass.

So the route is not kept. Commit 62d238e runs the swaps on the repair
stage's database, whose wiring passed the lvs group in F24, and keeps
``flow/trim_route.tcl``, ``flow/trunk_keepout.tcl`` and
``flow/trim_nets.txt`` in the tree outside the flow (``flow/trim.mk``
names commit 4550881, at which they ran).

F27's trim stage read F24's repaired database (setup at SS -27.0 ps,
hold at FF -3.8 ps, 89 slew pins, as F24's sign-off) and swapped 5 cells
for setup, 44 drivers for slew, 37 clock drivers for skew (registers of
``clk`` from 281.7 to 372.8 ps at SS) and 16 cells for hold. Its sign-off
read:

- slack: setup at SS +8.4 ps (function mode) and +443.1 ps (shift), hold
  at FF +3.1 ps in both modes, TT +10.6 ps; FAIL only because the pending
  rows of setup at SS and hold at FF match nothing.
- electrical: 14 slew pins at SS, 3 at TT and 2 at FF (F24: 89, 3, 2);
  the worst is still 479.0 ps at ``place15725/A``, whose driver's SL
  flavour left it over the limit.
- lvs: FAIL, no short, but the same "8 wires, vias or pins of the
  database are missing from the GDS" as F26. ``signoff run --only lvs``
  on F24's build folder, run again in this session, passed all 7 items.
  The DEF that the flow wrote of F27's database holds every net's wiring
  as one ordered path (``_03473_``: ``ROUTED M1 ( 59373 183645 ) VIA12
  ( 59409 * ) ...``, 513,469 lines of nets), F24's as separate segments
  (``ROUTED M2 ( 56997 181017 0 ) ( 57000 * )`` and 18 more lines, 2.34
  million lines of nets). The trim stage had extracted the database and
  written it after the swaps, and the extraction orders each net's wiring
  as it reads it; the repair stage writes its database before it
  extracts. The eight places lie on tiny M2 segments such as that of
  ``_03473_`` at 56.997 um.

Commit 8cc65cb makes the trim stage read the repair stage's extraction of
the same wiring (``7_eco.spef``) and never extract.

F28's trim stage read the repair stage's extraction and swapped as F27's
did: 5 cells to SL for setup, 44 drivers to SL for slew, 37 clock drivers
to L or R for skew, 16 cells to R for hold (``8_trim_swaps.txt``). Its
endpoint list ended with no setup endpoint within 20 ps of failing and
hold at FF at +3.06 ps; its line of worst slacks again read a setup
figure of -1207.4 ps next to 0 failing endpoints (above).

The sign-off (``signoff run``, 8 threads, 2,312 s) read SIGNOFF FAIL with
24 groups passing: lock, size, placement, structure, grid, crossings,
design, lvs, parasitics, corners, equiv, coverage, bench, macros, rtl,
constrained, clocks, exceptions, sdc, gatesim, power, ir, drc and
mutants. The figures:

====================================  ===================  ===================  ===================
Figure                                F28                  F24                  F23
====================================  ===================  ===================  ===================
Setup at SS, function mode            +8.4 ps              -27.1 ps over 2      -34.0 ps over 51
Hold, worst (FF)                      +3.1 ps              -3.8 ps over 4       +7.1 ps
Slew pins over, SS / TT / FF          14 / 3 / 2           89 / 3 / 2           58 / 2 / 0
Worst slew pin at SS                  479.0 ps             479.0 ps             496.3 ps
M6 / M3 spacing faults                18 / 1               18 / 1               2 / 0
Clock report insertion, SS / FF       372.8 / 287.5 ps     372.8 / 287.5 ps     370.0 / 287.6 ps
Clock report skew, SS / FF            91.1 / 91.1 ps       102.5 / 95.5 ps      92.2 / 90.7 ps
Port skew of clk at SS                51.4 ps              51.9 ps              43.7 ps
Hold buffers                          5.6%                 5.6%                 \-
SLVT share                            13.0% of 85,765      13.0% of 85,765      \-
Static drop VDD / VSS (estimate)      1.00% / 1.39%        1.00% / 1.39%        1.10% / 1.27%
====================================  ===================  ===================  ===================

The slack group failed only because the three rows of ``signoff/pending``
for setup at SS and hold at FF matched nothing; routing, electrical and
goals are open on their pending rows. The M6 and M3 faults are F24's, as
the wiring is. The own checks passed except the clock report (insertion
and skew over their limits). SLVT stays at 13.0%: the trim stage moved 49
cells to SL and 37 clock drivers and 16 cells away from it.

The skew bar of 88 ps left the earliest registers at 281.7 ps at SS, as
the bar of 90 ps did in E8: the groups under them either had no slower
flavour left that kept their registers' slack, or would have passed the
latest register less 2 ps. The skew at FF, 91.1 ps, is 0.4 ps above
F23's.

``git diff --stat 3dca5e1 8cc65cb`` over ``flow/``, ``Makefile``,
``signoff/``, ``constraints/``, ``rtl/`` and ``design.json`` lists only the
trim stage (``flow/trim.mk``, ``flow/trim.tcl`` and the route scripts
outside the flow), ``Makefile``, ``flow/flow.mk`` and ``flow/backend.mk``
(the targets and the trim variant), ``signoff/l2c_slice.toml`` (the trim
variant's database and GDS) and ``signoff/pending``.

What was not done: stronger drivers for the 14 slew pins, a route of the
nets beside the trunk that keeps the M3 fault from turning into a short,
and a latest register earlier than F23's.
