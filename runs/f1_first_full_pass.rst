================================
Run F1: First Pass with Scan
================================

The flow ran from synthesis towards GDS with scan, the clock tree and the
routing hooks wired in (``make final``). It was stopped during global
routing, because the database after the tree could not give a usable
result. The figures after the tree are on placement parasitics and are
estimates.

Synthesis of the frozen RTL gave 70,371 cells. The floorplan stage swapped
14,303 flip-flops for scan flip-flops and global placement stitched eight
chains::

    [INFO FLW-0703] scan_replace: 14303 flip-flops swapped for scan flip-flops, 0 behind an inverter
    [INFO FLW-0719] scan_stitch: chain 0 (clk) holds 2016 flip-flops
    ...
    [INFO FLW-0719] scan_stitch: chain 7 (ring_clk) holds 191 flip-flops

The clock tap stood on the spine's centre line at the mean register height
(150.6, 120.1). The 20 macro clock pins hung on their own taps with a lead of
86 to 135 ps at the slow corner and 46 to 78 ps at the fast one. Repair after
the tree reached -3.8 ps of setup slack with 1,808 hold buffers::

    final |      10 |     322 |       71 |     16 |    25 |    +0.0% |   -3.777 |    -7683.1 |      -59.2 |     53 | u_ring.u_link.command_address\[0\]$_DFFE_PP_/SE
    [INFO RSZ-0032] Inserted 1808 hold buffers.

The legalisation that followed took the slack to -321.4 ps, 1,332 of the
failing endpoints being in the checker copy::

    total displacement     160294.2 u
    max displacement           36.3 u
    worst slack max -321.35

With its group tied to the region again, the legaliser annealed the members
of the checker group: 9,262 of its cells moved by 5 to 30 um, against an
average of 0.3 um at the detailed placement before the tree. The worst path
then ran from the clk reset synchroniser through 104 um of reset net into
the checker's pseudo-LRU update, with slews of up to 365 ps.

Three further faults were found in the same database. The trunk and
macro-tap buffers had the names of the nets that they drive, which stops
Icarus, Verilator and Yosys on the final netlist. The scan netlist filled
56.2% of the core at global placement, outside the floorplan check's band
of 53 +/- 3%. The first five rip-up rounds of global routing left most of
their overflow in the checker region again (about 2,800 of 6,500 reported
cells below y = 25 um and at y = 75 to 100 um).

=================================  =============  ===================
Item                               F1             Fix for the next run
=================================  =============  ===================
setup slack after the tree         -321.4 ps      legalise without the groups
clk insertion, slow corner         530.5 ps       none yet
clk insertion, fast corner         370.0 ps       none yet
clk skew, slow corner              112.8 ps       none yet
netlist names                      29 clashes     ``_buf`` on the buffers
utilisation at global placement    56.2%          core from the scan netlist
checker region density             45%            40%
=================================  =============  ===================

The clock figures are from ``scripts/clock_report.tcl`` on the database
after the tree. The insertion delay is still above the 350 ps of the plan. Under the tap
the tree has two balancing buffers and seven levels of ``BUFx12``, about
30 ps each, after a trunk of 167 ps, and the clock gates add a level to
their branches.
