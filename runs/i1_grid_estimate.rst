========================================
Run I1: Grid Estimate on a Placed Design
========================================

The F3c sign-off read a static drop of 20.5% on VDD and 23.9% on VSS
against the limit of 2%. The solver's own report put the worst node at the
supply pin of ``u_bank_west.g_way[2].u_data`` (0.557 V at 0.7 V), with 5.7
mA in its busiest segment. The via stacks from the M9 straps to the macro's
110 M4 supply strips were all in place (545 stacks a rail, five a strip), so
the stacks were not the cause that the pending row had named first.

-----------
1. Cause
-----------

The grid was solved again on the placed F6 database (commit f53ba06), with
the macros at the specification's 6 and 1.5 mW, the rest of F3c's 136 mW
spread over the cells by area, and the bump points of the sign-off
configuration. That estimate is now ``flow/grid_solve.tcl`` (``make
grid-solve``). It uses the database's layer resistances, which for M8 and
M9 are about 15% below the kit's, so it reads somewhat low.

The worst nodes are always the data macros that lie midway between two bump
columns of their rail (ways 2 and 3 for VDD, whose bumps stand at x = 67.4
and 117.4 um). Before the estimate was written, a set of VDD solves made
with copies of it that are not kept took one layer at a time as nearly
lossless. On the old grid they carried the macros' power only; on a trial
grid of 2.0 um M9 straps every 6.48 um (M8 as in the fix below, M9 ending at
the core edge) they carried the cells' share too:

================================  ================  ================
Layers taken as lossless          old grid, macros  trial grid, all
================================  ================  ================
none                              95                45
M9                                6.0               5.3
M8                                60                26
M8 and M9                         \-                3.3
M4                                78                35
V4 to V8                          93 (V4 alone)     31
M1 and M2                         \-                36
================================  ================  ================

M9, at 0.48 um every 6.48 um and 0.4 ohm a square, is the main resistance:
the current of a data macro (8.6 mA) has to run 25 um along the straps to
the pads. The thin M8 straps, one in every second gap between rails, come
second. A single data macro alone, on the trial grid, still read 25.5 mV.

-----------
2. Fix
-----------

``flow/pdn.tcl`` now has M9 straps of 1.6 um every 5.4 um, M8 straps in
every gap between rails, and M8 straps of 0.16 um over the macros, midway
between their supply strips. The stacks to the rails keep two columns of
cuts, so they are no wider than before. M9 runs out to the die edge: ending
at the core edge, the wider straps lost every stack on the outer rails
(PDN-0195), and check_power_grid found the outer VSS rails unconnected.
Straps of 2.0 um every 6.48 um read 44 and 29 mV in those solves, but left the 7.5 um bank
channels without a whole strap of each rail, and pdngen stopped on the F8
floorplan::

    [WARNING PDN-0178] Remaining channel (234.4140, 41.8410) - (241.9200, 86.1390) on M2 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

The committed estimate gives:

================================  ==========  ==========
Grid                              VDD, mV     VSS, mV
================================  ==========  ==========
commit c2cc6fb (F3c's grid)       101         109
commit 8dccd8e                    39          21
================================  ==========  ==========

F8's sign-off then read 8.30% on VDD and 8.14% on VSS with this grid, and
its DRC deck found the macro stacks' M7 pads, which span the whole 1.6 um
strap, wider than the 640 nm that M7.W.2 allows. With those stacks kept to
two columns of cuts, as the core's are, the estimate reads 40 mV on VDD and
32 mV on VSS (5.7% and 4.5%), so the narrower stacks cost VSS about 10 mV.

-----------
3. Open
-----------

The new grid still misses 14 mV on both rails by this estimate. With the
bumps at their planned density and fed only at the straps under the pads,
the M8 and M9 mesh cannot carry a data macro's current to a pad 25 um away
within 2%. No routed layout has the new grid yet; run F8 is the first, and
the drop, the stacks' effect on routing and the grid's DRC are judged
there. The pitch of 3.24 um (0.96 um straps) read 43 and 42 mV and would
block twice the vertical tracks, so it was not taken.
