Closure
=======

A reading of the signed-off layout of ``96a115b`` for the hand-off found six
points, C1 to C6 in the design review. This record gives the cause, the fix
and the runs for each. Layout runs below are the flow's own at 4 threads on
the placement that the fixes give, read by ``make corner_reports`` (one
session per corner, own extraction); the sign-off figures are at the end.

Outline (C1)
------------

The floorplan sized the core from the cell area, so any change of the
netlist moved the outline. It now takes the core frozen at RTL freeze,
2,330.36 x 1,553.12 um, and fails if the die (2,350.60 x 1,574.88 um,
3,701,913 um2) passes the specification's outline goal of 3,702,000 um2.
The utilization is a figure: 46.0% at the floorplan and 49.6% after
placement and repair (run on ``c5ae738``). The floorplan check fails if the core leaves the
frozen dimensions or the die passes the goal. A placed DEF with the die
stretched to 1,600 um failed it::

   check_floorplan: die 2350.60 x 1600.00 um, 3760960 um2 (goal at most 3702000)
   check_floorplan: FAIL die area 3760960 um2 is over the outline goal of 3702000 um2

Demapper register names (C2)
----------------------------

The configuration carried a ``[[retimed]]`` entry over ``u_soft_demapper.*``
although nothing in the demapper was retimed. Synthesis named the elements
of the demapper's arrays with an offset range (the symbol flags,
``valid[11:32]``) and of its two-level arrays (the LLR units' pair registers)
by their declared indices, and the RTL reader by flat positions, so the rtl
check paired the wrong registers, and the entry kept half the design's
registers out of the comparison. The flags are now packed vectors, the pair
registers one-level arrays, and the decision thresholds are loaded element
by element. ``make equiv-synth`` proves the new netlist equal to the RTL, and
the entry is gone.

The rtl check on that netlist, without the entry (``signoff run --only
rtl`` on the layout of ``235c655``, 4,379 s)::

   registers  14011 of 14971 registers' next states proved equal to the RTL
   outputs    147 of 147 outputs proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 960 of 45516 compare points rest on 20000 random cycles

The proof left 960 points undecided, which then rest on the random cycles:
739 in the demapper (mostly the distance units' multiplier products), 143 in
the pilot estimator, 51 in the ring table and 27 AXI read data bits
(points.txt of that run). Before, with the entry, 1,013 of 46,142 points
rested on random cycles and the demapper's registers were not compared.

Bank read registers (C3)
------------------------

Global placement pulled each bank's 24 read flops toward the bank select in
the middle of the channel, so those of banks 0, 3 and 7 ended 449 to 707 um
from their dout0 pins. The placement stage now puts every read flop and its
bank's read clock gate on the free sites of the two or three channel rows
next to the keep-out, each flop under its own pin, holds them for global
placement and then releases them to legalization and repair. Every flop
starts within 18.1 um of its pin. The global route of that placement has no
gap tile over (871 tracks over elsewhere, against 2,209 on ``e1f8aa5``).

The read path runs from the bank's falling edge at clk0 to the flop's next
rising edge. Its setup slack is large, so the typical-only view of the SRAM
would have to be wrong by a factor of about ten before a read path failed.
The factor is the scale on the bank's own clock-to-data delay at which the
worst path of the bank reaches zero slack; hold is met at any scale.

.. list-table:: Read paths at ss, flow's extraction
   :header-rows: 1

   * - Bank
     - Farthest flop from its pin, ``96a115b``
     - Farthest flop from its pin, now
     - Setup slack, ``96a115b``
     - Setup slack, now
     - Fails at
   * - 0
     - 449 um
     - 38.3 um
     - +4.115 ns
     - +5.284 ns
     - 13.6 times 0.418 ns
   * - 1
     - 273 um
     - 20.0 um
     - +4.408 ns
     - +5.260 ns
     - 14.4 times 0.394 ns
   * - 2
     - 124 um
     - 28.0 um
     - +4.453 ns
     - +5.265 ns
     - 14.2 times 0.400 ns
   * - 3
     - 707 um
     - 29.1 um
     - +3.906 ns
     - +5.343 ns
     - 14.2 times 0.405 ns
   * - 4
     - 407 um
     - 31.1 um
     - +4.743 ns
     - +5.262 ns
     - 13.8 times 0.409 ns
   * - 5
     - 242 um
     - 29.3 um
     - +4.385 ns
     - +5.278 ns
     - 14.0 times 0.407 ns
   * - 6
     - 73 um
     - 28.0 um
     - +5.106 ns
     - +5.259 ns
     - 13.8 times 0.409 ns
   * - 7
     - 660 um
     - 29.1 um
     - +4.118 ns
     - +5.277 ns
     - 13.9 times 0.410 ns

Clock trees (C4)
----------------

The tree builder's clk tree on the layout of ``96a115b`` is 8 to 10 buffers
deep (510 buffers, 383 leaf buffers of about 21 registers), and every level
costs 0.35 to 0.48 ns at ss, so clk reaches its registers 3.0 to 3.2 ns after
the pin in the flow's reading and 3.55 to 4.10 ns in the sign-off run's,
with its port driver and derates. axi_clk's tree is larger: 2,907 buffers and
788 mm of wire for 6,835 registers, against 112 mm for clk's 8,153. The ring
table's 128 entry clock gates each feed 51 flip-flops that placement spreads
along the strip by bit of the entry select (the median entry spans 2,023 um
of the strip's 2,330 um), and the builder balances both clocks against these
deep gated trees.

A designed trunk was built and measured (``make cts CLOCK_TRUNK=1``): a root
clkbuf_16 30 um under the clk pin, one buffer at the top of the north row's
middle gap, one at the channel's centreline, one each west and east along it,
and one leaf in each bank column, with a four-buffer branch for the strip's
255 clk registers. The builder then built the trees under the five leaves,
under axi_clk and under each of the 137 clock gates. Given a list of nets it
builds each tree alone and balances none against another, so the gated
trees (0.45 ns deep under the read gates) and the column trees (about 2 ns)
came out unbalanced: the read flops were clocked 0.7 ns after their banks,
and clk spread over 2.5 ns. With the gated trees left out of the list they
were not built at all (3.6 ns slew). The builder's own tree is kept.

.. list-table:: Trees at ss, flow's extraction

   :header-rows: 1

   * - Tree
     - clk arrival (ns)
     - axi_clk arrival (ns)
     - Clock buffers
     - Clock power, tt
     - Setup, ss
     - Hold, ff
   * - builder's, layout of ``96a115b``
     - 3.00 to 3.21
     - 2.79 to 3.58
     - 3,312
     - 17.34 mW
     - +0.161 ns
     - +0.105 ns
   * - builder's, read registers fixed (kept)
     - 4.19 to 4.48
     - 3.35 to 5.09
     - 3,646
     - 17.08 mW
     - +0.402 ns
     - +0.115 ns
   * - designed trunk, read registers fixed
     - 2.43 to 4.91
     - 1.77 to 6.27
     - 3,923
     - 17.62 mW
     - -0.243 ns
     - +0.012 ns
   * - builder's, final layout (``c5ae738``)
     - 3.78 to 3.93
     - 3.44 to 4.53
     - 2,772
     - 16.39 mW
     - +0.061 ns
     - +0.127 ns

The middle two rows share one placement (4 threads, before the demapper's
arrays were renamed); the last is the layout that was signed off, built at 8
threads. The kept tree is later than the one of ``96a115b``: on the new
placement the builder made 602 leaf clusters of clk instead of 383 and one
level more, and the time from axi_clk's first clock gate to its last
register went from 1.92 to 2.59 ns, which the builder balances both clocks
against. On the final layout it has 540 fewer buffers and 0.95 mW less clock
power than on ``96a115b``, hold at ff is better, and setup at ss is 0.100 ns
less in this reading, because 0.75 ns more insertion costs 5% of each
non-common clock path under the OCV derates. The insertion stays open: it follows
from the ring table's spread gated clocks, and the remedy is to place each
table entry's flops beside its clock gate, which moves the entry select's
wiring into the strip's busiest tracks and was not tried in this pass.
axi_clk keeps the builder's tree for the same reason.

Density (C5)
------------

The sign-off configuration now runs the kit's density deck on the filled GDS
(``decks.density = true``). On the layout of ``96a115b`` it found no marker,
with met1 0.75, met2 0.86, met3 0.88, met4 0.88 and met5 0.77 of the die
(``signoff run --only drc``, 277 s of the 4,056 s). As the run notes, the
kit's deck bounds each metal from above over the whole die; it has no
minimum and no windows, so local density was not checked.

CI time (C6)
------------

CI took 20 min 21 s on ``949688b``. Nearly 11 minutes of it was the sign-off
command's mutant check inside the function step, which reads no build
result. That step now starts first and runs beside the other thirteen, which
keep their order; each step leaves a result file and a step with none
counts as failed. CI took 12 min 1 s on ``2c75840``, every step passing, the
same mutants drawn and caught.

Sign-off run
------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on ``c5ae738`` rebuilt
everything from the committed files and ended SIGNOFF PASS, 30 checks passing
and none failing, with the die area goal passing and the hand-off views
equal to the committed ones (runs/, Sign-off excerpts).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``96a115b``
     - ``c5ae738``
   * - Setup slack, func, ss
     - +0.427 ns
     - +0.261 ns
   * - Hold slack, ff
     - +0.097 ns
     - +0.116 ns
   * - clk mean arrival, ss
     - 3.18 ns
     - 3.94 ns
   * - Port skew at ss, clk / axi_clk
     - 0.119 / 0.463 ns
     - 0.096 / 0.211 ns
   * - Clock pin slew, tt
     - 109.5 ps
     - 113.8 ps
   * - Clock power / total power, tt
     - 16.8 / 148.8 mW
     - 15.7 / 147.3 mW
   * - Die area
     - 3,701,913 um2
     - 3,701,913 um2 (goal at most 3,702,000)
   * - Registers paired by the rtl check
     - demapper left out
     - 14,005 of 14,971 proved, 966 of 45,516 points on random cycles
   * - Mutants caught
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20

Setup slack at ss is 0.166 ns lower than on ``96a115b``. The worst path is
now in group 0's distance unit (``cosine[18]`` to ``product_low[24]``), on a
new placement and under a clock that arrives 0.76 ns later. The run does not
separate the share of the later clock from that of the placement. Hold at ff
is better.

The renamed arrays changed the mutant check's draw. Draw 30 is now draw 31,
the same mutation. Draw 10 is new: the read of ``pair_found[2*v+1]`` for
LLR bit 1 takes address 1 instead of 3. It changes no output, which
``make prove-pairs`` proves by induction and the reference model checks over
every code and phase (:doc:`mutants`). The command counts it as a survivor,
so the check catches 26 of 30, at its limit of 85%.
