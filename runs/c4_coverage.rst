=======================================
Run C4: Function Groups with Coverage
=======================================

The function groups of the sign-off command, now with coverage and size,
were run on the bench of C3, as CI runs them::

    signoff run signoff/l2c_slice.toml -j 4 --only lock,design,bench,coverage,mutants,size --out build/signoff/fn1

Its verdict lines were::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  design       14 of 14 items passed, 17 s
    PASS  bench        13 of 13 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  mutants      2 of 2 items passed, 558 s

The coverage items read::

    lines 99.666 % (at least 90), 1194 of 1198 covered; not rtl/l2c_maintenance.sv:76, rtl/l2c_maintenance.sv:77, rtl/l2c_refill.sv:181, rtl/l2c_refill.sv:182
    branches 98.185 % (at least 90), 487 of 496 covered

The nine branches left are two saturating counters of the error log, the
eviction request's arm of the maintenance queue's push select, the refill
state's default arm and the other-entry arms of the refill loop (one entry
is built), a ring read refused by a reset of ``clk``, a ring command while a
crossing is outstanding, and a scrubber row check that waits for the queue.

A probe of the eviction arm showed that the threshold retirement's request
for a tag check of its set is present for one cycle only and, in the one
case the bench produces, loses the queue's single push to another request.
The scrubber's next pass clears the set instead. The frozen RTL keeps this,
and the README lists it as open.

A clean clone run as CI runs it (``bash .ci/run`` with an empty ``HOME``)
passed in about 25 minutes, the floorplan check reading 53.4% utilisation
at global placement on the fixed outline.
