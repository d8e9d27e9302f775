=================================================
Release 1.0: Views of F17, and Run F18 from Empty
=================================================

Release 1.0 is the layout of run F17 (``runs/f16_f17_tree_and_ring.rst``):
``make signoff`` of the flow inputs of commit 4b1e348, eight threads, in a
clean clone whose build folder held F16's stages up to placement, kept by
their content stamps. The release commit is ec45fe3, to which F17's clone
was brought after its sign-off; it differs from 4b1e348 in the run
records, the README and ``signoff/pending`` only, so every stage stamp
stayed valid and no stage ran again. In that clone, at ec45fe3, ``make
views-check`` built the hand-off views and checked them, and ``signoff run
signoff/l2c_slice.toml --release`` ran once, with its own output folder.

Run F18 is ``make signoff`` in a clean clone with an empty ``build/``
under /var/cache and eight threads. It was cloned at ed09974 (the same
flow inputs as 4b1e348) and brought to ec45fe3 during its detailed route,
before its sign-off; no flow input changed between the two.

--------------------------------
1. F18 repeats F17 from empty
--------------------------------

Every figure that F18 has reached equals F17's: the legalised placement
(half-perimeter 1,087,264.6 um, 1,062,292.5 um after detailed placement),
the tree stage's log figures (``4_1_cts.json`` identical apart from times
and memory: the four ``ring_clk`` leaf lines, 4,316 hold buffers), the
global route's (``5_1_grt.json`` identical apart from times and memory:
15 rounds, 1,438,049 um), and the detailed route round by round::

    F17  52161 14179 13158 1691 597 282 161 86 68 60 59 59 27 15 15 15 5 8 7 6 6 9 4 1 1 1 1 1 1
    F18  52161 14179 13158 1691 597 282 161 86 68 60 59 59 27 15 15 15 5 8 7 6 6 9 4 1 1 1 1 1 1

with 1,277,593 um of wire and 1,138,457 vias in both, and the same one
marker (M3 spacing, VSS and ``net22772``, (274.572, 201.977) to (274.590,
201.991) um). The detailed route took 3 h 10 min and peaked at 32.9 GB;
for most of it T3's tree stage and global route, and the CI entry point
in a clone of its own, ran beside it.

F18's finishing stage and sign-off followed its detailed route at the
lowest scheduling priority, beside the release work on F17's build. Its
finishing stage repeated F17's stamps (``final.sha`` written). Its first
sign-off run was stopped with the session, and ``make signoff THREADS=8``
in the same clone (at ec45fe3), which found every stage kept by its
stamps, ran the sign-off command and the own checks again. The command
read::

    SIGNOFF OPEN l2c_slice (not signed off): 24 passed; open: routing, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

with every open item equal to F17's (setup at SS -24.017 ps over 28
endpoints, hold at FF -27.289 ps over 177 and at TT -8.779 ps over 27,
clock slew 67.623 ps at ``u_bank_east/wdata_q[64]`` on 4 pins, 28 signal
pins over 320 ps at SS with the worst 412.2 ps at ``place20936/A``, and
the one M3 spacing marker at (274.581, 201.984) um). The 16 figures that
``--record`` wrote to ``runs/signoff.csv`` equal F17's, so the file did
not change. F17 read SIGNOFF FAIL only for the LVS row that matched
nothing, which F18's commit no longer has. The own checks gave F17's
results: scan shift, four-state, SLVT share (12.4% of 84,552 cells),
floorplan and hit latency pass, and the clock report fails with F17's
figures (insertion 371.8 ps at SS and 291.8 ps at FF at
``u_port1.address_q[155]``, skew 106.6 and 101.6 ps, hold buffers 5.0%).

--------------------
2. Hand-off views
--------------------

``make views-check THREADS=4`` in F17's clone at ec45fe3 built the views
into ``build/views/`` from F17's ``6_final.odb`` and its sign-off folder
(``build/signoff/full``), and checked them. Its lines (the per-port lines
left out)::

    GDS: fakeram7_128x64 placed 4 times, 0 shapes, no layout of its own
    GDS: fakeram7_256x256 placed 8 times, 0 shapes, no layout of its own
    GDS: fakeram7_256x32 placed 8 times, 0 shapes, no layout of its own
    GDS: top l2c_slice 308.772 x 237.6 um
    LEF PASS: 1018 pins, outline and obstructions as in the layout
    timing: 97 ports sampled, model within 10 ps, database within 0.01 ps of the netlist view
    parasitics func SS: netlist view 9 unannotated and 0 partially unannotated drivers, 0 SPEF names not found
    pair     mode   corner compared  no path  worst |diff| ps  at
    model    func   SS          184       10             0.26  scan_out[3] hold
    database func   SS          184       10             0.00  -
    model    func   TT          184       10             0.21  mem_req_write setup
    model    func   FF          184       10             0.19  mem_req_write setup
    model    shift  SS          130       64             0.26  scan_out[3] hold
    database shift  SS          130       64             0.00  -
    model    shift  TT          130       64             0.21  mem_req_write setup
    model    shift  FF          130       64             0.19  mem_req_write setup
    VIEWS PASS: files,gds,lef,timing

The models agree with the block within 0.26 ps at the 97 sampled ports,
against a tolerance of 10 ps (F15: 0.39 ps). The fakeram macros are empty
cells in the GDS, as the kit has no layout of them.

-------------------------
3. The release bars
-------------------------

``signoff run signoff/l2c_slice.toml -j 8 --release --out
build/signoff/release`` ran once, in F17's clone at ec45fe3, from 03:38
to 05:01 UTC. Its failed groups and verdict, as it printed them (the
shift-mode lines and the pending notes left out)::

    FAIL  electrical   11 of 13 items passed, 1600 s
    FAIL  slack        37 of 42 items passed, 1624 s
    FAIL  routing      5 of 6 items passed, 4461 s
    FAIL  clocks       14 of 16 items passed, 4707 s
    PASS  drc          3 of 3 items passed, 4858 s
    PASS  mutants      2 of 2 items passed, 4984 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL l2c_slice (not signed off): 25 passed; failed: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The four failed groups fail on exactly the items of ``signoff/pending``,
with F17's figures, and LVS passes (7 of 7). The record group compares
the main figures with ``runs/signoff.csv`` (F17's, written by its
``--record``) and passes, so the release run gave F17's figures again.

--------------
4. Not checked
--------------

- The views were checked against F17's final database and sign-off
  extraction by ``make views-check``, whose bad-input cases
  (``make views-check-cases``) were not run again on F17.
- No chip-level timing or drop run with four instances was made.
