=================================================
Run C3: Directed Tests for the Mutant Survivors
=================================================

Three directed tests were added to the testbench, one to the errors run and
two to the resets run, aimed at the five mutants that survived C2. The bench
still has nine runs. The function groups were run with the new bench, first
without and then with the mutants::

    signoff run signoff/l2c_slice.toml -j 3 --only lock,design,bench --out build/verif/bench
    signoff run signoff/l2c_slice.toml -j 3 --only lock,design,bench,mutants --out build/verif/mut

The verdict lines of the first run were::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 17 s
    PASS  bench        13 of 13 items passed, 110 s
    figures: bench_hit_latency_cycles=6 bench_read_hit_bits_per_cycle=128 bench_hit_under_miss_bits_per_cycle=128

The second run drew the same 30 mutants as C1 and C2. It failed only on the
row in ``signoff/pending``, which nothing failed under any more::

    FAIL  mutants      2 of 3 items passed, 622 s
            fail pending/all: nothing fails under the pending row l2c_slice:mutants:all: remove the row

The row was removed, and the same command with ``-v`` then gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        13 of 13 items passed, 175 s
    PASS  mutants      2 of 2 items passed, 605 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    SIGNOFF PARTIAL l2c_slice (not signed off): 4 passed; not run: coverage, gatesim, ...

1. Survivors
------------

The five survivors of C2 and their verdicts in C3 are listed below, with the
run that caught each.

=====  ==============================================================  =========================
No.    Mutant                                                          C3
=====  ==============================================================  =========================
9      a syndrome-decode term of the main tag decoder of way 4         caught, errors run
       stuck at 0
14     a syndrome constant of the scrubber's word-3 data decoder       survives, changes no port
       inverted
23     bit 29 of a queued maintenance request stuck at 1               survives, changes no port
25     bit 1 of the initialisation sweep's next row inverted           caught, resets run
28     the ring-reset output of the clk-side ring synchroniser         caught, resets run
       inverted
=====  ==============================================================  =========================

2. New tests
------------

Each test was first tried against a copy of the RTL outside the repository
with its mutant written in by hand, and the failures quoted below are from
those trials. The sign-off's own mutant runs then failed in the runs named in
the table above.

Tag bits in every way (errors run). After a reset of ``clk``, with the
scrubber off and the retirement threshold at 0, each of the 32 bits of the
tag entry is flipped once in every way. Each round takes a fresh set and eight
lines, which the pseudo-LRU choice places in the eight ways. The flip is made
on the install in even rounds and on the dirty bit of a write hit in odd
rounds, and a read of the line must then hit with normal data. Each round
checks the one log entry (cause 3, set, a unit syndrome for a check bit and a
new weight-3 syndrome for a payload bit) and that the overflow count has grown
by the other seven. At the end every way must have counted exactly 32
corrections, with no way retired. Mutant 9 makes a one-bit error in bits 1,
15, 20 or 28 of way 4 uncorrectable in the main pipeline alone. The first
such read (bit 1) got ``rsp_error``, and ``fault_uncorrectable`` and
``fault_lockstep`` rose.

Rows after a reset of ``clk`` (resets run). With the scrubber off, lines are
installed in sets 1 to 3 so that both rows of two ways in each of these sets
hold a one-bit error that nothing reads. After a reset of ``clk`` with the scrubber
on, a row of set 4 is marked the same way. The scrubber must then report that
one correction and no other, because the sweep has rewritten the older rows.
Mutant 25 leaves rows 1 and 2 (set 0 half 1 and set 1 half 0) unswept, and
the scrubber logged the error left in row 2 first.

An injection armed across a reset of ``clk`` (resets run). An injection is
armed, ``rst_n`` is held for 40 cycles, and ``INJECT[0]`` must still read 1
after the sweep. The next read of the line must then be corrected and logged.
This is done twice, so that the clk-side injection-done toggle is 1 at one of
the resets, and once more with the injection armed while ``rst_n`` is
asserted. Mutant 28 lets a reset of ``clk`` alone clear that toggle, which
the ring takes as a finished injection and drops the arming. ``INJECT`` read
``0x90`` after the sweep, and the read was not corrected.

After every reset of ``clk`` the scrubber passes over most rows of set 0.
Its first reads fall due while the sweep writes every way, and it passes over
one row and way in each 16-cycle interval in which it cannot read, so row 0
and most of row 1 wait a whole pass of 32,768 cycles. In a trial with set 0
marked as well, mutant 25 was first seen in row 1, so the last ways of row 1
are read as the sweep ends. The rows test therefore marks sets 1 to 3 only.

3. What stays uncaught
----------------------

Mutant 14 changes the constant of one predecode term of the scrubber's
word-3 decoder from 8 to 9. The scrubber uses only whether each word is
corrected or uncorrectable, and it raises a maintenance request on either.
Since uncorrectable is a nonzero syndrome that is not corrected, that OR is
the same as a nonzero syndrome whatever the decode terms say, except where
a term matches a zero syndrome. The mutated term matches 9, so the request
is raised exactly when the syndrome is nonzero, as before. The row is then
read again through the main corrector, which logs, counts and repairs it.
No port can see the mutant.

Mutant 23 sets bit 29 of a queued maintenance request. That bit is bit 11
of the lookup's tag field (address bit 24). It reaches only the requests that
the tag pipeline, the retirement check and the scrubber push, which are tag
checks and row checks. These address their set, half and way, take the
line address for the log, the injector and the write-back from the tag entry
that they read, and never log a tag error themselves. Line drops, whose tag
is used, come from the execute stage and bypass the mutated select. No port
can see the mutant.

Both were left undecided by the sign-off's proof within its time, so they
count as survivors. The bar allows for them.

4. Bench time
-------------

The cycles of each run, and the CPU time of each simulation after C3, are
listed below. The times were taken from the nine runs one after another on a
quiet machine, where they add up to 16.4 s. The two sign-off runs above were
made while other jobs loaded the machine and measured 20.7 s and 27.7 s of
simulation (``rtl_simulation_s``). The bench entry in ``design.json`` states
21 s, against the limit of 40 s.

==================  ==========  ==========  ==========
Run                 C2 cycles   C3 cycles   C3 s
==================  ==========  ==========  ==========
workload            13,315      13,315      0.45
collisions          32,213      32,213      1.02
misses              30,346      30,346      0.88
errors              181,074     245,367     11.27
resets              12,896      23,232      0.92
ring                22,493      22,493      0.59
lockstep            8,113       8,113       0.43
random, seed 1      18,280      18,280      0.36
random, seed 2      18,478      18,478      0.48
total               337,208     411,837     16.4
==================  ==========  ==========  ==========

The tag test adds 64,293 cycles to the errors run, which remains the longest,
and the watchdog of 400,000 cycles per run is kept.
