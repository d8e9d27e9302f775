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
and the outline is fixed from its synthesis. Sixteen changes have been
made since, each with its reason (`doc/plan.rst`, section 17). The last
finished layout is run F33 (`runs/f33_f34_single_cut_stacks.rst`), `make
signoff` of commit `7543498` from an empty build folder at the default
thread counts, with the RTL of changes 1 to 15. Its core grid joins each
cell rail to the M9 straps with one column of cuts (`flow/pdn.tcl`),
which took the detailed route from four shorts against supply-stack pads
in 30 rounds (run F31, the route of `8a2108f`) to none in 13. The sign-off
command reads SIGNOFF FAIL on F33. It has no short, and clock slew at TT
is within 60 ps (55.4 ps). It meets setup at SS (+5.1 ps) and misses hold
at FF by 9.9 ps at one scan input, the port skew of `clk` (65.3 ps against
62.5 ps), signal slew on 4 pins at SS and 1 at TT, 6 M6 and 1 M7 spacing
faults beside the clock trunk, 3 markers of the DRC rule V1.S.2 and the
read-hit throughput goal (127.53 against 128 bits per cycle). The
project's clock report misses on insertion (392.6 ps at SS) and skew
(110.4 and 111.2 ps). Every miss stands in `signoff/pending`.

Run F34 is `make signoff` of commit `cdf2a48`, which holds change 16, from
an empty build folder at the default thread counts; its clone moved on to
`58fb4a0`, which changes only the repair stage, during its detailed route.
It routed with no marker.
Its repair stage read -142.0 ps of setup at SS into the datapath's
`payload_q` registers before its repair, and -29.0 ps at SS and +3.1 ps of
hold at FF after it, with no wire left beside the clock trunk. Its trim
stage read +7.6 ps of setup at SS and +3.1 ps of hold at FF with no
failing endpoint, 8 pins over the slew limit, one clock pin over 58 ps at
TT (62.5 ps at `u_tag_ram2`, behind a delay buffer of the repair stage)
and the registers of `clk` between 273.4 and 361.0 ps at SS. Its sign-off
was running when this commit was made. Of its groups that had finished,
slack passes (42 of 42 items: setup and hold met at every corner in both
modes), lvs finds no short, and electrical fails on signal slew (8 pins at
SS, worst 390.5 ps, and 1 at TT); size, structure, placement, crossings,
grid, design, equiv, parasitics, corners, macros, bench and power pass.
The routing, drc, clocks, ir, gatesim and mutants groups and the
project's own checks had not reported, so F33 stays the last finished
layout. The head's repair stage differs from
F33's in one step: it lays the keep-out strips beside the clock trunk
before its first route (`flow/eco_route.tcl`), because the strips of
F33's clean-up rounds, laid after that route, left 17 wire shapes of 4
nets beside the trunk. F34 runs with it; F33 did not.

Release 1.0 is the layout of run F17, built by `make signoff` from the
flow inputs of commit `4b1e348` and released at commit `ec45fe3`. Its RTL
has the eight defects that changes 5 to 11 and 13 mend (release notes,
section 7), so F33 replaces it as the layout of this repository; F33 has
not been released. `make views` builds the hand-off views from the signed database
(the trim stage's `trim` flow variant) and the sign-off extraction into
`build/views/`: GDS, LEF abstract, the gate-level netlist, the SPEF of each
corner, the SDC of each mode and a late and an early Liberty model for each
mode and corner (integration notes, section 7). `make views-check`
compares them with the final database; on F28, the layout before F33, it
passed, with the timing models within 0.25 ps of the block at the 97
sampled ports, and it has not been run on F33. The release
notes of 1.0 are `doc/release_notes.rst`.

<img src="runs/images/f33_final.png" alt="Routed l2c_slice, run F33" width="480">

The picture shows the final database of run F33 (the trim stage's): data
macros in blue, check macros in green, tag macros in violet, and the
placement regions (the main tag pipeline at the north edge, the checker
copy at the south end of the spine, the datapath's execute stage between
them, and each bank's way selects in a strip beside its inner column)
framed in red and orange in turn, with their members in the frame's
colour. It was drawn by `flow/layout_image.py`.

The clock tree and the static drop of run F24 lie beside it in `runs/images` (`f24_clock_tree.png`, `f24_drop_map.png`),
drawn by the two scripts of `make images` from F24's final database and
its sign-off folder.
`scripts/clock_tree_image.py` draws each level of the `clk` tree in its own
colour along its routed wires, from the trunk to the leaf buffers and
clock-gate copies, with the registers they clock. `scripts/drop_map_image.py`
draws the worst node of each 2 um bin of both supply nets from the sign-off's
node voltages, in % of 0.7 V, and marks the worst node of each net. They
have not been drawn for F33, whose worst nodes are the tag macros' clock
tap buffer `clk_macro_tag_tap_buf` on VDD (1.36%) and `u_tag_ram1` on VSS
(1.33%), against 1.00% and 1.39% in F24 and F28. These figures rest on the
macro power of the typical-only views, so they are estimates.

## Targets and results

The targets of the specification are compared below with the measured
figures. Each figure names the run that gave it, from the table of runs in
`runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read-hit throughput, both ports | at least 128 bits per cycle | 127.53 with the scrubber enabled, whose tag checks take at most one slot in 256 cycles from requests; 128 with it disabled | C13 and F33 (bench group), workload |
| Hit latency, request to first data | at most 7 cycles | 6 | F33 (`scripts/hit_latency.py`) |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 96.7% (29 of 30), 95% (19 of 20); both survivors proved to change no port | C13, C8b, C9c |
| Line and branch coverage | at least 90% each | 99.9% of lines, 98.6% of branches | C13 (coverage group) |
| `clk` setup at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | slack not negative | +5.1 ps, `mem_req_ready` to `u_mem_port.mem_req_wdata[98]` (sign-off, extracted) | F33 |
| Placed timing on the way to the tree | within 5% of the period (-62 ps) | -48.1 ps on the platform's RC | H1 (F12's placement) |
| Hold at FF, 10 ps uncertainty | slack not negative | -9.9 ps at the scan input `u_mem_port.mem_req_wdata[108]/SI`, 1 of 32,483 endpoints (sign-off); +12.5 ps at TT | F33 |
| Insertion delay from the corner pin | at most 350 ps | 392.6 ps at SS, 308.1 ps at FF (sign-off extraction) | F33 (`scripts/clock_report.tcl`) |
| Skew across flip-flops | at most 80 ps | 110.4 ps at SS, 111.2 ps at FF (sign-off extraction) | F33 (`scripts/clock_report.tcl`) |
| Hold buffers | under 10% of standard-cell area | 5.9% | F33 (`scripts/clock_report.tcl`) |
| Static IR drop per rail | at most 2% | 1.36% on VDD, 1.33% on VSS (sign-off, estimate: macro power from the typical-only views) | F33 |
| SLVT cells | at most 25% | 12.8% of 86,867 cells | F33 (`scripts/slvt_share.py`) |
| Starting utilisation | 53% | 53.0% at the floorplan, 53.9% at global placement | F3, CI |
| Outline | 1.3:1, die at most 73,365 um2 | 1.2995:1 (core 303.156 x 233.28 um), die 73,364.2 um2 | F33 (goals group) |
| Planned size | about 50,000 cells | 71,855 synthesised cells | F33 (size group) |
| Lockstep mismatch to `fault_lockstep` | within 3 cycles | 2 cycles after the checker's result | C3, lockstep |
| Scrubber | a row read in every 256 cycles | one row in every 16 cycles | C3, errors |
| Port budgets, drivers, loads, uncertainty | as the locked limits | sdc, constrained and exceptions pass; port skew of `clk` 65.3 ps at SS, 64.6 ps at TT and 65.8 ps at FF against 62.5 ps (clocks group) | F33 |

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
- The RTL, frozen at `5af7020` with changes 1 to 16 of plan section 17, and
  the self-checking testbench with twelve runs, all of which pass. The
  retirement's tag check is held until its set is clear, and the two
  reviews of those changes are in the design review with their cases. The
  run `hazards` holds one case for each defect that changes 5 to 11 and 13
  to 16 mend, and each case failed on the RTL before its change (runs C9 to
  C13). The sign-off command's coverage group measures 99.9% of lines and 98.6% of
  branches (run C13), and its mutants group catches 29 of 30 mutants and
  19 of 20 in control logic (run C13). Yosys proofs in
  `tests/test_mutant_proofs.py` show that neither survivor changes a port
  (runs C8b and C9c).
- Constraints of both modes, full scan in eight chains, swapped and
  stitched by the flow's own scripts, and the outline fixed from the frozen
  RTL's synthesis at 53% (`doc/plan.rst`, section 12.1).
- Routing to GDS with the repair and trim stages on the finished layout
  (`flow/eco.tcl`, `flow/eco_route.tcl`, `flow/trim.tcl`) as steps of
  `make signoff`. On F33 the sign-off command's groups lock, design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, power, ir, parasitics, corners, sdc,
  constrained and exceptions pass, and `runs/signoff.csv` holds F33's
  figures. The lvs group failed on F33 only on the pending row of
  8a2108f's short, which F33 made stale and which is removed; routing,
  drc, slack, clocks and electrical fail on the items below. The scan
  shift simulation, the four-state check, the SLVT share (12.8%), the
  hit-latency bound and the floorplan check pass on F33's final database;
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
  `scripts/check_floorplan.py` passes on F33's final database.
- The hand-off views (`make views`): GDS, LEF abstract with the M8 and M9
  straps as supply pins, netlist, SPEF and SDC of each mode, and a late and
  an early timing model for each mode and corner, in `build/views/`.
  `make views-check` compares them with the final database and passed on
  F28's, with the models within 0.25 ps of the block at the 97 sampled
  ports (integration notes, section 7); it has not been run on F33.
- Static drop within 2% per rail: 1.36% on VDD and 1.33% on VSS in F33
  (estimate on the typical-only macro views). The rail stacks take one
  column of cuts, which leaves the vertical tracks beside them free on M3,
  M5 and M7 (F33's global route: 14%, 12% and 10% more resource than
  F31's).
- `flow/post_cts.tcl` moves the `ring_clk` leaf buffers that stand across
  the west bank's inner column from their registers to those registers.

Open (also in `signoff/pending`, with figures):
- `make signoff` of the head is not known to pass, and no layout of
  changes 13 to 16 is signed off. F33, of `7543498` with the RTL before
  change 16, fails on the items below. F34, of change 16 with the head's
  repair stage, meets setup and hold in its sign-off, whose other groups
  had not all reported when this commit was made
  (`runs/f33_f34_single_cut_stacks.rst`). `signoff/pending` has no row
  for hold, which F34 meets, and its signal slew rows carry F34's figures;
  the other rows carry F33's.
- In F33, hold at FF misses by 9.9 ps in both modes at one scan input,
  `u_mem_port.mem_req_wdata[108]/SI` from
  `u_port1.g_response[4].rdata[84]` (1 of 32,483 endpoints). The repair
  stage's hold repair ended with RSZ-0064 after 63 buffers and left
  -18.7 ps there, and the trim stage's hold swaps -9.9 ps. A delay buffer
  at that pin has not been tried. F34 meets hold at every corner. Setup
  at SS is met (F33: +5.1 ps; F28: +8.4 ps, F23: -34.0 ps).
- The port skew of `clk` is 65.3 ps at SS, 64.6 ps at TT and 65.8 ps at
  FF against 62.5 ps, set by `u_mem_port.sending_q`, whose leaf driver
  `clk_leaf_66_buf` neither the repair nor the trim stage changed (F28
  met it).
- 8 pins exceed the slew limit at SS and 1 at TT in F34, worst 390.5 ps
  at `place15546/A` (F33: 4 and 1, worst 369.5 ps; F28: 14, 3 and 2 at
  FF; F23: 58 and 2). The trim stage moved 32 drivers to SL; the pins left
  have drivers that are SL already, or an SL driver that did not serve. They need stronger drivers or
  buffers, which change wires.
- The sign-off finds 6 M6 and 1 M7 spacing faults in F33 between the
  trunk nets and signal nets beside them, 32 nm apart where the
  technology LEF asks 72 nm beside a wire wider than 33 nm (F28: 18 on
  M6 and one on M3; F23: two on M6). The repair stage's route left 26
  wire shapes of 7 nets within 72 nm of a trunk wire, and its two
  clean-up rounds left 17 shapes of 4 nets, because their keep-out
  strips were laid after the process's first route, which the router did
  not honour. The head's repair stage lays the strips before that route;
  in F34, the first run with it, that route left no wire beside the
  trunk. A route of such nets in the trim stage
  (`flow/trim_route.tcl`, `flow/trim_nets.txt`, run at commit `4550881`,
  runs F25 and F26) left none of them, but its router turned an M3 fault
  into a short against VSS, and that layout failed the lvs, drc and
  routing groups. Those scripts stay in the tree, outside the flow.
- The DRC group finds 3 markers of rule V1.S.2 (corner spacing of two V1
  cuts with 5 nm M2 end-caps) in F33, in the 149 of 744 windows that the
  deck ran on, a rule that stock blocks do not break. Each lies at the V1
  of a middle clock net on the clock pin of an `ICGx8DC` clock gate; the
  other cut of each pair is not yet identified.
- Insertion at SS is 392.6 ps against 350 ps, and skew 110.4 ps at SS and
  111.2 ps at FF against 80 ps (F33; F28: 372.8, 91.1 and 91.1 ps; F23:
  370.0, 92.2 and 90.7 ps). The tree of F33's placement read 313.1 to
  391.4 ps at SS after the repair that follows it, and the trim stage's
  skew swaps left the registers between 282.1 and 392.6 ps. The trunk and
  the tap take about 150 ps of the insertion from the corner pin. The
  tree built by script (F9), the relieved corridor (F12), the grid of F15
  and the gate-copy load of T2 (F17) have all missed both targets. The
  latest flip-flop in F33 is `u_writeback.buffer_q[202]`.
- Figures of F33 that are worse than F23's, the layout before changes 10
  to 12: insertion at SS (392.6 against 370.0 ps), skew (110.4 and 111.2
  against 92.2 and 90.7 ps), hold at FF (-9.9 against +7.1 ps), M6 and
  M7 spacing faults (6 and 1 against 2 and 0), the V1.S.2 markers (3
  against none), the largest distance of a `clk` port register from the
  mean arrival at SS (65.3 against 43.7 ps), the static drop on VSS
  (1.33% against 1.27%), the synthesised size (71,855 against 70,608
  cells) and the power at the workload (138.5 against 138 mW). Setup at
  SS and signal slew are better than F23's.
- The trim stage's own line of worst slacks after its clock swaps reads a
  setup figure near -1,200 ps at every corner next to 0 failing endpoints
  (F26 to F28; F33: -1,251.5 ps at SS), and its line after the last step
  and the sign-off read the true figure (F33: +5.2 and +5.1 ps). Its
  endpoint list is right; that line is not. The stage times the function
  mode only; the shift mode is left to the sign-off, which in F33 misses
  there only at the one hold path that function mode misses too.
- The synthesised size is 44% above the planned 50,000 cells, mostly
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
| `make eco` | the repair stage, on the finished layout and its extraction, at SS, TT and FF: mends clock slew (a stronger driver, or copies of a driver at its strongest, one for every 8 slow clock pins or part of 8), puts delay buffers at the clock pins of tag macros whose inputs miss setup, swaps threshold voltages for setup and mends hold with buffers, legalises through the tag regions, moves the guides of the nets it routes again below M6, routes them in a process of its own with the track beside the clock trunk blocked near them, clears around a pin without an access point and routes again (DRT-1231), counts other wires within 72 nm of the trunk before and after, routes again in up to two clean-up rounds the nets beside the trunk and at the router's last markers, extracts again, lists every endpoint left failing and worse, and writes `7_eco.*` beside the final results |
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
