==================================================
Runs F14 and F15: Grid Halos of the Kept Banks
==================================================

F14 was ``make signoff`` of commit 3ff4fae in a clean clone, with ``build/``
under /var/cache and eight threads. Synthesis was kept from F12 by its
stamp, and the floorplan and every later stage ran, because the grid
script changed. F14 stopped in its detailed route, after round 2, when its
machine was replaced, and its build folder was lost with it.

F15 is ``make signoff`` of commit 3c67cad, whose flow inputs are those of
3ff4fae (only run records changed between them), in a clean clone on the
new machine with an empty ``build/`` and eight threads, so every stage ran,
synthesis too. Every figure that both runs reached is the same: 548 macro
M8 extensions, the placed half-perimeter, 8,568 hold buffers and -83.58 ps
after the tree, 1,431,167 um of global wire and -24.23 ps after global
routing, and 51,433, 13,796 and 13,341 markers in the router's first three
rounds. The figures below are F15's. Against F12 it carries the halo patterns of run I4, which
match the banks kept as modules, and the macro clock nets named without the
kept bank's ``/``. The repair after global routing mends setup only, as in
F12 (run F13).

-----------
1. Grid
-----------

With the halo patterns matching again, ``flow/pdn_extend.tcl`` carried the
M8 straps of every macro across its halo to a strap under a pad::

    F12   [INFO FLW-0072] pdn_extend: 112 macro M8 extensions, 112 V8 arrays, 436 joints
    F14   [INFO FLW-0072] pdn_extend: 548 macro M8 extensions, 548 V8 arrays, 436 joints

The stacks over the macros cost global routing six more rounds to clear
its overflow (15 against 9) and 0.6% more wire, and left the demand on M6
2% lower. The table compares the stages before detailed routing.

=================================  ==================  ==================
Figure                             F12                 F14 and F15
=================================  ==================  ==================
placed half-perimeter              1,087,816 um        1,087,265 um
setup after the tree (SS, est.)    -154.1 ps           -83.6 ps
hold buffers of the tree's repair  8,410               8,568
global-route rounds to no overflow 9                   15
global-route wire                  1,423,242 um        1,431,167 um
M6 demand                          415,581             406,818
setup after global routing         -51.6 ps            -24.2 ps
=================================  ==================  ==================

-----------------------
2. Routing
-----------------------

The detailed route took 63 minutes (peak 28.4 GB) and stopped at one
marker after its rounds::

    Round      0       1       2       3      4     5     6    7    8    9    ...  16 ... 27
    F12        52,512  13,962  12,890  1,592  460   229   99   77   75   75   ...  0
    F15        51,433  13,796  13,341  1,912  562   281   204  120  111  63   ...  1  ... 1

The marker is an M3 short between VDD and ``net23765`` at (212.517,
181.710) um, which the sign-off's routing and LVS groups both report. It
was not analysed in this run: the cell and the grid shapes at that point
were not read.

-----------------------
3. Sign-off
-----------------------

``signoff run signoff/l2c_slice.toml --record`` on F15's final database
(``make signoff``) reads::

    SIGNOFF FAIL l2c_slice (not signed off): 21 passed; failed: routing, ir, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop and DRC groups fail only because their pending rows now match
nothing: the drop reads 1.05% on VDD (7.36 mV at ``clk_macro_tag_tap_buf``)
and 1.27% on VSS (8.92 mV at ``u_tag_ram1.u_macro``) against 2%, and the
deck ran 258 rules with no marker (149 of the die's 744 windows). The rows
are removed from ``signoff/pending`` in the commit that records F15. The
routing and LVS groups fail on the one short, which is now a pending row.

===============================  ==============================  ==============================
Figure                           F12                             F15
===============================  ==============================  ==============================
setup at SS                      -64.9 ps over 675 endpoints     -62.1 ps over 21 endpoints
setup at TT, FF                  +156.0 ps, +229.6 ps            +156.1 ps, +224.1 ps
hold at FF                       -50.6 ps over 284               -31.0 ps over 185
hold at TT, SS                   -32.0 ps over 36, -2.3 ps       -18.0 ps over 9, +2.5 ps
static drop VDD, VSS             4.71%, 4.46%                    1.05%, 1.27% (estimate)
slew misses at SS                49, worst 409.8 ps              29, worst 529.0 ps
clock slew at TT                 35 pins, 89.2 ps                40 pins, 237.5 ps
port skew of clk at SS           64.6 ps (7 over 62.5)           51.2 ps (none over)
router markers, DRC markers      0, 1                            1, 0
insertion at SS, FF              404.4 ps, 311.7 ps              376.0 ps, 288.6 ps
skew at SS, FF                   135.5 ps, 119.3 ps              107.2 ps, 96.0 ps
===============================  ==============================  ==============================

The drop figures rest on the macro power of the typical-only views and
are estimates. The drop now agrees with the I4 estimate on F12's final
database with the halo fix (1.04% and 1.27%), which confirms that F12's
drop came from the unmatched halo patterns.

The worst setup path runs from ``u_port1.candidate[3]`` to
``u_tag_ram2.u_macro/addr_in[1]``; the worst hold path from
``u_mem_port.mem_req_wdata[85]`` to the scan input of
``u_mem_port.mem_req_wdata[82]``. The clock-slew miss grew to 237.5 ps at
``u_ring.u_regs.inject_bit_second[0]``, on the ``ring_clk`` tree that the
tree builder makes; that tree and the 40 pins were not analysed in this
run.

-----------------------
4. Clock report
-----------------------

``scripts/clock_report.tcl`` on the sign-off's extraction (own check,
``build/own/clock_report``)::

    CLOCK NOTE slow: macro lead 46.6 to 93.9 ps against a mean flip-flop arrival of 319.5 ps (arrival_max_rise), least at u_tag_ram2.u_macro/clk
    CLOCK NOTE slow: clock slew 82.1 ps at most, at u_port1.g_request[2].wdata[53]$_DFF_P_/CLK
    slow   insertion  376.0 ps (limit 350, at u_port1.g_request[0].wdata[37]$_DFF_P_/CLK)  skew 107.2 ps (limit 80)  hold buffers  5.0% (limit 10%)
    CLOCK NOTE fast: macro lead 14.1 to 55.6 ps against a mean flip-flop arrival of 201.7 ps (arrival_min_rise), least at u_tag_ram2.u_macro/clk
    CLOCK NOTE fast: clock slew 70.1 ps at most, at u_port1.g_request[2].wdata[53]$_DFF_P_/CLK
    fast   insertion  288.6 ps (limit 350, at u_port1.g_request[2].wdata[36]$_DFF_P_/CLK)  skew  96.0 ps (limit 80)  hold buffers  5.0% (limit 10%)
    CLOCK FAIL: insertion over the limit at slow, skew over the limit at slow, skew over the limit at fast

The tree script is F12's; its insertion and skew came out lower on this
layout, and the latest register is now a core port's write-data register
behind its clock gate. Run T2 (``runs/t2_gate_copy_load.rst``) reads the
tree of this placement level by level. The other own checks passed: scan
shift (8 chains, 2 loads and an unload of 2,043 cycles), the four-state
check, the SLVT share (11.9% of 84,364 cells), the floorplan check and the
hit latency (6 cycles).

-----------------------
5. Views
-----------------------

``make views`` and ``make views-check`` were run on F15 in its clone, on
its final database and sign-off folder. The macro clock nets, now named
without the kept bank's ``/``, are annotated, and the check passes::

    LEF PASS: 1018 pins, outline and obstructions as in the layout
    timing: 97 ports sampled, model within 10 ps, database within 0.01 ps of the netlist view
    pair     mode   corner compared  no path  worst |diff| ps  at
    model    func   SS          184       10             0.39  scan_out[7] setup
    database func   SS          184       10             0.00  -
    model    func   TT          184       10             0.37  mem_req_write setup
    model    func   FF          184       10             0.32  mem_req_write setup
    model    shift  SS          130       64             0.39  scan_out[7] setup
    database shift  SS          130       64             0.00  -
    model    shift  TT          130       64             0.37  mem_req_write setup
    model    shift  FF          130       64             0.32  mem_req_write setup
    VIEWS PASS: files,gds,lef,timing

-----------------------
6. Pictures
-----------------------

``runs/images/f15_final.png`` (``flow/layout_image.py``),
``runs/images/f15_clock_tree.png`` and ``runs/images/f15_drop_map.png``
(``make images IMAGE_RUN=f15``) are drawn from F15's final database and
sign-off folder.

-----------------------------
7. Not checked
-----------------------------

The router's short, the 29 slew pins and the 40 clock-slew pins were not
analysed. ``signoff run --release`` was not run on F15. The ECO stage was
not run.
