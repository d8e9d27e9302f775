=========================================
Trial T3: Hold Margin at Port 1's Inputs
=========================================

T3 is a trial of the tree stage and the global route on F17's placement,
four threads, in a clean clone of commit ec45fe3 with F17's build folder
copied up to the placement stamps. Its one change to ``flow/post_cts.tcl``
was not committed; it is given here in full. It answers F17's hold misses
at FF at port 1's inputs (``runs/f16_f17_tree_and_ring.rst``, section 5):
70 of the 177 endpoints, whose registers are clocked through the request
clock-gate copies about 85 ps after the register that the input delays
count from.

-------------
1. The change
-------------

Placed after the refill buffer's margin, and taken back with it after the
repair::

    set port1_clock_pins [get_pins -quiet {u_port1.address_q*/CLK u_port1.g_request*.wstrb*/CLK}]
    utl::info FLW 49 "[llength $port1_clock_pins] port 1 request register clock pins carry 30 ps more hold uncertainty in the repair."
    set_clock_uncertainty -hold 40 $port1_clock_pins
    ...
    unset_clock_uncertainty -hold $port1_clock_pins

The tree stage printed::

    [INFO FLW-0049] 384 port 1 request register clock pins carry 30 ps more hold uncertainty in the repair.
    [INFO RSZ-0032] Inserted 4913 hold buffers.
    worst slack max -2.78
    worst slack min 7.18

----------
2. Figures
----------

The hold figures at FF are from an OpenSTA session on each tree-stage
database (``4_cts.odb``) with the FF libraries only, the flow's layer RC
(``flow/parasitics.tcl``), the function-mode constraints and wires
estimated from the placement, by a script outside the repository. The
sign-off figure is F17's.

=========================================  ==============  ==============
Figure                                     F17             T3
=========================================  ==============  ==============
hold buffers of the tree's repair          4,316           4,913
setup after the tree (SS, est.)            -2.78 ps        -2.78 ps
hold, p1_req_addr[9] inputs (FF, est.)     +20.2 ps        +50.5 ps
hold, p1_req_wstrb inputs (FF, est.)       +16.8 ps        +46.7 ps
hold, every p1 input (FF, est.)            +16.0 ps        +16.0 ps
endpoints under 20 ps of hold (FF, est.)   11,771          11,420
global-route rounds to no overflow         15              6
global-route wire                          1,438,049 um    1,421,319 um
setup after global routing                 +0.02 ps        +5.21 ps
hold at p1_req_addr[9], sign-off (FF)      -27.3 ps        not routed
=========================================  ==============  ==============

The margin cost no setup at the tree stage: the input paths of port 1 have
room, unlike the memory port's write-data inputs of F17a. The worst input
of port 1 in both is a write-data input (``u_port1.g_request[7].wdata[84]``,
+16.0 ps), which the change leaves out; two such inputs missed in F17.

---------------
3. Reading
---------------

At ``u_port1.address_q[133]`` F17's tree-stage estimate read +20.2 ps and
its sign-off -27.3 ps, a difference of 47.5 ps. T3 raises the estimate by
about 30 ps, which by that difference would leave the sign-off near -17 ps
at the same endpoint. A margin that closes these inputs must cover the
whole difference, about 50 ps more than the plain 10 ps (60 ps, as the
refill buffer carries), and take in port 1's write-data registers.
T3 therefore was not carried into the flow. The difference itself (the
gated branches clocked later after routing than estimated) is the same
cause that keeps the skew above its limit.

The drop in global-route rounds (15 to 6) comes with 597 more hold buffers
in other places; it was not traced, and it is not taken as a gain of the
change.

--------------
4. Not checked
--------------

- T3 was not routed in detail and has no sign-off.
- A 60 ps margin, and one on port 1's write-data registers, were not
  tried.
- The scan-input misses at FF (about 100 endpoints in F17) are not
  addressed by this change.
