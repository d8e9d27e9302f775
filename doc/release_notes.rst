====================================
Gizycko-L2C Slice Release Notes, 1.0
====================================

Release 1.0 of ``l2c_slice`` is commit @RCOMMIT@. Its figures come from run
F18 (``runs/f18_release.rst``): ``make signoff`` in a clean clone with an
empty ``build/`` under /var/cache and eight threads, followed by ``make
views-check`` (which builds the views first) and one run of ``signoff run
signoff/l2c_slice.toml --release``. The flow inputs of the release commit
are those of commit 4b1e348, from which run F17 was built; the release
commit adds only records, documents and the pending list.

**The slice is not signed off.** The sign-off command reads @VERDICT@ on
F18, and @RELEASE_VERDICT@ with ``--release``, whose bars allow nothing
open. The misses are listed in section 3, each with its figure and cause,
and they stand in ``signoff/pending``. Misses that three well-founded
attempts have not closed are named as such; the release goes on from F18,
the best routed database, as the release plan allows.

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

Figures of run F18 on the sign-off's extraction unless the line says
otherwise. The README's table of targets gives the same figures with the
rest of the specification's targets.

@RESULTS@

------------------
3. Pending items
------------------

@PENDING@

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
  stream to one way some rows of that way are not scrubbed; a line dropped
  after an uncorrectable read of a clean line is a write of the injector's
  tag target.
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
corner (integration notes, section 7). @VIEWS_CHECK@

--------------------
6. What was not run
--------------------

@NOT_RUN@
