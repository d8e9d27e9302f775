# Gizycko-L2C

Gizycko-L2C is one 64 KB slice of the lockstep-checked shared L2 cache of an
ASIL-D automotive processor. The slice is 8-way set-associative, write-back
and write-allocate, with two 128-bit core ports, one 128-bit memory port, and
an 8-bit register ring. Data and tags carry SEC-DED codes that also cover the
row and the way, a scrubber reads idle rows, an injector flips chosen bits,
and a checker copy of the tag pipeline runs two cycles behind the main copy in
its own placement region. The block is implemented flat as `l2c_slice` in
ASAP7 at 800 MHz, with 8 data, 8 check and 4 tag fakeram macros.

**The design is not signed off.** The RTL was frozen at commit `5af7020`
and the outline is fixed from its synthesis. Four changes have been made
since, each with its reason (`doc/plan.rst`, section 17). The latest layout
judged by a full sign-off run is F12 (`runs/f12_bank_selects.rst`), `make
signoff` of commit `5b9283a`, judged again as run F12b at commit `43fcbd9`
with the same flow inputs and the pending list brought up to date, where
the sign-off command reads SIGNOFF OPEN with 23 groups passing. It misses
on setup at SS (-64.9 ps), hold at FF at the
memory port's write-data registers, static drop (4.71%), clock slew and port
skew, signal slew and one DRC marker, and the project's clock report misses
on insertion at SS and on skew. Every miss stands in `signoff/pending`.

![Routed l2c_slice, run F12](runs/images/f12_final.png)

The picture shows the final database of run F12: data macros in blue, check
macros in green, tag macros in violet, and the placement regions (the main
tag pipeline at the north edge, the checker copy at the south end of the
spine, the datapath's execute stage between them, and each bank's way
selects in a strip beside its inner column) framed in red and orange in
turn, with their members in the frame's colour. It was drawn by
`flow/layout_image.py`.

The clock tree and the static drop of the same run lie beside it in
`runs/images` (`f12_clock_tree.png`, `f12_drop_map.png`), drawn by `make
images` from F12's final database and its sign-off folder.
`scripts/clock_tree_image.py` draws each level of the `clk` tree in its own
colour along its routed wires, from the trunk to the leaf buffers and
clock-gate copies, with the registers they clock. `scripts/drop_map_image.py`
draws the worst node of each 2 um bin of both supply nets from the sign-off's
node voltages, in % of 0.7 V, and marks the worst node of each net. In F12
that node is the supply node of an outer data macro on both nets
(`u_bank_east/g_way[4].u_data` on VDD, `u_bank_west/g_way[0].u_data` on
VSS), and the worst standard-cell node reads 2.15% on VDD, at the north-east
corner. These figures rest on the macro power of the typical-only views, so
they are estimates.

## Targets and results

The targets of the specification are compared below with the measured
figures. Each figure names the run that gave it, from the table of runs in
`runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read-hit throughput, both ports | at least 128 bits per cycle | 128 | F12 (bench group), workload |
| Hit latency, request to first data | at most 7 cycles | 6 | F12 (`scripts/hit_latency.py`) |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 93.3% (28 of 30), 100% (20 of 20); both survivors proved to change no port | F12, C8, C8b |
| Line and branch coverage | at least 90% each | 99.8% of lines, 98.4% of branches | C7b, F12 (coverage group) |
| `clk` setup at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | slack not negative | -64.9 ps over 675 endpoints (sign-off, extracted); +156.0 ps at TT, +229.6 ps at FF | F12 |
| Placed timing on the way to the tree | within 5% of the period (-62 ps) | -48.1 ps on the platform's RC | H1 (F12's placement) |
| Hold at FF, 10 ps uncertainty | slack not negative | -50.6 ps over 284 memory write-data registers (sign-off); -32.0 ps at TT on 36 | F12 |
| Insertion delay from the corner pin | at most 350 ps | 404.4 ps at SS, 311.7 ps at FF (sign-off extraction) | F12 (`scripts/clock_report.tcl`) |
| Skew across flip-flops | at most 80 ps | 135.5 ps at SS, 119.3 ps at FF (sign-off extraction) | F12 (`scripts/clock_report.tcl`) |
| Hold buffers | under 10% of standard-cell area | 4.9% | F12 (`scripts/clock_report.tcl`) |
| Static IR drop per rail | at most 2% | 4.71% on VDD, 4.46% on VSS (sign-off, estimate: macro power from the typical-only views) | F12 |
| SLVT cells | at most 25% | 11.9% of 84,308 cells | F12 (`scripts/slvt_share.py`) |
| Starting utilisation | 53% | 53.0% at the floorplan, 53.4% at global placement | F3, CI |
| Outline | 1.3:1, die at most 73,365 um2 | 1.2995:1 (core 303.156 x 233.28 um), die 73,364.2 um2 | F12 (goals group) |
| Planned size | about 50,000 cells | 70,496 synthesised cells | F12 (size group) |
| Lockstep mismatch to `fault_lockstep` | within 3 cycles | 2 cycles after the checker's result | C3, lockstep |
| Scrubber | a row read in every 256 cycles | one row in every 16 cycles | C3, errors |
| Port budgets, drivers, loads, uncertainty | as the locked limits | sdc, constrained and exceptions pass | F12 |

## Status

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the design review
  (`doc/design_review.rst`) and the integration notes for four instances
  (`doc/integration.rst`).
- Both codes with the two address maps. `python3 model/secded.py` proves that
  every nonzero row and way difference is uncorrectable in every beat.
- The protocol models (`make model`): two Murphi models, five checks, each
  under five minutes, with seven broken variants that they reject. The
  pipeline model writes at the RTL's edges (n+4 and n+6).
- The RTL, frozen at `5af7020` with changes 1 to 4 of plan section 17, and
  the self-checking testbench with twelve runs, all of which pass. The
  retirement's tag check is held until its set is clear, and the two
  reviews of those changes are in the design review with their cases. The
  sign-off command's mutants group catches 28 of 30 mutants and its coverage
  group measures 99.8% of lines and 98.4% of branches (run C7b). Yosys
  proofs show that neither survivor changes a port (runs C8 and C8b).
- Constraints of both modes, full scan in eight chains, swapped and
  stitched by the flow's own scripts, and the outline fixed from the frozen
  RTL's synthesis at 53% (`doc/plan.rst`, section 12.1).
- Routing to GDS (runs F3c, F8, F9 and F12). On F12 the sign-off command's
  groups lock, size, structure, placement, grid, crossings, design, equiv,
  bench, parasitics, corners, coverage, lvs, macros, power, gatesim,
  exceptions, constrained, sdc, rtl, mutants, goals, routing and record
  pass. The router left no marker, and `runs/signoff.csv` holds F12's
  figures. The scan shift simulation, the four-state check, the SLVT
  share, the hit-latency bound and the floorplan check pass on F12's final
  database; the clock report fails (below).
- The clock tree is built by `flow/cts.tcl` in four levels under the tap,
  with each clock gate copied to its register clusters, and the macros on
  taps of their own. Against F8, insertion at SS fell from 556.7 ps to
  404.4 ps, and insertion at FF (311.7 ps) is within the limit (F12).
- The banks keep their hierarchy through synthesis, and each bank's way
  selects stand in a strip beside its inner column, so that only the
  selected data crosses the inner data macros on M6. The corridor over the
  east bank, which had overflowed at global routing (F10) and sent the east
  bank's upper clock nets round at up to 2.7 times their length (F9), now
  routes on the reserves of 5% (runs H1 and F12).
- The memory read-data inputs into the refill buffer, which missed hold by
  38.6 ps in F9, meet it in F12 with 60 ps of extra hold uncertainty on the
  refill buffer's clock pins in the repair after the tree.
- The tag regions keep their members and no other cell through the flow
  (`flow/regions.tcl`), and `scripts/check_floorplan.py` passes on F12's
  final database.
- The hand-off views (`make views`): GDS, LEF abstract with the M8 and M9
  straps as supply pins, netlist, SPEF and SDC of each mode, and a late and
  an early timing model for each mode and corner. `make views-check`
  compares them with the final database and passes on F8's, with the
  models within 0.24 ps of the block at every sampled port (integration
  notes, section 7); on F12's it fails (below).

Open (also in `signoff/pending`, with figures):
- Setup at SS misses by 64.9 ps over 675 endpoints in F12 (F9: 97.6 ps over
  415), from the execute stage's registers to a core port's response
  registers and the bank input registers.
- Hold at FF misses by 50.6 ps over 284 endpoints, the write-back buffer's
  paths into the memory port's write-data registers, which are clocked
  late through a middle net of the east channel that was routed at twice
  its length (`clk_middle_80`); 36 endpoints miss at TT and 4 at SS. The
  same registers set the port skew (64.6 ps against 62.5 ps on 7 port
  registers).
- Insertion at SS is 404.4 ps against 350 ps, and skew 135.5 ps at SS and
  119.3 ps at FF against 80 ps (F12; F9: 405.6, 120.9 and 102.3 ps). The
  trunk and the tap take about 150 ps of the insertion from the corner pin.
  The tree built by script (F9), the trials recorded with it, and the
  relieved corridor (F12) have all missed both targets. 35 clock pins
  exceed the 60 ps clock slew at TT, the worst (89.2 ps) at a ring
  register.
- Static drop is 4.71% on VDD and 4.46% on VSS in F12 against 2%, at the
  supply nodes of the outer data macros at the core's east and west edges
  (F9: 12.09% and 11.82%). The grid of run I3 estimated 0.89% and 1.26%.
- 49 pins exceed the slew limit at SS (F9: 197), left by the repair after
  global routing. The DRC deck finds one V1.S.2 marker.
- The ECO stage (`make eco`, `flow/eco.tcl`) closes hold and cuts the slew
  misses by a third on a copy of F3c, but it makes SS setup worse, from
  -316.8 to -437.4 ps even without a setup pass (runs E1 and E2,
  `runs/e1_eco_trials.rst`), so it is not a step of `make signoff`.
- `make views` built every view from F12, and `make views-check` fails on
  it: the LEF matches the layout and every timing model is within 0.38 ps
  of the block at the 97 sampled ports, but at SS the database's session
  leaves 27 drivers unannotated (2 partly) against the netlist view's 11.
  The extra ones are the macro clock nets, whose names hold the kept
  bank's `/` (`clk_macro_u_bank_west/g_way2_u_data_u_macro`) and are not
  found in the sign-off's SPEF by that session.
- The synthesised size is 41% above the planned 50,000 cells, mostly in the
  two tag pipelines and the core-port queues.
- Two mutants survive the sign-off command's mutants group, whose own
  proofs leave both undecided. Yosys proofs in `tests/test_mutant_proofs.py`
  show that neither changes a port. The scrubber decode constant changes no
  output or register of the scrubber. The tag bit of queued maintenance
  requests changes no port of the slice, no macro pin and no input of a
  `ring_clk` register in any cycle from a start of zeros, with the macro
  read data and the `ring_clk` registers left free (run C8).
- Weaknesses found by reading and written down in the run records, with no
  case that reaches them: a next check asked for by a scrubber check or a
  tag rewrite can still be dropped or replayed, and the scrubber clears the
  set on its next pass (C6b); a way that retires between the two halves of
  one install lets the first half take an armed injection into rows of an
  invalid entry, and a check that reports open for another reason while the
  write-back buffer is busy waits for it too (C7b); the error log's held
  bits have no second copy outside the lockstep compare (design review,
  finding W3).
- The scrubber passes over a row whose way stays busy for a whole interval
  and reads it on the next pass. A read in every 256 cycles holds, but under a
  permanent stream to one way some rows of that way are not read. After a
  reset of `clk` the rows that the sweep covers are passed over until the
  next pass.
- The pipeline model leaves out what the specification lists in section
  11.4, among them sets and halves that differ and the scrubber.
- By reading of the RTL, a line dropped after an uncorrectable read of a
  clean line is a write of the injector's tag target although it leaves
  the entry invalid, which section 8 of the specification excludes. No test
  covers that case.

## Tools

The project needs these installed tools.

| Tool | Use |
|---|---|
| `signoff` | the sign-off command of this machine; only `SIGNOFF PASS` signs the design off |
| OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`) | synthesis, floorplan, placement, clock tree, routing |
| Yosys with `read_slang`, OpenROAD, OpenSTA | through the flow and the project's scripts |
| Verilator and Icarus Verilog | testbench, four-state check, scan shift simulation |
| Python 3 with pytest | code proofs, reference model and checks |
| rumur (Debian package) | protocol models, outside CI |
| numpy, scipy and matplotlib (pip) | `scripts/grid_layers.py`, a diagnostic that splits a grid's drop by layer, outside CI |
| matplotlib (pip) | the pictures of `make images` and a test of the drop map |

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: Python tests, the function groups of the sign-off command with mutants, the flow through global placement with its checks, the early sign-off run and the floorplan check |
| `make model` | both Murphi models with rumur |
| `make synth`, `make floorplan`, `make place` | flow stages, each redone only when the content of its inputs changes |
| `make cts`, `make global-route`, `make route`, `make final` | the clock tree, routing, fill, GDS and the final database |
| `make place-report` | slow-corner paths, failing endpoints and a trial global route of the placed design |
| `make signoff` | rebuilds to GDS, runs the whole sign-off command and then the project's own checks |
| `make own-checks` | the own checks on the routed design: scan shift, four-state reset, clocks, SLVT share, floorplan, hit latency |
| `make views` | the hand-off views: GDS, netlist, SPEF, SDC, LEF abstract and a late and an early timing model for each mode and corner |
| `make views-check` | the views against the final database: LEF, GDS, and port timing of the models and of the netlist with its SPEF |
| `make eco` | repairs slew and hold on the finished layout with its extraction, routes the changes and writes `7_eco.*` beside the final results |
| `make images IMAGE_RUN=f9` | pictures of the clock tree of the final database and of the sign-off's static drop, written to `runs/images` under the run's name |
| `make grid-solve` | a static drop estimate of the grid in `flow/pdn.tcl`, built afresh on the placed design (not a sign-off figure) |

Results land in `build/`, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and the macro models |
| `model/` | the code definition and its generator, and the reference model |
| `proto/` | the protocol models and their runner |
| `constraints/` | SDC of the function and shift modes |
| `flow/` | flow settings and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and their records |
| `tests/` | tests of the project's checks, with their inputs in `tests/cases/` |
