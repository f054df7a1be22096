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

What was not run here
---------------------

The bench, gatesim, mutants, coverage, power, routing, DRC and LVS of the
ECO's layout were not part of these runs. The whole sign-off run of release
1.2 gives them.
