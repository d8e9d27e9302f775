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
and the outline is fixed from its synthesis. Nine changes have been made
since, each with its reason (`doc/plan.rst`, section 17). Changes 5 to 9,
the latest, mend five defects that the bench run `hazards` shows on the
RTL of every layout up to F21 (`runs/c9_f22_hazards.rst`). Their layout,
run F22 (`make signoff` of commit `5fac80c`), had not finished when this
was written, so no layout of the present RTL has been signed off, and
every layout figure below is F21's. The latest layout
judged by a full sign-off run is F21 (`runs/f20_f21_rerouted_below_m6.rst`),
`make signoff` of commit `29517d7`, which runs the repair stage on the
finished layout before the sign-off. The sign-off command reads SIGNOFF
FAIL: it passes 24 groups and leaves routing, slack and electrical open
on their pending rows; its clocks group passed every item and failed only
on F17's pending row for it, which is removed. It misses on setup at SS
(-17.3 ps over 45 endpoints), hold at FF (-5.1 ps on one endpoint), signal
slew on 63 pins at SS and 3 at TT, and 48 M6 and M7 spacing faults beside
the clock trunk. The project's clock report misses on insertion at SS
(372.4 ps) and on skew (107.2 and 102.2 ps). Every miss stands in
`signoff/pending`.

Release 1.0 is the layout of run F17, built by `make signoff` from the
flow inputs of commit `4b1e348`. The release commit, `ec45fe3`, differs
from it only in records, this README and the pending list. Later
commits make the repair stage a step of `make signoff` (F21), so the head
builds F21's layout, and the release's layout is built from the release
commit. `make views` builds the hand-off views from the signed database
(the repair stage's `eco` flow variant since F21) and the sign-off extraction into `build/views/`: GDS, LEF abstract, the
gate-level netlist, the SPEF of each corner, the SDC of each mode and a
late and an early Liberty model for each mode and corner (integration
notes, section 7). `make views-check` compares them with the final
database; on F17 it passes, with the timing models within 0.26 ps of
the block at 97 sampled ports. On F21 the views and their check had not been run when this was written. The release bars (`signoff run
signoff/l2c_slice.toml --release`), which allow nothing open, read
SIGNOFF FAIL on F17, failing routing, slack, clocks and electrical on the
pending items (`runs/f18_release.rst`). The release notes are `doc/release_notes.rst`.

<img src="runs/images/f21_final.png" alt="Routed l2c_slice, run F21" width="480">

The picture shows the final database of run F21 (the repair stage's): data macros in blue, check
macros in green, tag macros in violet, and the placement regions (the main
tag pipeline at the north edge, the checker copy at the south end of the
spine, the datapath's execute stage between them, and each bank's way
selects in a strip beside its inner column) framed in red and orange in
turn, with their members in the frame's colour. It was drawn by
`flow/layout_image.py`.

The clock tree and the static drop of the same run lie beside it in
`runs/images` (`f21_clock_tree.png`, `f21_drop_map.png`), drawn by `make
images` from F21's final database and its sign-off folder; F17's are
there too.
`scripts/clock_tree_image.py` draws each level of the `clk` tree in its own
colour along its routed wires, from the trunk to the leaf buffers and
clock-gate copies, with the registers they clock. `scripts/drop_map_image.py`
draws the worst node of each 2 um bin of both supply nets from the sign-off's
node voltages, in % of 0.7 V, and marks the worst node of each net. In F21,
as in F17, the worst node is the clock buffer `clk_macro_tag_tap_buf` on VDD (1.11%)
and the tag macro `u_tag_ram1` on VSS (1.28%). These figures rest on the
macro power of the typical-only views, so they are estimates.

## Targets and results

The targets of the specification are compared below with the measured
figures. Each figure names the run that gave it, from the table of runs in
`runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read-hit throughput, both ports | at least 128 bits per cycle | 128 | F21 (bench group), workload |
| Hit latency, request to first data | at most 7 cycles | 6 | F21 (`scripts/hit_latency.py`) |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 96.7% (29 of 30), 95% (19 of 20); survivor 14 proved to change no scrubber output, survivor 97 to change no tag-checker output | C9b, C8b, C9c |
| Line and branch coverage | at least 90% each | 99.8% of lines, 98.5% of branches | C9 (coverage group, present RTL) |
| `clk` setup at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | slack not negative | -17.3 ps over 45 endpoints, the memory port's write-data registers behind `mem_req_ready` (sign-off, extracted); +109.8 ps at TT, +175.7 ps at FF | F21 |
| Placed timing on the way to the tree | within 5% of the period (-62 ps) | -48.1 ps on the platform's RC | H1 (F12's placement) |
| Hold at FF, 10 ps uncertainty | slack not negative | -5.1 ps on one endpoint, a scan input in port 1 (sign-off); +9.9 ps at TT | F21 |
| Insertion delay from the corner pin | at most 350 ps | 372.4 ps at SS, 292.3 ps at FF (sign-off extraction) | F21 (`scripts/clock_report.tcl`) |
| Skew across flip-flops | at most 80 ps | 107.2 ps at SS, 102.2 ps at FF (sign-off extraction) | F21 (`scripts/clock_report.tcl`) |
| Hold buffers | under 10% of standard-cell area | 5.5% | F21 (`scripts/clock_report.tcl`) |
| Static IR drop per rail | at most 2% | 1.11% on VDD, 1.28% on VSS (sign-off, estimate: macro power from the typical-only views) | F21 |
| SLVT cells | at most 25% | 12.4% of 85,645 cells | F21 (`scripts/slvt_share.py`) |
| Starting utilisation | 53% | 53.0% at the floorplan, 53.4% at global placement | F3, CI |
| Outline | 1.3:1, die at most 73,365 um2 | 1.2995:1 (core 303.156 x 233.28 um), die 73,364.2 um2 | F21 (goals group) |
| Planned size | about 50,000 cells | 70,496 synthesised cells | F21 (size group) |
| Lockstep mismatch to `fault_lockstep` | within 3 cycles | 2 cycles after the checker's result | C3, lockstep |
| Scrubber | a row read in every 256 cycles | one row in every 16 cycles | C3, errors |
| Port budgets, drivers, loads, uncertainty | as the locked limits | sdc, constrained and exceptions pass | F21 |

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
- The RTL, frozen at `5af7020` with changes 1 to 9 of plan section 17, and
  the self-checking testbench with twelve runs, all of which pass. The
  retirement's tag check is held until its set is clear, and the two
  reviews of those changes are in the design review with their cases. The
  run `hazards` holds one case for each defect that changes 5 to 9 mend,
  and each case failed on the RTL before them (run C9). The sign-off
  command's coverage group measures 99.8% of lines and 98.5% of branches
  on the present RTL (run C9), and its mutants group catches 29 of 30
  mutants and 19 of 20 in control logic (run C9b). Yosys
  proofs in `tests/test_mutant_proofs.py` show that neither survivor
  changes a port (runs C8b and C9c).
- Constraints of both modes, full scan in eight chains, swapped and
  stitched by the flow's own scripts, and the outline fixed from the frozen
  RTL's synthesis at 53% (`doc/plan.rst`, section 12.1).
- Routing to GDS (runs F3c, F8, F9, F12, F15, F17 and F21), with the repair
  stage on the finished layout (`flow/eco.tcl`, `flow/eco_route.tcl`) as a
  step of `make signoff` since run F21. On F21 the sign-off command's
  groups lock, design, bench, coverage, mutants, gatesim, size, equiv,
  rtl, structure, crossings, placement, macros, grid, power, ir, drc,
  lvs, parasitics, corners, sdc, constrained, exceptions and goals pass,
  every item of its clocks group passes (clock-pin slew at TT 55.2 ps,
  port skew 45.6 ps at SS), and `runs/signoff.csv` holds F21's figures.
  The scan shift simulation, the four-state check, the SLVT share (12.4%),
  the hit-latency bound and the floorplan check pass on F21's final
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
  (`flow/regions.tcl`), the repair stage on the finished layout too, and
  `scripts/check_floorplan.py` passes on F12's and F21's final databases.
- The hand-off views (`make views`): GDS, LEF abstract with the M8 and M9
  straps as supply pins, netlist, SPEF and SDC of each mode, and a late and
  an early timing model for each mode and corner, in `build/views/`. `make
  views-check` compares them with the final database and passes on F17's,
  with the models within 0.26 ps of the block at the 97 sampled ports
  (integration notes, section 7; `runs/f18_release.rst`).
- Static drop within 2% per rail: 1.11% on VDD and 1.28% on VSS in F17
  and F21 (estimate on the typical-only macro views), with the grid's halo
  patterns matching the kept banks (run I4); the DRC deck finds no marker
  on F15, F17 or F21.
- The `ring_clk` clock slew: F15 left 40 pins over 60 ps at TT, worst
  237.5 ps, at registers west of the west bank's inner column whose leaf
  buffers stood east of it. `flow/post_cts.tcl` moves such leaf buffers
  to their registers, and in F17 no `ring_clk` pin is over. In F21 no
  clock pin is over (55.2 ps at most): the repair stage gave the east
  bank's load gate a copy for its pins near the bar.

Open (also in `signoff/pending`, with figures):
- Setup at SS misses by 17.3 ps over 45 endpoints in F21 (F17: 24.0 ps
  over 28), the memory port's write-data registers behind the input
  `mem_req_ready`. The repair stage made them worse: its setup pass swapped
  the inputs of the gate that the input enters (8.7 ps), and the net it
  then routed again below M6 gained 8 ps of wire (`runs/f20_f21_rerouted_below_m6.rst`).
- Hold at FF misses by 5.1 ps on one endpoint in F21, a scan input in
  port 1 between registers behind two copies of one request gate (F17:
  27.3 ps over 177); TT and SS pass.
- Insertion at SS is 372.4 ps against 350 ps, and skew 107.2 ps at SS and
  102.2 ps at FF against 80 ps (F21; F17: 371.8, 106.6 and 101.6 ps). The
  trunk and the tap take about 150 ps of the insertion from the corner pin.
  The tree built by script (F9), the trials recorded with it, the relieved
  corridor (F12), the grid of F15 and the gate-copy load of T2 (F17) have
  all missed both targets. The gated branches arrive latest: the latest
  flip-flop is a port register behind a request's gate copy.
- 63 pins exceed the slew limit at SS and 3 at TT in F21, worst 519.7 ps
  (F17: 28 at SS, worst 412.2 ps), on long nets of the repair stage's own
  slew buffers, which it routed again on M4 and M5.
- The sign-off finds 47 M6 and one M7 spacing faults in F21, each between a
  clock-trunk net and a net that the repair stage routed again, 32 nm
  apart where the technology LEF asks 72 nm beside a wire wider than
  33 nm. The detailed router does not report them. The stage moves the
  guides of the nets it routes again from M6 and M7 to M4 and M5, which
  kept the trunk as it was (run F19's keep-out bands had made the router
  route all 15 trunk nets again, two left open), but the router still
  laid 121 shapes of 27 such nets beside the trunk, and the lower layers
  cost the slew and setup above. The next step is to hold the trunk nets
  as fixed shapes while the changed nets route, on every layer. F17's M3
  fault beside a supply stack is gone in F21. Earlier forms of the stage
  made SS setup worse on F3c (runs E1 and E2, `runs/e1_eco_trials.rst`);
  runs E3, E4 and F19 are in `runs/e3_e4_eco_stage.rst` and
  `runs/f19_repair_in_signoff.rst`.
- The synthesised size is 41% above the planned 50,000 cells, mostly in the
  two tag pipelines and the core-port queues.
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
  and reads it on the next pass. A stream that keeps one way in use at every
  edge leaves rows of that way unread while the other ways are read at the
  normal rate, so a read in every 256 cycles holds. By reading of the RTL,
  the walk starts the tag check of a set only when it reads way 0 of the
  set's first row, so a stream that keeps way 0 in use stops the
  scrubber's tag checks, which interface section 4 and plan section 7
  place before the first row of each set. No test covers that case. After a
  reset of `clk` the rows that the sweep covers are passed over until the
  next pass.
- The pipeline model leaves out what the specification lists in section
  11.4, among them sets and halves that differ and the scrubber.
- By reading of the RTL of change 6: when the maintenance queue is full,
  the drop of a clean line that a write hit found broken is lost, and the
  line ends poisoned; a scrubber or rewrite row check of that row between
  the write and its drop reads the write's dirty bit and sets
  `fault_uncorrectable`. No test covers either case.
- Change 7 holds the refill entry for about 7 cycles after each install,
  until the requests that waited for the line have looked up, and hands it
  to the other port's waiting miss. Bench runs with many misses take 2% to
  8% longer than before it (run C9).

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
| `make signoff` | rebuilds to GDS, runs the repair stage on the finished layout (`make eco`), then the whole sign-off command and the project's own checks on its layout |
| `make own-checks` | the own checks on the routed design: scan shift, four-state reset, clocks, SLVT share, floorplan, hit latency |
| `make views` | the hand-off views: GDS, netlist, SPEF, SDC, LEF abstract and a late and an early timing model for each mode and corner |
| `make views-check` | the views against the final database: LEF, GDS, and port timing of the models and of the netlist with its SPEF |
| `make eco` | on the finished layout and its extraction, at SS, TT and FF: mends clock slew, signal slew, setup by sizing and hold, legalises through the tag regions, moves the guides of the nets it routes again below M6, routes them in a process of its own, counts other wires within 72 nm of the clock trunk before and after, extracts again, lists every endpoint left failing and worse, and writes `7_eco.*` beside the final results and the flow variant `eco`, which the sign-off reads |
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
