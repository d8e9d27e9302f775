===================================
Gizycko-L2C Slice Integration Notes
===================================

----------------
1. The instances
----------------

The chip holds four instances of ``l2c_slice``, one per slice of the shared
L2 cache. They are identical, built from one GDS and one set of views, and no
parameter differs between them. Each is a flat hard block of 308.772 x 237.6
um (73,364.2 um2, 1.3:1), whose core is inset by 2.808 um from the west and
east edges and by 2.16 um from the south and north edges. The outline was
fixed at RTL freeze (*Gizycko-L2C Slice Specification*, section 12.1).

Coordinates in these notes are in um from the die's south-west corner, with
the block in R0.

1.1 Orientation
---------------

Every instance is placed in R0. Its core ports then face the core pairs to
the north, its memory port faces the interconnect to the east, and its
``clk`` pin sits at the south-west corner, where the chip's clock spine taps
in beside the safety island's clock monitor.

A mirrored instance is the mirror image of the whole block, and nothing
inside it changes. The macros are mirrored with it, every fakeram macro
keeps its pins towards its bank channel or towards the main tag region, and
the block's timing holds as it is. Its drop figures hold where the bumps are
transformed with it (section 8.2). What changes is the boundary, as the
table below shows for each orientation.

=========  ============  =======================  ==================  =========================
Placed     ``clk`` pin   Core ports               Memory port         Bumps of section 8
=========  ============  =======================  ==================  =========================
R0         south-west    north, p0 west of p1     east, upper half    as listed
MX         north-west    south, p0 west of p1     east, lower half    same positions
MY         south-east    north, p1 west of p0     west, upper half    shifted 25 um in x
R180       north-east    south, p1 west of p0     west, lower half    shifted 25 um in x
=========  ============  =======================  ==================  =========================

MX turns the core ports away from the core pairs, MY turns the memory port
away from the interconnect, and both move the clock pin away from the
spine's tap. The spine would then have to run to another corner, ahead of a
tree whose insertion delay already exceeds its limit (section 3). Only R0 is
therefore allowed. R90 and R270 are excluded as well, because the pins on M5
and M6 and the straps on M8 and M9 would then run across the preferred
direction of their layers.

The abstract (section 7) is written in R0 and has no SYMMETRY statement. It
needs no change for a mirrored instance, since the chip's tools apply the
orientation of the instance to its pins, obstructions and supply pins. The
chip must transform everything that it places against the block in the same
way: the routes to the clock and reset pins and to each pin group, and the
bump positions of section 8. The fakeram
cells in the GDS are empty and are referenced in the orientation of each
macro. Layouts merged into them at the chip therefore follow the instance.

-------
2. Pins
-------

The pins are grouped by interface, one group to a stretch of one edge, and
the flow puts each pin on the nearest routing track (``flow/pins.tcl``).
Pins on the north and south edges are M5 rectangles of 0.024 x 0.4 um, and
pins on the east edge M6 rectangles of 0.4 x 0.032 um, each touching the die
edge. The west edge has no pins. The pin centres in the final DEF of run F8
are listed below. North pins are centred at y = 237.4, south pins at y =
0.2 and east pins at x = 308.572.

================================================  =====  ======  =================================
Group                                             Pins   Edge    Place
================================================  =====  ======  =================================
``p0_*``                                          331    north   x 46.380 to 96.444
``p1_*``                                          331    north   x 212.316 to 262.380
``mem_*``                                         307    east    y 118.992 to 235.408
``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``  4      south   x 2.604, 3.852, 5.148 and 6.396
``fault_*``                                       3      south   x 113.772 to 116.940
``scan_*``, ``test_mode``                         18     south   x 118.524 to 145.308
``ring_in_*``, ``ring_out_*``                     22     south   x 147.228 to 194.652
================================================  =====  ======  =================================

Within a group the pins are spread evenly in the dictionary order of their
names. The core ports keep between 15% of the die width and the halo of the
tag macros, ``p0_*`` west of them and ``p1_*`` east. The memory port takes
the upper half of the east edge. The fault, scan and test pins lie under the
checker region and the ring pins east of them, towards the ring block.

2.1 Port budgets
----------------

Each port has an input or output delay that the chip may use outside the
block, counted from the mean clock arrival at the block's registers (section
3.2). The budgets of function mode are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``p0_*``, ``p1_*``
     - ``clk``
     - 0 to 500 ps
     - 0 to 500 ps
   * - ``mem_*``
     - ``clk``
     - 0 to 625 ps
     - 0 to 625 ps
   * - ``fault_*``
     - ``clk``
     - \-
     - 0 to 560 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 0 to 500 ps
     - 0 to 500 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 0 to 2,000 ps
     - 0 to 2,000 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 0 to 2,000 ps
     - 0 to 2,000 ps

The maximum is the part of the period that the chip may use. The minimum of
0 means that an input may change from the reference edge on and that an
output changes no earlier. The scan and test budgets are 40% of the period
of their clock. Sign-off holds ``scan_en`` and ``test_mode`` at 0 in
function mode, and their function-mode budgets therefore bind the flow
only.

In shift mode both clocks have a period of 10 ns, and every port has 0 to
2,500 ps (25%) against its own clock. ``scan_in[7]``, ``scan_out[7]`` and
the ring ports count against ``ring_clk`` and every other port against
``clk``.

``rst_n`` and ``ring_rst_n`` have no budget against a clock. Inside the
block their assertion reaches every reset synchroniser within 1,250 ps of
the pin in both modes. Their release is not timed, because it is
synchronised inside.

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver at its pin and
every output with a 10 fF load. The fault outputs are driven directly from
flip-flops, and so are the response and request outputs other than the
valid signals (*Gizycko-L2C Slice Interface Specification*, section 2).

---------
3. Clocks
---------

3.1 Clock pins
--------------

``clk`` (800 MHz) and ``ring_clk`` (200 MHz) enter at the south-west corner,
on the M5 pins at x = 2.604 and x = 5.148 of the south edge. The chip's
clock spine must tap ``clk`` there. Inside the block the ``clk`` pin drives
one load, the first ``BUFx24`` of the clock trunk, which stands about 36 um
east of the pin in F8. The block's clock figures assume a
``BUFx4_ASAP7_75t_R`` driving the pin, as for every input, so a weaker or
more distant driver at the chip adds to them.

3.2 Balance
-----------

The port budgets of section 2.1 count from the mean clock arrival at the
block's registers, and the chip balances its spine against that mean. For
the budgets to hold as written, a chip register that exchanges data with an
instance must be clocked at the arrival at the instance's ``clk`` pin plus
the block's mean. The means that the sign-off measured are listed below
(midway between early and late arrival), each with the largest distance of a
port register from it. The sign-off allows a port register 5% of the period
from the mean, 62.5 ps in ``clk`` and 250 ps in ``ring_clk``.

============  ======  ===============  ====================  ========================
Clock         Corner  Mean, F8s (ps)   Port registers, F8s   Mean and spread, F9s
============  ======  ===============  ====================  ========================
``clk``       SS      432.9            48.7 ps               302.1 ps, 68.0 ps
``clk``       TT      341.2            53.5 ps               249.5 ps, 62.1 ps
``clk``       FF      292.2            56.6 ps               223.6 ps, 59.8 ps
``ring_clk``  SS      196.2            4.1 ps                193.0 ps, 3.3 ps
``ring_clk``  TT      154.5            3.6 ps                151.7 ps, 2.9 ps
``ring_clk``  FF      131.1            3.5 ps                128.4 ps, 2.8 ps
============  ======  ===============  ====================  ========================

In F9 the insertion delay from the ``clk`` pin exceeds the specification's
limit of 350 ps at SS (405.6 ps) and meets it at FF (307.1 ps), and the skew
across flip-flops exceeds 80 ps at both corners (section 10). The chip must
therefore balance against the measured figures, not against the limits. In
F12 the mean at SS is 300.4 ps, and 7 port registers lie up to 64.6 ps from
it, the memory port's write-data registers (sign-off, clocks group). In F17,
the layout of release 1.0, the means are 297.0 ps at SS, 247.0 ps at TT and
223.1 ps at FF, and no port register lies more than 45.2 ps from them
(section 10). The mean moves by 73.9 ps from SS to FF in F17 (78.5 ps in
F9, 140.7 ps in F8),
and a spine balanced at one corner must cover the difference at the other in
its own skew budget. The lead of the macro clock pins over the flip-flops is internal
to the block and needs nothing of the chip.

3.3 Ring clock
--------------

``ring_clk`` has a small tree of its own in the ring block. All four
instances and the ring master must share one ``ring_clk``, because the ring
passes bytes from slice to slice in that clock. ``clk`` and ``ring_clk`` are
asynchronous to each other. Every crossing inside the block is synchronised,
so the chip needs no relation between them.

In shift mode both clocks run at 100 MHz with ``scan_en`` and ``test_mode``
at 1 (section 6).

-------------------
4. Reset sequencing
-------------------

Each instance has one reset per clock domain, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. Both are active low and may be asserted at
any phase of their clocks. Each passes a synchroniser inside the block at
its assertion and at its release, so the ready and valid outputs of a
domain fall after the second edge of its clock after its reset falls, and
the partner on each interface sees them fall at its next edge. The domain
leaves reset at the third edge at which its reset is 1. An overlap of the
two resets clears the memory port at once (see below).

At power-on, both resets must be asserted together while both clocks run, for
at least four ``ring_clk`` cycles. Only this clears the state that the
memory port keeps through a reset of ``clk`` alone, so the interconnect must
be reset at the same time and must drop any transfer in flight. The two
resets may then be released in either order. After ``rst_n`` is released the
block clears its arrays for 256 cycles before it opens its core ports. Both
``req_ready`` outputs rise no later than 264 ``clk`` cycles after the first
edge at which ``rst_n`` is 1, and ``STATUS`` bit 0 then reads 1.

A reset of ``clk`` alone, for example after a lockstep fault, may be applied
while the interconnect runs. ``clk`` must keep running while ``rst_n`` is
asserted. The block finishes a write-back burst that has started, so the
interconnect must go on accepting its beats, and ``rst_n`` must stay asserted
until ``mem_req_valid`` has fallen. The interconnect must keep delivering the
responses of earlier requests, which the block accepts and drops after the
release. The fault outputs are 0 from the third ``clk`` edge after ``rst_n``
falls. The ring keeps running, and the ring registers keep
their values.

A reset of ``ring_clk`` alone leaves the cache, its ports and the fault
outputs running. It returns the ring registers to their reset values, and a
packet passing the instance at that moment is cut. ``ring_in_ready`` rises
at the third ``ring_clk`` edge at which ``ring_rst_n`` is 1. The ring master
must discard the partial packet and any response that it was waiting for
from that instance or beyond it.

Any overlap of ``rst_n`` and ``ring_rst_n``, however short and in either
order, is a reset of both, and the memory must be reset with the block. A
reset of one domain alone must not overlap a reset of the other.

The full behaviour at every port is given in the *Gizycko-L2C Slice Interface
Specification*, section 8.

----------------
5. Ring chaining
----------------

The four instances form one ring with the ring master. The master drives
``ring_in_*`` of the first instance, the ``ring_out_*`` of each instance
drives ``ring_in_*`` of the next, and the last instance drives the master's
input. The hop count in a command's header selects the instance, as listed
below.

=============================  =========
Instance in ring order         Hop count
=============================  =========
first after the master         0
second                         1
third                          2
fourth                         3
=============================  =========

Each instance forwards a command with a nonzero hop count one less, and
forwards responses unchanged, so every response returns to the master through
the instances after the one addressed. A command with a hop count of 4 or more
passes all four instances unanswered and reaches the master with its hop count
reduced by 4. Each instance adds one ``ring_clk`` register stage to the path.

``ID`` at register address 0x00 reads ``0x4C32_0001`` in every instance, so
the master tells the instances apart by hop count alone.

-------
6. Scan
-------

Each instance has eight scan chains, with ``scan_in[n]`` and ``scan_out[n]``
for chain n. Every functional flip-flop is in a chain apart from the four
flip-flops of the reset synchronisers that have an asynchronous reset. Chains 0 to 6 are clocked by
``clk`` and balanced in length, and chain 7 is clocked by ``ring_clk``. The
chain lengths are listed below.

=====  ============  ===========  ==========================
Chain  Clock         F8           F9
=====  ============  ===========  ==========================
0-6    ``clk``       2,030 each   2,030 each
7      ``ring_clk``  188          188
total                14,398       14,398
=====  ============  ===========  ==========================

A shift takes ``scan_en`` and ``test_mode`` at 1, both resets held at 1,
and both clocks at 100 MHz, so a load of a ``clk`` chain of F8 takes 20.3 us.
No chain crosses between the clock domains, and the two clocks may shift at
any phase to each other. Only the function and shift modes are signed off. A
capture with ``scan_en`` at 0 and ``test_mode`` at 1 is not timed by the
block's constraints.

The ``clk`` chains take the core in seven strips of equal flip-flop count
from west to east, chain 0 the westmost. Each chain runs north and south in
columns, starting at the south edge beside the scan pins. The flip-flops
behind one clock gate are stitched together in a serpentine of their own,
which takes its place in the chain at their centre, and a synchroniser's
first stage is stitched just ahead of its second stage and never ends a
chain. Each ``scan_in`` pin drives its chain through a ``BUFx2`` beside the
pin, and the last flip-flop drives ``scan_out`` through a ``BUFx2``.

Every stage inverts, because the scan flip-flops have only an inverted
output. A bit shifted in appears at ``scan_out`` after as many shifts as the
chain is long, inverted once for each stage, which leaves it unchanged for
the even lengths of F8. The flow writes the order of each chain to
``scan_chains.json`` beside the final database, with the clock, the ports,
the length, the number of inversions and the flip-flops from ``scan_in`` to
``scan_out``. This file is not among the views of section 7, and the chip's
test patterns need the file of the run that built the views.

The chip may link the chains of the four instances or route them to separate
test pins. A link from one instance's ``scan_out`` to the next one's
``scan_in`` is a path between two trees of equal make-up, and its hold must
be checked at the chip. ``scan_in`` is read by no function logic, so the
chip may tie it to 0 where it is not used. ``scan_out[n]`` follows the last
flip-flop of its chain in every mode and toggles in function mode, although
the RTL ties it to 0.

-----------------
7. Hand-off views
-----------------

``make views`` writes the views of the block into ``build/views/`` from the
final database of the flow. The timing models and the SPEF files take the
parasitics of the sign-off run in ``build/signoff/full/``, so the target stops
unless that run read the same ``6_final.odb``. The views are listed below.

=====================================  =======================================================
File                                   Contents
=====================================  =======================================================
``l2c_slice.gds``                      final layout, standard cells merged, macros as empty
                                       cells
``l2c_slice.lef``                      abstract: CLASS BLOCK, 308.772 x 237.6 um, signal pins
                                       as placed, VDD and VSS pins on the M8 and M9 straps, M1
                                       to M7 obstructed over the whole outline
``l2c_slice.v``                        final gate-level netlist with the eight scan chains
``l2c_slice_ss.spef``                  parasitics of the sign-off extraction at SS, TT and FF
``l2c_slice_tt.spef``
``l2c_slice_ff.spef``
``l2c_slice_func.sdc``                 constraints of function and scan-shift mode, with the
``l2c_slice_shift.sdc``                reason of every exception
``l2c_slice_MODE_CORNER.lib``          late timing model for each mode (func, shift) and
                                       corner (ss, tt, ff), cell ``l2c_slice``
``l2c_slice_MODE_CORNER_early.lib``    early timing model of the same mode and corner
=====================================  =======================================================

7.1 Timing models
-----------------

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, with only that corner's Liberty files and SPEF loaded. The constraints
are the mode's SDC without ``set_driving_cell``, which would add the driver of
the clock port to every arc, and without derates, so the chip applies its
own. Every input has setup and hold arcs to ``clk`` or ``ring_clk``, and the
clock pins carry the insertion delay as minimum and maximum clock tree
paths. Input pin capacitances are those of the port nets, and the cell area
is the outline's, 73,364.227 um2.

The clock-to-output arcs are measured again on the block, because the writer
keeps only the latest arrival of each arc and its tables count the port net's
load twice. Each output is timed at every load of its table axis (1.44 to
92.16 fF, up to 737.28 fF for the strongest drivers), applied as external
load, and the arrival and transition at the port are kept. The late model
holds the latest arrival and the slowest transition, the early model the
earliest arrival and the fastest transition, and the two files differ in
nothing else. Output pins carry no capacitance, because the tables already
contain the port net.

The chip must read the late model for maximum and the early model for
minimum delays, for example in OpenSTA:

.. code-block:: tcl

   read_liberty -corner ss -max l2c_slice_func_ss.lib
   read_liberty -corner ss -min l2c_slice_func_ss_early.lib

The two models are separate files, because with two timing groups on one
arc OpenSTA took the first group for minimum and maximum delay alike.

The insertion delays of ``clk`` in the function-mode models of run F8 are
given below, in ps (rise, fall).

======  ==================  ==================
Corner  Shortest            Longest
======  ==================  ==================
SS      285.1, 308.9        511.8, 559.3
TT      229.9, 246.1        425.1, 465.1
FF      199.7, 211.8        379.1, 413.5
======  ==================  ==================

In the function-mode models of F17, the layout of release 1.0, they are:

======  ==================  ==================
Corner  Shortest            Longest
======  ==================  ==================
SS      171.1, 186.0        336.0, 373.7
TT      143.1, 154.3        290.5, 323.1
FF      128.8, 137.9        270.4, 298.7
======  ==================  ==================

At FF the shortest rising path equals the earliest macro clock pin of the
clock report (205.2 ps less the 76.2 ps lead, 129.0 ps) within 0.2 ps.
The longest paths lie below the clock report's insertion (section 10),
which, unlike the models, counts the 5% derate.

The port budgets of the SDC count from the mean clock arrival at the block's
registers, and the model's arcs count from the clock pin. The chip must
therefore add the block's insertion delay when it turns a budget into a
constraint at the pin.

The models and their check time the block with the kit's Liberty files, in
the releases that the platform reads. The sign-off command times it with its
own copy of the sequential libraries, in which the first of the two falling
arcs from ``CLK`` to ``GCLK`` of every integrated clock gate has lost its
``when`` condition. The rising arcs of the gates are the same in both, and
every arc of the models counts from a rising clock edge, so the models are
expected to be the same under either set. Timed from ``6_final.odb`` at
SS in function mode with the sign-off's copy, the block gave the same worst
slack at every sampled port (to 0.01 ps) and the same insertion delays of
``clk``, rising and falling, as with the kit's files.

7.2 SPEF and netlist
--------------------

The SPEF views are the sign-off extraction as it stands. It takes ``|`` as
its divider and leaves the slash in the names of the two tag pipelines plain
(``u_tag_main/net17882``), where the netlist writes escaped names
(``\u_tag_main/net17882``). Read as they stand with ``l2c_slice.v`` as the
top, in OpenSTA or OpenROAD, the SPEF files leave the same 9 drivers
unannotated as ``6_final.odb`` does (the eight unused inputs
``p0_req_addr[3:0]`` and ``p1_req_addr[3:0]``, and the buffer ``place18354``,
whose output has no loads).

The chip must not set OpenSTA's divider to the file's ``|`` before reading
them. Read that way against the netlist, 34,237 of the 80,599 nets were not
found, because the Verilog reader keeps the slash as an escaped character of
the name, which the plain slash of the SPEF does not match. A copy with
``/`` as divider and the slashes escaped annotated the netlist alike, but
against ``6_final.odb`` it left 24,318 drivers unannotated without a warning,
so the extraction is handed off unchanged.

7.3 Limits of the views
-----------------------

The views have these known limits:

- The kit has no layout of the fakeram macros, so their cells in the GDS are
  empty. Sign-off treated them as black boxes, taken as their LEF pins.
- A chip that reads only the late model takes the latest arrival for hold at
  its registers behind the outputs, which is optimistic by up to 286.7 ps at
  SS (``p0_req_ready``, function mode).
- Read under an instance (``read_spef -path``), OpenSTA does not join a port
  net of the block to the chip's net at the block's pin, so the chip's loads
  lose the wire between the block's driver and its pin. In a wrapper around
  the views of run F8 the slack at ``scan_out[3]`` moved by 131.6 ps (func,
  SS), and 1,008 drivers were partially unannotated. The chip's timer must
  join the nets at the pins.
- The SDC files source the sign-off command's port-budget helper
  (``/opt/signoff/sdc.tcl``) and need it at the chip.
- ASAP7 has one set of RC rules, so the three SPEF files are the same
  extraction.

7.4 Check of the views
----------------------

``make views-check`` runs ``scripts/check_views.py``. It reads the LEF back
into OpenROAD and compares every pin (name, direction, use, layer and
rectangle), the size and the obstructions with the final database. It
counts the macro instances in the GDS with KLayout. For timing, the block is
read in OpenSTA from ``l2c_slice.v`` with the SPEF view of the corner, every
model is placed in a wrapper with the block's ports and read as late and
early library, and at SS the block is also read from ``6_final.odb`` with the
sign-off extraction. The mode's SDC is applied to each without driving cells
or derates and with port delays counted from the clock pins. The rules are
listed below.

==========================================  ==============================================
Comparison                                  Rule
==========================================  ==============================================
SPEF view against netlist view              every name found
Netlist view against database (SS)          same unannotated drivers, worst setup and hold
                                            slack at every sampled port within 0.01 ps
Model against netlist view                  worst setup and hold slack at every sampled
                                            port within 10 ps
==========================================  ==============================================

The 97 sampled ports are the first, middle and last bit of every bus and
every single-bit port but the clocks and resets. The 10 ps bound equals the
hold uncertainty of the SDC and is under 1% of the ``clk`` period. The
resets are left out, because their bound ignores clock latency, which a
model arc can't express. ``make views-check-cases`` runs the check on each
bad input in ``tests/cases/views_*.sed``, where it must fail: a moved pin, an
edited setup arc, an edited early arc, a netlist with one output buffer
resized, and a SPEF view with names that the netlist does not have.

The worst differences at the outputs on the views of run F8 in function mode
are given below, before and after the arcs were measured again. The inputs
agree within 0.01 ps, shift mode gives the same figures, and the netlist view
agrees with the database to 0.00 ps in both modes.

======  =====================  ======================  =====================  ======================
Corner  Setup, before          Hold, before            Setup, after           Hold, after
======  =====================  ======================  =====================  ======================
SS      27.6 ps                306.3 ps                0.24 ps                0.23 ps
TT      18.0 ps                216.4 ps                0.12 ps                0.11 ps
FF      12.7 ps                174.4 ps                0.13 ps                0.11 ps
======  =====================  ======================  =====================  ======================

LEF, GDS and timing pass on these views (``VIEWS PASS``).

--------
8. Power
--------

8.1 Grid at the boundary
------------------------

The block's grid is a mesh of horizontal M8 and vertical M9 straps, with no
ring. Each rail has M9 straps of 1.7 um every 5.4 um, centred at x = 4.536
+ 5.4k for VSS and x = 7.236 + 5.4k for VDD, from the south to the north
die edge. The abstract carries them as the VDD and VSS pins, with the M8
straps. F8 and F9 were built with the earlier grid, whose M9 straps are 1.6
um wide and centred at x = 4.428 + 5.4k (VSS) and x = 7.128 + 5.4k (VDD),
without the macro M8 straps carried across the halos (*Gizycko-L2C Slice
Specification*, section 14).

8.2 Bumps
---------

The drop analysis assumes that the block is fed only through the chip's
bumps over it, one at each of the positions below, with a 16 um pad centred
on it. Each rail's bumps stand on a 50 um square grid, and the VSS grid is
offset from the VDD grid by 25 um in both axes. No 50 x 50 um window then
holds two bumps of one rail, which is the densest that the bump rule allows,
and each bank has bumps of both rails over it. The pattern is
centred on the die.

=====  =====  ===========================================  ========================================
Rail   Bumps  x (um)                                       y (um)
=====  =====  ===========================================  ========================================
VDD    30     16.886, 66.886, 116.886, 166.886, 216.886,   18.8, 68.8, 118.8, 168.8, 218.8
              266.886
VSS    24     41.886, 91.886, 141.886, 191.886, 241.886,   43.8, 93.8, 143.8, 193.8
              291.886
=====  =====  ===========================================  ========================================

A bump feeds the M9 straps of its rail that lie wholly under its pad, two or
three of them, and each is modelled as five source points 4 um apart along
the pad. With the current grid that gives 425 points for VDD (25 bumps on
three straps, 5 on two) and 340 for VSS (20 on three, 4 on two).
``scripts/bump_sources.py`` derives the positions and points from the die,
core and bank sizes in ``flow/config.mk`` and the M9 straps in
``flow/pdn.tcl``, checks the window and bank rules, and writes the points
into the ``[power.sources]`` table of ``signoff/l2c_slice.toml``, from which
the sign-off's drop analysis takes them.

The chip must place one bump of the given rail at each position, transformed
with the instance as section 1.1 shows. Four instances in R0 can take their
bumps from one regular array of the chip only if their origins differ by
whole multiples of 50 um in both axes. An instance placed otherwise meets
the array at other positions, and its drop must then be analysed again with
those positions.

8.3 Static drop
---------------

The specification limits the static drop to 2% per rail, 14 mV at the
typical 0.7 V, from the source points of the bumps to every cell and macro.
The analysis holds every source point at 0.7 V. The drop in the chip's
grid, bumps and package is not in it and adds to it. The specification sets
no budget for the chip. The block therefore takes 2% per rail of the chip's
total static budget, and the rest belongs to the chip. The chip must count
the block's full 2%, not its measured figure, because that figure rests on
estimated macro power. The figures are listed below.

==============================================  ========================  ========================  =========
Figure                                          VDD                       VSS                       Run
==============================================  ========================  ========================  =========
limit                                           2% (14 mV)                2% (14 mV)                \-
sign-off, F8's grid                             8.30% (58.1 mV)           8.14% (57.0 mV)           F8s
sign-off, two-column stacks on F9's layout      12.09% (84.6 mV)          11.82% (82.7 mV)          F9s
estimate, current grid on F8's placed design    0.89% (6.2 mV)            1.26% (8.8 mV)            I3
sign-off, F12 (halo patterns matched no bank)   4.71% (33.0 mV)           4.46% (31.2 mV)           F12
sign-off, current grid on F15's layout          1.05% (7.36 mV)           1.27% (8.92 mV)           F15
sign-off, current grid on F17's layout          1.11% (7.74 mV)           1.28% (8.93 mV)           F17
==============================================  ========================  ========================  =========

F8's worst nodes lie at the check macros of ways 1 (VDD) and 5 (VSS). The
estimate of the current grid uses the kit's sheet resistances and the macro
power of the typical-only SRAM views, and on F8's final database the same
estimate gave the sign-off's own figures (run I2). Its worst nodes are the
west check pair for VDD and tag macro ``u_tag_ram1`` for VSS. F12 was
meant to carry this grid, but its halo patterns matched none of the kept
banks' macros (run I4). F15 (commit 3c67cad) carries it: its sign-off
reads 1.05% on VDD at ``clk_macro_tag_tap_buf`` and 1.27% on VSS at
``u_tag_ram1.u_macro``, estimates on the typical-only macro views. F17,
the layout of release 1.0, reads 1.11% and 1.28% at the same two nodes.

In the sign-off's power analysis of F8 at the workload the block drew 135.9
mW, 112.2 mW of it in the macros, whose power is an estimate. At 0.7 V that
is 194 mA on each rail, on average 6.5 mA for a VDD bump and 8.1 mA for a
VSS bump, and more for bumps over the banks.

------------------
9. Safety regions
------------------

The main tag pipeline and its checker copy are placed in two exclusive
placement regions, as the safety case requires against common-cause faults.
A local defect or disturbance then cannot corrupt both copies alike, which
the comparison of the two would not see. The regions of F8 are listed
below. The floorplan script sizes each from the area of its cells, and
``scripts/check_floorplan.py`` checks their place and membership.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Region
     - Box (um)
     - Contents
   * - ``tag_main``
     - (117.558, 178.200) to (191.214, 235.440), 73.7 x 57.2 um, north strip
       between the tag macro columns
     - main tag pipeline ``u_tag_main`` with its LRU state, 11,530 cells
   * - ``tag_checker``
     - (114.156, 2.160) to (166.428, 105.300), 52.3 x 103.1 um, south end
       of the spine, west of the ring block
     - ``u_tag_checker``, that is the two-stage delay registers of every input
       of the main pipeline, the checker pipeline with its own LRU state, the
       comparator and the ``fault_lockstep`` register, 13,512 cells

The nearest edges of the two boxes are 72.9 um apart, across y = 105.3 to
178.2, and their centres 153.7 um. The spine with the data path lies
between them. The tag macros stand outside both regions, and the checker
copy receives their read data only through its delay registers. The two
copies share the ``clk`` tree above its leaves and the supply grid.

No other cell may stand inside a region, apart from clock buffers that
drive only the region's registers and the scan-out buffer behind a chain's
last flip-flop in it. In F8 the clock tree and its repair left 3 and 8
members outside ``tag_main`` and ``tag_checker`` and 524 and 554 other
cells inside them, most of them leaf buffers of the tree. F9 keeps the
regions after the tree (``flow/regions.tcl``), and its floorplan check
passes on the final database.

The chip places nothing inside the block, whose abstract obstructs M1 to M7,
so the regions ask nothing of it. They are given for the chip's safety
analysis.

-----------------
10. Clock reports
-----------------

``scripts/clock_report.tcl`` times the final database in one OpenROAD
session for each corner, with the function-mode constraints, propagated
clocks and the sign-off's extraction of that corner. Arrivals are late
rising arrivals from the ``clk`` pin with the 5% derate. The macro lead is
the mean flip-flop arrival less the arrival at a macro clock pin, both late
at SS and both early at FF, as in the flow's tree stage. The clock slew is
the largest at a register clock pin of ``clk``. Hold buffers are counted by
their names and set against the standard-cell area without taps, fillers
and decaps. The figures are listed below.

==============================  ============  ==================  ==================  ========================  ========================
Figure                          Limit         F8s, SS             F8s, FF             F9s, SS                   F9s, FF
==============================  ============  ==================  ==================  ========================  ========================
``clk`` flip-flops              \-            14,214              14,214              14,214                    14,214
earliest flip-flop              \-            420.7 ps            279.1 ps            284.6 ps                  204.8 ps
latest flip-flop (insertion)    350 ps        556.7 ps            406.0 ps            405.6 ps                  307.1 ps
skew across flip-flops          80 ps         136.0 ps            126.8 ps            120.9 ps                  102.3 ps
20 macro clock pins             350 ps        323.9 to 367.2 ps   221.5 to 261.2 ps   205.8 to 267.2 ps         148.8 to 207.7 ps
macro lead                      45 ps at FF   93.4 to 136.7 ps    42.4 to 77.4 ps     59.2 to 120.5 ps          24.1 to 76.6 ps
clock slew                      \-            196.0 ps            197.8 ps            82.0 ps                   67.7 ps
190 ``ring_clk`` flip-flops     \-            206.0 to 215.7 ps   136.4 to 144.7 ps   203.1 to 209.9 ps         134.0 to 139.8 ps
hold buffers                    10%           3,240, 2.01%        3,240, 2.01%        5,998, 3.62%              5,998, 3.62%
==============================  ============  ==================  ==================  ========================  ========================

In F12 (commit 5b9283a, the same report on its sign-off extraction) the
latest flip-flop is ``u_datapath.payload_q[183]`` at 404.4 ps at SS and
311.7 ps at FF, the skew across flip-flops is 135.5 ps and 119.3 ps, the
macro lead is 40.0 to 107.1 ps at SS and 9.3 to 67.2 ps at FF, least at
the tag macro ``u_tag_ram2``, the largest clock slew is 65.3 ps and
50.3 ps, and hold buffers take 4.9% of the standard-cell area. At TT the
sign-off finds 35 clock pins over 60 ps, at most 89.2 ps.

In F15 (commit 3c67cad, the same report on its sign-off extraction) the
latest flip-flop is ``u_port1.g_request[0].wdata[37]`` at 376.0 ps at SS
and ``u_port1.g_request[2].wdata[36]`` at 288.6 ps at FF, the skew across
flip-flops is 107.2 ps and 96.0 ps, the macro lead is 46.6 to 93.9 ps at
SS and 14.1 to 55.6 ps at FF, least at ``u_tag_ram2``, the largest clock
slew of ``clk`` is 82.1 ps and 70.1 ps, and hold buffers take 5.0% of the
standard-cell area. At TT the sign-off finds 40 clock pins over 60 ps, at
most 237.5 ps at a ``ring_clk`` register. The mean ``clk`` arrival at SS
is 295.3 ps, and no port register lies more than 51.2 ps from it.

In F17 (the layout of release 1.0, built from the flow inputs of commit
4b1e348; the same report on its sign-off extraction) the latest flip-flop
is ``u_port1.address_q[155]``, behind a request's clock-gate copy, at
371.8 ps at SS and 291.8 ps at FF, and the earliest at 265.2 ps and
190.2 ps, so the skew across flip-flops is 106.6 ps and 101.6 ps. The
macro lead is 54.9 to 115.6 ps at SS against a mean flip-flop arrival of
321.0 ps, least at the data macro of the east bank's way 7, and 26.9 to
76.2 ps at FF against 205.2 ps, least at ``u_tag_ram2``. The largest
clock slew of ``clk`` is 75.0 ps at SS and 65.7 ps at FF, at the east
bank's ``wdata_q[64]``, and hold buffers take 5.0% of the standard-cell
area. At TT the sign-off finds 4 clock pins over 60 ps, at most 67.6 ps,
and none of ``ring_clk``. The sign-off's mean ``clk`` arrival is 297.0 ps
at SS, 247.0 ps at TT and 223.1 ps at FF, and no port register lies more
than 45.2 ps from it (``u_port1.address_q[155]``); for ``ring_clk`` the
means are 200.1, 155.7 and 131.6 ps, with at most 35.0 ps to a port
register. The chip balances its spine against these means.

The limits are the specification's, and the lead's is that of section 13.2
of the *Gizycko-L2C Slice Specification*. The sign-off limits the clock
slew to 60 ps at TT, the only corner at which it checks it, and found
194.6 ps there on F8, with 685 of 14,404 clock pins over.

The latest flip-flop of F8 is a write-data register of the east bank behind
the bank's load gate (``u_bank_east.wdata_q``), and the least lead is at the
data macro of way 7. The lead, slew and ``ring_clk`` lines were added to the
report after F8's sign-off, and their figures come from the report run again
on F8's final database and sign-off extraction. Its other lines matched the
report of F8's own checks exactly.

At F9's tree stage, on placement parasitics at the slow corner, the flow
estimated the latest flip-flop at 391.3 ps with a spread of 75.5 ps across
flip-flops (*Gizycko-L2C Slice Specification*, section 13.1). It estimated
macro leads of 98 to 104 ps for the west bank and 52 to 62 ps for the east
bank and the tag macros, 58 to 63 ps and 21 to 29 ps at the fast corner
(section 13.2). These estimates took every clock wire at the resistance of
M5, which read F8's trunk about 25% slower than the sign-off's extraction.
