==========================================
Run F3: Fixed Outline to Routing
==========================================

The flow ran on the outline fixed at RTL freeze (303.2 x 233.3 um core),
with the regions at 40% density and the tree's legalisation free of the
regions. Synthesis and scan were those of F1. The floorplan stage gave::

    [INFO FLW-0010] Region tag_main: 12637 cells, 72.6 x 57.2 um at (118.1, 178.2).
    [INFO FLW-0010] Region tag_checker: 14038 cells, 52.3 x 103.1 um at (114.2, 2.2).
    Design area 37220 um^2 53% utilization.

-----------------
Placement
-----------------

After detailed placement the slow corner, with ideal clocks and placement
parasitics, read -64.9 ps and -1.37 ns over 68 endpoints. The worst are the
address inputs of the tag macros (-64.9 to -18.4 ps) and the read data of
the core-port response queues (up to -46.2 ps)::

    u_tag_ram3.u_macro/addr_in[5] (fakeram7_128x64) 1160.0 1224.9  -64.9 (VIOLATED)
    u_port1.rsp_rdata[47]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1185.9 1232.0  -46.2 (VIOLATED)

This is 2.9 ps beyond the bound of 5% of the period (-62 ps), which P3 met
with -16.8 ps on the trial outline. At 40% the main region is 72.6 um wide
against 50.2 um in P3, and the tag macros that flank it stand about 11 um
further from the lookup's set-index registers.

-----------------
Clock tree
-----------------

The tap stood at (154.4, 123.4). Repair after the tree ended at -11.7 ps of
setup slack, and hold repair inserted 8,255 buffers, most of them on scan
paths, against 1,808 in F1. One scan input stayed 58 ps short of the 10 ps
hold margin::

    final |       0 |    8255 |            0 |    +1.6% | -58.092 | -3225.990 | u_bank_east.g_way[4].booked_row[2]$_DFFE_PP_/SI

The legalisation after the tree moved cells by 0.05 um on average, and left
2 members of the main group and 7 of the checker group outside their
regions. The clock report on this database (placement parasitics, so
estimates) gave::

    slow   insertion  526.2 ps (limit 350, at u_bank_east.g_way[5].check_bits[13]$_DFFE_PP_/CLK)  skew 113.0 ps (limit 80)  hold buffers  5.0% (limit 10%)
    fast   insertion  370.2 ps (limit 350, at u_bank_east.g_way[5].check_bits[13]$_DFFE_PP_/CLK)  skew  86.9 ps (limit 80)  hold buffers  5.0% (limit 10%)

-----------------
Global routing
-----------------

Global routing was tried three times on the database after the tree.

=====  ===========================================  ===========================  ==================
Try    Setting                                      Overflow                     Slow-corner setup
=====  ===========================================  ===========================  ==================
F3     25% reserve on every layer                   1,149 cells after 5 rounds,  \-
                                                    99 after 15, 408 after 20,
                                                    242 after 25; stopped
F3b    5% on M6, 15% on M4 (``flow/route.tcl``)     30 after 5 rounds, none      -357.3 ps,
       no repair                                    after 12                     -419.3 ns
F3c    as F3b, with the flow's repair after         none after 12 rounds         -104.6 ps after
       global routing                                                            repair
=====  ===========================================  ===========================  ==================

The overflow of F3 lay in the corridor between the east bank and the east
tag macros (x = 200 to 210 um, y = 160 to 230 um), where only M5 to M7 are
free over the macros and the east-west nets share M6. In F3b the worst
path ran from the sweep's set counter through the check-bit encoder into
a west-bank write-data register. The encoder sat in the east bank channel,
and three of its nets of 90 to 140 um ran on M2 to M5 with wire delays of
87 to 108 ps each::

    place14411/Y (BUFx24_ASAP7_75t_L)              1777.60
    u_bank_west.wdata_q[30]$_SDFF_PP0_/D   108.22  1885.82
                                                   -357.26   slack (VIOLATED)

With placement parasitics the same path had met its time after the tree, so
the flow's repair after global routing, which had been switched off, was
switched on again for F3c. It brought setup from -357.3 to -104.6 ps over
2,947 endpoints (from 4,641) with 120 buffers and 686 resized cells. Hold
repair on the same parasitics then added 190 buffers and ended 9.8 ps inside
the 10 ps margin on one scan input::

    final |       3 |     686 |      120 |     15 |   134 |    +0.1% | -104.605 |   -10965.3 |   -61244.1 |   2947 | u_bank_west.wdata_q\[175\]$_SDFF_PP0_/D
    final |       0 |     190 |            0 |    +0.4% |  -9.792 | -24.755 | u_bank_east.g_way[4].booked_row[2]$_DFFE_PP_/SI

The global route with its repair took 59 minutes.

The database after global routing and its repair is drawn below by
``flow/layout_image.py``: data macros in blue, check macros in green, tag
macros in violet, the main tag region in red and the checker region in
orange. The bank channels stay nearly empty below the top of the check
macros. The upper part of the east bank channel holds most named cells of
the write-back buffer and the memory port, part of the refill unit and of
the data path, and the sweep's encoder.

.. image:: images/f3c_global_route.png
