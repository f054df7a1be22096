Counter write-back ECO
======================

Release 1.2 adds the counter write-back as a functional ECO on release 1.1's
final database (specification, Counter write-back). Each run below is
``make eco-synth eco-plan eco-layout`` on the routed database of release 1.1
(``42e8037``), with the timing of the ECO stage's own extraction at the end
of the stage unless sign-off is named.

The first trial
---------------

The first RTL patch wrote the counters as ``count + event - deduction``.
Synthesis made a three-operand ripple add of full adders, and the ECO stage
placed the copied cones beside the counters, whose bits release 1.1 had
spread over about 300 um of the strip. On global routes after the patch's own
repair the worst path missed setup at ss by 1.528 ns::

  Startpoint: u_axi_slave.word_address[1]$_DFFE_PP_ (axi_clk)
  Endpoint: u_status_registers.frames_demapped[15]$_DFFE_PP0P_ (clk)
     1    0.005    0.119    0.736    7.101 v eco_096845/COUT (sky130_fd_sc_hd__fa_2)
     1    0.019    0.190    0.833    8.195 v eco_096846/COUT (sky130_fd_sc_hd__fa_2)
     ...
                                    -1.014   slack (VIOLATED)  (placement estimate)

Seven to nine full adders at 0.4 to 0.9 ns each at ss carry the path, after
2 to 3 ns of decode and wire from the AXI slave and the result bus.

Attempts on the counters' adders
--------------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Planned cells
     - Cells added
     - Setup at ss, extracted
     - Worst path
   * - count + event − deduction
     - 369
     - 820
     - −1.528 ns (global routes)
     - word_address to frames_demapped[15]
   * - parallel prefix add in the RTL
     - 389
     - 1,021
     - −0.508 ns
     - counter_request to frames_aborted[15]
   * - byte carry select in the RTL
     - 312
     - 906
     - −1.238 ns
     - res_kind to header_errors[14]
   * - byte carry select, cones bounded to 6.5 ns in synthesis
     - 606
     - 959
     - +0.479 ns, worst path outside the patch
     - scale_mantissa to a demapper LLR level

Synthesis re-derives the adder from the written prefix network, so the second
attempt came out as a mixed ripple. The third took the lower byte as an
8-bit ripple, which the result bus's decode then preceded. Synthesis builds
each path only as fast as its own estimate of 12.5 ns asks, and in the
finished strip the wires and rebuffers added about 3 ns to these paths, so
the fourth attempt keeps the carry select and bounds the counters' cones to
6.5 ns in synthesis (constraints/acm_backend_eco_synthesis.sdc). The cone
grew from 310 to 604 cells and the repair added 353, against 596 in the
third attempt.

Sign-off of the fourth attempt
------------------------------

``signoff run signoff/acm_backend_eco.toml --only
frozen,equiv,slack,structure,crossings,goals`` on the fourth attempt:

::

  PASS  structure    7 of 7 items passed, 85 s
  PASS  crossings    4 of 4 items passed, 185 s
  FAIL  frozen       4 of 6 items passed, 313 s
        fail placement: 184 changes: _059645_ (removed), ... and 179 more
        fail clock_tree: 2 changes: u_axi_slave.counter_request (added), u_status_registers.counter_taken (added)
  PASS  slack        45 of 45 items passed, 617 s
  ERROR equiv        5 of 6 items passed, 2163 s
        error registers: 127 of 14974 registers' next states are undecided:
        u_soft_demapper.g_group[1].u_distance.g_slot[0].product_low[15], ...
  figures: period_ns=12.5 setup_slack_ns=0.71082 hold_slack_ns=0.14558

The frozen changes are exactly the 184 dead cells that the plan counted and
the two added flops, which the configuration now lists under ``except``.
Setup at ss and hold at ff are release 1.1's +0.711 and +0.146 ns: the
worst paths stay in the demapper and at the AXI ports, away from the patch.

The undecided registers are the product registers of the distance
multipliers of groups 1 and 3, which the patch does not touch. The ECO's
netlist keeps release 1.1's synthesis of them, and the reference netlist is a
new synthesis of the same RTL: synthesis repeats itself exactly on the same
RTL, but with the patched RTL 546 of the 552 product registers get another
structure, even without the 6.5 ns bound. The equivalence check has no
engine that settles two multiplier structures, so the item stands in
tb/pending as a fault of the command. The own checks stand in:

* ``make eco-equiv-reference`` proves the ECO's netlist equal to the
  reference netlist (EQUIVALENT, about a minute).
* ``make eco-equiv-final`` proves the ECO's netlist equal to the patched RTL
  (EQUIVALENT, about 5 minutes).

The first whole run
-------------------

The first whole run of ``acm_backend_eco`` (``make signoff-eco
SIGNOFF_FLAGS=--record`` on ``ccc1258``) was stopped after 30 minutes, with
two failures that the ECO stage had not looked for::

  FAIL  electrical   17 of 19 items passed, 678 s
        fail slew/func/ss_100C_1v60: 2 pins over; worst eco_104950/B1 0.5166 ns (at most 0.5), eco_094458/Y 0.5166 ns (at most 0.5)
  FAIL  clocks       14 of 16 items passed, 1056 s
        fail slew/func/tt_025C_1v80: 152.6 ps (at most 150), u_status_registers.counter_taken/CLK; 1 of 14974 pins over
  PASS  frozen       7 of 7 items passed, 1157 s
  PASS  gatesim      22 of 22 items passed, 1361 s
  PASS  mutants      2 of 2 items passed, 1777 s

The repair on global routes had left one driver of the patch short for its
extracted wire. The ECO stage now extracts the routed patch and lists the
pins over the slew or capacitance limit, and a second session
(eco/eco_sizing.tcl) sizes the patch's drivers up, splits the nets of those
that have no larger size, and routes their nets again; on the next trial
14 pins were over, one and3_4 could not grow and its net was split, and none
was left.

``counter_taken`` had joined the clk leaf of the nearest clk register,
whose buffer, a clkbuf_16, stood 530 um away in the channel, because few clk
leaves reach the strip's top rows. The leaves were sized down to their loads,
so the nearest leaf buffer instead, a clkbuf_2, read 0.58 ns at ss on a
trial. The flop now joins a leaf driven by a clkbuf_8 or clkbuf_16 whose pins
read at most 0.125 ns on placed wires, the one with a register nearest to
the flop's place, and moves next to that register. On the trial both new
flops' clock pins read 0.108 and 0.102 ns at ss.

Of the other checks, the 21 that had finished passed, among them bench,
coverage, gatesim, mutants (27 of 30 and 19 of 20, survivors 10, 25, 31 and
98, none in the new logic), frozen, slack, routing, power and ir.

The record run
--------------

On ``1ae66c9`` the ECO's layout and views were rebuilt by make from the
committed files, and ``signoff run signoff/acm_backend_eco.toml --record``
ended SIGNOFF OPEN after 64 minutes: 30 checks passed and only the
equivalence check is open, as listed (runs/, Sign-off excerpts). The ECO
stage's sizing session sized two of the patch's drivers and split one net,
and left no pin over the limits::

  eco: 14 pins over the slew or capacitance limit, 2 of them driven by the patch's cells
  eco sizing: 3 cells sized or added, 1 nets split, 0 drivers still over the limits
  eco sizing: final: slow corner, setup 0.479 ns (total 0.000 ns), hold 0.690 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth attempt, partial run
     - Record run
   * - cells added (planned 606, at most 1,212)
     - 959
     - 956
   * - cells removed, resized, moved
     - 184, 0, 0
     - 184, 0, 0
   * - nets rerouted
     - 2,192
     - 2,171
   * - setup at ss, hold at ff (sign-off)
     - +0.711, +0.146 ns
     - +0.711, +0.146 ns
   * - electrical, clocks
     - not run
     - pass (first whole run: 2 pins at 0.517 ns, one clock pin at 152.6 ps)
   * - equiv
     - 127 registers undecided
     - the same 127, open as listed

Checks seen to fail
-------------------

Each check that the ECO adds was run once on a bad input:

* The patch step, on a copy of the RTL with one context line of
  status_registers.sv changed (a hunk is rejected) and with one line added at
  its top (the hunks apply with an offset): both stop with exit 1.
* The ECO stage, on a plan that lists a live inverter (``_059618_``) among
  the dead cells: it stops with ``eco: _059618_ is listed as dead but drives
  _104475_``.
* eco/compare_cases.py, on a changed LLR word, a counter read off by one, an
  unknown case folder, a missing case, an extra line of reports and the
  release's own cases: each fails and names the file and line.
