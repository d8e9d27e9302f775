=============================================
Runs E3 and E4: Repair Stage on F17's Layout
=============================================

The repair stage on the finished layout (``make eco``) was rewritten and
tried on a copy of run F17's build folder (every stage kept by its
content stamps, so that the stage read F17's ``6_final.odb`` and
``6_final.spef``), eight threads, in a clone of its own. E3 ran the
stage as one process; E4 ran it with the detailed route in a process of
its own (``flow/eco_route.tcl``). The repair steps were the same in both
and gave the same counts.

----------------------
1. What the stage does
----------------------

- It reads the finished database and the flow's extraction into the
  slow, typical and fast corners. That extraction is the sign-off's: F17's
  ``6_final.spef`` and the sign-off's ``parasitics/SS.spef`` differ only
  in their date line and their hierarchy divider.
- It writes the slack of every endpoint within 20 ps of failing, for setup
  and hold at each corner, to ``7_eco_slack_before.txt``, and the same
  after the stage to ``7_eco_slack_after.txt``, and lists the endpoints
  that end the stage failing and worse than they began (FLW-0806/0807).
- Clock slew at the typical corner: a clock driver whose pins are over
  58 ps (the sign-off bar of 60 ps less 2 ps) is swapped for a stronger
  cell of its kind; where it is the strongest, a copy of it, placed at the
  centre of its pins over 48 ps, drives those pins.
- ``repair_design`` with the flow's slew and load margins; ``repair_timing
  -setup`` by threshold-voltage swaps, sizing and pin swaps only (new
  buffers would be judged on placement estimates); ``repair_timing -hold``
  with 10 ps of margin at every corner.
- Only new and resized cells move in legalisation; a net is routed again
  only where its pins, their cells or their places changed, and so are the
  signal nets of the faults that the flow's router left.

----------------------------------------------
2. Timing before the stage (F17, 6_final.spef)
----------------------------------------------

The stage's own timing of F17 against F17's sign-off (``runs/signoff.csv``
and the sign-off's timing reports)::

    corner   setup (stage)  setup (sign-off)  hold (stage)  hold (sign-off)
    slow     -24.0 ps       -24.0 ps          +7.3 ps       +7.3 ps
    typical  +118.4 ps      +127.3 ps         -8.8 ps       -8.8 ps
    fast     +185.2 ps      +194.3 ps         -21.8 ps      -27.3 ps

Setup at SS and hold at SS and TT agree to 0.1 ps. Hold at FF reads
5.5 ps better here than in the sign-off, which reads its own copies of
the sequential libraries; the cause was not traced, and the hold margin
of 10 ps covers it. The stage counted 47 setup endpoints where the
sign-off counted 28 (not traced), 157 hold endpoints at FF where the
sign-off counted 177, 15 at TT where it counted 27, and 28 slew pins, as
the sign-off did.

-------------
3. The repair
-------------

Both runs gave the same repair::

    [INFO FLW-0812] Clock driver u_bank_east/u_load_gate.u_cell is the strongest of its kind: a copy drives 11 of its pins.
    [INFO RSZ-0034] Found 189 slew violations.
    [INFO RSZ-0039] Resized 57 instances.
    [INFO RSZ-0038] Inserted 224 buffers in 147 nets.
    [INFO RSZ-0094] Found 70 endpoints with setup violations.
    [INFO RSZ-0051] Resized 13 instances: 2 up, 0 up match, 0 down, 11 VT
    [INFO RSZ-0043] Swapped pins on 1 instances.
    [INFO RSZ-0046] Found 529 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 564 hold buffers.
    [INFO FLW-0803] Repair added 789 cells and resized 67, 84485 cells held.
    [INFO FLW-0804] 1611 nets changed and are routed again, and 1 nets of the router's last faults.

The east bank's load gate (``ICGx8DC``, 32 write-data registers) drove
the four clock pins over the bar; a copy of it now drives the 11 pins over
48 ps. The setup pass ended at +5.6 ps at SS on the placement estimates of
the changed nets (from -24.0 ps, worst ``u_tag_ram1.u_macro/addr_in[1]``),
and the hold pass at the margin (+10.0 ps) at every corner. The slew
repair counts pins within its 20% margin of the limit, hence 189.

------------------------------------
4. E3: detailed route not converging
------------------------------------

In E3 the detailed route ran in the repair's process. Its first attempt
stopped at 90% of its first round on a pin without an access point::

    [ERROR DRT-1231] Pin u_port1.g_request\[5\].wdata\[96\]$_DFF_P_/D does not have access point

and the stage removed that net's wiring and started the router again in
the same process. The second attempt began its first round with 4,423
faults at 10%, the first attempt's count, and its rounds then read::

    10578 4946 4782 4470 4444 4443 4437 4426 4425 4425 4425 4425 4425

It was stopped in its 14th round (the limit was 64). The fifth round's
report held 2,460 shorts, 1,164 end-of-line keep-outs, 325 spacings and
246 cut spacings, on M2 to M7, nearly all between a net that the repair
made (``net32xxx``) and another net. The first attempt had left its
partial routing in the router's memory, so the second started on shapes
that the reloaded database did not have; this is the likeliest cause, and
E4 tests it. No result of E3 was written.

----------------------------------------
5. E4: detailed route in its own process
----------------------------------------

E4 ran the stage from the start with the detailed route moved to
``flow/eco_route.tcl``, which ``flow/eco.mk`` runs in a new process, at
most three times, while the router names new pins without access; the
pins are written to ``7_eco_no_access.txt`` and the next attempt removes
their nets' wiring before it routes. The repair came out as in E3 (section
3). The first attempt stopped on the same pin; the second removed the
wiring of ``net24568`` and routed, with the flow's limit of 30 rounds::

    6155 524 362 47 20 13 13 0

in 48 minutes (peak about 25 GB), leaving no fault: the marker that F17's
router had left beside the supply stack (``net22772``, rerouted as one of
the nets of the router's last faults) is gone too. The stage then
extracted again (88,443 nets) and read::

    [INFO FLW-0801] After ECO, 7_eco.spef, slow: worst setup -15.2 ps, worst hold 31.7 ps.
    [INFO FLW-0801] After ECO, 7_eco.spef, typical: worst setup 113.8 ps, worst hold 16.5 ps.
    [INFO FLW-0801] After ECO, 7_eco.spef, fast: worst setup 179.7 ps, worst hold 5.5 ps.
    [INFO FLW-0802] After ECO, 7_eco.spef: 30 setup and 0 hold endpoints, 0 slew and 0 load pins over the limit.
    [INFO FLW-0806] 30 endpoints end the stage failing and worse than they began.

Against section 2: hold is met at every corner (FF from -21.8 to +5.5
ps, TT from -8.8 to +16.5 ps), no pin is over the slew limit (28 before),
and setup at SS went from -24.0 to -15.2 ps. The 47 setup endpoints
before were 21 of the memory port's write-data registers
(``u_mem_port.mem_req_wdata``, from the input ``mem_req_ready``), 9 tag
macro address inputs and 17 bank write-data and check-bit registers;
after the stage only 30 of the memory port's write-data registers fail,
each 2 to 5 ps worse than before (worst ``mem_req_wdata[94]``, -11.5 to
-15.2 ps).

-----------------------------------------
6. The memory port's write-data registers
-----------------------------------------

``mem_req_wdata[94]`` was timed again at SS alone (one corner loaded,
the SS libraries, F17's and E4's extraction, the func constraints), as
the sign-off times it:

- F17: -2.0 ps, as the sign-off's own figure (-2.039 ps); 2 of these
  registers fail there. The stage, with three corners loaded, read the
  same path -11.5 ps. The input delay of ``mem_req_ready`` counts from a
  register's clock pin (``-reference_pin``), and with several corners
  loaded that latency is not the slow corner's alone: the stage's 47
  failing endpoints against the sign-off's 28 are these input paths. The
  stage's setup figures at the ports' inputs are therefore pessimistic by
  about 9.5 ps, and its list of endpoints made worse counts paths that the
  sign-off may pass.
- E4: -4.9 ps at SS alone. The path is unchanged cell for cell; the
  output of ``_55004_`` (``AND2x4``, 1.1 fF of pins) is 2.7 ps slower and
  the capture clock 0.5 ps earlier, from the rerouted wires beside them.
  No cell of the path was touched, so the loss comes from routing and
  coupling, not from the repair's choices.

So the stage as run in E4 still leaves paths worse than it found them, by
up to about 3 ps on the sign-off's timing of this family, and does not
yet meet the condition for a step of ``make signoff``. The next changes
follow from this: time the ports' inputs on one corner at a time (or
judge them with the slow corner alone loaded) so that the setup pass
sees the sign-off's figures, and give the setup pass a margin that
covers the re-routing of neighbours (about 5 ps here).

--------------------------
7. Sign-off of E4's layout
--------------------------

The eco variant's final report and GDS (``do-6_report do-gds``, drop
1.56% in the flow's own estimate) were followed by ``signoff run
signoff/l2c_slice.toml -j 12 --out build/signoff/e4`` in E4's clone, whose
configuration named the eco variant's ``6_final.odb`` and ``6_final.gds``
and whose pending list was F17's (so a row under which nothing fails any
more fails its group). Groups as they finished::

    PASS  size, placement, structure, design, crossings, grid, equiv, lvs,
          parasitics, corners, macros, bench, rtl, power, gatesim,
          coverage, ir, drc
    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row l2c_slice:electrical:*: remove the row
    OPEN  slack        39 of 42 items passed
          fail setup/func/SS: -0.004899 ns (at least 0), mem_req_ready to
               u_mem_port.mem_req_wdata[94]$_SDFFCE_PN0P_/D; 6 of 32140 endpoints miss, by 0.01668 ns in all
          fail hold/func/FF: -0.001044 ns (at least 0), p1_req_wstrb[7] to
               u_port1.g_request[6].wstrb[7]$_DFF_P_/D; 2 of 32134 endpoints miss, by 0.001221 ns in all
          (hold/shift/FF the same)

and then::

    PASS  mutants, exceptions, constrained, sdc, goals
    OPEN  routing      5 of 9 items passed
          fail rules/Metal_Spacing/M6: 73, Metal_Spacing/M7: 5,
               Corner_Spacing/M6: 2, Lef58SpacingEndOfLine/M6: 2
               (e.g. capture_data[235] and clk_top_3 at 151.541 159.792 um,
               clk_top_7 and net32405 at 205.488 176.624 um)
    FAIL  clocks       16 of 17 items passed
          fail pending/*: nothing fails under the pending row l2c_slice:clocks:*: remove the row
    FAIL  record       17 of 18 items passed
          fail hold_slack_ns: -0.001044, recorded as -0.027289 (within 0.025)
    SIGNOFF FAIL l2c_slice (not signed off): 24 passed; failed: clocks,
    electrical, record; open: routing, slack

The clocks group passes every item (no clock pin over 60 ps at TT, port
skew met); it fails only on F17's pending row. The record group compares
with F17's figures in ``runs/signoff.csv`` and fails on the changed hold
figure, as a changed layout must. The routing group is the regression:
the router reported no fault, but the sign-off's rule check found 82 on
M6 and M7, each between a top-level ``clk`` tree net (``clk_top_*``,
which carries the tree's non-default rule) and a signal net, several of
them nets that the repair made (``net32xxx``). F17 had one fault. The
incremental route put new wires beside the tree's trunk nets at the
LEF's spacing rather than the rule's; the stage must keep the tree's
nets and their neighbours as they were, or route new nets off M6 and M7.

Against F17's sign-off: setup at SS -24.0 ps over 28 endpoints becomes
-4.9 ps over 6 (the memory port's write-data registers of section 6);
hold at FF -27.3 ps over 177 becomes -1.0 ps over 2 (port 1's write
strobes), and hold at TT, -8.8 ps over 27, passes; no pin is over the
slew limit (28); the layout passes DRC, LVS and the equivalence proof.
The stage read hold at FF +5.5 ps where the sign-off reads -1.0 ps, so at
port 1's inputs the difference at the fast corner is at least 6.5 ps, more
than section 2's 5.5 ps; the 10 ps margin left nothing to spare there.

The own clock report on E4's database and the sign-off's extraction
(``scripts/clock_report.tcl``)::

    slow   insertion  372.7 ps (limit 350, at u_port1.address_q[155]$_DFF_P_/CLK)  skew 108.0 ps (limit 80)  hold buffers  5.3% (limit 10%)
    fast   insertion  292.6 ps (limit 350, at u_port1.address_q[155]$_DFF_P_/CLK)  skew 102.9 ps (limit 80)  hold buffers  5.3% (limit 10%)
    CLOCK NOTE slow: clock slew 63.6 ps at most, at u_refill.buffer_q[240]$_DFF_P_/CLK

(F17: 371.8 and 291.8 ps, skew 106.6 and 101.6 ps, 5.0%). The east
bank's write-data registers are no longer the slowest clock edges; the
worst at SS is now a refill-buffer register, which read 54.3 ps at TT in
F17. ``scripts/slvt_share.py``: 12.4% of 85,341 cells.

The layout picture is ``runs/images/e4_final.png`` (``flow/layout_image.py``
on the eco variant's ``6_final.odb``).

-----------
8. Not done
-----------

- E4's layout is a trial on a copy of F17's build, not a layout that
  ``make signoff`` builds. The stage is not yet a step of it: it leaves
  the memory port's write-data registers up to 3 ps worse (section 6) and
  82 routing faults beside the clock trunk (section 7).
- The own scan-shift, four-state, floorplan and hit-latency checks were
  not run on E4's database.
- The stage's own extraction after routing was not compared with the
  sign-off's extraction of E4's database net by net.
- The hold repair's 564 buffers and the slew repair's 224 were not split
  by the family of paths they serve.
