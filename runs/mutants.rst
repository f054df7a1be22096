Mutant check
============

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules
     - Control logic
   * - first bench
     - ``7c53e97``
     - 23 of 30 (2 proved equivalent)
     - 17 of 20
   * - whole-table readback, header boundary tests
     - ``169fd70``
     - 26 of 30
     - 19 of 20
   * - shared ring table select
     - ``e18f203``
     - 26 of 30
     - 19 of 20
   * - last header codeword at its decision boundary
     - ``96a115b`` (CI and make signoff)
     - 27 of 30
     - 19 of 20
   * - demapper arrays renamed (draw 30 becomes 31, new draw 10)
     - ``c5ae738`` (make signoff)
     - 26 of 30
     - 19 of 20

The first run's survivors were stuck bits in table entries that no frame
used, an entry whose clock gate never opened, a stuck bit in the first
stage of the header transform and the header error decision. The AXI run now
writes every entry with a pattern and its complement and reads them back, and
the noise run sets HDR_MIN exactly at each header's own correlation and one
above it, so those are caught.

A later reading of the header error mutant (the update condition inverted)
showed the old reading wrong: the flag is then written last at step 133,
before the compare of the last codeword (u = 63) reaches the maximum, so a
frame whose header is codeword 63 is misjudged. No case had sent one. The
noise run now sends modcods 0x3F and 0x7F at their own HDR_MIN and one above
it, and the mutant is caught.

Four survivors remain. Two are proved to change no output; the other two
cannot change an output in a run that the bench could afford, and stand in
tb/pending with the same reasons:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test sees it
   * - HEADER_ERRORS bit 14 stuck at 0 (draw 16)
     - needs 16,384 frames with a header error, at least 321 symbols each
       (about 5.3 million cycles); the ten runs take about 320,000
   * - label bit 4 stuck at 0 in group 1 of the demapper (draw 25)
     - proved equivalent: group 1 holds a ring of 4, 8 or 12 points with
       label base 0 or 4 in every constellation code, so its labels lie in 0
       to 15, and ``make prove-labels`` proves by induction that bit 4 of
       each of its labels is 0 from a start of zeros under any inputs
   * - slot index 2 read as 3 for label bit 4 in group 2 (draw 30)
     - the read takes slot 3 of the three-slot array, which reads 0 in
       Verilator, so slot 2 leaves the candidates whose bit 4 is 1; in
       32APSK and 64APSK every label of group 2 has bit 4 set and slot 2
       never has a cosine above both other slots (the model checks all 4,096
       phases, test_group2_slot_never_strictly_nearest), so the group's
       winner, the lower slot on a tie, never comes from it; in the other
       codes no label of group 2 has bit 4 set
   * - the enable of the correlation's sign register stuck at 1 (draw 98)
     - proved equivalent: the sign is read only where compare is 1, and
       ``make prove-sign`` proves that the cycle before each such cycle
       advanced the transform, so the register holds the same value there
       whether or not it loads in other cycles

Draw 30's reading comes from the reference model, not from a proof, and is
listed as a weakness of the bench. Its earlier reading took the mutant for a
swap of slots 0 and 1; the mutated netlist (mutants/mutated.v of the sign-off
run) shows that it moves slot 2's read to slot 3, outside the array, and the
reading above replaces it. The model test has a deliberately wrong twin for
the middle slot, which wins at most phases, so it is seen to fail. The
sign-off command's own proof left draws 25 and 98 undecided within its
minute, so they still count as survivors there.

Proofs of draws 25 and 98
-------------------------

scripts/prove_invariants.sh binds a harness into the RTL, keeps only the
logic that feeds its assertions, and runs Yosys's temporal induction from a
start of zeros with any inputs; it passes only where the induction step is
proven. Both proofs run in CI (``make prove-labels prove-sign``), and
``BAD=1`` runs each one's bad input.

``make prove-labels`` binds tests/formal/group_labels.sv into the demapper at
K = 3: an assertion that bit 4 of each label that group 1's select stage
holds is 0, and two supporting invariants (group 1's ring type is 4, 8 or 12
points; the 12-point ring has the window 2 - K). The candidate stage's phase
input is cut free. Its first run proved all five assertions with an
induction of length 4, in about 50 s. The bad input asserts bit 3 (8PSK and
the 12-point ring use it) and fails with a run from zeros of 15 cycles that
sets it; a run with too few steps (``MAX_STEPS=2``) fails as not proved.
A first try over the whole demapper, without the supporting invariants and
without cutting the logic down, proved the base case to eight cycles but
never closed the induction.

``make prove-sign`` binds tests/formal/sign_enable.sv into acm_backend: an
assertion that the header decoder's compare is 1 only in a cycle after one
that advanced the transform, with supporting invariants that tie the
decoder's step count and flush to the symbol input's index and open frame.
Its first run proved all six with an induction of length 2, in about a
minute. The bad input claims the same of every step, and the first header
symbol of a run from zeros breaks it in 2 cycles; ``MAX_STEPS=1`` fails as
not proved. With that assertion, both designs load the register in the
cycle before each cycle that reads it, from the same transform, so the best
sign and the decoded modcod are equal.

Both proofs take the asynchronous resets as acting at clock edges (Yosys's
async2sync) and leave out every register that does not feed an assertion;
the SRAM and the clock gate cell stand in the sign proof's sources only so
that the top can be read, and no assertion depends on them.

Draw 10 after the pair arrays of llr_bit were flattened
-------------------------------------------------------

When ``pair_distance`` and ``pair_found`` in rtl/llr_bit.sv became
one-level arrays indexed 2 v + h, the mutant draw shifted by one. Draw 30
is now draw 31, the same change (the mutated netlist reads group 2's
``label_c`` at ``{1, 0 ^ select}`` in both), and a new survivor appeared:

::

   survivor 10 (all): rtl/llr_bit.sv:56: bit 1 of a constant inverted in
   'pair_found[2*v+1]', in the logic of u_soft_demapper.g_bit[1].u_llr.least_found
   (Yosys's $memrd_v2, pin ADDR, bit 1 of 2)

The loop is unrolled before the draw, so each read has a constant address.
The mutated read is the one for v = 1, whose address 3 becomes 1 (the
netlist has ``pair_found[{1 ^ select, 1}]``), and the read for v = 0 is left
as it was. No read leaves the array. For LLR bit 1 the mutant forms

.. list-table::
   :header-rows: 1

   * - Design
     - ``least_found[1]``
   * - RTL
     - ``pair_found[2] || pair_found[3]``
   * - mutant
     - ``pair_found[2] || pair_found[1]``

where pair 2 is groups 0 and 1 with bit 1 set, pair 3 is groups 2 and 3 with
bit 1 set and pair 1 is groups 2 and 3 with bit 1 clear. The two differ only
if groups 0 and 1 have no candidate with bit 1 set. Group 0 holds the
4-point ring in every code but 8PSK, and its slots take at least three
different points of it, of which one has label 2 or 3. In 8PSK, groups 0
and 1 take 2K consecutive points of the 8-point ring, and only four
consecutive points (labels 5, 4, 0 and 1) have bit 1 clear. So the found
flag of value 1 never changes, and neither does the LLR.

``make prove-pairs`` proves this on the RTL at K = 3. It binds
tests/formal/bit_pairs.sv into the demapper with the assertion
``pair_found[2] || pair_found[1] == pair_found[3]`` in LLR bit 1 and two
supporting invariants (group 0's ring type is the 4-point or the 8-point
ring, and with the 8-point ring group 1 has it too, with windows -1 and 5).
The assertion is skipped in the first six cycles, while the zeros of the
start state still fill the stages from the ring type to ``pair_found``,
because label 0 in every slot fits no window. No symbol can reach that stage
before cycle 17, since the valid flags are reset. The phase is cut free.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make prove-pairs``
     - proved, induction of length 6, about 50 s
   * - ``make prove-pairs BAD=1`` (the claim for LLR bit 2)
     - fails, a run from zeros of 6 cycles breaks it
   * - ``MAX_STEPS=2 scripts/prove_invariants.sh pairs``
     - fails as not proved

The reference model gives the same reading for K = 3 to 6 over all 4,096
phases of every code (tests/test_model.py,
test_value_one_of_bit1_found_without_pair_3). Its twin for LLR bit 2 fails
at 16APSK, K = 4, where groups 0 and 1 can lack value 1.

The sign-off command still reports draw 10 as surviving, so it counts as a
survivor there.
