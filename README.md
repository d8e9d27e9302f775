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
judged by a full sign-off run is F9 (`runs/f9_clock_tree.rst`), `make
signoff` of commit `08280c6`, whose clock tree is built by the flow's own
script and whose tag regions hold their cells. Its sign-off command reads
SIGNOFF OPEN: every miss stands in `signoff/pending`. It misses on setup at
SS (-97.6 ps), hold at FF at the memory read-data inputs, static drop, clock
insertion at SS, skew, clock slew and port skew, signal slew, two DRC
markers, three router markers and the record of figures. Since F9 the flow
has gained a placement region for the datapath's execute stage, the grid of
run I3, the layer RC of run R1 and RTL changes 2 to 4; run F10 took them to
global routing, which stopped with congestion (`runs/f10_first_stages.rst`).

![Routed l2c_slice, run F9](runs/images/f9_final.png)

The picture shows the final database of run F9: data macros in blue, check
macros in green, tag macros in violet, the main tag region in red and the
checker region in orange, with standard cells and pins. It was drawn by
`flow/layout_image.py`.

The clock tree and the static drop of the same run lie beside it in
`runs/images` (`f9_clock_tree.png`, `f9_drop_map.png`), drawn by `make images`
from F9's final database and its sign-off folder.
`scripts/clock_tree_image.py` draws each level of the `clk` tree in its own
colour along its routed wires, from the trunk to the leaf buffers and
clock-gate copies, with the registers they clock. `scripts/drop_map_image.py`
draws the worst node of each 2 um bin of both supply nets from the sign-off's
node voltages, in % of 0.7 V, and marks the worst node of each net. In F9 that
node is the supply node of a check macro on both nets
(`u_bank_west.g_way[0].u_check` on VDD, `u_bank_east.g_way[4].u_check` on
VSS), and the worst standard-cell node reads 3.20% on VDD, at the north-east
corner. These figures rest on the macro power of the typical-only views, so
they are estimates.

## Targets and results

The targets of the specification are compared below with the measured
figures. Each figure names the run that gave it, from the table of runs in
`runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read-hit throughput, both ports | at least 128 bits per cycle | 128 | F9s (bench group), workload |
| Hit latency, request to first data | at most 7 cycles | 6 | F9s (`scripts/hit_latency.py`) |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 93.3% (28 of 30), 100% (20 of 20) | C7b |
| Line and branch coverage | at least 90% each | 99.8% of lines, 98.4% of branches | C7b |
| `clk` setup at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | slack not negative | -97.6 ps over 415 endpoints (sign-off, extracted); +77.0 ps at TT | F9s |
| `clk` setup after the tree | slack not negative | +1.1 ps with the datapath region (the flow's estimate at its margin, not sign-off) | F10 |
| Placed timing on the way to the tree | within 5% of the period (-62 ps) | -65.8 ps (F9), -54.5 ps with the datapath region (F10), on the platform's RC | F9, F10 |
| Hold at FF, 10 ps uncertainty | slack not negative | -38.6 ps over 396 memory read-data inputs (sign-off); -22.5 ps at TT on 112 shift paths | F9s |
| Insertion delay from the corner pin | at most 350 ps | 405.6 ps at SS, 307.1 ps at FF (sign-off extraction) | F9s (`scripts/clock_report.tcl`) |
| Skew across flip-flops | at most 80 ps | 120.9 ps at SS, 102.3 ps at FF (sign-off extraction) | F9s (`scripts/clock_report.tcl`) |
| Hold buffers | under 10% of standard-cell area | 3.6% (5,998 buffers) | F9s (`scripts/clock_report.tcl`) |
| Static IR drop per rail | at most 2% | 12.09% on VDD, 11.82% on VSS (sign-off, estimate: macro power from the typical-only views); 0.89% and 1.26% for the grid of run I3 on the calibrated estimate, not yet routed | F9s, I3 |
| SLVT cells | at most 25% | 10.5% of 79,585 cells | F9s (`scripts/slvt_share.py`) |
| Starting utilisation | 53% | 53.0% at the floorplan, 53.4% at global placement | F3, CI |
| Outline | 1.3:1, die at most 73,365 um2 | 1.2995:1 (core 303.156 x 233.28 um), die 73,364.2 um2 | F9s (goals group) |
| Planned size | about 50,000 cells | 69,503 synthesised cells | F9s (size group) |
| Lockstep mismatch to `fault_lockstep` | within 3 cycles | 2 cycles after the checker's result | C3, lockstep |
| Scrubber | a row read in every 256 cycles | one row in every 16 cycles | C3, errors |
| Port budgets, drivers, loads, uncertainty | as the locked limits | sdc, constrained and exceptions pass | F9s |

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
  group measures 99.8% of lines and 98.4% of branches (run C7b).
- Constraints of both modes, full scan in eight chains (7 x 2,030 flip-flops
  in `clk`, 188 in `ring_clk`, F8 and F9), swapped and stitched by the flow's
  own scripts, and the outline fixed from the frozen RTL's synthesis at 53%
  (`doc/plan.rst`, section 12.1).
- Routing to GDS (runs F3c, F8 and F9). On F9 the sign-off command's groups
  lock, size, structure, placement, grid, crossings, design, equiv, bench,
  parasitics, corners, coverage, lvs, macros, power, gatesim, exceptions,
  constrained, sdc, rtl, mutants and goals pass. The scan shift
  simulation, the four-state check, the SLVT share, the hit-latency bound
  and the floorplan check pass on F9's final database; the clock report
  fails (below).
- The clock tree is built by `flow/cts.tcl` in four levels under the tap,
  with each clock gate copied to its register clusters, and the macros on
  taps of their own. Against F8, insertion at SS fell from 556.7 ps to
  405.6 ps, insertion at FF (307.1 ps) is within the limit, and the clock
  slew misses fell from 685 pins to 9 (run F9).
- The tag regions keep their members and no other cell through the flow
  (`flow/regions.tcl`), and `scripts/check_floorplan.py` passes on F9's
  final database.
- The DRC deck's M7.W.2 errors of F8 are gone with the two-column macro
  stacks.
- The hand-off views (`make views`): GDS, LEF abstract with the M8 and M9
  straps as supply pins, netlist, SPEF and SDC of each mode, and a late and
  an early timing model for each mode and corner. `make views-check`
  compares them with the final database and passes on F8's, with the
  models within 0.24 ps of the block at every sampled port (integration
  notes, section 7). They have not yet been built from F9 or in a flow run
  of their own.

Open (also in `signoff/pending`, with figures):
- Setup at SS misses by 97.6 ps over 415 endpoints in F9 (F8: 299.4 ps over
  2,010), on the execute stage's paths to the bank input registers. The
  correlation study of run R1 found their correction logic placed in the
  east bank channel, and the placement region of run P4 keeps the cone in
  the spine: on a trial global route the bank input registers go from 621
  failing (-251.9 ps) to none. F10 carries it, and its tree stage read
  +1.1 ps, but its global route stopped with 70 overflowed edges between
  the east bank and the tag macros, not yet analysed.
- Hold misses by 38.6 ps at FF on 396 memory read-data inputs into the
  refill buffer, whose registers are clocked up to 68 ps after the mean
  arrival that the input budget counts from (port skew, 182 port
  registers), and by 22.5 ps at TT on shift paths inside the datapath,
  which the region pass after the tree's repair left (F9). The pass now
  also runs ahead of the repair.
- Insertion at SS is 405.6 ps against 350 ps and skew 120.9 ps at SS and
  102.3 ps at FF against 80 ps (F9). The tree stage had estimated 391.3 ps
  and 75.5 ps; the east bank's middle net of the latest flip-flop took
  101 ps on the extraction. The east bank's and the tag macros' clocks
  lead the registers by less than the 45 ps that the fast corner needs,
  and the repair mends those macro inputs with hold buffers.
- Static drop is 12.09% on VDD and 11.82% on VSS in F9 against 2%, with the
  macro stacks kept to two cut columns (F8: 8.30% and 8.14%). The grid of
  run I3 carries the macros' M8 straps across their halos to the fed M9
  straps, and the calibrated estimate, which reproduces F8's sign-off drop,
  reads 0.89% and 1.26% for it. F10 carries it; it has not been routed.
- 197 pins exceed the slew limit at SS (F9), left by the repair after
  global routing. The DRC deck finds 2 V1.S.2 markers and the router left 3
  M6 spacing markers beside VSS at x 199.3 um (F9).
- `runs/signoff.csv` still holds earlier figures. `make signoff` now writes
  it (`--record`), so the record group can pass from the run after next.
- The placed slack of F9 is -65.8 ps, 3.8 ps beyond the 5% bound; F10's
  placement reads -54.5 ps on the same RC.
- The ECO stage (`make eco`, `flow/eco.tcl`) closes hold and cuts the slew
  misses by a third on a copy of F3c, but it makes SS setup worse, from
  -316.8 to -437.4 ps even without a setup pass (runs E1 and E2,
  `runs/e1_eco_trials.rst`), so it is not a step of `make signoff`.
- The synthesised size is 39% above the planned 50,000 cells, mostly in the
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
