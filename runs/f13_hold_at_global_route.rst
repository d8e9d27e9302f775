=============================================
Run F13: Hold Repair on the Global Routes
=============================================

F13 is ``make signoff`` of commit f1d550e in a clean clone, with ``build/``
under /var/cache and eight threads. Synthesis, floorplan and placement were
kept from F12 by their stamps. The tree was built again, since the macro
clock nets are now named without the kept bank's ``/``. F13 was stopped at
the start of detailed routing, and its change was taken back in commit
3ff4fae.

-----------
1. Cause
-----------

Every one of the 264 registers that missed hold at FF in F12 was clocked
later after routing than the tree stage had estimated. The clock arrival of
each of the 14,325 ``clk`` registers at FF was taken from F12's tree
database on placement parasitics and from its final database with the
sign-off's FF extraction. Routed, the median register arrives 24.8 ps
earlier than estimated, because the estimate takes every clock wire at M5's
resistance. Against that median, 437 registers arrive more than 20 ps late
and 113 more than 30 ps late, and the missing registers arrive 5.1 to
60.4 ps late, 19.8 ps at the median. The late registers sit under a few
middle nets of the tree, as the table shows.

=================  =========  ============  ===========  ===============
Middle net         Registers  Late, mean    Late, most   Hold misses
=================  =========  ============  ===========  ===============
``clk_middle_80``  113        45.5 ps       60.4 ps      41
``clk_middle_76``  110        25.9 ps       28.4 ps      23
``clk_middle_107`` 87         19.5 ps       23.6 ps      59
``clk_middle_108`` 104        19.4 ps       21.7 ps      47
``clk_middle_89``  60         14.6 ps       15.4 ps      36
=================  =========  ============  ===========  ===============

``clk_middle_80`` is driven from the east channel at (239.6, 139.7) um and
feeds three scrubber gate copies beside it and two leaf buffers and a
payload gate copy 47 um to the west. Its route climbs to y = 183 um to
cross the east bank's inner column and comes back down, 170 um of wire for
a half-perimeter of 88 um.

-----------
2. Change
-----------

The repair after global routing was given a hold margin of 5 ps, where it
had mended setup only since run F5. Global routes carry the tree's
detours, which the tree stage's estimate cannot see.

-------------
3. Result
-------------

The pass found 622 endpoints with hold violations on the global routes and
took 992 s. The tag macro input ``u_tag_ram2.u_macro/wd_in[60]`` stayed at
-53.9 ps for most of the pass, and it ended with the memory port's write
data 37.8 ps short (RSZ-0064). Its progress table counted up to 1,127
buffers before the count started again, and its closing line reads 259 hold
buffers (RSZ-0032), with the area 0.3% up. The binding of the regions after
it moved 249 other cells out of the main tag region (F12: 20). The worst setup slack after global routing read::

    F12   worst slack max -51.64
    F13   worst slack max -573.41

On placement parasitics the same database reads -107.1 ps, at
``u_mem_port.mem_req_wdata[67]``, from ``mem_req_ready`` through five hold
buffers that the pass had put on the D input of a register it judged early.
The path behind the global-route figure of -573.4 ps was not traced,
because the global routes were not loaded again. The run was stopped in
detailed routing, and the repair after global routing mends setup only
again.

---------------------
4. Left unchecked
---------------------

- The path of -573.4 ps on the global routes.
- Whether the hold pass or the regions' moves after it cost the setup.
- A hold pass limited to the late registers of the table, or extra hold
  uncertainty on their clock pins in the tree's repair, as for the refill
  buffer, was not tried.
