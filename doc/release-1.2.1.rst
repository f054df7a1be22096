acm_backend release 1.2.1
=========================

Release 1.2.1 signs off the counter write-back ECO of release 1.2. Its
layout, netlist, GDS and views are release 1.2's, byte for byte; what
changes is the reference netlist that the sign-off command's equivalence
check compares the ECO's netlist with. Release 1.2 used a fresh synthesis of
the patched RTL, whose demapper multipliers synthesis had restructured, and
the check left 127 of their product registers undecided. Release 1.2.1
splices the patch into release 1.1's synthesized netlist, as an ECO flow
builds its reference, so the reference differs from the netlist that the
layout implements only in the patch (specification, Counter write-back, The
reference netlist).

What changed from release 1.2
-----------------------------

* The changed points are derived, not written by hand: make eco-points
  compares release 1.1's synthesized netlist with the synthesis of the
  patched copy register by register, both cut at their registers and macros,
  and lists the 104 pins on 90 registers whose next state differs. The
  ECO's plan and the reference build run only when the plan's register list
  equals it.
* make eco-reference builds the reference netlist (build/eco/reference/)
  from three inputs: the base (the ``files.synth`` of ``acm_backend``), the
  synthesis of the patched copy and the derived list. It copies 606 cone
  cells and the 90 registers under the prefix ``eco12_``, removes the 121
  base gates that nothing reads any more, stops on a live removed cell, an
  undriven input, two drivers or a name used twice, and must then equal the
  synthesis of the patched copy register by register.
* make eco-prove-reference proves the reference equal to the patched RTL
  with the project's equivalence checker. ``make signoff`` runs it ahead of
  the ECO's sign-off command and stops the ECO's sign-off if it fails.
* ``files.synth`` of ``acm_backend_eco`` names the reference netlist. The
  four-state check moved to it. The proof of the ECO's netlist against the
  fresh synthesis stays, renamed make eco-equiv-fresh.
* The ``tool:`` row for ``acm_backend_eco:equiv:registers`` left tb/pending:
  the fault was the reference, not the command.
* make eco-reference-bad-inputs runs each stop of the reference build on a
  bad input. CI runs the derivation, the reference build, its bad inputs and
  its proof on every landing.

.. list-table:: Targets of release 1.2.1
   :header-rows: 1

   * - Target
     - Release 1.2
     - Release 1.2.1
   * - equivalence of the ECO's netlist with the reference netlist
     - 127 registers undecided; SIGNOFF OPEN in the record run, FAIL at the
       release bars
     - passes in the command (6 of 6 items), no pending row
   * - reference netlist against the patched RTL
     - a fresh synthesis; the command's rtl check on the final netlist
       rests 971 points on random cycles
     - the spliced reference proved equal to the patched RTL by the
       project's equivalence checker; gatesim and the four-state check pass
       on it
   * - changed registers
     - a hand-written list
     - derived by comparison: 90 registers, equal to the plan's list
   * - ECO layout, views and frozen figures
     - 956 added, 184 removed, 0 resized, 0 moved, 2,171 nets rerouted;
       +0.711 ns at ss, +0.146 ns at ff
     - the same, and views/1.2/ rebuilt 8 of 8, byte for byte
   * - everything else
     - ``acm_backend`` SIGNOFF PASS
     - SIGNOFF PASS for ``acm_backend`` and ``acm_backend_eco`` in func and
       shift, every goal passing

What is signed off
------------------

The record runs of release 1.2.1:

* ``acm_backend``: ``make signoff-base THREADS=8 SIGNOFF_FLAGS=--record``,
  started on ``fef1cd1`` (release 1.2.1 changes none of its inputs), which
  rebuilt release 1.1's routed database from the committed files. SIGNOFF
  PASS, 30 checks, goals 8 of 8, the 16 recorded figures unchanged; the own
  checks (scan shift, equivalence of the final netlist, four-state,
  floorplan, views) passed.
* ``acm_backend_eco``: ``make signoff-eco THREADS=8 SIGNOFF_FLAGS=--record``
  on ``efdc8f0``, which rebuilt the patched copy, the reference netlist and
  the ECO from the committed files, proved the reference against the patched
  RTL, and ran the command in 65 minutes. SIGNOFF PASS, 31 checks, goals 10
  of 10, views/1.2/ rebuilt 8 of 8. Only synth_cells of the recorded
  figures moved, from 70,810 to 69,961 (1.2%). The own checks passed: the
  scan shift (14,974 flops), the proofs of the ECO's netlist against the
  patched RTL and the fresh synthesis, the four-state check on the
  reference netlist and the view check (largest difference 7 ps).

runs/, Sign-off excerpts, holds the verdicts.

The release run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a
clean clone of ``2959e2a``, rebuilt both levels from the committed files in
164 minutes and exited with success: ``acm_backend`` SIGNOFF PASS (31
checks) and ``acm_backend_eco`` SIGNOFF PASS (32 checks, equiv 6 of 6, goals
10 of 10), both record checks 18 of 18 with every figure equal to the
record runs but the RTL simulation time, both rebuilt checks 8 of 8, and
the own checks passed on both (runs/, Release run).

CI (make ci, 18 steps) passed on a clean clone of ``efdc8f0`` with an empty
HOME in 14 minutes 57 seconds, beside the record run of ``acm_backend``. The
new steps took 165 s (the patched synthesis, the derived points, the
reference netlist and its bad inputs) and 298 s (the proof of the reference
against the patched RTL at 4 threads), so CI runs them on every landing.

Open items
----------

* The exact clk edge of a deduction is not visible at the ports. The bench
  checks it by its effects: the first read after the response, and the
  cases in which the core leaves reset around the deduction, which tell e3
  from e4.
* Release 1.1's open items stay: the clock power (15.792 against
  15.731 mW after four attempts), the crossings' balance at ss against the
  hold uncertainty (0.207 against 0.15 ns, with at least +1.100 ns of hold
  slack on those paths), the placed global route's gap check (``make grt``,
  a listed miss), the SRAM's typical-only view, the items that the sign-off
  run leaves out, and the mutant rows of tb/pending.
* The next ECO on this layout must take release 1.2.1's reference netlist as
  its base. make takes the base from ``files.synth`` of the start's
  configuration and stops if that is not release 1.1's synthesized
  netlist, so the rule that picks the base must change with that ECO.
