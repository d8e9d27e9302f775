===================================
Run C8: Proof of Sign-off Mutant 22
===================================

The sign-off command's mutants group leaves two survivors on the RTL of
change 4, mutants 13 and 22. Mutant 13 already had a Yosys proof. This run
adds one for mutant 22, which the earlier records left to a reading of the
RTL. The RTL and the bench are unchanged.

1. The mutant
-------------

The function groups were run on the unchanged tree, into their own folder,
to draw the mutants afresh::

    signoff run signoff/l2c_slice.toml -j 4 --only design,bench,mutants --out <folder>

All three groups passed with the figures of run C7b (28 of 30 and 20 of 20
caught), and the survivors were 13 and 22. The mutants group lists the
second as::

    rtl/l2c_maintenance.sv:77: bit 29 of the value after 'pushed = tag_lookup_q;' stuck at 1,
      in the logic of u_maintenance.pushed (Yosys's $mux, pin Y, bit 29 of 47)

That select picks among the tag pipeline, the error log and the scrubber,
and it is taken whenever ``execute_push_q`` is low. Bit 29 of ``lookup_t``
is tag bit 11 (address bit 24). The mutant therefore sets that bit in every
request that the queue takes from those three sources, which are tag checks
without a report and the scrubber's row checks. The sign-off's own proof
attempts on it ended without a result, as in the earlier runs.

2. The proof
------------

The proof compares the whole slice with a copy whose queue carries the
mutant (``tests/proofs/maintenance_tag_bit.ys``). No smaller module serves,
because the queue's head port and the lookup registers of the arbiter, both
tag pipelines and the datapath all differ in that bit. The model is built
from the RTL as follows:

- Each gated register becomes an enable register of ``clk``, with the kit's
  clock gate modelled by its latch, and the run fails if any register is
  left on another clock than ``clk`` or ``ring_clk``.
- The 20 macros are cut out. Both copies read the same free read data, and
  every macro pin is compared.
- The ``ring_clk`` registers are cut out in the same way. Both copies see
  the same free register state, and every register input is compared.
- The asynchronous resets are modelled as changing between clock edges
  (``async2sync``).

Observers (``tests/proofs/maintenance_tag_bit_observers.sv``) are bound
into both copies and read only. Each shows a register with tag bit 11
cleared where the lookup held is a row check or an unreported tag check of
the maintenance source. The registers that they cover are listed below.

===================  ==========================================  ==============================================
Module               Registers                                   Observer
===================  ==========================================  ==============================================
maintenance queue    four entries, stage E and tag requests      tag bit 11 cleared for the two kinds
arbiter              lookup register                             tag bit 11 cleared for the two kinds
both tag pipelines   result lookup                               tag bit 11 cleared for the two kinds
both tag pipelines   hit vector, hit way, poison hit             all cleared for the two kinds without a hit
tag checker          two delayed lookups                         tag bit 11 cleared for the two kinds
datapath             stage R and stage E records                 tag bit 11 cleared for the two kinds
error log            data and tag log addresses                  tag bit 11 cleared while the log flag is low
===================  ==========================================  ==============================================

The observer of the unmutated queue also states that every request offered
by the tag pipeline or the scrubber is of those two kinds. The mutated
copy's observer drives 1 there, so matching the two proves the statement.

Only ports, registers and observers are matched, and the raw tag bit of
each register above is kept apart. The base case is a SAT proof that the
two copies agree on every matched signal from a start of zeros (1,646
assertions). The induction step then shows that agreement in one cycle
gives agreement in the next: ``equiv_struct`` merges shared logic forward,
``equiv_simple`` proves the matches that need no earlier cycle, and
``equiv_induct -seq 1`` proves the rest in one step.

A second run of the same script takes the queue of
``tests/cases/maintenance_execute_tag_bit.patch``, which sets the same bit
on the requests of stage E instead. A line drop compares its tag with the
entry, so that change reaches the ports, and the proof must fail. The bench
confirms it. With the patch applied to a copy of the tree,
``--only design,bench`` failed in the errors run alone::

    FAIL  bench        15 of 16 items passed, 116 s
    ERROR 49688125 cycle 39751: read of a poisoned line:  read of 00c00a640 on port 0 got no rsp_error

3. Results
----------

``python3 -m pytest tests/test_mutant_proofs.py -q`` passed::

    4 passed in 183.39s (0:03:03)

The two slice proofs run side by side. The lines of the mutant's log were::

    SAT proof finished - no model found: SUCCESS!
    Proving induction step 1. (2416695 clauses over 923851 variables)
    Proof for induction step holds. Entire workset of 2458 cells proven!
    Of those cells 14620 are proven and 0 are unproven.

The patched queue gave::

    Proof for induction step failed. Trying to prove individual $equiv from workset.
    Of those cells 14616 are proven and 4 are unproven.
    ERROR: Found 4 unproven $equiv cells in 'equiv_status -assert'.

The four are bit 29 of the observed queue entries. The results are compared
below.

=================  =====================  ==================  ==========  =========  ==========
Queue              Base case              Induction step      Proven      Unproven   Yosys time
=================  =====================  ==================  ==========  =========  ==========
mutant 22          holds                  holds               14,620      0          150 s
stage E tag bit    holds                  fails               14,616      4          178 s
=================  =====================  ==================  ==========  =========  ==========

4. What the proof covers
------------------------

For any inputs, any macro read data and any ``ring_clk`` register state,
mutant 22 changes no output port of ``l2c_slice``, no macro pin and no
input of a ``ring_clk`` register in any cycle after a start of zeros. The
proof is of the RTL as Yosys reads it with ``read_slang``, not of a
netlist.

The sign-off's count is unchanged. Its mutants group draws mutant 22 again
on every run and counts it as a survivor, since its own proof stays
undecided. The bar allows for it, as before.

The blacklist and the observers name registers and bit positions of
``lookup_t``. A change of that record or of those names should make the
proof fail, because the raw tag bit would then be matched, but this was not
tried. Run C8 left the scrubber's proof of mutant 13 unchanged.

5. Base case of the scrubber proof (run C8b)
--------------------------------------------

Run C8b adds a base case to the scrubber's proof of mutant 13
(``tests/proofs/scrubber_decode.ys``), a SAT proof with 86 assertions that
the two copies agree just after reset, with every register that the reset
clears at zero and ``data_q`` and ``code_q`` free but alike in both copies.
The clock gate of those two registers is now modelled by its latch as in the
slice proof, and ``equiv_simple -seq 1`` and ``equiv_induct -seq 1`` prove
all 1,611 matches in 2.5 s of Yosys time. The decode that flags clean rows
still fails with the base case holding and 96 matches unproven, and
``python3 -m pytest tests/test_mutant_proofs.py -q`` passed (``4 passed in
176.65s``).
