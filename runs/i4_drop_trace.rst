==========================================
Run I4: F12 Drop Traced to the Macro Halos
==========================================

F12's sign-off read a static drop of 4.71% on VDD (33.0 mV at the supply
node of ``u_bank_east/g_way[4].u_data``) and 4.46% on VSS (31.2 mV at
``u_bank_west/g_way[0].u_data``), the outer data macros at the core's east
and west edges. The estimate of run I3 had read 0.89% and 1.26% for the
grid that F12 was meant to carry. All drop figures below rest on the macro
power of the typical-only SRAM views and are estimates.

-----------
1. Cause
-----------

F12 did not carry the grid of run I3. F12 is the first routed run with the
banks kept as modules (trial H1 kept them too), so its macros are named
``u_bank_east/g_way[4].u_data.u_macro`` where F8's were
``u_bank_east.g_way[4].u_data.u_macro``. The halo patterns in
``flow/pdn.tcl`` (``*east.g_way*4*.u_data*`` and the like) matched none of
the 16 bank macros, which therefore fell to the default halo of 0.1 um.
``flow/pdn_extend.tcl`` carries a macro's M8 straps only as far as the last
M9 strap of their rail inside the halo, so it extended the four tag macros
alone. F12's floorplan log reads::

    [INFO FLW-0072] pdn_extend: 112 macro M8 extensions, 112 V8 arrays, 436 joints

where F8's placed database, with the same scripts, gives 548 extensions and
548 V8 arrays. F12b reads 112 as well.

The estimate itself agrees with the sign-off. ``make grid-solve`` and the
sign-off analysis use the same 425 VDD and 340 VSS source points (squares
of 1.7 um on the M9 straps under the pads), the same sheet and cut
resistances (M8 and M9 at M7's 0.401 ohm a square, V8 6.3 ohm) and nearly
the same macro power. The estimate gives a data macro 8.29 mW and a check or
tag macro 3.79 mW (the planned figure plus 2.29 mW), and F12's sign-off 8.28
to 8.57 mW and 3.78 to 3.84 mW (the planned figure plus each macro's Liberty
power at the workload). The runs below differ only in database and grid:

=====================================================  =========  =========  ============
Solve                                                  VDD        VSS        Extensions
=====================================================  =========  =========  ============
estimate, F8 ``3_place``, pdn.tcl of 5b9283a (I3)      0.89%      1.26%      548
estimate, F12 ``3_place``, pdn.tcl of 5b9283a          4.73%      4.36%      112
estimate, F12 ``6_final``, its grid, F12's power       4.71%      4.46%      112
F12 sign-off                                           4.71%      4.46%      112
=====================================================  =========  =========  ============

On F12's final database, with its own grid and the instance power of F12's
sign-off power run, the estimate's voltage and current files are byte for
byte those of the sign-off's ir folder. On F12's placed database, with the
cell power spread by area, it reads 0.4% above the sign-off on VDD and 2.2%
below it on VSS. The four-fold gap was the database that run I3 used, not
the estimate.

----------------
2. Drop by layer
----------------

The layer figures come from the estimate's network of F12's final database,
which ``scripts/grid_layers.py`` solves again within 0.003 mV (VDD) and
0.008 mV (VSS) of the sign-off's 243,541 terminal voltages. Each row is one
part of the path of largest current from the macro's supply node back to a
source point, so the rows add up to the node's drop. The path of
``u_bank_east/g_way[4].u_data`` on VDD is given below.

========================================  ==========  ==========  ==================================
Part                                      F12, mV     Fixed, mV   Path
========================================  ==========  ==========  ==================================
bump to M9                                0           0           ideal source points on the strap
M9 fed strap and lateral M9               0.54        \-          x = 272.3, north strip
M8 to the fed strap                       4.72        1.45        F12: 15 um west over the north
                                                                  strip. Fixed: 5.4 um of macro M8
                                                                  and its extension
V8 between M8 and M9                      0.36        0.05
M9 strap over the macro                   22.14       0.38        F12: x = 288.0, 147 um north from
                                                                  the macro's top edge. Fixed:
                                                                  14.6 um
V8 of the stack                           0.40        0.08
V7, V6 of the stack                       1.04        0.22
V5 (one cut)                              1.49        0.31
V4                                        0.75        0.15
M4 supply strip to the pin node           1.56        2.54        1.3 um (F12), 12.1 um (fixed)
M1 and M2 rails                           0           0           not on this path
Total                                     33.00       5.17
========================================  ==========  ==========  ==================================

The fixed column is the grid of ``flow/pdn.tcl`` with the corrected halos,
built on F12's final database and solved with F12's instance power (section
3). On VSS the path of ``u_bank_west/g_way[0].u_data`` is the mirror image:
19.29 mV along 145 um of the unfed M9 strap at x = 20.7, 4.91 mV of M8,
1.24 mV of M9 and 0.49 mV of V8 to the fed strap at x = 36.1, 3.62 mV down
the stack and 1.64 mV along the M4 strip, 31.20 mV in all (5.92 mV with the
fix).

The macro lies east of the last fed VDD strap (x = 270.986 to 272.686 um),
which ends 14 nm short of its west edge at x = 272.700. With a halo of
0.1 um its M8 straps end at the first M9 strap over it (x = 276.386), and no
VDD strap over the macro lies under a pad. The sign-off's current file
shows where the macro's 11.84 mA comes from. All of it enters through the
six VDD M9 straps across the macro's top edge, and none from the south
edge. Ways 4 and 5 draw 23.7 mA together. Of this, 17.8 mA comes down the
M9 straps across the top edge of ``g_way[5]`` (14.1 mA of it along M9 from
the north strip, the rest from the rows just above the macro), and 5.5 mA
comes over the core M8 in the 4.3 um gap between the two macros. The worst node of each layer at the
macro is 32.65 mV on M9, 32.68 mV on M8 and 33.00 mV on M4, so nearly the
whole drop lies before the current reaches the M9 over the macro.

-----------
3. Fix
-----------

The halo patterns now take either ``.`` or ``/`` between bank and way, the
inner check macros are listed with their 0.1 um halos, and a macro that no
pattern matches stops ``flow/pdn.tcl`` with FLW-0073 instead of taking a
default. ``tests/test_pdn_halos.py`` reads the macros of F12's floorplan
under both namings and checks their halos. It must fail on
``tests/cases/pdn_bank_renamed.def``, whose bank modules are renamed. With
the old patterns it fails on the kept-bank names (the east outer data
macro gets 0.1 um in place of 2.0 um) and on the renamed case (no error).

No strap width, pitch or stack was changed, and the bumps are as before.
The estimates of the fixed grid are:

======================================================  =========  =========  ============
Estimate                                                VDD        VSS        Extensions
======================================================  =========  =========  ============
F12 ``3_place``, cell power by area                     0.89%      1.26%      548
F12 ``6_final``, grid rebuilt, F12's instance power     1.04%      1.27%      548
======================================================  =========  =========  ============

On the final database pdngen ignored the tag macros' clock buffers, whose
names its instance pattern also matches (PDN-1050), since they are not
fixed. The worst nodes of F12's sign-off and of the fixed grid on the same
database and power, read from their voltage files, are:

===============================================  ==========  ==========  ==========  ==========
Node                                             VDD, F12    VDD, fix    VSS, F12    VSS, fix
===============================================  ==========  ==========  ==========  ==========
``u_bank_east/g_way[4].u_data``                  33.00 mV    5.18 mV     \-          \-
``u_bank_east/g_way[5].u_data``                  22.83 mV    4.72 mV     \-          \-
``u_bank_west/g_way[0].u_data``                  \-          \-          31.19 mV    5.92 mV
``u_bank_west/g_way[1].u_data``                  \-          \-          22.16 mV    4.79 mV
``u_bank_west/g_way[1].u_check``                 6.25 mV     6.25 mV     \-          \-
``u_tag_ram3``                                   6.14 mV     6.14 mV     6.99 mV     6.99 mV
``u_tag_ram1``                                   \-          \-          8.93 mV     8.92 mV
worst cell, north-east corner (305.9, 176.9)     15.07 mV    2.58 mV     \-          \-
worst cell, north-west corner (3.5, 177.1)       \-          \-          14.79 mV    2.69 mV
``clk_middle_101_buf`` (213.1, 194.1)            7.28 mV     7.27 mV     \-          \-
===============================================  ==========  ==========  ==========  ==========

The worst VDD node of the fixed grid is now a clock buffer in the rows
beside ``u_tag_ram2``, whose halo of 3.45 um reaches 1.3 um into the rows.
Its rail runs 4.5 um on M2 to the next stack (5.24 mV of its 7.27). The
worst VSS node is ``u_tag_ram1``, fed along 76 um of M9 from the south
(4.88 mV), as in run I3. Both are within 2%, so the grid needs no wider or
denser straps.

-----------
4. Open
-----------

The fixed grid has not been through placement, routing or a sign-off
analysis. Its figures are the estimate's on F12's databases, with the grid
built by pdngen on the final database over routed signal wires, which the
solver does not see. Its tracks and DRC were judged only in run I3, on F8's
floorplan, which has the same macro places. The drop at the tag macros'
halo rows and at ``u_tag_ram1`` was not worked on. ``scripts/grid_layers.py``
follows one path of largest current, so its layer split is one path among
many and not a sum over the grid. The current split over ``g_way[5]`` was
summed from the sign-off's ``VDD.current.csv`` across cuts at y = 86.5, 175
and 180 um and x = 274.5 um, by a short script that is not kept.
