==============================================
Runs F16 and F17: Gate-Copy Tree, Ring Leaves
==============================================

F16 is ``make signoff`` of commit 6c8e846 in a clean clone with an empty
``build/`` under /var/cache and eight threads. Its flow inputs are F15's
with the tree script of run T2 (``runs/t2_gate_copy_load.rst``), which
counts a clock-gate copy as 2.5 loads of a middle net and makes the copies
SLVT. Synthesis, the floorplan and placement ran again and repeated F15
exactly (legalised half-perimeter 1,087,264.6 um in both), and the tree
stage repeated T2 exactly (4,317 hold buffers, -2.78 ps after the tree).

F17a and F17 start from F16's placement: a clean clone of their commit
with F16's build folder copied up to the placement stamps, so that the
tree stage and every later one ran. F17a (commit 9f82ae7) was stopped
after its tree stage, and F17 is ``make signoff`` of commit 4b1e348, eight
threads. While F16's detailed route ran, F17's global route and the first
half of its detailed route ran beside it on the same machine.

-------------------------------
1. ring_clk leaves (F16's tree)
-------------------------------

F15 left 40 clock pins over the sign-off's 60 ps clock slew at TT, the
worst 237.5 ps at ``u_ring.u_regs.inject_bit_second[0]``. The ``ring_clk``
tree is the tree builder's, under ``ring_clk_tap``. Read on F16's tree-stage
database, level by level from the tap (location of the driver in um, the
box of its loads)::

    clknet_3_3_0  clkbuf_3_3_0  (112.1, 112.6)  2 buffers
      clknet_4_7  clkbuf_4_7    (112.1,  99.1)   8 registers  x 67.8 to 68.3, y 115.6 to 119.6
      clknet_4_6  clkbuf_4_6    (112.1, 109.9)   6 registers  x 68.1 to 113.2, y 109.9 to 114.2
    clknet_3_2_0  clkbuf_3_2_0  (114.7, 115.3)  2 buffers
      clknet_4_5  clkbuf_4_5    (114.3, 123.4)  10 registers  x 61.7 to 68.0, y 125.8 to 145.5
      clknet_4_4  clkbuf_4_4    (112.1, 121.2)   7 registers  x 62.1 to 68.5, y 120.7 to 144.7

The other twelve leaves hold their registers within 20 um of their
buffer. Some 30 ring registers (``inject_address``, ``inject_bit_first``
and ``_second``, ``correction_threshold``, ``command_data``) stand at x =
62 to 69 um, west of the west bank's inner column, and their leaf buffers
stand at x = 112 to 114 um, east of it, so each leaf wire crosses the
column. On the tree stage's own estimate at TT, 23 of the 190 ``ring_clk``
registers are already over 60 ps (worst 79.9 ps at
``u_ring.u_regs.inject_address[13]``); routed, F15 read 237.5 ps.

``flow/post_cts.tcl`` now moves each leaf buffer whose registers all lie
more than 20 um away to their centre, and gives a leaf whose registers lie
partly so a second buffer of its cell at the centre of the far ones, driven
from the leaf's input net. Three leaf buffers moved and one was added::

    [INFO FLW-0047] clknet_4_4__leaf_ring_clk_tap: clkbuf_4_4__f_ring_clk_tap moved to its 7 registers at (65.8, 132.5).
    [INFO FLW-0047] clknet_4_5__leaf_ring_clk_tap: clkbuf_4_5__f_ring_clk_tap moved to its 10 registers at (64.7, 137.8).
    [INFO FLW-0047] clknet_4_6__leaf_ring_clk_tap: 4 of 6 registers moved to clknet_4_6__leaf_ring_clk_tap_far_buf at (68.6, 112.3).
    [INFO FLW-0047] clknet_4_7__leaf_ring_clk_tap: clkbuf_4_7__f_ring_clk_tap moved to its 8 registers at (68.1, 118.0).

Applied to F16's tree-stage database and legalised, the estimate at TT
gives the worst ``ring_clk`` clock slew as 21.3 ps with no register over
60 ps; the moved buffers' inputs take 24.6 to 40.4 ps, and the far
registers arrive about 20 ps after the others at SS (``ring_clk`` skew
51.6 ps against a period of 5 ns).

---------------------------------------
2. Hold margin at the write data (F17a)
---------------------------------------

F15 missed hold at FF by up to 31.0 ps over 185 endpoints at the memory
port's write-data registers, the worst from ``mem_req_wdata[85]`` to the
scan input of ``mem_req_wdata[82]``, after a tree-stage repair that met its
margin. F17a gave their clock pins the refill buffer's 60 ps of extra hold
uncertainty during the repair after the tree. The repair then inserted
5,339 hold buffers (4,317 without) and setup after the tree fell from
-2.78 ps to -54.99 ps; timed at SS on F17a's tree-stage database with
estimated wires, the twelve worst setup endpoints were all data inputs of
``mem_req_wdata``, the worst -25.3 ps from the input ``mem_req_ready``
(625 ps of input budget) through two of the new hold buffers. The margin
applies to every path into those registers, not only to the scan inputs,
so F17a was stopped and the margin taken back in F17 (commit 4b1e348).

-----------------------------------
3. F16: global and detailed routing
-----------------------------------

The tree of T2 carried into global routing as the tree stage left it. The
table compares the stages before detailed routing with F15's.

===================================  ==================  ==================  ==================
Figure                               F15                 F16                 F17
===================================  ==================  ==================  ==================
placed half-perimeter                1,087,265 um        1,087,265 um        F16's placement
setup after the tree (SS, est.)      -83.58 ps           -2.78 ps            -2.78 ps
hold buffers of the tree's repair    8,568               4,317               4,316
global-route rounds to no overflow   15                  18                  15
global-route wire                    1,431,167 um        1,440,885 um        1,438,049 um
M6 demand                            406,818             409,885             411,722
setup after global routing           -24.23 ps           -1.70 ps            +0.02 ps
===================================  ==================  ==================  ==================

F16's detailed route was killed by the kernel's out-of-memory handler in
its 14th round, 2 h 29 min after it started, at 28.3 GB, while F17's
detailed route (20.2 GB) ran beside it on the same 47 GB machine. No
database of the route was written, so F16 has no sign-off. Its rounds
(markers after each) against F15's::

    Round      0       1       2       3      4     5     6    7    8    9    10  11  12  13
    F15        51,433  13,796  13,341  1,912  562   281   204  120  111  63   ...
    F16        53,028  14,539  13,087  1,935  611   291   235  142  101  99   78  68  67  67

Two detailed routes of this block do not fit side by side in this
machine's memory; each run from here routes alone. F16's rounds also ran
longer than F15's: F15's whole detailed route took 63 minutes, and F16
had reached its 14th round after 2 h 29 min with F17's global and detailed
routes beside it.

------
4. F17
------

F17's tree stage gave the four ``ring_clk`` lines of section 1 again (the
fourth buffer at y = 118.0 um), 4,316 hold buffers and -2.78 ps of setup
after the tree, and on its own database at TT, wires estimated from the
placement, the worst ``ring_clk`` clock slew is 21.3 ps
(``u_ring.u_regs.inject_target[1]``) with no register over 60 ps; on
F16's database it was 79.9 ps with 23 over. Global routing took 15 rounds
to no overflow and ended at +0.02 ps after its repair.

F17's detailed route ran beside F16's for its first 1 h 33 min, and alone
after F16 was killed. It took 3 h 12 min in all, peaked at 32.8 GB, and
stopped with one marker after its last round, as F15 did::

    Round      0       1       2       3      4     5     6    7    8    9    10  11  12  13  14  15  16 ... 23 ... 29
    F16        53,028  14,539  13,087  1,935  611   291   235  142  101  99   78  68  67  67  (killed)
    F17        52,161  14,179  13,158  1,691  597   282   161  86   68   60   59  59  27  15  15  15  5  ... 1  ... 1

The marker is an M3 spacing fault between VSS and ``net22772`` at
(274.572, 201.977) um (``5_route_drc.rpt``), of the same kind as F15's M3
short between VDD and ``net23765``: a signal wire left against a supply
shape on M3 after the router's last rounds. Neither spot has been
analysed. F17's finishing stage and its sign-off had not run when this
record was written, so F17 has no sign-off figures yet; its routed
database is the input of the next sign-off.

--------------
5. Not checked
--------------

- F16 has no routed database and no sign-off, so T2's tree has not been
  judged on extracted wires, and the estimate's bias of F15 (insertion
  41.5 ps higher at the tree stage than signed off) is not known for it.
- The ring-leaf change is judged at the tree stage on estimated wires only
  (F16's database with the change applied, and F17's tree stage).
- F15's M3 short between VDD and ``net23765`` and F17's M3 spacing fault
  between VSS and ``net22772`` have not been analysed; F15's database was
  lost with its machine, and F16 wrote none.
- The hold misses at the memory write data are not fixed: F17a's margin
  was taken back, and no scan-input-only margin has been tried.
