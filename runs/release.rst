Release run
===========

Release 1.3
-----------

The release run of release 1.3 was ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``617bde9``, beside the
project's checkout, with an empty build folder, in 44 minutes 0 seconds. It
rebuilt synthesis, the layout and the views from the committed files, ran
the sign-off command at the release bars and then the project's own checks.
make exited with success.

* ``acm_backend`` ended SIGNOFF PASS at the release bars with 31 checks
  passing and none failing (frozen, levels and faults not applicable); its
  lock check passed 3 of 3 and its record check 18 of 18 against the
  record run on ``6635c3e``. Rebuilt 9 of 9: the views in views/1.3/ and
  SHA256SUMS equal the ones just built. Setup +0.805 ns at ss, hold
  +0.177 ns at ff, power 150.35 mW, as recorded. The rtl check rested 603
  of 45,522 compare points on its random cycles (974 in the record run).
* The own checks passed: the scan shift (16 chains, 14,974 flops, the 220
  spare flops off the chains), the final netlist's proof against the RTL
  (EQUIVALENT), the four-state check on the synthesized netlist, the
  floorplan check, the view check (largest difference 7 ps at ss), the
  spare field and its six bad inputs (each failed as it must), the spare
  flops' clock power (1.082 mW) and the pin comparison (PASS).

A first release run on the same commit, from a clone under /var/cache, ended
SIGNOFF PASS with 30 checks and the same figures, but its lock check was
not applicable, since the lock is looked for beside the checkout. The run
above replaces it.

Release 1.2.1
-------------

The release run of release 1.2.1 was ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``2959e2a``, with an
empty build folder, in 163 minutes 37 seconds, beside one CI run. It
rebuilt release 1.1's routed database from the committed files and ran its
sign-off and own checks (``signoff-base``), then made the patched copy, its
synthesis, the derived changed points, the reference netlist, the ECO's
layout and views, proved the reference against the patched RTL, and ran the
ECO's sign-off and own checks (``signoff-eco``). make exited with success.

* ``acm_backend`` ended SIGNOFF PASS at the release bars with 31 checks
  passing and none failing; its record check passed 18 of 18, and of the 92
  figures of its report only the RTL simulation time differs from the
  record run of release 1.2.1 (9.3 s against 9.9 s). Rebuilt 8 of 8.
* ``acm_backend_eco`` ended SIGNOFF PASS at the release bars with 32 checks
  passing and none failing, equiv 6 of 6 against the spliced reference
  netlist and the goals 10 of 10; its record check passed 18 of 18, and of
  the 97 figures of its report only the RTL simulation time differs from
  the record run on ``efdc8f0`` (9.2 s against 13.8 s). Rebuilt 8 of 8: the
  views in views/1.2/ and SHA256SUMS equal the ones just built. The frozen
  figures are release 1.2's: 956 cells added, 184 removed, 0 resized, 0
  moved, 2,171 nets rerouted.
* Ahead of the ECO's command, the derived points equalled the plan's 90
  registers, the reference equalled the patched synthesis register by
  register, and the reference was proved equal to the patched RTL
  (EQUIVALENT).
* The own checks passed on both: the scan shift (14,972 and 14,974 flops),
  the equivalence of the final netlists with the RTL and of the ECO's
  netlist with the fresh synthesis, the four-state checks (the release's
  synthesized netlist and the ECO's reference netlist), the floorplan check
  of release 1.1's placement and the view checks (largest difference 7 ps).

ECO verdicts at the release bars (notes left out)::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 400 s
   PASS  frozen       7 of 7 items passed, 693 s
   PASS  gatesim      22 of 22 items passed, 804 s
   PASS  mutants      2 of 2 items passed, 1055 s
   PASS  lvs          10 of 10 items passed, 2014 s
   PASS  drc          3 of 3 items passed, 3357 s
   PASS  rtl          7 of 7 items passed, 3900 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acm_backend_eco: 32 passed; not applicable: levels, faults

CI (make ci, 18 steps) passed on a clean clone of ``2959e2a`` with an empty
HOME in 15 minutes 25 seconds, beside this run.

Release 1.2
-----------

The release run of release 1.2 was ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``967ad9a``, with an
empty build folder, in 172 minutes 40 seconds. It rebuilt release 1.1's
routed database from the committed files and ran its sign-off and own
checks (``signoff-base``), then made the patched copy, the reference
netlist, the ECO's layout and views and ran the ECO's sign-off and own
checks (``signoff-eco``).

* ``acm_backend`` ended SIGNOFF PASS at the release bars, with 31 checks
  passing and none failing; its record check passed 18 of 18, and of the
  92 figures of its report only the RTL simulation time differs from the
  record run on ``42e8037`` (8.9 s against 10.6 s). Rebuilt 8 of 8.
* ``acm_backend_eco`` ended SIGNOFF FAIL with 31 checks passing and one
  failing: the equivalence check, whose 127 undecided multiplier registers
  tb/pending lists as a fault of the command, and which the release bars do
  not let stand open. Its record check passed 18 of 18, and of the 97
  figures of its report only the RTL simulation time differs from the run
  on ``1ae66c9`` (10.3 s against 11.3 s). Rebuilt 8 of 8: the views in
  views/1.2/ and SHA256SUMS equal the ones just built.
* The own checks passed on both: the scan shift (14,972 and 14,974 flops),
  the equivalence of the final netlists with the RTL and of the ECO's
  netlist with the reference netlist, the four-state checks, the view
  checks (largest difference 7 ps), and the floorplan check of release
  1.1's placement, whose lines the log lost and which was run again on the
  same build after the run (pass, 14,972 of 14,972 scan flops on chains).

make signoff therefore exits with a failure, from the ECO's equivalence
check alone. The run's log lost its first part, up to the ECO's copy, to
the patch step, which emptied the redirected log through a tee to
/dev/stderr (fixed in ``b2c189f``, which changes no result); release 1.1's
part was read from its report.json and the own checks' logs in the build
folder.

ECO verdicts at the release bars (notes left out)::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         2 of 2 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  bench        15 of 15 items passed, 47 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  macros       7 of 7 items passed, 218 s
   PASS  antenna      1 of 1 items passed, 222 s
   PASS  crossings    4 of 4 items passed, 264 s
   PASS  parasitics   3 of 3 items passed, 376 s
   PASS  electrical   19 of 19 items passed, 377 s
   PASS  placement    4 of 4 items passed, 378 s
   PASS  slack        45 of 45 items passed, 391 s
   PASS  corners      12 of 12 items passed, 410 s
   PASS  coverage     3 of 3 items passed, 523 s
   PASS  exceptions   3 of 3 items passed, 615 s
   PASS  constrained  19 of 19 items passed, 617 s
   PASS  clocks       16 of 16 items passed, 617 s
   PASS  sdc          21 of 21 items passed, 619 s
   PASS  frozen       7 of 7 items passed, 724 s
   PASS  gatesim      22 of 22 items passed, 848 s
   PASS  routing      6 of 6 items passed, 933 s
   PASS  power        4 of 4 items passed, 969 s
   PASS  ir           2 of 2 items passed, 1210 s
   PASS  mutants      2 of 2 items passed, 1249 s
   PASS  lvs          10 of 10 items passed, 2117 s
   ERROR equiv        5 of 6 items passed, 2302 s
   PASS  drc          3 of 3 items passed, 3818 s
   PASS  rtl          7 of 7 items passed, 4779 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL acm_backend_eco (not signed off): 31 passed; failed: equiv; not applicable: levels, faults

Release 1.1
-----------

The release run of release 1.1 was ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``f0255e6``, with an
empty build folder. It rebuilt every result from the committed files
(synthesis, scan, floorplan, the ring table placed by entry, placement,
clock trees, routing, repair, fill, GDS and the hand-off views), ran
``signoff run signoff/acm_backend.toml --release`` in both modes on the
routed design, and then the project's own checks. It took 88 minutes and
ended SIGNOFF PASS, with 31 checks passing and none failing.

It compared its main figures with runs/signoff.csv, written by the run on
``42e8037``: all 18 items of the record check passed, and each figure equals
the recorded one. Of the 92 figures in the two runs' reports, only the RTL
simulation time differs (9.4 s against 10.6 s). The rebuilt check found the
eight committed views equal to the ones just built, SHA256SUMS among them,
so the GDS, final netlist and three SPEF files named there are the ones
this run built. The goals of release 1.1 passed, 8 of 8, with the clock
power recorded without a bound (15.792 mW).

Verdicts (notes left out, they are those of the run on ``42e8037``; see
the release notes of release 1.1, Open items)::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      8 of 8 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        14 of 14 items passed, 25 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  structure    7 of 7 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 200 s
   PASS  antenna      1 of 1 items passed, 251 s
   PASS  macros       7 of 7 items passed, 252 s
   PASS  crossings    4 of 4 items passed, 293 s
   PASS  placement    4 of 4 items passed, 346 s
   PASS  equiv        6 of 6 items passed, 380 s
   PASS  parasitics   3 of 3 items passed, 407 s
   PASS  electrical   19 of 19 items passed, 408 s
   PASS  slack        45 of 45 items passed, 454 s
   PASS  corners      12 of 12 items passed, 532 s
   PASS  exceptions   3 of 3 items passed, 676 s
   PASS  constrained  19 of 19 items passed, 677 s
   PASS  clocks       16 of 16 items passed, 677 s
   PASS  sdc          21 of 21 items passed, 679 s
   PASS  gatesim      20 of 20 items passed, 772 s
   PASS  routing      6 of 6 items passed, 851 s
   PASS  power        4 of 4 items passed, 863 s
   PASS  ir           2 of 2 items passed, 1108 s
   PASS  mutants      2 of 2 items passed, 1155 s
   PASS  lvs          10 of 10 items passed, 1958 s
   PASS  drc          3 of 3 items passed, 3759 s
   PASS  rtl          7 of 7 items passed, 4270 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acm_backend: 31 passed; not applicable: frozen, levels, faults

The project's own checks in the same make signoff::

   SCAN SHIFT PASS: 16 chains, 14972 flops, 1177 cycles
   Verdict: EQUIVALENT (exit 0)                               (make equiv-final)
   XCHECK PASS: 13 control outputs known in 464 checked cycles
   check_floorplan: die 2350.60 x 1574.88 um, 3701913 um2 (goal at most 3702000)
   check_floorplan: utilization 50.2% of 1840035 um2 (at most 58%)
   check_floorplan: pass
   check_views: slow, typical and fast passed, largest difference 7 ps (tolerance 20 ps)

Release 1.0
-----------

The release run of release 1.0 was ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``2c6903d``, with an
empty build folder. It rebuilt every result from the committed files
(synthesis, scan, floorplan, placement, clock trees, routing, repair, fill,
GDS and the hand-off views), ran ``signoff run signoff/acm_backend.toml
--release`` in both modes on the routed design, and then the project's own
checks. It took 104 minutes and ended SIGNOFF PASS, with 31 checks passing
and none failing.

Unlike the run on ``c5ae738``, which wrote runs/signoff.csv, this run
compared its main figures with that file: all 18 items of the record check
passed, and each figure equals the recorded one. Of the 92 figures in the
two runs' reports, only the RTL simulation time differs (13.1 s against
14.8 s). The rebuilt check found the eight committed views equal to the ones
just built: the LEF, the three Liberty models, the two SDC files, the pin
order file and SHA256SUMS, so the GDS, final netlist and three SPEF files
named there are the ones this run built.

Verdicts (notes left out, they are those of the run on ``c5ae738``; see
the release notes, What the sign-off run left out)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 4 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  bench        14 of 14 items passed, 44 s
   PASS  grid         7 of 7 items passed, 136 s
   PASS  structure    7 of 7 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  antenna      1 of 1 items passed, 286 s
   PASS  macros       7 of 7 items passed, 288 s
   PASS  crossings    4 of 4 items passed, 342 s
   PASS  equiv        6 of 6 items passed, 405 s
   PASS  placement    4 of 4 items passed, 408 s
   PASS  parasitics   3 of 3 items passed, 518 s
   PASS  electrical   19 of 19 items passed, 519 s
   PASS  slack        45 of 45 items passed, 554 s
   PASS  corners      12 of 12 items passed, 586 s
   PASS  exceptions   3 of 3 items passed, 811 s
   PASS  constrained  19 of 19 items passed, 812 s
   PASS  clocks       16 of 16 items passed, 812 s
   PASS  sdc          21 of 21 items passed, 813 s
   PASS  gatesim      20 of 20 items passed, 1010 s
   PASS  power        4 of 4 items passed, 1069 s
   PASS  routing      6 of 6 items passed, 1365 s
   PASS  ir           2 of 2 items passed, 1480 s
   PASS  mutants      2 of 2 items passed, 1607 s
   PASS  lvs          10 of 10 items passed, 2590 s
   PASS  drc          3 of 3 items passed, 4432 s
   PASS  rtl          7 of 7 items passed, 5174 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acm_backend: 31 passed; not applicable: frozen, levels, faults

Record check, a few of its items::

   setup_slack_ns     0.26121, recorded as 0.26121 (within 0.25)
   hold_slack_ns      0.11592, recorded as 0.11592 (within 0.25)
   power_mw           147.34, recorded as 147.34 (within 2.95)
   die_area_um2       3.7019e+06, recorded as 3.7019e+06 (within 7.4e+04)
   wire_length_um     4.6955e+06, recorded as 4.6954e+06 (within 9.39e+04)

The project's own checks, in the same make signoff::

   SCAN SHIFT PASS: 16 chains, 14972 flops, 1177 cycles      (final netlist)
   Verdict: EQUIVALENT (exit 0)                               (make equiv-final)
   check_x_after_reset: netlist: pass                         (synthesized netlist)
   check_floorplan: die 2350.60 x 1574.88 um, 3701913 um2 (goal at most 3702000)
   check_floorplan: utilization 49.6% of 1840035 um2 (at most 58%)
   check_floorplan: pass
   check_views: slow corner, 510 slacks compared, 40 untimed on both sides, largest difference -0.014 ns, tolerance 0.020 ns
   check_views: typical corner, 510 slacks compared, 40 untimed on both sides, largest difference -0.004 ns, tolerance 0.020 ns
   check_views: fast corner, 510 slacks compared, 40 untimed on both sides, largest difference -0.003 ns, tolerance 0.020 ns

The commits after ``2c6903d`` add this record and name the run in the
README and the release notes. They change no file that the build reads.
