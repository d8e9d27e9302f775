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
shape on M3 after the router's last rounds.

F17's finishing stage was interrupted by the end of a session while it
wrote its reports. It was run again from the kept stages in the same
clone and build (``make signoff``: every stage through routing printed
"inputs unchanged"), and the sign-off of section 5 followed.

------------------
5. F17's sign-off
------------------

The sign-off command's verdict and groups, as it printed them::

    FAIL  lvs          7 of 8 items passed, 702 s
            fail pending/*: nothing fails under the pending row l2c_slice:lvs:*: remove the row
    OPEN  electrical   11 of 13 items passed, 1091 s
            fail slew/func/SS: 28 pins over; worst place20936/A 0.4122 ns (at most 0.32), _36800_/Y 0.4032 ns (at most 0.32)
    OPEN  slack        37 of 42 items passed, 1105 s
            fail setup/func/SS: -0.024017 ns (at least 0), u_port1.candidate[3]$_SDFFE_PN0P_/QN to u_tag_ram1.u_macro/addr_in[1]; 28 of 32139 endpoints miss, by 0.2028 ns in all
            fail hold/func/TT: -0.008779 ns (at least 0), u_writeback.buffer_q[4]$_DFF_P_/QN to u_writeback.buffer_q[5]$_DFF_P_/SI; 27 of 32133 endpoints miss, by 0.07462 ns in all
            fail hold/func/FF: -0.027289 ns (at least 0), p1_req_addr[9] to u_port1.address_q[133]$_DFF_P_/D; 177 of 32133 endpoints miss, by 1.419 ns in all
    OPEN  clocks       14 of 16 items passed, 3195 s
            fail slew/func/TT: 67.623 ps (at most 60), u_bank_east/wdata_q[64]$_SDFF_PP0_/CLK; 4 of 14495 pins over
    OPEN  routing      5 of 6 items passed, 3711 s
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net22772 at 274.581 201.984 um
    PASS  drc          3 of 3 items passed, 4011 s
    SIGNOFF FAIL l2c_slice (not signed off): 23 passed; failed: lvs; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

(the shift-mode lines repeat the function-mode ones and are left out). The
only failed group is LVS, whose pending row from F15 matched nothing: F17
has no short, and the one router marker is a spacing fault, not a short.
The row was removed with F17's figures in ``signoff/pending``. The static
drop reads 1.11% on VDD at ``clk_macro_tag_tap_buf`` and 1.28% on VSS at
``u_tag_ram1.u_macro`` (estimates on the typical-only macro views); the
project's own checks, run by ``make signoff`` on F17's final database::

    PASS  scan_shift_sim   SHIFT PASS: 8 chains, 2 loads and an unload of 2043 cycles
    PASS  xprop_check      XPROP PASS: 19 control outputs known for 64 cycles
    FAIL  clock_report     CLOCK FAIL: insertion over the limit at slow, skew over the limit at slow, skew over the limit at fast
    PASS  slvt_share       SLVT PASS: 12.4% of 84552 cells (limit 25%)
    PASS  check_floorplan  check_floorplan: all checks pass
    PASS  hit_latency      LATENCY PASS: 6 cycles (limit 7), from build/signoff/full/bench/run.test=workload.log

The clock report on the sign-off's extraction::

    CLOCK NOTE slow: macro lead 54.9 to 115.6 ps against a mean flip-flop arrival of 321.0 ps (arrival_max_rise), least at u_bank_east/g_way[7].u_data.u_macro/clk
    CLOCK NOTE slow: clock slew 75.0 ps at most, at u_bank_east/wdata_q[64]$_SDFF_PP0_/CLK
    slow   insertion  371.8 ps (limit 350, at u_port1.address_q[155]$_DFF_P_/CLK)  skew 106.6 ps (limit 80)  hold buffers  5.0% (limit 10%)
    CLOCK NOTE fast: macro lead 26.9 to 76.2 ps against a mean flip-flop arrival of 205.2 ps (arrival_min_rise), least at u_tag_ram2.u_macro/clk
    CLOCK NOTE fast: clock slew 65.7 ps at most, at u_bank_east/wdata_q[64]$_SDFF_PP0_/CLK
    fast   insertion  291.8 ps (limit 350, at u_port1.address_q[155]$_DFF_P_/CLK)  skew 101.6 ps (limit 80)  hold buffers  5.0% (limit 10%)

===================================  ==================  ==================
Figure (sign-off extraction)         F15                 F17
===================================  ==================  ==================
setup at SS                          -62.1 ps, 21 ends   -24.0 ps, 28 ends
hold at FF                           -31.0 ps, 185 ends  -27.3 ps, 177 ends
hold at TT                           -18.0 ps, 9 ends    -8.8 ps, 27 ends
clock pins over 60 ps at TT          40, worst 237.5 ps  4, worst 67.6 ps
signal pins over 320 ps at SS        29, worst 529.0 ps  28, worst 412.2 ps
router markers                       1 M3 short          1 M3 spacing
LVS                                  1 short             clean
insertion at SS / FF                 376.0 / 288.6 ps    371.8 / 291.8 ps
skew at SS / FF                      107.2 / 96.0 ps     106.6 / 101.6 ps
hold buffers, share of cell area     5.0%                5.0%
static drop VDD / VSS (estimate)     1.05% / 1.27%       1.11% / 1.28%
===================================  ==================  ==================

The ring leaves took the ``ring_clk`` clock-slew misses away, as the tree
stage's estimate had said: the four pins still over 60 ps at TT are
``clk`` registers, the worst the east bank's write-data register
``wdata_q[64]`` behind the bank's load gate. T2's tree, which counts a
gate copy as 2.5 loads, moved the insertion and the skew little (SS
376.0 to 371.8 ps and 107.2 to 106.6 ps; the skew at FF rose from 96.0 to
101.6 ps): the latest flip-flop is still a port register behind a
request's gate copy (``u_port1.address_q[155]``).

Hold at FF. The 177 misses, listed endpoint by endpoint (one path each) in an
OpenSTA session on F17's final database with the sign-off's FF extraction
and the function-mode constraints, by a script outside the repository,
fall into two families::

    40  p1_req_addr[*]    -> u_port1.address_q[*]/D
    28  p1_req_wstrb[*]   -> u_port1.g_request[*].wstrb[*]/D
     2  p1_req_wdata[*]   -> u_port1.g_request[*].wdata[*]/D
    12  u_writeback.buffer_q  -> buffer_q scan inputs
    10  u_scrubber.data_q     -> data_q scan inputs
     9  u_port1.address_q     -> address_q scan inputs
     ... 76 more, scan-input hops of other registers, 1 to 5 each

In F15 the worst misses were scan inputs of the memory write-data
registers; in F17 these miss at 3 endpoints, and port 1's inputs lead.
Their registers take their clock through port 1's request clock-gate
copies (``u_port1.g_request[*].u_gate``) at 291.2 ps at FF, while the
input delay counts from the register that the constraints' mean-arrival
reference picks, at 205.9 ps. The worst input path, with the three hold
buffers that the tree stage's repair put on it, takes 73.4 ps from the
port to the register; the capture clock's 85.3 ps lead, 10 ps of
uncertainty and 5.3 ps of hold time ask for 100.6 ps. The cause is the
same late gated branch that sets the insertion and the skew.

-----------------------------------------
6. The router's marker and F15's short
-----------------------------------------

Both spots lie on the stack that joins an M9 strap to a cell rail. The
supply shapes within 1 um of F17's marker, read from ``5_2_route.odb``
(script outside the repository, on OpenROAD's Python database API)::

    special VSS M9 273.686 0.0 275.386 237.6
    special VSS M8 274.339 201.94 274.733 201.98
    special VSS via:VIA34_1_2_114_340 274.346 201.943 274.726 201.977
    special VSS via:VIA23_1_2_114_340 274.352 201.946 274.72 201.974
    special VSS M2 212.166 201.951 305.964 201.969

and at F15's short, on the same grid in F17's database::

    special VDD M9 211.586 0.0 213.286 237.6
    special VDD via:VIA34_1_2_114_340 212.246 181.693 212.626 181.727
    special VDD via:VIA23_1_2_114_340 212.252 181.696 212.62 181.724
    special VDD M2 2.808 181.701 305.964 181.719

Each stack of ``flow/pdn.tcl`` (two columns of cuts, 0.34 um apart)
leaves on M3 a bar 0.37 um long across the vertical M3 tracks, about ten
of them at the 36 nm pitch, on every rail under each M9 strap. At F17's
marker the bar stands among the scan flip-flops of port 1's write data
(``u_port1.g_request[*].wdata[111]``, six ``SDFHx1`` within 1.5 um) and the
driver of their scan-enable net ``net22772`` (``place22773``, 27 loads),
so the scan-enable wire has to reach pins on both sides of the bar. F15's
short lay at the same kind of bar, on VDD. Candidate fixes, none tried:
one column of cuts on the stacks in the cell area (a 0.03 um bar), or a
placement blockage of the width of the bar around every stack, so that no
cell pin stands under it. Either changes the grid or the placement, so its
effect on the drop (section 14 of the *Gizycko-L2C Slice Specification*)
and on the routing must be judged by a full run.

---------------------------------
7. Worst paths at SS and at FF
---------------------------------

From the sign-off's reports of F17 in function mode
(``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of its
folder), the worst ``clk`` path of each. The worst setup path at FF
(+194.3 ps, from the input ``mem_req_ready`` to
``u_mem_port.mem_req_wdata[1]``) and the worst hold path at SS (+7.3 ps,
from ``u_writeback.buffer_q[277]`` to the scan input of
``buffer_q[296]``) meet their limits. Setup at SS::

    Startpoint: u_port1.candidate[3]$_SDFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_tag_ram1.u_macro (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    5.7630    0.0318    0.0141    0.0141 ^ clk (in)
         4   21.4447    0.0169    0.0279    0.0420 ^ clk_trunk_0_buf/Y (BUFx24_ASAP7_75t_SL)
         1   17.6403    0.0202    0.0547    0.0967 ^ clk_trunk_1_buf/Y (BUFx24_ASAP7_75t_SL)
         8   37.8334    0.0290    0.0546    0.1513 ^ clk_tap_buf/Y (BUFx24_ASAP7_75t_SL)
         6   25.6234    0.0245    0.0581    0.2094 ^ clk_top_5_buf/Y (BUFx24_ASAP7_75t_SL)
         3   19.8389    0.0211    0.0446    0.2540 ^ clk_upper_28_buf/Y (BUFx24_ASAP7_75t_SL)
         3   16.5897    0.0207    0.0429    0.2969 ^ clk_middle_129_buf/Y (BUFx24_ASAP7_75t_SL)
        27   26.3579    0.0276    0.0262    0.3231 ^ clk_leaf_90_buf/Y (BUFx16f_ASAP7_75t_SL)
                        0.0335    0.0068    0.3299 ^ u_port1.candidate[3]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.9310    0.0375    0.0730    0.4028 ^ u_port1.candidate[3]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
        23   25.0255    0.0595    0.0414    0.4442 ^ place22005/Y (BUFx6f_ASAP7_75t_L)
        37   31.5893    0.0765    0.0583    0.5026 ^ place22004/Y (BUFx6f_ASAP7_75t_L)
         1    0.7204    0.0336    0.0496    0.5522 v _49152_/Y (NAND2x1_ASAP7_75t_R)
         1    0.6436    0.0216    0.0620    0.6141 v _49153_/Y (OA211x2_ASAP7_75t_R)
         1    0.9815    0.0227    0.0504    0.6645 v _49157_/Y (OR3x1_ASAP7_75t_R)
         1    0.8043    0.0236    0.0230    0.6875 ^ _49165_/Y (NAND2x1_ASAP7_75t_R)
         3   20.8795    0.0965    0.0467    0.7342 ^ place16382/Y (BUFx3_ASAP7_75t_L)
         1    0.5574    0.0164    0.1002    0.8344 v _49248_/Y (XNOR2x2_ASAP7_75t_R)
         1    0.6189    0.0174    0.0471    0.8814 v _49249_/Y (OR3x1_ASAP7_75t_R)
         2    2.1150    0.0283    0.0418    0.9232 v _49255_/Y (OR4x1_ASAP7_75t_SL)
         3    2.2655    0.0612    0.0294    0.9526 ^ _49256_/Y (NAND3x1_ASAP7_75t_SL)
         1    1.0434    0.0174    0.0209    0.9735 ^ _49510_/Y (AO21x1_ASAP7_75t_SL)
         1    0.6333    0.0182    0.0074    0.9808 v _49511_/Y (NAND2x1_ASAP7_75t_SL)
        21   18.4381    0.0858    0.0676    1.0484 v _49513_/Y (AO221x2_ASAP7_75t_SL)
         7   17.8556    0.0638    0.0655    1.1139 v place15393/Y (BUFx3_ASAP7_75t_L)
         2    1.1758    0.0317    0.0296    1.1435 ^ _49539_/Y (NAND2x1_ASAP7_75t_SL)
         4    4.7456    0.0340    0.0365    1.1799 ^ place15378/Y (BUFx2_ASAP7_75t_L)
         2    2.6296    0.0205    0.0308    1.2107 ^ _49562_/Y (OA21x2_ASAP7_75t_SL)
         1    1.2644    0.0346    0.0185    1.2292 v _49564_/Y (AOI21x1_ASAP7_75t_R)
         2   32.1604    0.0589    0.0321    1.2613 v place15180/Y (BUFx6f_ASAP7_75t_L)
         2   19.1419    0.0522    0.1047    1.3660 v place15178/Y (BUFx5_ASAP7_75t_L)
                        0.0495    0.0145    1.3806 v u_tag_ram1.u_macro/addr_in[1] (fakeram7_128x64)
                                            1.3806   data arrival time

                                  1.2500    1.2500   clock clk (rise edge)
                                  0.0000    1.2500   clock source latency
         1    5.2153    0.0300    0.0115    1.2615 ^ clk (in)
         4   19.2539    0.0167    0.0248    1.2863 ^ clk_trunk_0_buf/Y (BUFx24_ASAP7_75t_SL)
         1   30.1012    0.0216    0.0469    1.3333 ^ clk_macro_tag_tap_buf/Y (BUFx24_ASAP7_75t_SL)
         4   35.5574    0.0261    0.0639    1.3972 ^ clk_macro_tag_buf/Y (BUFx24_ASAP7_75t_SL)
         1   29.7364    0.0390    0.0310    1.4282 ^ clk_macro_u_tag_ram1_u_macro_buf/Y (BUFx12_ASAP7_75t_SL)
                        0.0421    0.0127    1.4409 ^ u_tag_ram1.u_macro/clk (fakeram7_128x64)
                                 -0.0400    1.4009   clock uncertainty
                                  0.0056    1.4065   clock reconvergence pessimism
                                 -0.0500    1.3565   library setup time
                                            1.3565   data required time
    -------------------------------------------------------------------------------------
                                            1.3565   data required time
                                           -1.3806   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0240   slack (VIOLATED)

Hold at FF::

    Startpoint: p1_req_addr[9] (input port clocked by clk)
    Endpoint: u_port1.address_q[133]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    5.7178    0.0148    0.0063    0.0063 ^ clk (in)
         4   21.2637    0.0104    0.0149    0.0212 ^ clk_trunk_0_buf/Y (BUFx24_ASAP7_75t_SL)
         1   17.5950    0.0142    0.0380    0.0593 ^ clk_trunk_1_buf/Y (BUFx24_ASAP7_75t_SL)
         8   37.4713    0.0171    0.0372    0.0964 ^ clk_tap_buf/Y (BUFx24_ASAP7_75t_SL)
         6   32.7597    0.0146    0.0184    0.1148 ^ clk_top_1_buf/Y (BUFx24_ASAP7_75t_SL)
         6   37.6851    0.0175    0.0360    0.1509 ^ clk_upper_5_buf/Y (BUFx24_ASAP7_75t_SL)
         5   14.6245    0.0156    0.0373    0.1881 ^ clk_middle_38_buf/Y (BUFx24_ASAP7_75t_SL)
        27   16.7843    0.0120    0.0150    0.2031 ^ clk_leaf_6_buf/Y (BUFx16f_ASAP7_75t_SL)
                        0.0148    0.0028    0.2059 ^ u_error_log.evict_blocked_q[3]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.2059 v input external delay
         1    2.3762    0.0087    0.0024    0.2083 v p1_req_addr[9] (in)
         1    2.1162    0.0092    0.0147    0.2230 v hold27057/Y (BUFx2_ASAP7_75t_R)
         1    5.8611    0.0199    0.0186    0.2416 v hold26768/Y (BUFx2_ASAP7_75t_R)
         1    0.8845    0.0059    0.0179    0.2595 v input399/Y (BUFx2_ASAP7_75t_L)
         8    6.4482    0.0203    0.0191    0.2786 v hold26769/Y (BUFx2_ASAP7_75t_R)
                        0.0204    0.0006    0.2793 v u_port1.address_q[133]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.2793   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    6.2563    0.0158    0.0077    0.0077 ^ clk (in)
         4   23.4178    0.0105    0.0167    0.0243 ^ clk_trunk_0_buf/Y (BUFx24_ASAP7_75t_SL)
         1   18.1335    0.0149    0.0455    0.0698 ^ clk_trunk_1_buf/Y (BUFx24_ASAP7_75t_SL)
         8   41.7796    0.0178    0.0425    0.1123 ^ clk_tap_buf/Y (BUFx24_ASAP7_75t_SL)
         6   29.7615    0.0160    0.0461    0.1584 ^ clk_top_6_buf/Y (BUFx24_ASAP7_75t_SL)
         6   40.9312    0.0169    0.0404    0.1988 ^ clk_upper_33_buf/Y (BUFx24_ASAP7_75t_SL)
         5   46.3147    0.0132    0.0253    0.2241 ^ clk_middle_150_buf/Y (BUFx24_ASAP7_75t_SL)
        11   15.9009    0.0170    0.0639    0.2880 ^ u_port1.g_request[3].u_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_SL)
                        0.0190    0.0032    0.2912 ^ u_port1.address_q[133]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0100    0.3012   clock uncertainty
                                  0.0000    0.3012   clock reconvergence pessimism
                                  0.0053    0.3065   library hold time
                                            0.3065   data required time
    -------------------------------------------------------------------------------------
                                            0.3065   data required time
                                           -0.2793   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0273   slack (VIOLATED)

The pictures of F17 are ``runs/images/f17_final.png`` (drawn by
``flow/layout_image.py`` from F17's final database),
``runs/images/f17_clock_tree.png`` and ``runs/images/f17_drop_map.png``
(``make images IMAGE_RUN=f17``, from the final database and the sign-off
folder; the drop map prints VDD worst 1.11% (7.74 mV) at
``clk_macro_tag_tap_buf`` and VSS worst 1.28% (8.93 mV) at
``u_tag_ram1.u_macro``, an estimate on the typical-only macro views).

--------------
8. Not checked
--------------

- F16 has no routed database and no sign-off; T2's tree was judged on
  extracted wires in F17 only, together with the ring leaves.
- The tree stage's estimate of insertion was not set against F17's
  sign-off figure, so its bias for T2's tree is not known.
- The two candidate fixes of section 6 for the stacks' M3 bars were not
  tried. F15's short was read only as its position on the same grid in
  F17's database; F15's own database was lost with its machine.
- The hold misses at FF are not fixed: F17a's margin on the memory
  write-data registers was taken back, and neither a margin on scan
  inputs alone nor one on port 1's input registers has been tried.
