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
and the outline is fixed from its synthesis. Fifteen changes have been
made since, each with its reason (`doc/plan.rst`, section 17). The present
layout is run F28 (`runs/f25_trim_stage.rst`), `make signoff` of commit
`8cc65cb`, with the RTL before changes 13 to 15. F28's stages up
to the repair stage are those of run F24 (`make signoff` of `3dca5e1`,
`runs/c10_f24_drops_and_tag_checks.rst`), kept by their stamps. The
repair stage on the finished layout mends clock slew, puts delay buffers
at the clock pins of tag macros whose inputs miss setup, swaps threshold
voltages for setup and mends hold. The trim stage after it changes no
wire: on the repair stage's extraction it swaps threshold-voltage
flavours for setup, signal slew, clock skew and hold. The sign-off
command read SIGNOFF FAIL on F28, only because three rows of
`signoff/pending` (setup at SS, hold at FF in both modes) matched nothing;
with those rows removed its slack group passes (below). F28 meets setup at SS (+8.4 ps) and
hold at every corner (+3.1 ps at FF), and misses on signal slew on
14 pins at SS, 3 at TT and 2 at FF, 18 M6 spacing faults beside the clock trunk and one on M3 (as F24), and the read-hit
throughput goal (127.49 against 128 bits per cycle). The project's clock
report misses on insertion at SS (372.8 ps) and on skew (91.1 and 91.1 ps).
Every miss of F28 stands in `signoff/pending`. The head's flow inputs
differ from those of `8cc65cb` in the repair stage (`flow/eco.mk`,
`flow/eco.tcl`, `flow/eco_route.tcl`) and the trim stage (`flow/trim.tcl`),
as the next paragraphs say.

No layout of the head's RTL, with changes 13 to 15, has been signed off.
Run F30 (`runs/c12_f30_replayed_writes.rst`) is `make signoff THREADS=12
BACKEND_CORES=12` of commit `0e5bff5`, which holds them, from an empty
build folder. Its stages up to detailed routing are done: 71,855
synthesised cells, no overflow in global routing and 4 markers left by the
detailed router. Before its repair stage the flow's own timing of the
routed design reads -37.4 ps of setup at SS and -36.5 ps of hold at FF
(F24 at the same point: -67.5 and -31.7 ps). The repair stage's detailed
route of the changed nets stopped on a new pin without an access point
(DRT-1231) in each of its three attempts, which ended `make signoff`, and
commit `057c4c3` lets the stage make up to eight. The stage's own loop
was run on by hand from its fourth attempt, with the commands that make
gives for it, and its fifth route finished. On its new extraction the
stage reads +12.2 ps of setup at SS and +0.5 ps of hold at FF, with no
failing endpoint at any corner. Its route left 25 more wire shapes within
72 nm of the clock trunk than it found. The trim stage then swapped 22
drivers to SL for slew, made 115 clock drivers slower for skew and ended at
+12.2 ps of setup at SS and +5.9 ps of hold at FF on its extraction, with
no failing endpoint and 19 pins over the slew limit by its own count. The
sign-off of F30 had not started its groups when this commit was made, so
F30 has no sign-off figures and F28 stays the present layout.

A build of commit `8a2108f` from a clean checkout with `make signoff` at
the default thread counts fails the sign-off on items that
`signoff/pending` now lists with its figures: a short between VSS and
`_11266_` on M3 (lvs and routing groups), two corner-spacing and two
end-of-line faults on M6 between the trunk net `clk_top_7` and `net15713`,
and 24 of 14,685 clock pins over the 60 ps slew limit at TT (98.0 ps at
`u_refill.buffer_q[436]`); its routing group fails on one more item that
its summary does not name. Run F31 (`runs/f31_f32_cleanup_rounds.rst`)
repeats that build's route: the detailed router leaves four shorts on M3
against the bars of supply stacks, that of `_11266_` among them, and the
repair stage gives one copy of an overloaded clock gate to 28 registers
spread over 18 by 25 um. The repair stage now routes the nets beside the
trunk and those at the router's last markers again, in up to two
clean-up rounds, and splits such registers into groups of about 8 with
a copy each; the trim stage moves the drivers of clock pins over 58 ps
at TT back to SL. In run F32, that flow on F31's route, the repair
route again ended with the short of `_11266_` and with 38 wire shapes of
10 nets within 72 nm of the trunk, and the first clean-up round, which
routes 73 nets again, had not finished when this commit was made. So
whether these changes clear the items is not known, and the pending rows
stand.

Release 1.0 is the layout of run F17, built by `make signoff` from the
flow inputs of commit `4b1e348` and released at commit `ec45fe3`. Its RTL
has the eight defects that changes 5 to 11 and 13 mend (release notes,
section 7), so F28 replaces it as the layout of this repository; F28 has
not been released. `make views` builds the hand-off views from the signed database
(the trim stage's `trim` flow variant) and the sign-off extraction into
`build/views/`: GDS, LEF abstract, the gate-level netlist, the SPEF of each
corner, the SDC of each mode and a late and an early Liberty model for each
mode and corner (integration notes, section 7). `make views-check`
compares them with the final database; on F28 it passes, with the timing
models within 0.25 ps of the block at the 97 sampled ports. The release
notes of 1.0 are `doc/release_notes.rst`.

<img src="runs/images/f28_final.png" alt="Routed l2c_slice, run F28" width="480">

The picture shows the final database of run F28 (the trim stage's, whose
wiring is F24's): data
macros in blue, check macros in green, tag macros in violet, and the
placement regions (the main tag pipeline at the north edge, the checker
copy at the south end of the spine, the datapath's execute stage between
them, and each bank's way selects in a strip beside its inner column)
framed in red and orange in turn, with their members in the frame's
colour. It was drawn by `flow/layout_image.py`.

The clock tree and the static drop of run F24, whose wiring F28 keeps,
lie beside it in `runs/images` (`f24_clock_tree.png`, `f24_drop_map.png`),
drawn by the two scripts of `make images` from F24's final database and
its sign-off folder.
`scripts/clock_tree_image.py` draws each level of the `clk` tree in its own
colour along its routed wires, from the trunk to the leaf buffers and
clock-gate copies, with the registers they clock. `scripts/drop_map_image.py`
draws the worst node of each 2 um bin of both supply nets from the sign-off's
node voltages, in % of 0.7 V, and marks the worst node of each net. In F28, as in F24,
the worst node is the tag macro clock buffer `clock_tag_delay_buf32093` on
VDD (1.00%) and the buffer `place16190` on VSS (1.39%). These figures rest
on the macro power of the typical-only views, so they are estimates.

## Targets and results

The targets of the specification are compared below with the measured
figures. Each figure names the run that gave it, from the table of runs in
`runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read-hit throughput, both ports | at least 128 bits per cycle | 127.53 with the scrubber enabled, whose tag checks take at most one slot in 256 cycles from requests; 128 with it disabled | C12 (bench group), workload |
| Hit latency, request to first data | at most 7 cycles | 6 | F28 (`scripts/hit_latency.py`) |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 96.7% (29 of 30), 95% (19 of 20); both survivors proved to change no port | C12, C8b, C9c |
| Line and branch coverage | at least 90% each | 99.9% of lines, 98.6% of branches | C12 (coverage group) |
| `clk` setup at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | slack not negative | +8.4 ps, `mem_req_ready` to `u_mem_port.mem_req_wdata[14]` (sign-off, extracted) | F28 |
| Placed timing on the way to the tree | within 5% of the period (-62 ps) | -48.1 ps on the platform's RC | H1 (F12's placement) |
| Hold at FF, 10 ps uncertainty | slack not negative | +3.1 ps, write-data inputs of `u_tag_ram1` (sign-off); +10.6 ps at TT | F28 |
| Insertion delay from the corner pin | at most 350 ps | 372.8 ps at SS, 287.5 ps at FF (sign-off extraction) | F28 (`scripts/clock_report.tcl`) |
| Skew across flip-flops | at most 80 ps | 91.1 ps at SS, 91.1 ps at FF (sign-off extraction) | F28 (`scripts/clock_report.tcl`) |
| Hold buffers | under 10% of standard-cell area | 5.6% | F28 (`scripts/clock_report.tcl`) |
| Static IR drop per rail | at most 2% | 1.00% on VDD, 1.39% on VSS (sign-off, estimate: macro power from the typical-only views) | F28 |
| SLVT cells | at most 25% | 13.0% of 85,765 cells | F28 (`scripts/slvt_share.py`) |
| Starting utilisation | 53% | 53.0% at the floorplan, 53.9% at global placement | F3, CI |
| Outline | 1.3:1, die at most 73,365 um2 | 1.2995:1 (core 303.156 x 233.28 um), die 73,364.2 um2 | F28 (goals group) |
| Planned size | about 50,000 cells | 70,872 synthesised cells | F28 (size group) |
| Lockstep mismatch to `fault_lockstep` | within 3 cycles | 2 cycles after the checker's result | C3, lockstep |
| Scrubber | a row read in every 256 cycles | one row in every 16 cycles | C3, errors |
| Port budgets, drivers, loads, uncertainty | as the locked limits | sdc, constrained and exceptions pass | F28 |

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
- The RTL, frozen at `5af7020` with changes 1 to 15 of plan section 17, and
  the self-checking testbench with twelve runs, all of which pass. The
  retirement's tag check is held until its set is clear, and the two
  reviews of those changes are in the design review with their cases. The
  run `hazards` holds one case for each defect that changes 5 to 11 and 13
  to 15 mend, and each case failed on the RTL before its change (runs C9 to
  C12). The sign-off command's coverage group measures 99.9% of lines and 98.6% of
  branches (run C12), and its mutants group catches 29 of 30 mutants and
  19 of 20 in control logic (run C12). Yosys proofs in
  `tests/test_mutant_proofs.py` show that neither survivor changes a port
  (runs C8b and C9c).
- Constraints of both modes, full scan in eight chains, swapped and
  stitched by the flow's own scripts, and the outline fixed from the frozen
  RTL's synthesis at 53% (`doc/plan.rst`, section 12.1).
- Routing to GDS with the repair and trim stages on the finished layout
  (`flow/eco.tcl`, `flow/eco_route.tcl`, `flow/trim.tcl`) as steps of
  `make signoff`. On F28 the sign-off command's groups lock, design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, power, ir, drc, lvs, parasitics, corners,
  clocks, sdc, constrained and exceptions pass, and `runs/signoff.csv`
  holds F28's figures. Setup and hold are met at every corner in both
  modes; the slack group failed on F28 only on the three pending rows
  that F28 made stale, and with them removed, `signoff run --only
  slack,electrical` on F28's build reads PASS on slack (42 of 42 items) and OPEN on electrical. The scan
  shift simulation, the four-state check, the SLVT share (13.0%), the
  hit-latency bound and the floorplan check pass on F28's final database;
  the clock report fails (below).
- The clock tree is built by `flow/cts.tcl` in four levels under the tap,
  with each clock gate copied to its register clusters, and the macros on
  taps of their own.
- The banks keep their hierarchy through synthesis, and each bank's way
  selects stand in a strip beside its inner column, so that only the
  selected data crosses the inner data macros on M6, and the corridor over
  the east bank routes on the reserves of 5% (runs H1 and F12).
- The memory read-data inputs into the refill buffer meet hold with 60 ps
  of extra hold uncertainty on the refill buffer's clock pins in the repair
  after the tree (run F12).
- The tag regions keep their members and no other cell through the flow
  (`flow/regions.tcl`), the repair stage on the finished layout too, and
  `scripts/check_floorplan.py` passes on F28's final database.
- The hand-off views (`make views`): GDS, LEF abstract with the M8 and M9
  straps as supply pins, netlist, SPEF and SDC of each mode, and a late and
  an early timing model for each mode and corner, in `build/views/`.
  `make views-check` compares them with the final database and passes on
  F28's, with the models within 0.25 ps of the block at the 97 sampled
  ports (integration notes, section 7).
- Static drop within 2% per rail: 1.00% on VDD and 1.39% on VSS in F28
  (estimate on the typical-only macro views); the DRC deck finds no
  judged marker on F28.
- `flow/post_cts.tcl` moves the `ring_clk` leaf buffers that stand across
  the west bank's inner column from their registers to those registers.

Open (also in `signoff/pending`, with figures):
- `make signoff` of the head is not known to pass: a build of `8a2108f`
  fails on a short against VSS, M6 spacing beside the trunk and clock
  slew at TT (pending rows, run F31), and run F32 of the head's repair
  and trim stages had not finished (`runs/f31_f32_cleanup_rounds.rst`).
  The M3 bars that the supply stacks leave at every rail under each M9
  strap (`flow/pdn.tcl`) are where the detailed router leaves its last
  shorts in F31 and F32; keeping them clear would change the grid or the
  placement, and has not been tried.
- No layout of changes 13 to 15 is signed off. Run F30 meets setup and
  hold at every corner on the trim stage's own extraction (+12.2 ps at SS,
  +5.9 ps at FF), but its sign-off had not run when this commit was made,
  and its repair route left 25 wire shapes beside the clock trunk, where
  F28 has its M6 spacing faults (`runs/c12_f30_replayed_writes.rst`). Run F29, of changes 13 and 14,
  reached its repair stage with -117.1 ps of setup at SS before the
  repair (`runs/c11_f29_cancelled_writes.rst`).
- Setup at SS and hold at every corner are met in F28 (+8.4 ps at SS,
  +3.1 ps at FF), after F24's -27.1 ps and -3.8 ps (F23: -34.0 ps and
  met; F21: -17.3 ps). The trim stage took 5 cells of the two
  `mem_req_wdata` paths to SL, 16 cells on the tag macros' write data to
  R, and delayed the clock of the earliest register groups
  (`flow/trim.tcl`).
- 14 pins exceed the slew limit at SS, 3 at TT and 2 at FF in F28, worst
  479.0 ps at `place15725/A` (F24: 89, 3 and 2; F23: 58 and 2, worst
  496.3 ps). The trim stage moved 44 drivers to SL; the pins left are
  driven by cells that are SL already, by cells whose SL flavour still
  leaves them over the limit, or by the scan-enable buffer `wire32058`.
  They need stronger drivers or buffers, which change wires.
- The sign-off finds 18 M6 spacing faults in F28, as in F24, between the
  trunk nets `clk_top_4` to `clk_top_7` and signal nets beside them, 32 nm
  apart where the technology LEF asks 72 nm beside a wire wider than
  33 nm, and one M3 spacing fault against VSS (F23: two on M6). The
  repair stage's route left 48 more wire shapes within 72 nm of a trunk
  wire than it found, and the detailed router does not report them. A
  route of those nets with the track beside the trunk blocked
  (`flow/trim_route.tcl`, `flow/trunk_keepout.tcl`, `flow/trim_nets.txt`,
  run at commit `4550881`, runs F25 and F26) left none of them, kept the
  trunk's wiring and met setup and hold, but its router turned the M3
  fault into a short against VSS, and that layout, written after an
  extraction that reordered its wiring, failed the lvs, drc and routing
  groups. The scripts stay in the tree, outside the flow, and the
  keep-out strips serve the repair stage's clean-up rounds.
- Insertion at SS is 372.8 ps against 350 ps, and skew 91.1 ps at SS and
  91.1 ps at FF against 80 ps (F28; F24: 372.8, 102.5 and 95.5 ps; F23:
  370.0, 92.2 and 90.7 ps). The trim stage moved the leaf drivers and
  clock-gate copies of the earliest register groups to slower flavours
  (37 of them), which took skew at SS below F23's (at FF 0.4 ps above it); the latest register, whose
  clock gate and middle buffer are SL and at their strongest already,
  stays 2.8 ps later than F23's. The
  trunk and the tap take about 150 ps of the insertion from the corner
  pin. The tree built by script (F9), the relieved corridor (F12), the
  grid of F15 and the gate-copy load of T2 (F17) have all missed both
  targets. The latest flip-flop in F28 is `u_refill.buffer_q[83]`.
- Figures of F28 that are worse than F23's, the layout before changes 10
  to 12: insertion at SS (372.8 against 370.0 ps), skew at FF (91.1
  against 90.7 ps), M6 and M3 spacing faults (18 and 1 against 2 and 0),
  the largest distance of a `clk` port register from the mean arrival at
  SS (51.4 against 43.7 ps), the static drop on VSS (1.39% against 1.27%),
  the synthesised size (70,872 against 70,608 cells) and the power at the
  workload (139 against 138 mW). The size and the power follow from
  changes 10 to 12; the clock, port and drop figures from the tree and
  placement of F24, which the trim stage keeps.
- The trim stage's own line of worst slacks after its swaps reads a
  setup figure near -1,207 ps at every corner next to 0 failing endpoints
  (F26, F27, F28); a fresh timing session of the same database and
  extraction, and the sign-off, read +8.4 ps. Its endpoint list is right;
  that line is not. The stage times the function mode only; the shift
  mode is left to the sign-off, which passes it.
- The synthesised size is 42% above the planned 50,000 cells, mostly
  in the two tag pipelines and the core-port queues.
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
  normal rate, so a read in every 256 cycles holds.
- Read hits sustain 127.53 bits per cycle in the workload, against the
  specification's 128 (run C12). The scrubber's tag check of each set takes
  an idle lookup slot if one comes within 16 cycles, and otherwise one slot
  from the requests, at most one in every 256 cycles (changes 11 and 14),
  because the requirements also give the scrubber at least one slot in
  every 256 cycles and, under read hits at every edge, a set that no
  request reads can only be checked in a slot taken from them. The bench checks 255 responses in every 256
  cycles with the scrubber enabled and one in every cycle with it disabled
  (interface section 3.5). The limit is listed in `signoff/pending` as one
  that the requirements themselves rule out.
- The bench case for a scrubber row check that meets the pending drop of a
  failed write hit is timed from the walk of the RTL before change 11. The
  walk now waits at each set's first row for its tag check, so the case no
  longer reaches that race, and the row-check hold of change 10 has no
  case that fails without it.
- By reading of the RTL of changes 10, 11 and 13: every queued maintenance
  request is held after each write hit to a clean line, also one that
  succeeds, so a long run of such writes delays the maintenance queue;
  only port 1 writes in the bench cases, so the third and fourth entries
  of the drop register are not known to be exercised; a scrubber tag check
  that is replayed neither rewrites nor clears its set until the next pass,
  and logs only an uncorrectable entry; and the scrubber's input
  to the maintenance queue has the lowest priority, so with the correction
  threshold at 0 a hard fault read at full rate can keep the queue full and
  hold the walk.
- The pipeline model leaves out what the specification lists in section
  11.4, among them sets and halves that differ and the scrubber.
- By reading of the RTL of change 16: a correctable tag entry is logged
  and counted by the next tag write of its set. When the tag check that a
  reading lookup asks for is dropped at a full maintenance queue or
  replayed, the entry is logged only at the next tag write of the set, and
  with the scrubber off and no further lookup of the set it is never
  counted. Two flipped entries of one set rewritten by one tag write are
  logged and counted once. No case reaches either.
- By reading of the data path: a write hit can write a row, and take a
  data injection there, between a read's correction of that row and the
  rewrite that the read queued. The rewrite, which does not log, then
  removes the new flip without a log entry. No case reaches it.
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
| `make signoff` | rebuilds to GDS, runs the repair and trim stages on the finished layout (`make eco`, `make trim`), then the whole sign-off command and the project's own checks on its layout |
| `make own-checks` | the own checks on the routed design: scan shift, four-state reset, clocks, SLVT share, floorplan, hit latency |
| `make views` | the hand-off views: GDS, netlist, SPEF, SDC, LEF abstract and a late and an early timing model for each mode and corner |
| `make views-check` | the views against the final database: LEF, GDS, and port timing of the models and of the netlist with its SPEF |
| `make eco` | the repair stage, on the finished layout and its extraction, at SS, TT and FF: mends clock slew (a stronger driver, or copies of a driver at its strongest, one for every 8 slow clock pins or part of 8), puts delay buffers at the clock pins of tag macros whose inputs miss setup, swaps threshold voltages for setup and mends hold with buffers, legalises through the tag regions, moves the guides of the nets it routes again below M6, routes them in a process of its own, counts other wires within 72 nm of the clock trunk before and after, routes again in up to two clean-up rounds the nets beside the trunk and at the router's last markers with the track beside the trunk blocked, extracts again, lists every endpoint left failing and worse, and writes `7_eco.*` beside the final results |
| `make trim` | the trim stage, on the repair stage's database and extraction: at SS, TT and FF swaps threshold-voltage flavours only (setup, signal slew, clock skew, clock slew at TT, hold), so that no wire changes; writes `8_trim.*` and the flow variant `trim`, which the sign-off, the own checks and the views read |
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
