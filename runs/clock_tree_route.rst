Clock tree and routing
======================

The first pass through the clock tree and routing stages ran on the placement
of the 75,251-cell netlist (``e4026b9``). Global route after the tree
overflowed by 63,000 tracks, against 5,400 before it, with the worst tile at
2,292% of what detailed routing can fill, and the detailed router stopped
after two rounds with 209,634 markers. The route could not be used.

Two causes showed in the tree stage's own report and the congestion map:

* The AXI strip's exclusive fence kept every new cell out of the strip. The
  tree builder's buffers for axi_clk and for the ring table's 128 gated
  clocks were legalized into the nearest free rows, which are the gaps of the
  north row (1,548 clock buffers in the gaps, none in the strip). Each gated
  clock then ran from the gap back up to its 51 flip-flops, and fans of
  congestion stood over the north row at every gap.
* Setup repair after the tree resized and rebuilt the netlist for three
  failing endpoints and added 19,126 buffers (setup -0.724 ns before it).

The tree stage now removes the strip's fence before the tree is built (the
fence has done its work at placement), and setup repair sizes cells and swaps
pins but adds no buffers.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Clock buffers in gaps / strip
     - Buffers from repair
     - Congested tiles after the tree
   * - fence kept, full setup repair
     - not counted
     - 19,126 for setup, 1,511 for hold
     - 18,929
   * - fence kept, setup repair without buffering
     - 1,801 / 0
     - 741 for setup, 2,996 for hold
     - 12,267
   * - fence made inclusive, the same repair
     - 1,548 / 0
     - 6,794 for setup, 2,828 for hold
     - 17,056
   * - fence removed, the same repair
     - 5 / 1,825
     - 541 for hold
     - 4,880

The last row is the flow (``3b7f6c1``, on the stitched 70,229-cell
placement). The clock trees at the slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Latency (ns)
     - Skew (ns)
     - Note
   * - clk
     - 3.55 to 4.10
     - 0.55
     - 1,811 buffers; the SRAM clock pins and their read registers lie within
       0.02 to 0.18 ns of each other
   * - axi_clk
     - 2.92 to 3.36
     - 0.44
     - 287 buffers

clk's root buffer stands in the strip above the middle gap. Most of the tree
enters the channel through the middle gap, but 15 of its cells stand in the
outer columns beside the north row and two of its nets cross the row with no
cell in it, so the plan's single drop through the middle gap is not met
exactly.

The detailed router then closed the route in 85 s at 6 threads, from 4,984
markers after the first pass to none. check_antennas finds no violation (65
diodes from the repair on the global routes). Signal wire is 5.15 m on met1 to
met4 and none on met5. With extracted parasitics the flow reads setup
-0.028 ns at the slow corner and hold +0.000 ns at the fast one. The sign-off
run's own figures are in :doc:`signoff_excerpts`.

Repairs on the global routes
----------------------------

The first sign-off run on that layout (``3b7f6c1``) found 3,815 pins over the
0.5 ns slew limit at the slow corner (worst 5.09 ns, a ring table clock gate's
enable, whose driver the tree stage's setup repair had sized down), clock
pins up to 184 ps at the typical corner against 150 ps, and hold misses of up
to 25 ps at the fast corner on scan links in the ring table. Setup passed.

The route stage now repairs on the global routes before the detailed route:
slew and capacitance with a 20% margin, setup by sizing with a 0.15 ns margin,
hold at the fast corner with 0.1 ns, and slew once more after the timing
repair. The tree aims at 0.16 ns at the slow corner instead of 0.25 ns.

.. list-table::
   :header-rows: 1

   * - Run on the same placement
     - Slow setup (ns)
     - Fast hold (ns)
     - Slew pins over (slow)
     - Worst clock pin slew, typical
   * - no repair on global routes (``3b7f6c1``)
     - -0.028
     - +0.000
     - 3,815 (sign-off)
     - 184 ps (sign-off)
   * - slew, setup and hold repair, tree at 0.25 ns
     - +0.231
     - +0.054
     - 217
     - not measured
   * - the same with 20% slew margin, tree at 0.16 ns (``638d35f``)
     - +0.038
     - +0.043
     - 181, worst 0.70 ns
     - 81 ps

Slack here is the flow's own, on its extraction; the slew counts are the
flow's report at the slow corner. The remaining slew misses lie on long nets
where the detailed wires took longer ways than the global routes.

A post-route repair stage was tried on the routed database: extracted
parasitics read, fillers removed, slew repair and hold repair, the changed
nets unrouted and routed again. The router left no marker, but setup at the
slow corner fell to -3.49 ns and, with a setup repair added, to -8.15 ns,
because the slew repair strung buffers along the ring table's select address
and the legalizer spread them. It was not kept; the repair on routed wires
that the flow now has sizes drivers instead (Electrical closure, below).

The full sign-off run of ``17379fa`` then still found 548 pins over the slew
limit at the slow corner, the worst the scan enable pins of the ring table's
clock gates (1.28 ns), and 53 ports with no buffer of their own (the flow has
no port buffering step). The functional constraints hold scan_en at 0, and
the repair skips nets that case analysis holds, so the scan enable tree is
never repaired after the clock tree stage. A trial that lifted the case
analysis around the repair and buffered every port on the global routes
left 157 pins over in the flow's own report and cost the candidate stage
0.2 ns of setup (slow setup -0.196 ns after extraction), so it was not kept.
Both were taken up again as below (Electrical closure).

The global route estimate after the tree still shows 4,973 congested tiles,
4.7% of the die over what detailed routing can fill, most in the strip's
centre where the clock trees converge. The detailed router resolves all of
it, so the global route stage now fails on gap overflow only.

Electrical closure
------------------

The whole sign-off run of ``17379fa`` failed electrical (548 pins over the
0.5 ns slew limit at the slow corner, 53 ports without a buffer of their own)
and drc (4 markers of npc.2). Three causes were read off the layout:

* The flow's timer gives no slew to a net that case analysis holds, and the
  functional constraints hold scan_en and test_mode at 0. On the layout of
  ``17379fa`` the flow counted 181 pins over the limit with the constraints as
  they are and 670 with the two controls freed; 461 of sign-off's 548 were on
  the scan enable tree. The placement and route repairs now free the controls
  while they run, and buffer_ports gives each data port a buffer after global
  placement.
* Every npc.2 marker stood at the west edge of an and2_0, beside a decap,
  buf_1 or o21ai_0 cell. Its nitride poly cut spans 0.745 to 1.900 um of the
  row, against 0.925 to 1.475 um for decap, and the step broke the spacing
  rule. The resizers had put in 84 of them. and2_0 is now barred in synthesis
  and in the flow.
* The rest lay on long nets whose detailed wires took longer ways than their
  global routes, and on the upper nets of the ring table's gated clocks,
  whose registers spread across the strip (up to 1.1 mm from one buffer).

The trials below ran the tree, route and repair stages on one placement each.
Counts are the flow's own, on its extraction at the slow corner with the
scan controls freed; slack is the flow's, after extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Slow setup, fast hold (ns)
     - Pins over 0.5 ns (clock pins)
     - Kept
   * - ports buffered, scan controls freed (placement of ``8d92139``'s netlist)
     - +0.169, +0.057
     - 446 (40)
     - yes
   * - the same, clock nets over 600 um buffered after the tree
     - +0.093, +0.071
     - 98 (16)
     - no
   * - the same with a 35% slew margin on the global routes
     - -0.059, -0.077
     - 99 (27)
     - no
   * - clock nets over 300 um buffered after the tree
     - +0.395, +0.061
     - 33 (4)
     - for one run
   * - the same, hold repaired after the last slew repair
     - +0.496, +0.094
     - 32
     - yes
   * - repair_design on the extracted wires of the first trial
     - -0.822, +0.066
     - not counted: 676 buffers, many on closed paths
     - no
   * - driver sizing and net splits on the extracted wires, aim 0.45 ns
     - +0.492, +0.079
     - 8 over 0.45 ns, worst 0.51 ns
     - yes

The full flow of ``1550bc4`` (300 um clock buffering, one repair pass on the
routed wires) left none over 0.5 ns in the flow's count, but sign-off found
2 pins at 0.505 ns and a port skew of 1.23 ns: buffering the clock nets after
the tree had spread clk's latency from 3.90 to 6.22 ns at the slow corner.
A tree built with its cells at most 300 um apart came out at 5.40 to 6.36 ns
with 461 pins over 0.45 ns after the route. Neither was kept: the tree is
built as before, and the repair on the routed wires (the eco stage) handles
its long nets.

The eco stage reads the extracted wires, sizes up the driver of each net over
the limits (aiming at 0.45 ns, a tenth under the SDC's limit, for the
difference between its extraction and sign-off's), splits with a buffer the
nets whose drivers have no larger size, repairs hold, legalizes the changed
cells with all others locked, routes their nets again and extracts. It runs
twice, each pass a session of its own, because extraction drops the router's
patches from the database in memory. On the placement of ``1550bc4``:

.. list-table::
   :header-rows: 1

   * - Step
     - Slow setup, fast hold (ns)
     - Pins over 0.45 ns
   * - route stage, extracted
     - +0.204, +0.066
     - 280
   * - first pass without hold repair
     - +0.158, -0.070
     - 15
   * - first pass with hold repair
     - +0.156, +0.112
     - 14
   * - second pass (``9527c65``)
     - +0.161, +0.112
     - 0

clk's latency is then 2.85 to 3.37 ns at the slow corner. The sign-off
run's figures are in :doc:`signoff_excerpts`.
