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
