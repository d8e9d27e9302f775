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
edge. The west edge has no pins. The pin centres of run F28 are listed
below. North pins are centred at y = 237.4, south pins at y = 0.2 and east
pins at x = 308.572.

================================================  =====  ======  =================================
Group                                             Pins   Edge    Place
================================================  =====  ======  =================================
``p0_*``                                          331    north   x 46.380 to 96.540
``p1_*``                                          331    north   x 212.220 to 262.380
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
one load, the first ``BUFx24`` of the clock trunk, which stands 35.7 um
east of the pin in F28. The block's clock figures assume a
``BUFx4_ASAP7_75t_R`` driving the pin, as for every input, so a weaker or
more distant driver at the chip adds to them.

3.2 Balance
-----------

The port budgets of section 2.1 count from the mean clock arrival at the
block's registers, and the chip balances its spine against that mean. For
the budgets to hold as written, a chip register that exchanges data with an
instance must be clocked at the arrival at the instance's ``clk`` pin plus
the block's mean. The means that the sign-off measured on run F28 are
listed below (midway between early and late arrival), each with the largest
distance of a port register from it. The sign-off allows a port register 5%
of the period from the mean, 62.5 ps in ``clk`` and 250 ps in ``ring_clk``.

============  ======  =========  ================================
Clock         Corner  Mean (ps)  Port registers, largest distance
============  ======  =========  ================================
``clk``       SS      292.8      51.4 ps
``clk``       TT      242.3      48.4 ps
``clk``       FF      217.8      48.2 ps
``ring_clk``  SS      180.6      3.3 ps
``ring_clk``  TT      141.4      3.1 ps
``ring_clk``  FF      119.6      3.2 ps
============  ======  =========  ================================

The insertion delay from the ``clk`` pin exceeds the specification's limit
of 350 ps at SS (372.8 ps) and meets it at FF (287.5 ps), and the skew
across flip-flops exceeds 80 ps at both corners (section 10). The chip must
therefore balance against the measured figures, not against the limits. The
mean moves by 75.1 ps from SS to FF, and a spine balanced at one
corner must cover the difference at the other in its own skew budget. The
lead of the macro clock pins over the flip-flops is internal to the block
and needs nothing of the chip.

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
chain lengths of run F28 are listed below.

=====  ============  ======
Chain  Clock         Length
=====  ============  ======
0-3    ``clk``       2,057
4-6    ``clk``       2,056
7      ``ring_clk``  190
total                14,586
=====  ============  ======

A shift takes ``scan_en`` and ``test_mode`` at 1, both resets held at 1,
and both clocks at 100 MHz, so a load of a ``clk`` chain takes 20.57 us.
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
chain is long, inverted once for each stage, so it leaves chains 4 to 7
unchanged and chains 0 to 3 inverted. The flow writes the order of each chain to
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
92.16 fF, up to 1,474.56 fF for the strongest drivers), applied as external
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

The insertion delays of ``clk`` in the function-mode models of run F28
are given below, in ps (rise, fall).

======  ==================  ==================
Corner  Shortest            Longest
======  ==================  ==================
SS      198.6, 218.3        336.9, 367.9
TT      169.6, 186.2        288.6, 316.5
FF      154.6, 169.0        266.4, 291.8
======  ==================  ==================

The longest rising paths lie below the clock report's insertion (section 10),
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
top, in OpenSTA or OpenROAD, the SPEF files of run F28 leave the same 8
drivers unannotated as ``6_final.odb`` does, and every SPEF name is found.
The block's eight unread inputs, ``p0_req_addr[3:0]`` and
``p1_req_addr[3:0]``, drive nothing.

The chip must not set OpenSTA's divider to the file's ``|`` before reading
them. Read that way against the netlist of run F8, 34,237 of the 80,599
nets were not found, because the Verilog reader keeps the slash as an escaped character of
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
  its registers behind the outputs, which was optimistic by up to 286.7 ps
  at SS on the views of run F8 (``p0_req_ready``, function mode).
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

The worst differences between the models and the netlist view of run F28
are given below, over both setup and hold at the sampled ports that
have a path. The netlist view agrees with the database to 0.00 ps in both
modes.

======  ===================  ===================
Corner  Function mode        Shift mode
======  ===================  ===================
SS      0.25 ps              0.25 ps
TT      0.17 ps              0.17 ps
FF      0.13 ps              0.13 ps
======  ===================  ===================

The worst are the hold arc of ``fault_lockstep``, the setup arc of
``mem_req_write`` and the hold arc of ``p0_rsp_error``. LEF, GDS
and timing pass on these views (``VIEWS PASS``), with the LEF's 1,018 pins,
outline and obstructions as in the layout.

--------
8. Power
--------

8.1 Grid at the boundary
------------------------

The block's grid is a mesh of horizontal M8 and vertical M9 straps, with no
ring. Each rail has M9 straps of 1.7 um every 5.4 um, centred at x = 4.536
+ 5.4k for VSS and x = 7.236 + 5.4k for VDD, from the south to the north
die edge. The abstract carries them as the VDD and VSS pins, with the M8
straps (*Gizycko-L2C Slice Specification*, section 14).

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

=====================  ========================  ========================
Figure                 VDD                       VSS
=====================  ========================  ========================
limit                  2% (14 mV)                2% (14 mV)
sign-off, run F28      1.00% (6.98 mV)           1.39% (9.73 mV)
=====================  ========================  ========================

The worst node is the clock buffer ``clk_macro_tag_tap_buf`` for VDD and
the tag macro ``u_tag_ram1`` for VSS. Both figures rest on the macro power
of the typical-only SRAM views, so they are estimates.

In the sign-off's power analysis of F28 at the workload (TT) the block
drew 139 mW, an estimate because the macro power comes from the
typical-only views. At 0.7 V that is 199 mA on each rail, on average 6.6
mA for a VDD bump and 8.3 mA for a VSS bump, and more for bumps over the
banks.

------------------
9. Safety regions
------------------

The main tag pipeline and its checker copy are placed in two exclusive
placement regions, as the safety case requires against common-cause faults.
A local defect or disturbance then cannot corrupt both copies alike, which
the comparison of the two would not see. The regions of run F28 are
listed below. The floorplan script sizes each from the area of its cells, and
``scripts/check_floorplan.py`` checks their place and membership.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Region
     - Box (um)
     - Contents
   * - ``tag_main``
     - (117.666, 178.200) to (191.106, 235.440), 73.4 x 57.2 um, north strip
       between the tag macro columns
     - main tag pipeline ``u_tag_main`` with its LRU state, 11,771 cells
   * - ``tag_checker``
     - (114.156, 2.160) to (166.428, 105.300), 52.3 x 103.1 um, south end
       of the spine, west of the ring block
     - ``u_tag_checker``, that is the two-stage delay registers of every input
       of the main pipeline, the checker pipeline with its own LRU state, the
       comparator and the ``fault_lockstep`` register, 14,165 cells

The nearest edges of the two boxes are 72.9 um apart, across y = 105.30 to
178.2, and their centres 153.7 um. The spine with the data path lies
between them. The tag macros stand outside both regions, and the checker
copy receives their read data only through its delay registers. The two
copies share the ``clk`` tree above its leaves and the supply grid.

No other cell may stand inside a region, apart from clock buffers that
drive only the region's registers and the scan-out buffer behind a chain's
last flip-flop in it. The flow keeps the regions through the tree and the
repair stages (``flow/regions.tcl``), and ``scripts/check_floorplan.py``
passes on the final database of F28.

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
and decaps. The figures of run F28 are listed below.

==============================  ============  ====================  ====================
Figure                          Limit         SS                    FF
==============================  ============  ====================  ====================
``clk`` flip-flops, latest       350 ps        372.8 ps              287.5 ps
skew across flip-flops          80 ps         91.1 ps               91.1 ps
macro lead                      45 ps at FF   -0.5 to 81.5 ps       -1.9 to 46.9 ps
clock slew                      \-            76.4 ps               53.5 ps
hold buffers                    10%           5.6%                  5.6%
==============================  ============  ====================  ====================

The latest flip-flop is ``u_refill.buffer_q[83]`` at SS and
``u_mem_port.mem_req_wdata[82]`` at FF. The macro lead counts against a mean
flip-flop arrival of 316.3 ps at SS and 200.5 ps at FF. It is least at the
tag macros, whose clock the repair stage delays until their address inputs
meet setup (``flow/eco.tcl``), so their lead falls below 45 ps at FF; the
bank macros keep theirs. The largest clock slew of ``clk`` is at the clock
pin of ``u_tag_ram1``, behind those delay buffers.

The limits are the specification's, and the lead's is that of section 13.2
of the *Gizycko-L2C Slice Specification*. The sign-off limits the clock
slew to 60 ps at TT, the only corner at which it checks it, and finds
53.1 ps at most (``u_refill.buffer_q[103]``), with no clock pin over, on F28.
