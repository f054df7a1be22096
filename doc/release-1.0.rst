acm_backend release 1.0
=======================

Release 1.0 hands ``acm_backend`` to chip integration as a hard block in
sky130hd: the routed design of the closure, signed off at 80 MHz (clk) and
40 MHz (axi_clk) in the functional mode and at 20 MHz in the scan shift
mode. The integration notes tell you what the block needs from the chip.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, testbench, constraints, flow scripts, sign-off configuration
     - rtl/, tb/, tests/, constraints/, flow/, scripts/, signoff/
   * - LEF abstract, Liberty at ss, tt and ff, SDC for func and shift, pin
       order file
     - views/, committed
   * - GDS, final netlist, SPEF at ss, tt and ff
     - built by ``make views`` into build/pnr/views/, named with their
       SHA-256 in views/SHA256SUMS
   * - specification, interface, integration notes, design review
     - doc/
   * - run records and sign-off excerpts
     - runs/

The GDS, netlist and SPEF are not committed, because the requirements keep
netlists, GDS and SPEF out of the repository, although the GDS would compress
to 20 MB (each SPEF to about 48 MB). They are rebuilt from the committed files, and
the layout repeats exactly: the flow runs synthesis and layout at a fixed
eight threads, and the GDS is written without time stamps. The sign-off
command compares every committed view and the checksum list with the ones
that its run built.

What is signed off
------------------

The layout was closed and signed off by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on commit ``c5ae738``, which rebuilt every result
from the committed files and ended SIGNOFF PASS with 30 checks passing and
none failing (runs/, Sign-off excerpts). The RTL, constraints and flow
settings are unchanged since then. The commits after it write the GDS
without time stamps, pin the flow's thread count, add the checksum list to
the compared views, and change documents, tests and proofs.

The release run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a
clean clone of commit ``2c6903d``, rebuilt the same design from the
committed files in 104 minutes and ended SIGNOFF PASS with 31 checks passing
and none failing. It compared its main figures with runs/signoff.csv instead
of writing them, and all 18 items of that check passed with each figure
equal to the recorded one. All eight committed views, SHA256SUMS among
them, equalled the ones it built, and the project's own checks passed
(runs/, Release run). The commits after ``2c6903d`` change only the README,
doc/ and runs/.

.. list-table:: Main figures, sign-off run of ``c5ae738``
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, ss 1.60 V 100 C
     - +0.261 ns (12.5 ns clk)
   * - setup slack, shift, ss
     - +3.303 ns (50 ns)
   * - hold slack, worst corner (ff 1.95 V -40 C)
     - +0.116 ns
   * - clock pin slew at tt, port skew at ss
     - 113.8 ps; clk 0.096 ns, axi_clk 0.211 ns
   * - latency, last pilot to first LLR
     - 33 cycles (at most 44)
   * - die
     - 2,350.60 x 1,574.88 um, 3,701,913 um2 (at most 3,702,000)
   * - cells
     - 69,474 synthesized, 68,565 logic cells placed
   * - power, tt, workload run
     - 147.3 mW
   * - static IR drop, 5 mW per bank
     - 0.223% (4.0 mV), at most 2%
   * - routing, DRC, LVS
     - no marker, density rules included; LVS passes

The project's own checks passed in the same run: the scan shift of the
final netlist through 16 chains (14,972 flip-flops), equivalence of the
final netlist with the RTL, the four-state reset check of the netlist, the
floorplan check, and the view check of the Liberty and LEF against the flat
netlist at each corner (largest port slack difference 14 ps, tolerance
20 ps).

Open items
----------

signoff/pending is empty, and no check is waived. Two rows stand in
tb/pending, for mutants that the testbench does not catch. The mutant check
passes with them (26 of 30 over all modules, exactly the limit, and 19 of 20
in control logic).

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - mutant draw 16, bit 14 of the header error count stuck at 0
     - The count reaches bit 14 only after 16,384 frames with a header
       error, about 5.3 million cycles, far beyond the bench's run time.
   * - mutant draw 31, slot 2 of demapper group 2 read as slot 3 for label
       bit 4
     - The reference model shows, over all 4,096 phases, that slot 2 of
       group 2 never wins, so no output changes. This is a check in the
       model, not a proof on the RTL.

Three more survivors (draws 10, 25 and 98) are proved to change no output
(``make prove-pairs``, ``make prove-labels``, ``make prove-sign``).

What the sign-off run left out
------------------------------

The sign-off run printed these notes on what it did not check or only
estimated.

.. list-table::
   :header-rows: 1

   * - Check
     - What was left out
   * - slack, power, ir
     - The banks have a typical timing and power view only. Every path
       through a bank is timed from it with a 10% derate at every corner,
       and bank power is the view's figure with at least 5 mW a bank, so
       these figures are estimates. The worst read path would fail only at
       13.6 times the bank's own delay.
   * - drc, lvs
     - The banks are black boxes, not checked inside.
   * - drc
     - The kit's density deck bounds each metal from above over the whole
       die, with no minimum and no windows.
   * - rtl
     - 966 of 45,516 compare points between the RTL and the final netlist
       rest on 20,000 random cycles, not on a proof. The comparison holds
       scan_en and test_mode at 0 and leaves out scan_out, as does the
       equivalence check.
   * - crossings
     - The shift mode was not searched. clk and axi_clk are declared related
       and left to timing. The reset inputs are listed with their reason,
       not verified. Gray coding, pulse widths and data stability are left to
       the testbench.
   * - power
     - The activity comes from a simulation without cell delays, so glitch
       power is left out.
   * - ir
     - Static drop only, with an ideal supply at each of the 114 met5 pins of
       each rail.
   * - routing
     - The router's checker skips some LEF58_ENCLOSURE rules, and nets with
       a non-default rule are held to the LEF's spacing.
   * - electrical
     - The 64 bank address pins are held to the SDC's slew limit in place of
       the view's 0.04 ns, which no driver meets.
   * - constrained
     - rst_n and axi_rst_n are timed by a set_max_delay alone, with no port
       budget.
   * - frozen, levels, faults
     - Not applicable: no ECO freezes the design, the block has no hardened
       sub-block, and no project fault is listed.

Known weaknesses
----------------

* clk reaches its registers 3.94 ns after its pin on average at ss, 0.76 ns
  later than on ``96a115b``, from a deeper tree on the closure's placement.
  The cause found is axi_clk's ring table: each of its 128 clock gates feeds
  flip-flops that placement spreads along the AXI strip (a median entry's
  51 flip-flops span 2,023 um), and the tree builder balances the other trees
  against them. Placing each entry's flip-flops beside its clock gate is the
  remedy, not tried in this release.
* Setup slack at ss is +0.261 ns, 0.166 ns lower than on ``96a115b``. The run
  does not separate the later clock's share from the placement's.
* The mutant check passes exactly at its limit over all modules, so any
  further survivor fails it.
* On a four-thread layout of an earlier demapper variant, the routed repair
  split ring-table gated clock nets and left slew misses. It was not seen at
  eight threads on this layout, which the flow now pins, but the repair step
  may be sensitive to the placement it starts from.
* The bank timing rests on the kit's typical-only view, as above. A slow
  or fast view of the SRAM would be needed to sign the read paths off at
  the corners.
