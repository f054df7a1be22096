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

The first run's survivors were stuck bits in table entries that no frame
used, an entry whose clock gate never opened, a stuck bit in the first
stage of the header transform and the header error decision. The AXI run now
writes every entry with a pattern and its complement and reads them back, and
the noise run sets HDR_MIN exactly at each header's own correlation and one
above it, so those are caught.

Five survivors remain, and none of them can change an output in a run that
the bench could afford:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test sees it
   * - HEADER_ERRORS bit 14 stuck at 0
     - needs 16,384 complete frames, about 18 million cycles
   * - label bit 4 stuck at 0 in group 1 of the demapper
     - group 1 holds ring 1 (labels 4 to 15) or the ring of QPSK and 8PSK
       (labels 0 to 7), so bit 4 is never 1
   * - slot index of the label inverted in group 2
     - the only label bit that differs between the swapped slots' reads is
       bit 4, which is equal for every candidate of group 2 in each
       constellation (checked in the model for every bit, value and slot)
   * - the header error update condition inverted
     - the flag is then also written on the transform's other steps, but the
       last write before the table capture uses the final maximum, so the
       captured value is the same
   * - the enable of the correlation's sign register stuck at 1
     - the transform's output does not change while it is not advancing, so
       reloading the sign in those cycles reloads the same value

The last two readings come from the RTL, not from a proof, and are listed as
weaknesses of the bench.
