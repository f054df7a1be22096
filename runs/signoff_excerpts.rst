Sign-off excerpts
=================

Excerpts of the whole sign-off run that ``make signoff`` made on commit
``96a115b``: every result rebuilt from the committed files, then
``signoff run signoff/acm_backend.toml`` in both modes (func and shift) on the
routed design, at 8 threads. The verdict is SIGNOFF PASS: 29 checks passed,
none failed, and signoff/pending is empty. The project's own checks then ran
in the same make signoff and all passed (90.8 minutes in all)::

   SCAN SHIFT PASS: 16 chains, 14972 flops, 1177 cycles      (final netlist)
   equivalence: EQUIVALENT                                    (final netlist against the RTL, make equiv-final)
   check_x_after_reset: netlist: pass                         (synthesized netlist)
   check_floorplan: pass                                      (placed DEF; scan_en reaches all 15,109 scan enables)

The layout and every figure are those of the run on ``c62673b`` before it,
since only the bench's noise case changed: it now sends the last header
codeword, and the mutant check catches 27 of 30 (was 26) and 19 of 20.

Verdicts::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        14 of 14 items passed, 28 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 155 s
   PASS  structure    7 of 7 items passed, 158 s
   PASS  macros       7 of 7 items passed, 257 s
   PASS  antenna      1 of 1 items passed, 339 s
   PASS  crossings    4 of 4 items passed, 396 s
   PASS  placement    4 of 4 items passed, 471 s
   PASS  equiv        6 of 6 items passed, 474 s
   PASS  parasitics   3 of 3 items passed, 654 s
   PASS  electrical   19 of 19 items passed, 654 s
   PASS  slack        45 of 45 items passed, 677 s
   PASS  corners      12 of 12 items passed, 739 s
   PASS  gatesim      20 of 20 items passed, 1117 s
   PASS  exceptions   3 of 3 items passed, 1150 s
   PASS  constrained  19 of 19 items passed, 1152 s
   PASS  clocks       16 of 16 items passed, 1153 s
   PASS  sdc          21 of 21 items passed, 1156 s
   PASS  routing      6 of 6 items passed, 1209 s
   PASS  power        4 of 4 items passed, 1345 s
   PASS  mutants      2 of 2 items passed, 1447 s
   PASS  ir           2 of 2 items passed, 1559 s
   PASS  lvs          10 of 10 items passed, 2617 s
   PASS  rtl          7 of 7 items passed, 3881 s
   PASS  drc          3 of 3 items passed, 4812 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acm_backend: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Timing, clocks, power and IR drop (figures from the run's report)::

   setup slack: func ss 0.427 ns, tt 2.327 ns, ff 2.375 ns; shift ss 2.004 ns
   hold slack: ff 0.097 ns, tt 0.198 ns, ss 0.515 ns (both modes)
   worst setup path: u_soft_demapper.u_polar.y[6][14] to y[7][14], a step
     of the demapper's polar conversion
   worst hold path: s_axis_sym_tdata[10] to u_symbol_input.sym_i[10] at ff,
     the symbol input register
   clock latency (mean, ss): clk 3.18 ns, axi_clk 2.97 ns; clock slew at tt 109.5 ps
   port skew at ss: clk 0.119 ns of 0.5, axi_clk 0.463 ns of 0.75
   power 148.8 mW at tt 25 C on the workload run (banks 64.6 mW, clock
     16.8 mW, leakage 0.08 mW)
   IR drop: VPWR 0.235% (4.23 mV), VGND 0.233% (4.20 mV), at most 2%,
     fed over the met5 pin shapes of each rail on the west and east edges
   electrical: no pin over Liberty's or the SDC's slew, capacitance or
     fanout limit at any corner in either mode; every switching port buffered
   routing: 0 markers, 0 opens, 0 shorts, nothing above met4; 4.81 m of wire
   drc: no marker (npc.2 cleared by barring and2_0)

Notes that the run printed and that limit what it shows:

* Paths through the SRAM, and its power, rest on its typical-only view and
  are estimates. The 64 SRAM address and mask pins are held to the SDC's
  slew limit in place of their own 0.04 ns ([[timing.macro_pin]]).
* LVS and DRC treat the SRAM as a black box, and DRC did not check density.
* The rtl check rests 1,013 of 46,142 compare points on 20,000 random cycles,
  compares only with scan_en and test_mode at 0, and leaves out scan_out;
  the demapper's registers are matched through the equivalence run
  (make equiv-final), listed under [[retimed]].
* Crossings: the shift mode was not searched, and the rst_n entry of kind
  other is taken on its reason, not verified; Gray coding, pulse widths and
  the data's stability are left to the bench.
* Glitch power is left out.

The run before it, on ``9527c65``, had the same layout and figures; it
failed only because signoff/pending still listed the three items that it
found closed (slew, port buffers, npc.2), and its chain tracer stopped at
bufinv cells on two scan links, which ``ea4ca7b`` follows. The first whole
run, on ``17379fa``, failed electrical (548 slew pins over, 53 ports
without a buffer) and drc (4 npc.2 markers); the causes and the trials are
in :doc:`clock_tree_route` (Electrical closure).
