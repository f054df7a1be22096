acm_backend release 1.3
=======================

Release 1.3 is the next base of acm_backend. The counter write-back of
release 1.2 is part of the RTL, and the block is laid out again from
synthesis, on release 1.1's floorplan, pins and flow, with a field of spare
cells so that a later change can be made in the metal layers alone. It
replaces release 1.2.1 in the chip with the same pins, pin order and
outline, and new timing models (the integration notes, Release 1.3).

What changed from release 1.2.1
-------------------------------

* RTL, bench, model and cases: release 1.2's patches applied with no other
  edit, the cases made again at K = 3. The locked bench and cases are these
  files.
* Synthesis: the frame counters' cones are bounded to 6.5 ns in the
  synthesis constraints, so that synthesis builds the adders for the
  crossing from axi_clk. 70,818 cells, 14,974 registers.
* Spare cells: 110 clusters of a tie cell and 13 spares, 1,540 cells, laid
  by a placement stage of their own and kept by every later stage. The
  spare list is a hand-off view (views/1.3/acm_backend_spares.csv). The
  project's floorplan check and scan shift run count the 220 spare flops
  apart and fail on one in a chain; ``make spare-field`` measures the field
  on the final database.
* Clock trees: clk's 253 registers in the strip are driven from a buffer of
  their own beside the pin, and the spare flops are sinks of both trees.
* Repair on routed wires: four passes, each sizing for setup first with the
  registers held, then repairing slew and capacitance; the banks' read
  registers stand fixed, and detoured nets and bank outputs are routed
  again instead of split.
* The ECO configuration ``acm_backend_eco`` and views/1.2 left the working
  tree; the ECO scripts take their inputs from settings and run in CI on a
  test ECO.
* Views: views/1.3/; release 1.1's views moved to views/1.1/, the reference
  of ``make check-pins``.

.. list-table:: Targets of release 1.3 (record run on ``6635c3e``)
   :header-rows: 1

   * - Target
     - Release 1.1 / 1.2.1
     - Release 1.3
   * - function: locked bench, gatesim on the synthesized and final netlists
     - write-back on the patched copy
     - bench 15 of 15, gatesim 22 of 22, latency 33 cycles, demap 1,024,
       no frame lost
   * - mutants, no fewer caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - setup at ss / hold at ff, at least +0.6 / +0.12 ns
     - +0.711 / +0.146 ns
     - +0.805 / +0.177 ns
   * - clk mean arrival at ss, at most 3.2 ns
     - 3.076 ns
     - 3.381 ns, missed
   * - clock buffers at most 1,800, clock pin slew at tt at most 150 ps
     - 1,073, 127.5 ps
     - 1,110, 146.8 ps
   * - power at tt on the workload, at most 149.4 mW
     - 147.93 mW
     - 150.35 mW, missed; the spare flops' clock power 1.082 mW
   * - outline and pins
     - release 1.1's
     - equal, die 3,701,913 um2
   * - spare field
     - none
     - 110 clusters, 1,540 cells (1.61%, 1.63% of the area), largest
       distance 166.3 um, 220 flops on ungated leaves, off the chains
   * - layout
     - clean
     - no router marker or antenna violation, DRC with density and LVS
       clean
   * - sign-off
     - both PASS
     - record run SIGNOFF PASS, 30 checks, rebuilt 9 of 9; release run on
       ``617bde9`` (tag ``v1.3``) SIGNOFF PASS at the release bars, 31
       checks, record 18 of 18

Open items
----------

* clk's mean arrival at ss misses 3.2 ns (3.381 ns), and power misses
  149.4 mW (150.35 mW) by about the spare flops' clock power (runs/, Release
  1.3 base).
* Release 1.1's misses stay: clock power against release 1.0's (17.142
  against 15.731 mW), the crossings' balance (now missed at every corner,
  with at least +0.308 ns of hold on those paths at ff) and the placed
  estimate's gap check.
* A metal-only change on this base needs a stage that reconnects spares.
  The pin move stage, which came after the release, does so for buffers
  on moved pins alone; a change that needs new logic from spare gates has
  no stage yet.
* The exact clk edge of a deduction is checked by its effects, and the rtl
  check rests 974 of 45,522 points on random cycles.

Faults found after the release
------------------------------

* ``fetch_hold``, ``fetch_word`` and CONTROL reset straight from their
  synchronizers, though the other clock domain reads them, so a reset
  between clock edges could lose a held table commit, load an entry in part
  or show the header decision a value that is neither the old one nor
  0x0400 (the design review, R9.1). The read resets fix it as a metal-only
  change on this layout, with views in views/1.3.1.
* The interface specification stated three register behaviours wrongly (the
  write response of table writes, the counter write-back across a core
  reset, the core registers at the start of a core reset) and left nine
  out. It now states them as release 1.3 behaves.
