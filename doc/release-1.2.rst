acm_backend release 1.2
=======================

These notes describe release 1.2 as it was released (tag ``v1.2``, commit
``967ad9a``). Release 1.2.1 found that its open equivalence item was a fault
of the reference netlist, not of the sign-off command: the row has left
tb/pending, and the ECO is signed off against a reference spliced into
release 1.1's synthesis (release notes of release 1.2.1).

Release 1.2 lets software restart the frame counters. A write to
FRAMES_DEMAPPED, FRAMES_ABORTED or HEADER_ERRORS subtracts the written bits
15:0 from that counter, so software that writes back what it has just read
starts a new interval and loses no event (interface specification, Counter
write-back). The change is a functional ECO on release 1.1's routed
database: the outline, the pins, the banks, the power grid and both clock
trees are release 1.1's, no existing cell has moved, and 184 cells that the
patch left dead are gone. Re-time the AXI interface on the 1.2 models
(integration notes, Release 1.2).

What changed from release 1.1
-----------------------------

* The RTL patch eco/rtl.patch: the AXI slave sets an axi_clk flop,
  ``counter_request``, when a counter write completes its handshake, and
  answers the write one axi_clk cycle later; the status registers deduct
  the value on the next clk edge, once, with a clk flop ``counter_taken``,
  and add any report of that cycle (specification, Counter write-back).
* The test patch eco/tests.patch: the bench's ``counters`` run, the rule in
  the reference model and the case generator, and model tests. Release 1.1's
  bench, cases and model stay as they are.
* The ECO stage eco/functional_eco.tcl on release 1.1's final database, with
  the patch planned by eco/plan_patch.py from the reference netlist, which
  synthesis makes from the patched copy with the counters' cones bounded to
  6.5 ns.
* The sign-off configuration signoff/acm_backend_eco.toml, with release
  1.1's limits, a ``[frozen]`` table from release 1.1's final database and
  the goals below. ``make signoff`` runs release 1.1's sign-off and then the
  ECO's. CI runs the ECO configuration's source checks on the patched copy.
* Views in views/1.2/, beside release 1.1's in views/.

.. list-table:: Targets of release 1.2
   :header-rows: 1

   * - Target
     - Release 1.1
     - Release 1.2
   * - function
     - writes to the counters ignored
     - the rule passes the bench on the patched RTL; latency 33 cycles, demap
       1,024 cycles, no frame lost
   * - existing cells moved
     -
     - 0
   * - cells removed
     -
     - 184, the cells that the plan counted as left dead
   * - cells added, at most 1,212 (twice the planned 606)
     -
     - 956: 604 cone cells, 2 flops, 349 repair cells and one buffer that
       splits a net after the route
   * - existing cells resized
     -
     - 0
   * - setup at ss, hold at ff, no lower by more than 0.010 ns
     - +0.711, +0.146 ns
     - +0.711, +0.146 ns
   * - ports, pins, pin order, outline, clock trees
     -
     - unchanged, but the two added flops on the trees

The figures are from the sign-off run named below. The routing of 2,171
nets changed: the patch's own and the neighbours that the router moved.

.. list-table:: Other figures, release 1.1 and release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1 (``42e8037``)
     - Release 1.2 (``1ae66c9``)
   * - setup slack at tt and ff, func
     - +2.355, +2.404 ns
     - +2.176, +2.284 ns
   * - setup slack at ss, shift
     - +2.813 ns
     - +2.766 ns
   * - cells, logic cells placed
     - 69,474 synthesized, 68,565
     - 70,810 in the reference netlist, 69,967
   * - power at tt on the workload, of it in the clock trees
     - 147.905 mW, 15.792 mW
     - 147.932 mW, 15.803 mW
   * - wire length
     - 4,668,030 um
     - 4,773,130 um
   * - scan chains
     - 16, 14,972 flops, longest 977
     - 16, 14,974 flops, longest 977 (chain 0 and chain 7 grew by one)

The workload writes no counter, so the power figure does not measure the
new logic.

What is signed off
------------------

Release 1.1's layout, the ECO's start, is signed off as before (release
notes of release 1.1), and ``make signoff-base`` signs it off again.

The ECO is not signed off. The whole sign-off run of ``acm_backend_eco`` on
``1ae66c9`` (the ECO's layout and views rebuilt by make from the committed
files, then ``signoff run signoff/acm_backend_eco.toml --record``, 64
minutes at 8 threads) ended SIGNOFF OPEN: 30 checks passed in both modes,
the goals 10 of 10, and only the equivalence check is open, as the fault of
the command that tb/pending lists (runs/, Sign-off excerpts). The bench,
gatesim on the reference and ECO netlists, coverage, the mutant check (27 of
30 and 19 of 20), frozen, slack, clocks, electrical, routing, antenna,
power, IR drop, DRC and LVS all passed, and the views in views/1.2/ equal
the rebuilt ones. The project's own checks on the same layout passed: the
scan shift through all 16 chains (14,974 flops), the equivalence checker's proofs of the
ECO's netlist against the patched RTL and against the reference netlist,
the four-state check on the reference netlist, and the view check of the
1.2 models (largest difference 7 ps, tolerance 20 ps).

The release run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a
clean clone of ``967ad9a``, rebuilt both levels from the committed files in
173 minutes. ``acm_backend`` ended SIGNOFF PASS (31 checks), and
``acm_backend_eco`` SIGNOFF FAIL with 31 checks passing and only the
equivalence check failing, since the release bars let the listed fault of
the command stand no more than any other open item. Both record checks
passed 18 of 18, with every figure equal to the record but the RTL
simulation time, both rebuilt checks passed, and the own checks passed on
both levels (runs/, Release run). ``make signoff`` therefore fails on the
ECO's equivalence check alone.

CI runs the ECO configuration's lock, design, bench, mutant and coverage
checks on the patched copy beside the release's: 15 of 15 steps passed on
a clean clone of ``f894fa6`` in 13 minutes 35 seconds, beside the release
run (17 minutes 20 seconds on ``ccc1258`` beside a sign-off run, and 23
minutes 32 seconds on ``1f446ce``, with the two source checks one after the
other).

Open items
----------

* The sign-off equivalence check leaves 127 product registers of the
  demapper's distance multipliers undecided between the ECO's netlist and the
  reference netlist. They are outside the patch: the ECO keeps release 1.1's
  synthesis of them, and the reference netlist is a new synthesis of the same
  RTL with another structure. The row stands in tb/pending as a fault of the
  command, and ``make eco-equiv-reference`` and ``make eco-equiv-final``
  prove the ECO's netlist equal to the reference netlist and to the patched
  RTL.
* The exact clk edge of a deduction is not visible at the ports. The bench
  checks it by its effects: the first read after the response, and the
  cases in which the core leaves reset around the deduction, which tell e3
  from e4.
* Release 1.1's open items stay: the clock power (15.792 against
  15.731 mW), the crossings' balance at ss against the hold uncertainty, the
  placed global route's gap check, the SRAM's typical-only view, the items
  that the sign-off run leaves out, and the mutant rows of tb/pending.
