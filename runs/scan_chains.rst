Scan chains
===========

Scan flops replace every flip-flop after the floorplan, and the chains are
stitched after global placement (``e1f8aa5``), before timing repair and
detailed placement. The flops of each clock are cut into horizontal bands of
equal count, and each band is walked from west to east. The counts of the two
domains set the split: 7 chains on axi_clk (6,835 flops, in the AXI strip)
and 9 on clk (8,137 flops), so the longest chain has 977 flops. No chain
mixes the clocks or ends on a reset synchronizer's first stage.

Stitching cost placed WNS 0.007 ns (+0.218 to +0.211 ns) and raised the global
route estimate from 1,940 to 2,209 tracks over, with no gap tile over.

Two of the project's own checks cover the chains. The floorplan check traces
every chain in the placed DEF and the buffer tree of scan_en (22 levels, at
most 22 loads a net). The scan shift simulation traces the chains back from
each scan_out in the netlist, then shifts a sequence through all 16 in shift
mode and checks each scan_out after exactly the chain's length. Both were
seen to fail on broken copies:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Result
   * - one link cut
     - scan shift
     - ``FAIL chain 5 is broken``
   * - two flops of chains 2 and 11 swapped
     - scan shift
     - fails chains 2 and 11
   * - one flop left off its chain
     - scan shift
     - fails, 14,971 of 14,972 scan flops on chains
   * - test enable cut on the frame buffer's clock gates
     - scan shift
     - fails chains 7, 8, 14 and 15
   * - one inverter of a repair's inverter pair made a buffer
     - scan trace
     - ``chain 7 is open, an odd number of inverters stands before ...``
   * - chain ending on a synchronizer, mixed clocks, flops off the chains
     - floorplan check
     - 15 failures

The first trace of the final netlist stopped at inverter pairs that setup and
hold repair had put on eight links, although the simulation delivered every
sequence. The trace now passes inverters and fails a link with an odd count.
The scan shift of the routed netlist is part of make signoff. Shift-mode
timing is judged by the sign-off command's slack check in the shift mode.
