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
     - this commit's bench (``make function-checks``)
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

Four survivors remain, and none of them can change an output in a run that
the bench could afford. They stand in tb/pending with the same reasons:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test sees it
   * - HEADER_ERRORS bit 14 stuck at 0 (draw 16)
     - needs 16,384 frames with a header error, at least 321 symbols each
       (about 5.3 million cycles); the ten runs take about 320,000
   * - label bit 4 stuck at 0 in group 1 of the demapper (draw 25)
     - group 1 holds a ring of 4, 8 or 12 points with label base 0 or 4 in
       every constellation code, so its labels lie in 0 to 15 and bit 4 is
       never 1
   * - slot index of the label inverted in group 2 (draw 30)
     - the only label bit that differs between the swapped slots' reads is
       bit 4, which is equal for every candidate of group 2 in each
       constellation (checked in the model for every bit, value and slot)
   * - the enable of the correlation's sign register stuck at 1 (draw 98)
     - the sign is read only at the compare steps 70 to 133, which run one a
       cycle while the decoder flushes, so the register holds the same value
       in the cycle that reads it

The readings of draws 25 and 98 come from the RTL, not from a proof, and
draw 30's from the reference model; they are listed as weaknesses of the
bench. An induction in Yosys's sat over the whole demapper, asserting that
group 1's label bit 4 is 0, proved its base case to eight cycles but failed
every induction step up to that length, for want of invariants on the group's
registers, so it proves nothing.
