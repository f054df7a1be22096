Global route congestion
=======================

The first layout (commit ``e1bfe3a``) routed globally with 7,902 tracks of
overflow in 2,555 tiles, the worst at 178% in the north row's west gap. The
congestion report and the cell map showed vertical traffic across the north
row: the placer had put 4,775 of the ring table's 6,829 flip-flops in the
channel and 992 header-decoder cells in the strip, so far more than the
planned 100 nets crossed the row.

A fence of the AXI units first made things worse. Only flip-flops keep their
unit's name in the flat netlist, so the fence held the table's storage and
pushed its 7,000 unnamed multiplexer gates into the channel. The strip's cells
are now chosen from the named flops of ``u_ring_table``, ``u_axi_slave``,
``u_status_registers`` and ``u_axi_reset`` and from every unnamed gate that
leaves fewer nets across the row, which brings the crossing nets to 96. The
strip is an exclusive region whose height follows that area.

.. list-table::
   :header-rows: 1

   * - Run
     - Strip
     - Overflow (tiles)
     - Where
   * - no fence, 40 um gaps
     - 195 um
     - 7,902 (2,555)
     - north gaps, beside the north row
   * - fence at 40%, 40 um gaps
     - 312 um
     - 3,424 (2,806)
     - north middle gap top, strip, channel column at x 1,650 um
   * - fence at 40%, 80 um gaps, new RTL
     - 329 um
     - 12,123 (6,390)
     - strip centre (read multiplexers)
   * - fence at 35%, 80 um gaps
     - 361 um
     - 12,566 (7,811)
     - strip and channel
   * - fence at 30%, 80 um gaps
     - 424 um
     - 5,316 (4,265)
     - channel, right of centre

The table's two 128-way read multiplexers converge on the strip's centre and
need far more wire than their area suggests, so the strip is sized at 30%.
The gaps were widened from 40 to 80 um, which the spare width beside the rows
allows. The flat clock nets (clk has 8,222 pins) are left out of this
pre-tree global route, because the clock tree stage replaces them.

The scaling of the six LLR units was then narrowed, which made the netlist
smaller and so, by the 46% rule, the core too (75,251 cells, core
2,361.64 x 1,574.88 um). Global route then left 7,227 tracks over in 5,051
tiles, 4,679 of them in the channel's east half. The channel there is
mostly short of horizontal tracks: every vertical cut at x 1,400 to
2,000 um is crossed by 850 to 1,000 nets, up to 340 of them longer than
300 um, because each distance bit goes to all six LLR units.

.. list-table::
   :header-rows: 1

   * - Run on the 75,251-cell netlist
     - Overflow (tiles)
     - Channel tiles
     - Gap tiles (tracks)
   * - reference
     - 7,227 (5,051)
     - 4,679
     - 44 (129)
   * - strip at 36%, channel 437.5 um
     - 9,624 (6,667)
     - 3,154
     - 22 (37)
   * - fences per demapper stage
     - 49,683 (14,526)
     - 13,571
     - 82 (213)
   * - padding: LLR stage 2 sites, distance stage 1
     - 5,438 (4,765)
     - 4,380
     - 9 (21)
   * - padding and a placement density cap of 0.85
     - 5,407 (4,724)
     - 4,341
     - 16 (26)

The padding was kept. It cleared the LLR columns and the east gaps in both
runs that used it, but it moves demand west rather than removing it, since
the channel sits at the placer's density cap. What remains is open: 9 gap
tiles still overflow by 21 tracks (north middle 5, south middle 2, south
east 2) and 4,380 channel tiles overflow. Layout settings alone did not
remove it. The next steps are in the RTL: reduce each group's per-bit minima
before they fan out to the LLR units, and narrow the 28-bit distances. The
bank-local read registers also sit up to 600 um from their banks' pins,
against the plan, and should be held beside them.

The bank-local read registers were also tried in eight small fences beside
their banks' dout0 pins, 3 rows deep outside the keep-out. The registers then
sat 13 to 198 um from their pins instead of up to 678 um, the slowest SRAM
read path's slack rose from 4.08 to 4.70 ns and placed WNS improved to
-0.082 ns, but the global
placer took another course and global route overflowed by 9,637 tracks in
6,130 tiles (13 gap tiles, 46 tracks). The fences were not kept, so the
registers of banks 0, 3 and 7 still sit 290 to 680 um from their pins,
against the plan. A tighter fence failed detailed placement because repair
buffers had joined it. This is open.

Half of the nets in the channel's congested tiles are repair buffers'
(32,487 of 67,295 net entries), and repair inserted 11,820 buffers in 7,105
nets to meet the SDC's 0.5 ns transition limit. A run with that limit at
0.75 ns inserted 6,352 buffers and improved placed WNS to -0.246 ns, but
global route left 4,850 tiles over (gaps 14 tiles, 28 tracks), no better.
The buffers only split nets that are long anyway, so the limit stays at
0.5 ns.

Shared table select, denser strip and clear gap mouths
------------------------------------------------------

The strip had been sized at 30% because of the ring table's two 128-way
selects, one for AXI reads and one for the fetch copy. AXI reads take the
select in one cycle and never in two running, and the fetch copy only has to
follow an entry number that settles long before the fetch, so one select now
serves both (the specification, Units). The netlist lost 5,022 cells
(75,251 to 70,229), the strip's cells fell from 277,658 to 237,926 um2, and
the outline shrank to a core of 2,330.36 x 1,553.12 um.

With one select the strip stayed clean at higher densities, which gives the
channel its height back. At 40% the strip is 279.78 um (the next row-grid
position with the north row's top edge on a routing tile boundary) and the
channel 478.34 um, against 361.38 um before.

The remaining gap overflow sat at the channel ends of the gaps, where the
gaps' nets turn along the channel edge among the channel's own nets. A hard
placement blockage 30 um deep in front of each gap keeps those tiles free of
cells. Every run with it left at most 2 gap tiles over, and most none.

Runs on the 70,229-cell netlist. Results move widely between nearby
settings, because the timing-driven placer takes a different course, so each
row is one deterministic run (the same at 3 and 4 threads), not a trend.

.. list-table::
   :header-rows: 1

   * - Strip density
     - Gap mouths
     - Padding (LLR, distance stage)
     - Placed WNS (ns)
     - Overflow, tracks (tiles)
     - Gap tiles (tracks)
   * - 36%
     - none
     - 2, 1
     - -0.496
     - 2,410 (2,041)
     - 4 (7)
   * - 40%
     - none
     - 2, 1
     - +0.276
     - 2,802 (2,330)
     - 2 (11)
   * - 36%
     - 30 um
     - 2, 1
     - +0.010
     - 2,689 (2,373)
     - 1 (1)
   * - 40%
     - 30 um
     - 2, 1
     - -0.350
     - 4,358 (3,169)
     - 0
   * - 40%
     - 30 um
     - 3, 1
     - -0.870
     - 5,957 (4,047)
     - 0
   * - 40%
     - 30 um
     - 3, 2
     - -0.910
     - 814 (847)
     - 0
   * - 40%
     - 30 um
     - 4, 2
     - +0.146
     - 3,908 (3,112)
     - 2 (4)
   * - 40%
     - 30 um
     - 2, 2
     - +0.218
     - 1,940 (1,761)
     - 0

The last row is the flow's setting: placed WNS +0.218 ns with hold +0.37 ns,
global route WNS -0.504 ns, no gap tile over, and 1,940 tracks over in 1,761
tiles, against 5,438 in 4,765 before. The run with 814 tracks missed placed
timing by 0.91 ns on the candidate stage's window start, where padding had
stretched the wires, so it was not taken. What overflows now lies in the
channel's south half between x 1,150 and 1,700 um and in a column above the
south row's east gap, mostly in the LLR stage's selection gates
(a21oi and a22oi cells of ``u_soft_demapper.g_bit``). The gap overflow count
is now part of the global route stage's log line (grt.tcl), taken from the
congestion report with the gaps found from the banks' positions.
