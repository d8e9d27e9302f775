=============================================
Run H1: Way Selects Beside the Inner Columns
=============================================

H1 is a trial of the flow of commit fd6fba0 with two changes, taken to
global routing on its own placement. Synthesis keeps ``u_bank_west`` and
``u_bank_east`` as modules (``SYNTH_KEEP_INSTANCES``), so that each bank's
way selects stay inside it, and the floorplan places those selects in an
inclusive region of their own: a strip 4 um wide and 172.3 um high beside
the pins of the bank's inner column, between the inner data macros and the
check macros. The changes are on the branch ``bank-selects`` (commit
b3e210c), which also sets the flow to four threads for the trial.

-----------
1. Cause
-----------

Over the data macros only M5, M6 and M7 are free, and M6 is the only
horizontal layer there. With the banks flattened, synthesis merged the
selects of both banks into one AND-OR per bit (2,169 cells that read
macros of both banks, and 368 AO22 cells that read one bank only), and
the placer put them in the spine. In F10's placement every read-data bit of
east ways 5, 6 and 7 crossed the inner column to its two loads at x 160 to
200 um. The corridor that this fills is where F10's global route
overflowed, and where the east bank's upper clock nets were routed at two to
three times their length in F9 (``runs/f10_first_stages.rst``, section 3).

------------
2. Results
------------

The floorplan traced the selects from the bank's macros forward, within the
bank module::

    [INFO FLW-0010] Region select_west (INCLUSIVE): 1152 cells at 160 um2, 4.0 x 172.3 um at (70.4, 2.2).
    [INFO FLW-0010] Region select_east (INCLUSIVE): 1152 cells at 160 um2, 4.1 x 172.3 um at (234.4, 2.2).

Its figures are compared below with F10 on the same global-route settings
(M6 and M7 keeping 5%, trial A of F10's record) and with F11 on the settings
of commit 162e859 (M6 keeping none).

===============================  ==================  ==================  ==================
Figure                           F10, trial A        H1                  F11
===============================  ==================  ==================  ==================
placed slack, platform RC        -54.5 ps            -48.1 ps            -70.1 ps
clk arrival at the tree stage    \-                  303.6 to 393.7 ps   318.1 to 412.2 ps
setup after the tree's repair    +1.1 ps             -154.1 ps           -11.5 ps
hold buffers                     5,545               8,410               8,825
global route                     overflow at round   no overflow after   no overflow after
                                 18 (stopped)        9 rounds            5 rounds
M6 demand                        \-                  415,581             496,275
wire length                      \-                  1,423,242 um        1,448,060 um
setup after global routing       \-                  -51.6 ps            -24.5 ps
===============================  ==================  ==================  ==================

The slacks are the flow's own, at the slow corner. The placed slack's worst
path in H1 and F11 is a scan-enable path into ``u_tag_main``, which the
sign-off's function mode does not time. H1's repair after the tree left
-154.1 ps on a clock gate's enable, where an AND3x1 drives the enables of
eight copies of a port response gate with a 449 ps slew; the repair at
global routing took it to -51.6 ps.

The strips take the corridor's crossings from one a way to one a selected
bit, and H1 routes without overflow on the reserves on which F10 did not.
Whether the east bank's upper clock nets then route near their length is
not known until H1 is routed in detail. Not checked: detailed routing,
sign-off, the scan chains and the equivalence of the kept-hierarchy
netlist, and the flow's checks on names with the bank prefix
(``u_bank_east/...``), which the datapath patterns now match as
``u_bank_*[./]wdata_q*``.

H1's stages up to global routing became those of run F12, which routed
them in detail and was signed off (``runs/f12_bank_selects.rst``).
