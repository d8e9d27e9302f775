============================================
Run T2: Load of the Clock-Gate Copies
============================================

T2 is a trial of the clock-tree stage alone, judged on estimated wires. It
starts from F15's placement (commit 3c67cad; the stages up to placement
were kept by their stamps in a copy of F15's build folder) and runs ``make
cts`` with the change to ``flow/cts.tcl`` that this record's commit makes.
It was not routed.

-----------------------------
1. Where F15's tree spends
-----------------------------

``scripts/clock_levels.tcl`` on F15's tree-stage database (4_cts.odb) at
SS, wires estimated from the placement, summarised by
``scripts/clock_levels.py`` (ps; the stage runs from a driver's input to
its latest load; the three slowest drivers of each level are left out here)::

    clk_trunk_0  n=   1 in-arr min/med/max   21.3   21.3   21.3  stage(in->last load) min/med/max   69.9   69.9   69.9
    clk_trunk_1  n=   1 in-arr min/med/max   91.1   91.1   91.1  stage(in->last load) min/med/max   62.0   62.0   62.0
    clk_tap      n=   1 in-arr min/med/max  153.1  153.1  153.1  stage(in->last load) min/med/max   59.8   59.8   59.8
    clk_top      n=   8 in-arr min/med/max  193.7  210.2  212.9  stage(in->last load) min/med/max   38.6   45.8   52.0
    clk_upper    n=  32 in-arr min/med/max  227.8  253.0  264.9  stage(in->last load) min/med/max   31.3   45.1   62.6
    clk_middle   n= 131 in-arr min/med/max  258.9  290.8  327.5  stage(in->last load) min/med/max   28.1   38.9   54.7
    clk_leaf     n= 304 in-arr min/med/max  289.5  311.6  361.0  stage(in->last load) min/med/max   18.8   25.3   37.8
    gate         n= 422 in-arr min/med/max  291.1  346.2  375.5  stage(in->last load) min/med/max   17.8   36.9   47.1

From the same lines (the latest load's arrival of each driver), the
latest register of a clock-gate copy arrives at 383.1 ps (median over the
copies) against 336.9 ps for a leaf buffer's, and the latest register of
the tree (417.5 ps) is a gated one. Of the 46 ps, 34 ps lie ahead of the copy:
a copy's input arrives later than a leaf buffer's, although both hang on
the same middle nets. The Liberty views give the cause: the clock pin of
``ICGx8DC`` is 5.75 fF (LVT) or 5.94 fF (SLVT) at SS, the input of
``BUFx16f`` 2.34 fF, and the middle level counted each as one load, so a
middle net of ten gate copies carried 2.5 times the pin load of one of ten
leaf buffers. The other 9 ps are the LVT copy itself (33.2 ps from clock to
gated clock against 24.1 ps through a leaf buffer).

-----------------------------
2. Change
-----------------------------

- The middle level counts a gate copy's clock pin as 2.5 loads (its pin
  capacitance over a leaf buffer's), against the limit of 10, so middle
  nets with copies get fewer loads.
- The copies are ``ICGx8DC_ASAP7_75t_SL``, as the clock buffers are SLVT.

-----------------------------
3. Result at the tree stage
-----------------------------

``scripts/clock_report.tcl`` on each tree-stage database, wires estimated
from the placement, and the tree stage's own log:

=================================  ==================  ==================
Figure                             F15                 T2
=================================  ==================  ==================
middle and upper buffers           131, 32             205, 45
insertion at SS, FF (est.)         417.5, 319.6 ps     403.2, 312.9 ps
skew at SS, FF (est.)              108.3, 94.7 ps      97.0, 88.7 ps
gate copy stage, median            36.9 ps             29.4 ps
gate copy input, median            346.2 ps            345.1 ps
setup after the tree (SS, est.)    -83.58 ps           -2.78 ps
hold after the tree (FF, est.)     +2.19 ps            +7.18 ps
hold buffers of the tree's repair  8,568               4,317
=================================  ==================  ==================

The copies' stage fell by 7.5 ps, but their input arrival hardly moved:
with more middle nets, the upper level has 45 buffers and its stage grew
(median 47.7 ps against 45.1 ps). The tree's repair needed half the hold
buffers and ended 81 ps better in setup. On F15, the tree stage's
estimate read insertion 41.5 ps and skew 1.1 ps higher than the
sign-off extraction of the routed layout; T2 has not been routed, so its
routed figures are not known.

-----------------------------
4. Not checked
-----------------------------

T2 stopped at the tree stage: no global route, no routing, no sign-off.
The SLVT share of the 422 SLVT copies was not measured (F15: 11.9% against
25%). The levels were read at SS only.
