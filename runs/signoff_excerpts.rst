Sign-off excerpts
=================

Read resets
-----------

Record run of ``acm_backend`` on a clean clone of ``477898d`` with an empty
build folder: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which
rebuilt synthesis, the netlist of record (build/synth/acm_backend_moved.v),
release 1.3's layout, the read resets' pin moves and the views from the
committed files, ran ``signoff run signoff/acm_backend.toml --record`` at 8
threads and then the own checks, 93 minutes 42 seconds in all, beside a CI
run. SIGNOFF PASS, 31 checks, and runs/signoff.csv re-recorded with no
figure changed::

   apply_moves: 18 pins moved, build/synth/acm_backend_moved.v written
   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  bench        15 of 15 items passed, 24 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 391 s
   PASS  electrical   19 of 19 items passed, 425 s
   PASS  slack        45 of 45 items passed, 437 s
   PASS  clocks       16 of 16 items passed, 668 s
   PASS  frozen       7 of 7 items passed, 734 s
   PASS  gatesim      22 of 22 items passed, 825 s
   PASS  routing      6 of 6 items passed, 966 s
   PASS  power        4 of 4 items passed, 981 s
   PASS  mutants      2 of 2 items passed, 1078 s
   PASS  ir           2 of 2 items passed, 1186 s
   PASS  lvs          10 of 10 items passed, 2118 s
   PASS  drc          3 of 3 items passed, 3823 s
   PASS  rtl          7 of 7 items passed, 4230 s
           note: not a full proof: 974 of 45522 compare points rest on 20000 random cycles
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acm_backend: 31 passed; not applicable: levels, faults, record

   cells_added 0   cells_removed 0   cells_resized 0   cells_moved 0   nets_rerouted 20
   setup_slack_ns 0.80482   hold_slack_ns 0.17747   clock_slew_ps 146.822
   clock_arrival_clk_func_ss_100C_1v60_ns 3.3805   port_skew_ns 0.1512
   power_mw 150.35   clock_power_mw 17.1421   ir_drop_pct 0.2417

   moves: 18 pins moved, 3 spare buffers taken, 20 nets to route again
   moves: detailed routes took 3 s and left 0 markers
   SCAN SHIFT PASS: 16 chains, 14974 flops, 1177 cycles, 220 spare flops off the chains
   Verdict: EQUIVALENT (exit 0)                                 (make equiv-final)
   XCHECK PASS: 13 control outputs known in 464 checked cycles  (synthesized netlist)
   check_floorplan: pass
   check_views: slow corner, 510 slacks compared, 40 untimed on both sides, largest difference -0.007 ns
   spare_field: pass
   spares: make spare-field BAD=faults failed as it must        (and the five other bad inputs)
   spare_clock_power: spare flops' clock power 1.082 mW
   compare_pins: PASS, pins, shapes, layers, order and die equal the reference

Release 1.3
-----------

Record run of ``acm_backend`` on ``6635c3e``: ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, which rebuilt synthesis, the layout and the views
from the committed files and ran ``signoff run signoff/acm_backend.toml
--record`` at 8 threads (62 minutes), then the own checks, 82 minutes in
all. SIGNOFF PASS, 30 checks, goals 7 of 7, and runs/signoff.csv
re-recorded::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  bench        15 of 15 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  electrical   19 of 19 items passed, 302 s
   PASS  slack        45 of 45 items passed, 307 s
   PASS  clocks       16 of 16 items passed, 563 s
   PASS  gatesim      22 of 22 items passed, 704 s
   PASS  power        4 of 4 items passed, 770 s
   PASS  routing      6 of 6 items passed, 778 s
   PASS  ir           2 of 2 items passed, 973 s
   PASS  mutants      2 of 2 items passed, 1096 s
   PASS  lvs          10 of 10 items passed, 1735 s
   PASS  drc          3 of 3 items passed, 3091 s
   PASS  rtl          7 of 7 items passed, 3694 s
           note: not a full proof: 974 of 45522 compare points rest on 20000 random cycles
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acm_backend: 30 passed; not applicable: frozen, levels, faults, record

   setup_slack_ns 0.8048   hold_slack_ns 0.1775   clock_slew_ps 146.822
   clock_arrival_clk_func_ss_100C_1v60_ns 3.3808   port_skew_ns 0.1514
   power_mw 150.35   clock_power_mw 17.1419   ir_drop_pct 0.2417

   SCAN SHIFT PASS: 16 chains, 14974 flops, 1177 cycles, 220 spare flops off the chains
   Verdict: EQUIVALENT (exit 0)                                 (make equiv-final)
   XCHECK PASS: 13 control outputs known in 464 checked cycles  (synthesized netlist)
   check_floorplan: 220 spare flops kept apart, 0 of them on chains, 0 SCE or SCD pins off their tie
   check_floorplan: pass
   check_views: slow corner, 510 slacks compared, 40 untimed on both sides, largest difference -0.007 ns
   spare_field: pass
   spares: make spare-field BAD=1 failed as it must             (and the five other bad inputs)
   spare_clock_power: spare flops' clock power 1.082 mW
   compare_pins: PASS, pins, shapes, layers, order and die equal the reference

Release 1.2.1
-------------

Record run of ``acm_backend``: ``make signoff-base THREADS=8
SIGNOFF_FLAGS=--record``, started on ``fef1cd1`` (the commits of release
1.2.1 change no input of ``acm_backend``), which rebuilt release 1.1's
routed database from the committed files and ran ``signoff run
signoff/acm_backend.toml --record`` at 8 threads, in 75 minutes, and then
the own checks. SIGNOFF PASS, 30 checks, goals 8 of 8; the 16 recorded
figures equal those of runs/signoff.csv before the run, so the file did not
change::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 333 s
   PASS  gatesim      20 of 20 items passed, 791 s
   PASS  mutants      2 of 2 items passed, 1219 s
   PASS  lvs          10 of 10 items passed, 1966 s
   PASS  drc          3 of 3 items passed, 3367 s
   PASS  rtl          7 of 7 items passed, 4515 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acm_backend: 30 passed; not applicable: frozen, levels, faults, record

   SCAN SHIFT PASS: 16 chains, 14972 flops, 1177 cycles
   Verdict: EQUIVALENT (exit 0)                                (make equiv-final)
   XCHECK PASS: 13 control outputs known in 464 checked cycles  (synthesized netlist)
   check_floorplan: pass
   check_views: slow, typical and fast passed, largest difference 7 ps (tolerance 20 ps)

Record run of ``acm_backend_eco`` on ``efdc8f0``: ``make signoff-eco
THREADS=8 SIGNOFF_FLAGS=--record``, which deleted build/eco, made the
patched copy, its synthesis, the derived points, the reference netlist, the
ECO's layout and views again from the committed files on release 1.1's
final database, proved the reference against the patched RTL (EQUIVALENT,
6 minutes at 8 threads), then ran ``signoff run
signoff/acm_backend_eco.toml --record`` (65 minutes) and the own checks, 85
minutes in all. SIGNOFF PASS, 31 checks, goals 10 of 10. Of the 16
recorded figures only synth_cells moved, from 70,810 (the fresh synthesis)
to 69,961 (the spliced reference). The ECO's views equal views/1.2/, byte
for byte (rebuilt 8 of 8)::

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 518 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  frozen       7 of 7 items passed, 860 s
           note: placement: frozen.except allows 184 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  gatesim      22 of 22 items passed, 970 s
   PASS  mutants      2 of 2 items passed, 1218 s
   PASS  lvs          10 of 10 items passed, 2349 s
   PASS  drc          3 of 3 items passed, 3547 s
   PASS  rtl          7 of 7 items passed, 3864 s
           note: not a full proof: 971 of 45522 compare points rest on 20000 random cycles
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acm_backend_eco: 31 passed; not applicable: levels, faults, record

   Verdict: EQUIVALENT (exit 0)                                (reference against the patched RTL, make eco-prove-reference)
   SCAN SHIFT PASS: 16 chains, 14974 flops, 1177 cycles       (ECO's netlist)
   Verdict: EQUIVALENT (exit 0)                                (ECO's netlist against the patched RTL, make eco-equiv-final)
   Verdict: EQUIVALENT (exit 0)                                (ECO's netlist against the fresh synthesis, make eco-equiv-fresh)
   XCHECK PASS: 13 control outputs known in 464 checked cycles  (reference netlist)
   check_views: slow, typical and fast passed, largest difference 7 ps (tolerance 20 ps)

Frozen figures: 956 cells added, 184 removed, 0 resized, 0 moved, 2,171 nets
rerouted; setup +0.711 ns at ss, hold +0.146 ns at ff; power 147.932 mW at
tt, 15.803 mW of it in the clock trees; mutants 27 of 30 and 19 of 20
(survivors 10, 25, 31 and 98), all as in release 1.2.

Release 1.2
-----------

Excerpts of the whole sign-off run of ``acm_backend_eco`` on ``1ae66c9``:
the patched copy, the reference netlist, the ECO's layout and its views
rebuilt by make from the committed files on release 1.1's final database,
then ``signoff run signoff/acm_backend_eco.toml --record`` at 8 threads, in
both modes, in 64 minutes. The verdict is SIGNOFF OPEN: 30 checks passed
and the goals 10 of 10, and the equivalence check is open as tb/pending's
fault of the command. The project's own checks on the same layout all
passed::

   SCAN SHIFT PASS: 16 chains, 14974 flops, 1177 cycles       (ECO's netlist)
   Verdict: EQUIVALENT (exit 0)                                (ECO's netlist against the patched RTL, make eco-equiv-final)
   Verdict: EQUIVALENT (exit 0)                                (ECO's netlist against the reference netlist, make eco-equiv-reference)
   XCHECK PASS: 13 control outputs known in 464 checked cycles  (reference netlist)
   check_views: slow, typical and fast passed, largest difference 7 ps (tolerance 20 ps)

Verdicts::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         2 of 2 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  bench        15 of 15 items passed, 29 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  structure    7 of 7 items passed, 136 s
   PASS  macros       7 of 7 items passed, 244 s
   PASS  antenna      1 of 1 items passed, 254 s
   PASS  crossings    4 of 4 items passed, 301 s
   PASS  parasitics   3 of 3 items passed, 408 s
   PASS  electrical   19 of 19 items passed, 410 s
   PASS  slack        45 of 45 items passed, 421 s
   PASS  placement    4 of 4 items passed, 424 s
   PASS  corners      12 of 12 items passed, 470 s
   PASS  coverage     3 of 3 items passed, 544 s
   PASS  exceptions   3 of 3 items passed, 676 s
   PASS  clocks       16 of 16 items passed, 678 s
   PASS  constrained  19 of 19 items passed, 678 s
   PASS  sdc          21 of 21 items passed, 680 s
   PASS  frozen       7 of 7 items passed, 757 s
   PASS  gatesim      22 of 22 items passed, 936 s
   PASS  power        4 of 4 items passed, 1035 s
   PASS  routing      6 of 6 items passed, 1120 s
   PASS  mutants      2 of 2 items passed, 1258 s
   PASS  ir           2 of 2 items passed, 1301 s
   PASS  lvs          10 of 10 items passed, 2124 s
   OPEN  equiv        5 of 6 items passed, 2322 s
   PASS  drc          3 of 3 items passed, 3464 s
   PASS  rtl          7 of 7 items passed, 3839 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

The open item and two notes, as printed::

   OPEN  equiv        5 of 6 items passed, 2322 s
         error registers: 127 of 14974 registers' next states are undecided:
         u_soft_demapper.g_group[1].u_distance.g_slot[0].product_low[15], ... and 122 more
         [open: tool: the equivalence check leaves 127 of 14,974 registers undecided, ...]
   PASS  frozen       7 of 7 items passed, 757 s
         note: placement: frozen.except allows 184 changes
         note: clock_tree: frozen.except allows 2 changes
   PASS  rtl          7 of 7 items passed, 3839 s
         note: not a full proof: 971 of 45522 compare points rest on 20000 random cycles

Figures of the run (report.json)::

   cells_added 956, cells_removed 184, cells_resized 0, cells_moved 0, nets_rerouted 2171
   setup_slack_ns 0.710823 (ss, func), hold_slack_ns 0.145575 (ff)
   synth_cells 70810 (reference netlist), logic_cells 69967, placed_cells 94389
   power_mw 147.93 (tt, workload), clock_power_mw 15.803
   wire_length_um 4.7731e+06, cell_area_um2 1.0252e+06

Release 1.1
-----------

Excerpts of the whole sign-off run that ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` made on commit ``42e8037``: every result rebuilt
from the committed files, the hand-off views built, then
``signoff run signoff/acm_backend.toml`` in both modes (func and shift) on
the routed design, at 8 threads. The verdict is SIGNOFF PASS: 30 checks
passed, none failed, and signoff/pending is empty. The project's own checks
then ran in the same make signoff and all passed (78 minutes in all)::

   SCAN SHIFT PASS: 16 chains, 14972 flops, 1177 cycles      (final netlist)
   Verdict: EQUIVALENT (exit 0)                               (final netlist against the RTL, make equiv-final)
   XCHECK PASS: 13 control outputs known in 464 checked cycles (synthesized netlist)
   check_floorplan: die 2350.60 x 1574.88 um, 3701913 um2 (goal at most 3702000)
   check_floorplan: utilization 50.2% of 1840035 um2 (at most 58%)
   check_views: slow, typical and fast passed, largest difference 7 ps (tolerance 20 ps)

The layout is release 1.1's: the ring table placed by entry and the clock
trees built from the derived settings (:doc:`clock_trees_1_1`).

Verdicts::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      8 of 8 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        14 of 14 items passed, 25 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  antenna      1 of 1 items passed, 235 s
   PASS  macros       7 of 7 items passed, 238 s
   PASS  crossings    4 of 4 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 311 s
   PASS  placement    4 of 4 items passed, 328 s
   PASS  electrical   19 of 19 items passed, 391 s
   PASS  parasitics   3 of 3 items passed, 405 s
   PASS  slack        45 of 45 items passed, 434 s
   PASS  corners      12 of 12 items passed, 460 s
   PASS  exceptions   3 of 3 items passed, 614 s
   PASS  constrained  19 of 19 items passed, 615 s
   PASS  clocks       16 of 16 items passed, 615 s
   PASS  sdc          21 of 21 items passed, 617 s
   PASS  gatesim      20 of 20 items passed, 780 s
   PASS  routing      6 of 6 items passed, 914 s
   PASS  power        4 of 4 items passed, 968 s
   PASS  ir           2 of 2 items passed, 1172 s
   PASS  mutants      2 of 2 items passed, 1250 s
   PASS  lvs          10 of 10 items passed, 1989 s
   PASS  drc          3 of 3 items passed, 3275 s
   PASS  rtl          7 of 7 items passed, 3599 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acm_backend: 30 passed; not applicable: frozen, levels, faults, record

Figures of the run (report.json)::

   setup_slack_ns 0.711 (func, ss)       setup_slack_shift_ss_100C_1v60_ns 2.813
   hold_slack_ns 0.146 (func, ff)        hold at tt 0.262, at ss 0.642
   clock_arrival_clk_func_ss 3.076       clock_arrival_axi_clk_func_ss 3.162
   clock_slew_ps 127.5 (tt)              port_skew_ns 0.104
   clock_power_mw 15.792, with no bound  power_mw 147.9 (banks 64.6)
   ir_drop_pct 0.244 (4.39 mV)           mutants 26 of 30, control 19 of 20
   rtl: 968 of 45516 compare points on 20000 random cycles

Release 1.0
-----------

Excerpts of the whole sign-off run that ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` made on commit ``c5ae738``: every result rebuilt
from the committed files, the hand-off views built, then
``signoff run signoff/acm_backend.toml`` in both modes (func and shift) on
the routed design, at 8 threads. The verdict is SIGNOFF PASS: 30 checks
passed, none failed, and signoff/pending is empty. The project's own checks
then ran in the same make signoff and all passed (111 minutes in all)::

   SCAN SHIFT PASS: 16 chains, 14972 flops, 1177 cycles      (final netlist)
   Verdict: EQUIVALENT (exit 0)                               (final netlist against the RTL, make equiv-final)
   check_x_after_reset: netlist: pass                         (synthesized netlist)
   check_floorplan: die 2350.60 x 1574.88 um, 3701913 um2 (goal at most 3702000)
   check_floorplan: utilization 49.6% of 1840035 um2 (at most 58%)
   check_floorplan: pass                                      (placed DEF)
   check_views: slow, typical and fast passed                 (port slack of the models against the flat netlist)

The layout is that of the closure (:doc:`closure`): the outline frozen, the
read registers fixed beside their banks, the demapper's arrays renamed.

Verdicts::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        14 of 14 items passed, 38 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 165 s
   PASS  structure    7 of 7 items passed, 173 s
   PASS  grid         7 of 7 items passed, 239 s
   PASS  antenna      1 of 1 items passed, 386 s
   PASS  crossings    4 of 4 items passed, 415 s
   PASS  placement    4 of 4 items passed, 498 s
   PASS  equiv        6 of 6 items passed, 515 s
   PASS  macros       7 of 7 items passed, 575 s
   PASS  parasitics   3 of 3 items passed, 663 s
   PASS  electrical   19 of 19 items passed, 663 s
   PASS  slack        45 of 45 items passed, 684 s
   PASS  corners      12 of 12 items passed, 775 s
   PASS  exceptions   3 of 3 items passed, 1090 s
   PASS  clocks       16 of 16 items passed, 1093 s
   PASS  constrained  19 of 19 items passed, 1094 s
   PASS  sdc          21 of 21 items passed, 1097 s
   PASS  gatesim      20 of 20 items passed, 1249 s
   PASS  power        4 of 4 items passed, 1487 s
   PASS  routing      6 of 6 items passed, 1798 s
   PASS  ir           2 of 2 items passed, 1854 s
   PASS  mutants      2 of 2 items passed, 2041 s
   PASS  lvs          10 of 10 items passed, 2974 s
   PASS  drc          3 of 3 items passed, 4793 s
   PASS  rtl          7 of 7 items passed, 5462 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acm_backend: 30 passed; not applicable: frozen, levels, faults, record

Timing, clocks, power and IR drop (figures from the run's report)::

   setup slack: func ss 0.261 ns, tt 2.341 ns, ff 2.395 ns; shift ss 3.303 ns
   hold slack: ff 0.116 ns, tt 0.229 ns, ss 0.546 ns (both modes)
   worst setup path: u_soft_demapper.g_group[0].u_candidates.cosine[18] to
     g_group[0].u_distance.g_slot[1].product_low[24], the distance unit's product
   worst hold path at ff: g_group[0].u_distance.radius_square_b[16] to
     radius_square_c[16]
   clock latency (mean, ss): clk 3.94 ns, axi_clk 3.69 ns; clock slew at tt 113.8 ps
   port skew at ss: clk 0.096 ns of 0.5, axi_clk 0.211 ns of 0.75
   power 147.3 mW at tt 25 C on the workload run (banks 64.6 mW, clock
     15.7 mW, leakage 0.08 mW)
   IR drop: VPWR 0.222% (3.99 mV), VGND 0.223% (4.01 mV), at most 2%,
     fed over the 114 met5 pin shapes of each rail on the west and east edges
   electrical: no pin over Liberty's or the SDC's slew, capacitance or
     fanout limit at any corner in either mode; every switching port buffered
   routing: 0 markers, 0 opens, 0 shorts, nothing above met4; 4.70 m of wire
   drc: no marker, with the kit's density deck
   goals: die_area_um2 3.7019e+06 (at most 3.702e+06); latency 33 cycles;
     demap 1024 cycles; 0 frames lost
   rebuilt: the LEF, the three Liberty files, the two SDC files and the pin
     order file equal the ones just built
   rtl: 147 of 147 outputs and 14,005 of 14,971 registers proved equal to
     the RTL; 0 differences in 64 random runs of 20,000 cycles

Notes that the run printed and that limit what it shows:

* Paths through the SRAM, and its power, rest on its typical-only view and
  are estimates. The 64 SRAM address and mask pins are held to the SDC's
  slew limit in place of their own 0.04 ns ([[timing.macro_pin]]).
* LVS and DRC treat the SRAM as a black box. The kit's density deck bounds
  each metal from above over the whole die, with no minimum and no windows.
* The rtl check rests 966 of 45,516 compare points on 20,000 random cycles,
  compares only with scan_en and test_mode at 0, and leaves out scan_out.
* Crossings: the shift mode was not searched, and the rst_n entry of kind
  other is taken on its reason, not verified; Gray coding, pulse widths and
  the data's stability are left to the bench.
* Glitch power is left out.
* The mutant check counts draw 10 as a survivor, which ``make prove-pairs``
  proves changes no output (:doc:`mutants`).

The runs before it, on ``96a115b`` and ``c62673b``, passed on the layout
before the closure (29 checks; 27 of 30 mutants caught). The first whole
run, on ``17379fa``, failed electrical (548 slew pins over, 53 ports
without a buffer) and drc (4 npc.2 markers); the causes and the trials are
in :doc:`clock_tree_route` (Electrical closure).
