=============================================
Run F11: No Reserve on M6, Stopped in Routing
=============================================

F11 is ``make signoff`` of commit 162e859 in a clean clone, with ``build/``
under /var/cache and eight threads. Against F10 it adds RTL freeze change 4,
60 ps of extra hold uncertainty on the refill buffer's clock pins during the
repair after the tree (commit 37b2a7c), and the global-route reserves of
F10's trial B: none on M6, 15% on M5 and 5% on M7. It was stopped in its
thirteenth round of detailed routing.

---------------------------
1. Stages before routing
---------------------------

=======================================  ======================
Figure                                   F11
=======================================  ======================
placed slack, platform RC, ideal clocks  -70.1 ps at ``u_port0.rsp_rdata[4]``
clk arrival at the tree stage, SS        318.1 to 412.2 ps, mean 362.5 ps
setup after the tree's repair            -11.5 ps (flow's count)
hold after the tree's repair             +9.7 ps
hold buffers                             8,825 (F10: 5,545)
global route                             no overflow after 5 rounds, 14 min
setup after global routing               -24.5 ps (flow's count)
=======================================  ======================

The extra hold uncertainty applies to every path into the refill buffer,
its scan inputs included, so the shift paths between its 512 registers took
hold buffers as well: about 3,300 more than F10 in all.

------------------------
2. Detailed routing
------------------------

The router's violation count fell far more slowly than F9's, on the same
grid and thread count:

=========  ======  ======  ======  =====  =====  ====  ====  ====  ====  ====  ====  ====  ====
Round      0       1       2       3      4      5     6     7     8     9     10    11    12
=========  ======  ======  ======  =====  =====  ====  ====  ====  ====  ====  ====  ====  ====
F9         45,670  11,077  10,059  1,037  279    111   73    52    52    17    17    11    11
F11        49,626  13,685  12,681  2,458  1,243  875   753   646   524   488   427   380   368
=========  ======  ======  ======  =====  =====  ====  ====  ====  ====  ====  ====  ====  ====

The report of round 10 (``5_route_drc.rpt-10.rpt``) holds 427 markers, 368
of them at x 160 to 220 um and y 80 to 200 um, the spine's east part and
the corridor over the east bank's inner column, and 289 on M6 (254 metal
spacings, 129 shorts). With no reserve the global route had filled M6 up to
its last track there, which the detailed router could not keep. The run
was stopped, and its database kept no further.

------------
3. Outcome
------------

The global-route reserves went back to 5% on M6 and M7 (commit 5b9283a),
on which F10's tree had overflowed, and the corridor's demand is cut
instead by the way selects of trial H1, which routed globally on those
reserves without overflow (``runs/h1_bank_selects.rst``). Run F12 is that
design. Not checked on F11: the clock report, sign-off and the hold
uncertainty's effect on the routed refill inputs.
