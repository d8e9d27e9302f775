=============================================================
Run F12: Way Selects Beside the Inner Columns, Signed Off
=============================================================

F12 is ``make signoff`` of commit 5b9283a in a clean clone, with ``build/``
under /var/cache and eight threads. Its synthesis, floorplan, placement,
tree and global route were the stages of trial H1, kept by their stamps
since their inputs are the same content (``runs/h1_bank_selects.rst``);
detailed routing, finishing, the sign-off command and the own checks ran in
F12. Against F9 it carries RTL freeze changes 2 to 4, the grid script of
run I3 (whose halo patterns, as run I4 found, matched none of the kept
banks' macros, so the bank macros' M8 did not reach a fed strap), the
datapath region of run P4, the layer RC of run R1, the regions bound
after the tree, the refill buffer's extra hold uncertainty in the tree's
repair, and the banks' way selects in strips beside their inner columns,
with 5% of M6 and M7 kept at global routing.

-----------------------
1. Routing
-----------------------

The detailed route converged as F9's did, in 69 minutes, with a peak of
37 GB::

    Round      0       1       2       3      4     5     6    7    8    9    ...  21
    F12        52,512  13,962  12,890  1,592  460   229   99   77   75   75   ...  0

The upper clock nets that fed the east bank through the corridor in F9 at
2.1 to 2.7 times their half-perimeter are gone from the top of the list.
The table gives the routed length of the tree's nets against their
half-perimeter, from the final databases.

=================  =======================  =======================
Level              F9                       F12
=================  =======================  =======================
top (8 nets)       693 um for 585 um        557 um for 486 um
upper (32)         3,019 um for 2,335 um    2,715 um for 2,289 um
middle (128/129)   3,416 um for 3,000 um    3,125 um for 2,672 um
worst upper net    2.71 (``clk_upper_11``)  1.74 (``clk_upper_19``)
worst middle net   1.67                     1.94 (``clk_middle_80``, east channel)
=================  =======================  =======================

--------------------
2. Sign-off
--------------------

The sign-off command of F12 read SIGNOFF FAIL only because two rows of
``signoff/pending`` no longer had a failing item under them (routing and
record: "nothing fails under the pending row"). Those rows were taken out
and ``make signoff`` was run again as run F12b, in a clean clone of commit
43fcbd9, whose flow inputs are those of 5b9283a, so that every stage was
kept by its stamp and the sign-off command judged the same database. F12b
read::

    SIGNOFF OPEN l2c_slice (not signed off): 23 passed; open: ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every figure as F12's. Its record group wrote the figures to
``runs/signoff.csv`` and compared none. The figures are compared below with
F9's.

==============================  ===============================  ===============================
Figure                          F9s (08280c6)                    F12 (5b9283a)
==============================  ===============================  ===============================
setup at SS                     -97.6 ps, 415 endpoints          -64.9 ps, 675 endpoints
                                (-11.21 ns)                      (-15.14 ns)
setup at TT, FF                 +77.0 ps, +158.3 ps              +156.0 ps, +229.6 ps
hold at FF                      -38.6 ps, 396 endpoints          -50.6 ps, 284 endpoints
hold at TT, SS                  -22.5 ps (112), -10.1 ps (10)    -32.0 ps (36), -2.3 ps (4)
insertion, SS and FF            405.6 ps, 307.1 ps               404.4 ps, 311.7 ps
skew, SS and FF                 120.9 ps, 102.3 ps               135.5 ps, 119.3 ps
hold buffers                    3.6%                             4.9%
clock slew at TT                9 pins, 71.2 ps                  35 pins, 89.2 ps
port skew at SS (clk)           68.0 ps on 182 registers         64.6 ps on 7 registers
signal slew at SS               197 pins                         49 pins
static drop, VDD and VSS        12.09%, 11.82%                   4.71%, 4.46%
DRC markers                     2 (V1.S.2)                       1 (V1.S.2)
router markers                  3 on M6                          none
cells, cell area                79,585, 12,090 um2               84,308, 12,486 um2
SLVT share                      10.5%                            11.9%
wire length                     \-                               1,266,609 um
==============================  ===============================  ===============================

Routing, LVS, equivalence (with the banks kept as modules), the bench,
coverage, mutants, gate-level simulation and the record group pass. The
drop figures rest on the macro power of the typical-only views, so they are
estimates.

The worst setup path at SS now ends at a core port's response register::

    Startpoint: u_datapath.address_check_q[28]$_SDFF_PN0_
    Endpoint: u_port0.rsp_rdata[17]$_DFFE_PP_
                                        1.5539   data arrival time
                             -0.0400    1.4917   clock uncertainty
                              0.0210    1.5127   clock reconvergence pessimism
                             -0.0237    1.4890   library setup time
                                       -0.0649   slack (VIOLATED)

The memory read-data inputs no longer miss hold; the extra uncertainty in
the tree's repair covered them. The misses at FF are now the write-back
buffer's paths into the memory port's write-data registers, whose clock
comes through ``clk_upper_19``, ``clk_middle_80`` and ``clk_leaf_75``::

    Startpoint: u_writeback.buffer_q[63]$_DFF_P_
    Endpoint: u_mem_port.mem_req_wdata[63]$_SDFFCE_PN0P_
         0.2007 ^ u_writeback.buffer_q[63]$_DFF_P_/CLK
         0.2565 v u_mem_port.mem_req_wdata[63]$_SDFFCE_PN0P_/D
      6   68.7031    0.0268    0.0724    0.2361 ^ clk_middle_80_buf/Y (BUFx24_ASAP7_75t_SL)
      7    9.1646    0.0165    0.0693    0.3055 ^ clk_leaf_75_buf/Y (BUFx16f_ASAP7_75t_SL)
                                        0.3071   data required time
                                       -0.0506   slack (VIOLATED)

``clk_middle_80`` drives six loads from x 239.6 um in the east channel and
was routed 170.1 um for a half-perimeter of 87.8 um, the worst ratio of the
tree in F12 (section 1). The same registers set the port skew.

-----------------------
3. Clock report
-----------------------

``scripts/clock_report.tcl`` on the sign-off's extraction (own check,
``build/own/clock_report``)::

    CLOCK NOTE slow: macro lead 40.0 to 107.1 ps against a mean flip-flop arrival of 325.0 ps (arrival_max_rise), least at u_tag_ram2.u_macro/clk
    CLOCK NOTE slow: clock slew 65.3 ps at most, at u_port1.g_request[7].wdata[53]$_DFF_P_/CLK
    slow   insertion  404.4 ps (limit 350, at u_datapath.payload_q[183]$_DFF_P_/CLK)  skew 135.5 ps (limit 80)  hold buffers  4.9% (limit 10%)
    CLOCK NOTE fast: macro lead 9.3 to 67.2 ps against a mean flip-flop arrival of 206.3 ps (arrival_min_rise), least at u_tag_ram2.u_macro/clk
    fast   insertion  311.7 ps (limit 350, at u_datapath.payload_q[183]$_DFF_P_/CLK)  skew 119.3 ps (limit 80)  hold buffers  4.9% (limit 10%)
    CLOCK FAIL: insertion over the limit at slow, skew over the limit at slow, skew over the limit at fast

The other own checks passed: scan shift (8 chains, 2 loads and an unload
of 2,043 cycles), the four-state check, the SLVT share (11.9%), the
floorplan check and the hit latency (6 cycles).

The way selects took the worst upper nets out of the corridor, but the
spread of the tree grew. The tree stage's estimate had spread the
flip-flops over 110.0 ps at SS (F9: 75.5 ps), and its level counts differ
from F9's by the clustering of a new placement (296 leaf buffers, 413 gate
copies, 129 middle, 32 upper and 8 top). The insertion is set by the
trunk and tap (148.7 ps at SS at ``clk_tap_buf``) and four levels below
them. The tree built by the flow's script (F9), the trials recorded with
it (``runs/f9_clock_tree.rst``) and the corridor relieved by the way
selects (F12) have all missed both clock targets, which stand in
``signoff/pending``.

-----------------------
4. Pictures
-----------------------

The layout (``runs/images/f12_final.png``, ``flow/layout_image.py``), the
clock tree (``runs/images/f12_clock_tree.png``) and the static drop
(``runs/images/f12_drop_map.png``, both by ``make images IMAGE_RUN=f12``)
were drawn from F12's final database and sign-off folder. The worst drop is
now at the supply nodes of the outer data macros at the core's east and west
edges, and the worst standard-cell node reads 2.15% on VDD at the north-east
corner and 2.11% on VSS at the north-west corner.

-----------------------------
5. Not checked
-----------------------------

The ECO stage was not run. The hand-off views were built from F12 in the
same clone (``make views``), and the timing-model sessions warned that the
macro clock nets, whose names hold a ``/`` of the kept bank module
(``clk_macro_u_bank_west/g_way3_u_data_u_macro``), are not found in the
sign-off's SPEF, so those nets are timed there without parasitics.
``make views-check`` then failed::

    LEF PASS: 1018 pins, outline and obstructions as in the layout
    timing: 97 ports sampled, model within 10 ps, database within 0.01 ps of the netlist view
    model    func   SS          184       10             0.38  mem_req_id[0] setup
    miss: func SS: unannotated drivers (11, 0) from the netlist view, (27, 2) from the database
    miss: shift SS: unannotated drivers (11, 0) from the netlist view, (27, 2) from the database
    VIEWS FAIL: 2 misses in files,gds,lef,timing

The models agree with the block within 0.38 ps at every sampled port of
every mode and corner, so the miss is the annotation of those nets, not
the models' arcs. Naming the macro clock nets without the module's ``/``
in ``flow/post_cts.tcl`` is the fix, for the next run. Why the
grid reads four times its calibrated estimate at the outer data macros
was traced afterwards in run I4 (``runs/i4_drop_trace.rst``): the halo
patterns matched no kept bank macro, and F15 with the patterns fixed reads
1.05% and 1.27%.
