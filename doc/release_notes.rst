====================================
Gizycko-L2C Slice Release Notes, 1.0
====================================

Release 1.0 of ``l2c_slice`` is commit ec45fe3. Its figures come from run
F17 (``runs/f16_f17_tree_and_ring.rst``): ``make signoff`` of the flow
inputs of commit 4b1e348 in a clean clone, eight threads, followed at the
release commit by ``make views-check`` (which builds the views first) and
one run of ``signoff run signoff/l2c_slice.toml --release``
(``runs/f18_release.rst``). The release commit differs from 4b1e348 only
in run records, the README and ``signoff/pending``. Run F18, ``make
signoff`` of the release commit from an empty build folder, repeated F17
exactly, through detailed routing and in every sign-off figure.

**The slice is not signed off.** On F17 the sign-off command reads SIGNOFF
FAIL, failing only the LVS group, whose pending row from F15 matched
nothing because F17's LVS is clean (the row is removed). With
``--release``, whose bars allow nothing open, it reads SIGNOFF FAIL: 25
groups pass, and routing, slack, clocks and electrical fail on the items
of section 3 (``runs/f18_release.rst``, section 3). Each miss is listed
there with its figure and cause, and stands in ``signoff/pending``. The
insertion and skew targets have missed in three different attempts; the
release is made from F17, the best routed database.

-----------------
1. What was built
-----------------

- The RTL of ``l2c_slice`` (``rtl/``), frozen at commit ``5af7020``, with
  the four changes of section 17 of the *Gizycko-L2C Slice Specification*:
  a 64 KB, 8-way, write-back slice with two 128-bit core ports, one 128-bit
  memory port, an 8-bit register ring on ``ring_clk``, SEC-DED codes over
  data and tags that cover the row and the way, a scrubber, an injector and
  a checker copy of the tag pipeline two cycles behind the main one.
- The self-checking testbench (``tb/``) with twelve runs, the reference
  model and the code proofs (``model/``), two Murphi protocol models
  (``proto/``, ``make model``), and the sign-off command's function groups
  (bench, coverage, mutants, gatesim, equiv).
- Constraints of the function and scan-shift modes (``constraints/``),
  with a written reason for every exception.
- The flow (``flow/``): synthesis with the banks kept as modules, full scan
  in eight chains swapped and stitched by the flow's own scripts, the fixed
  outline of 308.772 x 237.6 um, macro placement, the power grid up to M9
  with the bump pattern of the chip, the two safety regions of the tag
  pipelines, a clock trunk and tree built by the project's own script with
  the macros on taps of their own, the ``ring_clk`` leaf buffers moved to
  their registers, routing, fill and GDS.
- The hand-off views of ``make views`` (section 5), and the integration
  notes for the four instances (*Gizycko-L2C Slice Integration Notes*).

----------
2. Results
----------

Figures of run F17 on the sign-off's extraction unless the line says
otherwise. The README's table of targets gives the same figures with the
rest of the specification's targets.

=======================================  ==========================  ==========================================
Target                                   Limit                       F17 (sign-off extraction)
=======================================  ==========================  ==========================================
setup at SS, ``clk``                     slack not negative          -24.0 ps over 28 endpoints; TT +127.3 ps,
                                                                     FF +194.3 ps
hold at FF                               slack not negative          -27.3 ps over 177 endpoints; TT -8.8 ps
                                                                     over 27; SS +7.3 ps
insertion from the ``clk`` pin           at most 350 ps              371.8 ps at SS, 291.8 ps at FF
skew across flip-flops                   at most 80 ps               106.6 ps at SS, 101.6 ps at FF
hold buffers                             under 10% of cell area      5.0%
clock slew at TT                         at most 60 ps               67.6 ps, 4 of 14,495 clock pins over
signal slew                              at most 320 ps              28 pins over at SS, worst 412.2 ps; none
                                                                     at TT or FF
static drop per rail (estimate)          at most 2%                  1.11% on VDD, 1.28% on VSS
router markers                           none                        1 (M3 spacing, VSS to a signal net)
LVS (metal traced to cell pins)          no short, no open           clean
DRC deck                                 no marker                   none in the judged rules
hit latency                              at most 7 cycles            6
read-hit throughput                      128 bits per cycle          128
SLVT cells                               at most 25%                 12.4% of 84,552 cells
die                                      at most 73,365 um2          73,364.2 um2 (308.772 x 237.6 um)
=======================================  ==========================  ==========================================

The insertion, skew and hold-buffer lines are the project's clock report
(``scripts/clock_report.tcl``) on the sign-off extraction; the rest are the
sign-off command's, apart from the hit latency and the SLVT share, which
are own checks. The drop rests on the macro power of the typical-only
views, and every path through a macro on their typical timing, so those
figures are estimates.

------------------
3. Pending items
------------------

Each item stands in ``signoff/pending`` with its figure.

- **Setup at SS**, -24.0 ps over 28 endpoints. The worst path runs from
  port 1's arbitration candidate register (``u_port1.candidate[3]``)
  through the request select to the address input of tag macro
  ``u_tag_ram1``, whose clock pin leads the launching register by about
  140 ps (the macros' clock lead of section 13.2 of the specification).
- **Hold at FF**, -27.3 ps over 177 endpoints, and -8.8 ps at TT over 27.
  70 of the FF misses are port 1's inputs, whose registers are clocked
  through the request clock-gate copies 85 ps after the register that the
  input delays count from; most others are scan inputs between registers
  of different leaf clusters. The tree stage's repair met its margin on
  estimated wires, 47.5 ps more optimistic than the sign-off at the worst
  input (trial T3, ``runs/t3_port_hold_margin.rst``).
- **Insertion and skew**: 371.8 ps at SS against 350 ps, and 106.6 ps and
  101.6 ps of skew against 80 ps. The latest flip-flops are port registers
  behind the request gate copies. Three different attempts have missed
  both targets: the tree built by the project's script (F9), the relieved
  corridor over the east bank (F12), and the gate-copy load of T2 carried
  through routing (F17); the grid of F15 did not move them either. This
  item is closed for this release as a miss, and the chip balances against
  the measured figures (integration notes, section 3).
- **Clock slew at TT**, 67.6 ps on 4 pins, the worst the east bank's
  write-data register ``wdata_q[64]`` behind the bank's load gate.
- **Signal slew at SS**, 28 pins over 320 ps, worst 412.2 ps, left by the
  repair after global routing; the ECO stage that would mend them is not
  in the flow (section 4).
- **One router marker**, an M3 spacing fault between VSS and a scan-enable
  net at (274.581, 201.984) um, at the M3 bar of a stack from an M9 strap
  to a cell rail among dense scan flip-flops. F15's one short lay at such a
  bar too. One column of cuts on these stacks, or a placement blockage at
  them, has not been tried (``runs/f16_f17_tree_and_ring.rst``,
  section 6).

-------------------
4. Known weaknesses
-------------------

- The fakeram macros have typical timing views only and no layout. Every
  path through a macro, the macro power and so the static drop are
  estimates, and the GDS holds the macros as empty cells, which the chip
  must fill with the memories' own layouts.
- The ECO stage (``make eco``) is not part of ``make signoff``: on an
  early layout it closed hold and cut the slew misses by a third, but it
  made SS setup worse even without a setup pass (runs E1 and E2), and the
  cause was not found.
- The synthesised size (70,496 cells) is 41% above the planned 50,000,
  mostly in the two tag pipelines and the core-port queues.
- Two mutants survive the sign-off command's mutants group. Yosys proofs
  (runs C8 and C8b) show that neither changes a port.
- Functional weaknesses found by reading and written down in the run
  records and the README, with no case that reaches them: a next check
  asked for by a scrubber check or a tag rewrite can be dropped or
  replayed (the scrubber clears the set on its next pass); a way that
  retires between the two halves of one install lets the first half take
  an armed injection into rows of an invalid entry; the error log's held
  bits have no second copy outside the lockstep compare; under a permanent
  stream to one way some rows of that way are not scrubbed.
- The RTL of this release has the five defects of section 7, which later
  RTL mends.
- The pipeline model leaves out what section 11.4 of the specification
  lists, among them sets and halves that differ and the scrubber.
- Only the R0 orientation is allowed (integration notes, section 1.1).

-----------------
5. Hand-off views
-----------------

``make views`` writes the views into ``build/views/`` from the final
database and the sign-off extraction of the run: the GDS, the LEF abstract
with the M8 and M9 straps as supply pins, the gate-level netlist, the SPEF
of each corner, the SDC of each mode, and a late and an early timing model
for each mode and corner, each written in an OpenROAD session of its own
corner (integration notes, section 7). On F17, ``make views-check``
passed: the LEF's 1,018 pins, outline and obstructions match the layout,
and the timing models agree with the block within 0.26 ps at 97 sampled
ports of every interface, in both modes and at every corner
(``runs/f18_release.rst``, section 2).

--------------------
6. What was not run
--------------------

- The slice was not signed off, so no figure here is a sign-off figure
  in the specification's sense; each names the run that gave it.
- The ECO stage is not part of ``make signoff`` and was not run on F17.
- No chip-level check of four instances was run: the integration notes
  give what the chip must do, from the block's figures.
- No fault of the project's own is listed for the ``--release`` run.
- Timing through the macros and the static drop rest on the typical-only
  SRAM views; no corner view of the memories exists in the kit.
- The fakeram macros have no layout, so the GDS and the DRC and LVS
  groups treat them as their LEF pins.

---------------------------------------------
7. Defects of this release's RTL mended since
---------------------------------------------

The bench run ``hazards`` fails on the RTL of this release in each of the
cases below. Changes 5 to 11, 13 and 15 of section 17 of the *Gizycko-L2C
Slice Specification* mend them, changes 5 to 9 at commit 5fac80c and later,
changes 10 and 11 at commit 94e2a7d and later and changes 13 and 15 at
commit 0e5bff5 and later. Change 13 alone, from commit 3eefdc1, could stop
a port for ever behind the restore of its cancelled write, which change 15
mends. No layout of changes 13 to 15 has been signed off, and the
layout of changes 5 to 12 (run F28, README) has not been released, so
release 1.0 is still built from commit ec45fe3.

=====================================================  ==============================================
Case                                                   Effect in release 1.0
=====================================================  ==============================================
A write response taken with, or before, the refill     No write-back is sent again, and both ports
read that follows a write-back                         stop being answered once a dirty victim is
                                                       needed.
A write hit on a clean line whose row holds an         The write gets ``rsp_error``,
uncorrectable word                                     ``fault_uncorrectable`` is set, and the line
                                                       is poisoned although memory holds it.
Misses of both ports to one set with one way left      A port's requests can wait without bound.
``rst_n`` or ``ring_rst_n`` falling close to a clock   The slice and the memory or the ring can
edge                                                   disagree on a transfer; a burst can be cut or
                                                       the drain can hang.
A tag-target injection armed before the drop of a      The drop's invalid entry takes the injection.
clean line
A write hit on a clean line whose row holds an         As the second row, also with changes 5 to 9.
uncorrectable word, while the maintenance queue is
full
A tag entry with a flipped bit in a set that no        The scrubber never checks the entry, so it is
request reads, under read hits at every edge           not corrected or logged.
A write hit on a clean line cancelled after stage D    As the second row, also with changes 5 to 12.
behind a failed lookup of its port, when the line's
row holds an uncorrectable word
=====================================================  ==============================================
