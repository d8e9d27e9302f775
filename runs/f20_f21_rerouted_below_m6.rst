==========================================================
Runs F20 and F21: Repair Stage with Rerouted Nets Below M6
==========================================================

F21 is ``make signoff THREADS=12`` of commit 29517d7 in a clean clone,
with its build folder under /var/cache started from a copy of run F17's
stage results (``build/orfs`` only), so that every stage up to the final
report was kept by its content stamps and the repair stage on the
finished layout (``make eco``, eight threads) ran as the first new step.
At that commit ``make signoff`` depends on ``eco``, and the sign-off
configuration, the own checks, the views and the images read the ``eco``
flow variant. F20 was the same at commit f029a20; it was stopped after
its repair (section 2).

--------------------------
1. Changes against F19
--------------------------

- No keep-out bands. In F19 the router counted each band, 32 nm from a
  160 nm trunk wire, as a spacing fault of that wire, ran all 30 rounds
  and routed all 15 trunk nets again, two of them left open.
- The nets that the stage routes again are to stay off M6 and M7, where a
  new wire beside a wide trunk wire must keep the technology LEF's 72 nm
  and the router keeps only 32 nm (run E4). ``flow/eco.tcl`` moves each
  guide of those nets on M6 or M7 to the layer two below, which runs the
  same way (M6 to M4, M7 to M5), with its via layer, and stops
  (``FLW-0815``) if any is left.
- ``flow/trunk_spacing.tcl`` counts, before and after the detailed route,
  the shapes of other nets on M6 and M7 within 72 nm of a wide trunk
  shape (``FLW-0820``) and warns when the route adds any (``FLW-0822``).
  On E4's repaired layout it counts 179 shapes of 40 nets, on F17's none.
- The stage legalises through ``flow/regions.tcl``, as the flow does after
  global routing: the stage's new cells of a tag module join its group and
  are pulled inside its region, other new cells leave the regions, and the
  groups are bound again. F19 had legalised without it and left 83 of its
  hold buffers in the exclusive fences outside their groups.

---------------------------------------------
2. F20: a routing-layer range does not serve
---------------------------------------------

F20 set the signal layers to M2 to M5 (``set_routing_layers``) after
``global_route -start_incremental`` and before ``-end_incremental``. Its
repair log::

    [INFO FLW-0809] Nets routed again: 1121 guides on M6 and M7, of 202 nets _00698_ _00976_ _01709_ _06427_ _06797_.

In this session the incremental global route leaves a net whose cells were
resized or moved with the guides of the flow's global route. In a trial on
F20's repaired database, with the layers set before
``-start_incremental``, nets whose wiring was destroyed after it were not
routed again (``GRT-0014``, 0 nets). F20 was stopped at its detailed
route; its repair is F21's, which follows. The guide check
(``FLW-0815``) was run on F20's repaired database without the move and
stopped with 1,121 guides left on M6 and M7.

-------------
3. The repair
-------------

From ``7_1_eco.log``, the same repair as F19's::

    [INFO FLW-0812] Clock driver u_bank_east/u_load_gate.u_cell is the strongest of its kind: a copy drives 11 of its pins.
    [INFO RSZ-0038] Inserted 224 buffers in 147 nets.
    [INFO RSZ-0051] Resized 47 instances: 3 up, 0 up match, 0 down, 44 VT
    [INFO RSZ-0032] Inserted 868 hold buffers.
    [INFO FLW-0803] Repair added 1093 cells and resized 100, 84452 cells held.
    [INFO FLW-0051] Region tag_main: 49 new cells and 0 clock buffers joined the group.
    [INFO FLW-0051] Region tag_checker: 158 new cells and 0 clock buffers joined the group.
    [INFO FLW-0053] Region tag_main: 0 members outside, 0 other cells inside.
    [INFO FLW-0053] Region tag_checker: 0 members outside, 0 other cells inside.
    [INFO FLW-0804] 2278 nets changed and are routed again, and 1 nets of the router's last faults.
    [INFO FLW-0809] Nets routed again: 2226 guides of 255 nets moved from M6 and M7 to M4 and M5, 0 left on M6 and M7.

----------------------
4. The detailed route
----------------------

The first attempt stopped on the pin that stopped E4's and F19's
(``u_port1.g_request[5].wdata[96]``, DRT-1231) after its first round; the
second removed that net's wiring and routed in 54 minutes (F19: 106).
Its rounds read::

    9863 825 653 47 18 16 11 8 8 0

The count beside the trunk, before and after::

    [INFO FLW-0820] Beside the clock trunk: 246 wide shapes of 15 nets on M6, M7, 0 shapes of 0 other nets within 72 nm.
    [INFO FLW-0820] Beside the clock trunk: 246 wide shapes of 15 nets on M6, M7, 121 shapes of 29 other nets within 72 nm.
    [INFO FLW-0821] Within 72 nm of a trunk wire: M6 _01011_ 32 nm at 167.478 159.760 um.
    [INFO FLW-0821] Within 72 nm of a trunk wire: M6 net20814 32 nm at 210.012 182.160 um.
    [WARNING FLW-0822] The route left 121 more wire shapes within 72 nm of a trunk wire than it found.

27 of the 29 nets are nets that the stage routed again, and their guides
lay on M1 to M5 only (for example ``_01011_``: M1 4, M2 6, M3 5, M4 4,
M5 1). The detailed router leaves its guides where it needs to: the move
of the guides kept the trunk's 15 nets untouched and cut the count from
E4's 179 shapes of 40 nets, but it does not keep new wiring off M6.
The other two (``net20814``, ``net22314``) kept their wiring through the
repair and were routed again by the router around its faults.

After the stage, on its own extraction::

    [INFO FLW-0801] After ECO, 7_eco.spef, slow: worst setup -16.3 ps, worst hold 28.3 ps.
    [INFO FLW-0801] After ECO, 7_eco.spef, typical: worst setup 109.8 ps, worst hold 9.9 ps.
    [INFO FLW-0801] After ECO, 7_eco.spef, fast: worst setup 175.3 ps, worst hold -5.1 ps.
    [INFO FLW-0802] After ECO, 7_eco.spef: 43 setup and 1 hold endpoints, 63 slew and 0 load pins over the limit.
    [INFO FLW-0806] 44 endpoints end the stage failing and worse than they began.

Against F19 (-27.9 ps setup at SS over 74, -31.9 ps hold at FF over
788), keeping the trunk gave back the hold: the worst FF hold is -5.1 ps
on one endpoint. Two costs remain, read on the stage's database and
extraction at SS (``report_checks`` and ``report_check_types -max_slew``
in a session of their own, before and after):

- Setup: the 44 endpoints made worse are the memory port's write-data
  registers (``u_mem_port.mem_req_wdata[*]``) behind the input
  ``mem_req_ready``. On the worst (``mem_req_wdata[1]``, +1.6 ps before,
  -16.0 ps after in that session) the setup pass swapped the inputs of the
  AND gate ``_55004_``, which put ``mem_req_ready`` on its slower input
  (43.0 to 51.7 ps), and the swap made the net from ``wire14621`` a
  changed net, routed again below M6: its wire delay rose from 56.7 to
  64.7 ps and its slew from 171 to 195 ps. Together about 17 ps.
- Slew: the pins over the 320 ps limit at SS rose from 28 to 63 after the
  stage, worst ``wire32389/A`` at 519.7 ps. The worst lie on long nets of
  the slew repair's own buffers (``wire323xx``), which the repair sized
  for wiring on the layers its estimate chose and which were then routed
  on M4 and M5.

Moving the guides down therefore costs timing on long nets, and does not
keep the router off M6 either.

----------------------------
5. Sign-off of F21's layout
----------------------------

``signoff run signoff/l2c_slice.toml -j 12 --record`` in F21's clone, on
the eco variant's ``6_final.odb`` and ``6_final.gds`` (its final report
read 1.83% drop in the flow's own estimate), with F17's pending list.
Verdict: ``SIGNOFF FAIL l2c_slice (not signed off): 24 passed; failed:
clocks; open: routing, slack, electrical``. The clocks group fails only
because nothing fails under F17's pending row for it. The misses::

    slack       setup/func/SS -17.3 ps, mem_req_ready to u_mem_port.mem_req_wdata[1];
                45 of 32,140 endpoints, -0.35 ns in all
                hold/func/FF -5.1 ps, u_port1.address_q[165] to the scan input of
                u_port1.g_request[2].wdata[19]; 1 endpoint; shift mode the same
    electrical  slew at SS: 63 pins over 320 ps, worst wire32389/A 519.7 ps;
                at TT: 3 pins, worst wire32389/A 347.8 ps
    routing     Metal_Spacing/M6: 47 (e.g. _01011_ and clk_tap at 167.480 159.728 um,
                _22299_ and clk_top_7 at 198.348 176.816 um);
                Metal_Spacing/M7: 1 (clk_top_0 and u_tag_checker/net32505)

Per corner, from the sign-off's timing tables (worst slack, failing
endpoints)::

    mode   corner  setup            hold
    func   SS      -17.3 ps (45)    +28.3 ps
    func   TT      +109.8 ps        +9.9 ps
    func   FF      +175.7 ps        -5.1 ps (1)

Passed: lock, size, placement, structure, design, grid, crossings,
equiv, lvs (no open: the trunk was not routed again), parasitics,
corners, bench, coverage, power, rtl, gatesim, macros, ir (1.11% on VDD,
1.28% on VSS, estimates on the typical-only macro views), drc, mutants,
exceptions, constrained, sdc, goals. In the clocks group every item
passes: clock-pin slew at TT 55.2 ps against 60 ps (F17: 67.6 ps on 4
pins), port skew 45.6 ps at SS against 62.5 ps. F17's M3 fault beside
the supply stack is gone (the stage routed that net again).

The worst hold path at FF, from the sign-off's report (ns)::

    0.2071 ^ u_port1.g_request[2].u_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_SL)
    0.2102 ^ u_port1.address_q[165]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2577 v u_port1.address_q[165]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.2638 v u_port1.g_request[2].wdata[19]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    capture: 0.2651 ^ u_port1.g_request[2].u_gate.u_cell_copy3/GCLK, 0.2702 at CLK
    0.0100 uncertainty, -0.0159 reconvergence pessimism, 0.0046 hold time
    -0.0051 slack (VIOLATED)

A scan path between registers behind two copies of one request gate,
60 ps apart in arrival. The stage's hold pass ended at its 10 ps margin
on the placement estimates and the routed extraction gave -5.1 ps; why
its margin did not cover this endpoint was not traced.

The own checks on the eco variant::

    PASS  scan_shift_sim   SHIFT PASS: 8 chains, 2 loads and an unload of 2043 cycles
    PASS  xprop_check      XPROP PASS: 19 control outputs known for 64 cycles
    FAIL  clock_report     insertion 372.4 ps at SS, 292.3 ps at FF (at
                           u_port1.address_q[155]); skew 107.2 and 102.2 ps;
                           hold buffers 5.5%
    PASS  slvt_share       SLVT PASS: 12.4% of 85645 cells (limit 25%)
    PASS  check_floorplan  check_floorplan: all checks pass
    PASS  hit_latency      LATENCY PASS: 6 cycles (limit 7)

Against F17, by class::

    class        F17 (flow's final layout)         F21 (repair stage)
    setup SS     -24.0 ps over 28                  -17.3 ps over 45
    hold FF      -27.3 ps over 177                 -5.1 ps over 1
    hold TT      -8.8 ps over 27                   +9.9 ps
    slew SS      28 pins, worst 412.2 ps           63 pins, worst 519.7 ps
    slew TT      none                              3 pins, worst 347.8 ps
    clock slew   4 pins over 60 ps at TT           none (55.2 ps)
    routing      1 M3 fault                        47 M6 and 1 M7 faults
    insertion    371.8 / 291.8 ps                  372.4 / 292.3 ps
    skew         106.6 / 101.6 ps                  107.2 / 102.2 ps
    floorplan    pass                              pass

Pictures: ``runs/images/f21_final.png`` (layout of the eco variant),
``runs/images/f21_clock_tree.png`` and ``runs/images/f21_drop_map.png``
(``make images IMAGE_RUN=f21`` in F21's clone).

-------------
6. Conclusion
-------------

Keeping the trunk out of the stage's route gave back the hold and the
connectivity that F19 lost, and F21 is the best layout that ``make
signoff`` has built in hold, worst setup and clock slew (trial E4, on a
copy of F17's build, read setup -4.9 ps); ``make signoff`` now signs it, and
``signoff/pending`` describes it. Three classes got worse than F17 and
have one cause in common, the nets that the stage routes again:

- Moving their guides below M6 does not keep their wiring there: the
  router laid 121 shapes of 27 of them beside the trunk (48 sign-off
  faults). The next attempt must hold the 15 trunk nets as fixed shapes
  of their real width while the changed nets are routed (special nets
  with their shapes as special wires, in a session read from the DEF,
  and the changed nets' wiring spliced back), and let the changed nets
  use M6 and M7 again.
- On M4 and M5 the long nets of the stage's slew buffers came out slower
  than the repair assumed (63 pins over at SS), and the rerouted input
  net of the write-data family cost it about 8 ps of wire; with M6 and
  M7 open to them again, as above, both should return to the repair's
  estimates. The setup pass's swap of the inputs of ``_55004_`` also
  cost 8.7 ps on the family: the next attempt should leave pins
  unswapped on nets that the stage would route again, or time the
  swap on the routed wire.
- The one hold miss is a scan path between two gate copies 60 ps apart;
  not traced.

Insertion and skew are F17's within 0.6 ps: the stage leaves the tree as
it was, and both stay pending after the attempts recorded in the
README (F9, F12, F15 and F17).

What was not checked: the stage's slack before and after was compared
endpoint by endpoint only within 20 ps of failing; the 63 slew pins were
not split by net; the ``_55004_`` analysis is from a session of the
flow's own timer on the stage's extraction, not the sign-off's reports.
