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

Release 1.2.1: the reference netlist
------------------------------------

Release 1.2's ``acm_backend_eco`` did not sign off: the command's
equivalence check left 127 product registers of the demapper undecided,
because the reference netlist was a fresh synthesis of the patched copy,
whose multipliers have another structure than release 1.1's, which the
ECO's netlist keeps. Release 1.2.1 splices the patch into release 1.1's
synthesized netlist instead (the specification, Counter write-back, The
reference netlist). The runs below were made on the working tree of
``e420458`` in a build folder of its own, beside the record run of
``acm_backend``.

Derivation of the changed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first job compared the base and the patched synthesis with registers
paired, uncut. The checker gave no answer (exit 2): the two flops that
only the patched netlist has have no partner, and 88 points rest on them. Placeholder flops of the same names in a copy of the base did
not pair either, because no output reads them there. Cutting both netlists
at every register, latch, clock gate and macro (eco/cut_registers.py) makes
the job combinational: 50,056 register and macro pins, of which 34,433 are
compared as outputs, and 163 ports. The checker compared all 34,596 points
in 5 s and found 104 that differ::

  cut: 50056 register and macro pins, 34433 compared; 50048 in the base, 50056 in the patched netlist
  equiv_points: 104 points differ; written to build/eco/compare/points.txt
  registers: the plan's 90 registers equal the derived list

The 104 pins lie on 90 registers: 51 changed on D alone, 27 on DE alone, 10
on both, and the two added flops on CLK, D and reset. No output and no macro
pin changes, and no multiplier register differs: the 546 restructured
product registers have the same next state in both syntheses, which the
cut job decides where the uncut, sequential comparison of the command does
not. A job that let the checker report 50 differences reported 50; one that
let it report 1,000 reported the same 104.

The splice and its checks
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-reference`` on the same inputs::

  reference: 88 registers change, 2 are added, 0 macro pins and 0 outputs change
  reference: cone cells copied: 606
  reference: base cells removed: 121 (121 found dead, 0 listed)
  reference: reference cells: 69969 (base 69482)
  equiv_points: 0 points differ; written to build/eco/reference/points.txt
  reference: equal to the synthesis of the patched copy, register by register

The splice copies 606 cells where the ECO stage copies 604, because it
copies every changed pin's whole cone, while the ECO keeps the layout's
wiring where it already comes from the same register or port. Its 121
removed gates include all 115 gates of the layout's 184 dead cells; the
other six are counter gates that release 1.1's layout had already remapped
away. ``make eco-prove-reference`` then proved the reference equal to the
patched RTL (EQUIVALENT, 328 s at 4 threads, with the patched synthesis's
stages as hints). The base and the patched synthesis made in this build
folder equal, byte for byte, those of the main build.

First equivalence run on the reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/acm_backend_eco.toml --only equiv,rtl,gatesim,structure``
with an out folder of its own, on release 1.2's ECO layout and the spliced
reference::

  PASS  structure    7 of 7 items passed, 73 s
  PASS  equiv        6 of 6 items passed, 110 s
  PASS  gatesim      22 of 22 items passed, 310 s

No point is undecided, so points.txt had nothing to read, and the ``tool:``
row for ``acm_backend_eco:equiv:registers`` left tb/pending in the change
that switched ``files.synth``. The rtl check of that run was stopped after
gatesim to free the machine for the record runs, which run it whole.

Bad inputs of the reference build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-reference-bad-inputs`` (in CI on every landing)::

  pass  good inputs build: exit 0
  pass  live cell _059049_ listed for removal: exit 1; reference: _059049_ is to be removed, but 13 loads still read its net _000653_
  pass  empty prefix: exit 1; reference: the name _074633_ is used twice
  pass  derived list without u_status_registers.counter_taken: exit 1; reference: u_status_registers.counter_taken feeds the patch but is neither in the base nor listed as changed
  pass  plan's list without u_axi_slave.s_axi_arready: exit 1; registers: FAILED, the plan's list differs from the derived list
  pass  base without _059049_: exit 1; reference: input D of u_soft_demapper.m_axis_llr_tvalid$_DFF_PP0_ reads net _000653_, which nothing drives
  pass  base with _059046_ driving _000651_: exit 1; reference: net _000651_ has 2 drivers
  bad inputs: 7 of 7 cases as expected
  reference: FAILED, it differs from the synthesis of the patched copy at:
  pin	u_status_registers.frames_demapped[0]	D
  bad inputs: the closing comparison found frames_demapped[0] and make deleted the reference

The last case builds from a derived list without ``frames_demapped[0]``:
the splice leaves that register as the base has it, and the closing
comparison finds it. Two more runs by hand: the plan's check, given the
same short list, stops with ``registers: the plan lists
u_status_registers.frames_demapped[0], but its next state does not change``;
and the layout's 184 dead cells, given to the build as a removal list,
stop it at the first route-stage buffer: ``reference: hold143265 is to be
removed, but it is not a cell of the base``. tools/equiv_points.py, run by
hand on the reports of the first jobs, fails on the uncut job's exit code
2, which is no answer, on the job that let the checker report 50 (``50
differences reach the job's limit of 50``) and on a report of differences
given with exit code 0.

Record runs of release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-base THREADS=8 SIGNOFF_FLAGS=--record``, started on
``fef1cd1``, rebuilt release 1.1's layout from the committed files and
ended SIGNOFF PASS (30 checks, goals 8 of 8), with runs/signoff.csv's
``acm_backend`` rows unchanged. Then ``make signoff-eco THREADS=8
SIGNOFF_FLAGS=--record`` on ``efdc8f0`` rebuilt build/eco from nothing in
85 minutes: the patched copy, its synthesis, the derived points (the same
104), the reference netlist (equal to the one above but for its header's
paths), the ECO's layout (views/1.2/ and its SHA256SUMS equal byte for
byte, so the database, netlist, GDS and parasitics are release 1.2's), the
proof of the reference against the patched RTL (EQUIVALENT in 6 minutes),
and the command, which ended SIGNOFF PASS with 31 checks and goals 10 of 10
in 65 minutes. equiv passed 6 of 6 items in 518 s. The only recorded figure
that moved is synth_cells, from 70,810 to 69,961. The own checks passed
(runs/, Sign-off excerpts).
