Release 1.3 base
================

Release 1.3 lays the block out again from synthesis, with the counter
write-back in the RTL and a field of spare cells, on release 1.1's
floorplan, pins and flow. This record gives the merge landing's checks, the
field's figures and its failing-input runs, the clock tree and timing work
against release 1.1, and the layout. Unless a run is named, figures are the
flow's own reports at 8 threads, and the sign-off figures are in
:doc:`signoff_excerpts` (Release 1.3).

Merge landing
-------------

eco/rtl.patch and eco/tests.patch were applied to the sources with no other
edit, and the cases made again at K = 3 (``c9c426a``). The sources then
equal the locked bench and cases (``signoff lock``: 0 of 57 files changed).

.. list-table::
   :header-rows: 1

   * - Check on ``c9c426a``
     - Result
   * - ``signoff run --only lock,design,bench`` (own out folder)
     - 3 of 3 checks; bench 15 of 15 items, latency 33 cycles, demap
       1,024 cycles, no frame lost
   * - CI (``make ci``, clean clone, empty HOME)
     - 14 of 14 steps in 9 min 38 s, the mutant check on the merged RTL
       passing 2 of 2 items
   * - ``signoff lock`` at ``2959e2a`` (tag v1.2.1)
     - LOCK FAIL: 8 of 57 locked files differ (the bench and the axi and
       counters cases), so a sign-off run at the tags of releases 1.1 and
       1.2.1 now fails its lock check

Synthesis of the merged RTL gives 70,810 cells (sign-off's count) and 14,974 registers, with
the counters' cones bounded to 6.5 ns (below).

Spare field
-----------

flow/spares.tcl runs as its own stage between global placement (with scan
stitching and repair, 4_1_global) and legalization (4_place). From the rows,
banks and the ring table's band it laid 110 clusters on 21 columns and 11
rows: 48 in the channel, 32 beside the table's band in the strip, 18 in the
bank gaps and 12 in the side columns. ``make spare-field`` on the final
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - clusters, cells
     - 110 clusters, 1,540 cells (conb_1 110, inv_2 220, nand2_2 220,
       nor2_2 220, a21oi_2, o21ai_2, xor2_2, mux2_2, buf_4, sdfrtp_1 and
       sdfstp_1 110 each)
     -
   * - share of the design's 95,716 cells
     - 1.61%
     - 3%
   * - area, share of the design's 1,035,458 um2
     - 16,928.7 um2, 1.63%
     - 2%
   * - largest distance to a spare of each type
     - 150.0 (nand2_2) to 166.3 um (buf_4, from a clock buffer on the west
       core edge at (11.5, 1423.9) um to ``spare_1_9_buf1``)
     - 175 um
   * - spare flops
     - 220, each on a clock tree buffer of its region's clock, none on a
       chain, none ``dont_touch``
     -

The worst distances stand on the west core edge, 72.8 um west of the first
column, where the channel's and the strip's corners lie. Every stage from
placement to the final database printed "110 spare clusters complete, 220
spare flops on their clocks".

Failing inputs, each run by ``make spare-scan-bad-inputs`` (in CI) or
``make spare-bad-inputs`` (in ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - floorplan check, a spare flop stitched into chain 15
     - fails: "chain 15 runs through spare flop spare_0_0_dffr1", its SCE
       and SCD off the tie, scan_en reaching it
   * - floorplan check, a spare flop's SCE on scan_en
     - fails: SCE off the tie, "scan_en reaches spare flop"
   * - scan shift, the same two copies
     - fails: "SCAN SHIFT FAIL: the chains hold 14975 flops, the netlist
       has 14974 scan flops besides its 220 spare flops", and "1 spare flops
       on a chain or with SCE or SCD off their tie"
   * - field, without the cluster whose loss opens the largest hole
     - fails on all 11 types, up to 272.6 um (``spare_1_10``, the strip's
       north-west corner, left out)
   * - field, eleven faults planted in eight clusters, share limits at 1%
     - fails with 21 messages, one or more for each fault
   * - pin comparison, axi_clk's pin moved by one track (``make check-pins
       BAD=1``)
     - fails on axi_clk's shape

Clock trees
-----------

The first layout with the field put clk 4.45 ns after its pin at the clock
tree stage, against 2.79 ns for release 1.1, and the route stage's setup
repair ended at -2.102 ns on a path from clk to axi_clk, whose trees stood
1.5 to 2 ns apart. The tree was 11 to 13 buffers deep (release 1.1: 6 to
8), and its deepest paths ran from the pin down into the channel and back
up through the gaps to the status registers. The merged write-back spreads
the status registers' 253 clk flops over the whole width of the strip
(release 1.1: 1,200 um), because their write path now runs along it.

Each row below is one tree at the clock tree stage, on the placement named:

.. list-table::
   :header-rows: 1

   * - Tree
     - clk insertion at ss, mean (min to max)
     - Note
   * - release 1.1's placement, no spares (``v1.2.1``)
     - 2.787 (2.709 to 2.868) ns
     - depth 6 to 8
   * - release 1.1's placement with the field
     - 3.519 ns
     - depth 8 to 9
   * - merged RTL with the field, as planned
     - 4.452 (4.376 to 4.524) ns
     - axi_clk 2.974 ns; depth 11 to 13
   * - the same, spare flops off the clock
     - 4.130 ns
     - the spares are not the cause
   * - the same, the 253 strip clk flops off the clock
     - 2.998 ns
     - the cause
   * - strip clk flops fixed in a block below the table's band
     - 3.766 ns
     - placed global route 32,988 tracks over, against 14,278
   * - the same block above the band
     - 3.726 ns
     - 33,580 tracks over
   * - clk's designed trunk (``CLOCK_TRUNK=1``)
     - 4.022 (2.551 to 4.966) ns
     - subtrees unbalanced
   * - builder without timing (``-no_timing``)
     - 3.191 ns
     - axi_clk 2.340 ns
   * - strip clk flops on a branch of their own (kept)
     - 2.995 (2.909 to 3.053) ns; 3.165 (3.094 to 3.299) ns once the
       counters' bound changed the netlist
     - axi_clk 2.813, then 2.599 ns
   * - the kept branch, spare flops hung on leaves after the build
     - 3.377 ns
     - not kept

The kept fix gives the strip's clk flops a net of their own behind a
clkbuf_16 beside the pin (flow/cts.tcl, ``STRIP_CLK_BRANCH``). The builder
then builds them a branch and balances it with the channel's tree. The
builder's result still moves by 0.2 to 0.5 ns between neighbouring inputs,
as release 1.1 found, so each row was judged on its own tree. After routing
the flow's extraction reads clk's mean arrival at 3.325 ns at ss (3.216 to
3.492 ns) and axi_clk's at 2.782 ns, with 1,110 clock buffers (clk 488 with
331 leaves, axi_clk 622), and sign-off reads clk at 3.381 ns, above the
3.2 ns aim. That aim
is missed after the attempts above and is listed. The spare flops stand at
the die's far corners and gap bottoms, and the tree reaches them as sinks,
as the plan requires.

Timing closure
--------------

The worst path of the first routed layout (flow extraction, ss) ran from
the AXI slave's word address through eight ripple-carry full adders into
``frames_demapped[12]``, +0.331 ns, with 1.6 ns of hold buffers on it.
Release 1.2 had bounded these cones in the ECO's synthesis; the release's
synthesis constraints (constraints/acm_backend_synthesis.sdc) now bound them
to 6.5 ns. The next worst paths lay in the demapper, between clk leaves that
the routed tree put 0.37 ns apart. The repair on routed wires now sizes the
gates of every path short of 0.6 ns at ss, with the registers held, ahead of
its slew and capacitance repair, in four passes:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup at ss
     - Sign-off
   * - two passes, slew and capacitance only
     - +0.151 ns
     - not run
   * - two passes with sizing at a 0.45 ns margin
     - +0.503 ns
     - setup +0.585 ns, hold +0.178 ns, one pin at 0.88 ns slew
   * - three passes, 0.6 ns margin, flops sized too
     - +0.600 ns
     - setup +0.750 ns; 31 clock pins at 150.9 ps at tt (sized flops
       loaded a leaf); five pins over 0.5 ns slew
   * - four passes, sizing first, registers held
     - +0.608 ns
     - one bank output at 30.7 fF against 27.6 fF: the second pass had
       moved its read register 87 um
   * - the same, read registers held, bank outputs and detoured nets routed
       again (kept)
     - +0.611 ns, hold +0.181 ns at ff
     - ``--only slack,clocks,electrical``: all pass, setup +0.805 ns, hold
       +0.177 ns

A slew margin of 35% on the global routes, tried against the splits, took
setup at ss to -0.30 ns and was dropped. The south banks' write data nets
along the channel edge were split four times by the repair passes, and each
incremental route there took a detour of up to 1.5 mm between cells 56 um
apart; such a net is now routed again instead of split.

Power
-----

Power at tt on the workload is 150.35 mW in the record run, against the
149.4 mW aim (release 1.2.1: 147.93 mW). ``make spare-clock-power`` splits
the spare flops' clock power out of the run's power of each instance: their
own 0.666 mW, and 0.416 mW of the 3.144 mW of the 112 leaf buffers that
drive them, by sink count, 1.082 mW in all. Without it the block would read
149.27 mW. The clock network reads 17.142 mW (release 1.1: 15.792 mW). No
attempt was made to save power elsewhere to make up for the field, so the
miss is listed.

.. list-table:: Release 1.1 against release 1.3, sign-off
   :header-rows: 1

   * - Figure
     - Release 1.1 (``42e8037``)
     - Release 1.3 (``6635c3e``)
   * - setup at ss / hold at ff
     - +0.711 / +0.146 ns
     - +0.805 / +0.177 ns
   * - clk / axi_clk mean arrival at ss
     - 3.076 / 3.162 ns
     - 3.381 / 2.815 ns
   * - clock pin slew at tt, port skew
     - 127.5 ps, 0.104 ns
     - 146.8 ps, 0.151 ns
   * - clock buffers (clk, axi_clk)
     - 1,073 (426, 647)
     - 1,110 (488, 622)
   * - crossings, largest insertion difference at ss / tt / ff
     - 0.207 / 0.083 / 0.053 ns
     - 0.783 / 0.444 / 0.325 ns, hold on those paths at least +0.308 ns at
       ff
   * - power, clock power at tt
     - 147.905, 15.792 mW
     - 150.35, 17.142 mW
   * - cell area, wire length
     - 1,018,801 um2, 4.67 m
     - 1,035,458 um2, 4.94 m
   * - IR drop
     - 0.244%
     - 0.242%

The crossings' larger spread comes from clk's deeper tree: clk's registers
stand 0.6 ns later than axi_clk's at ss, and the paths between them keep
more than a nanosecond of setup and +0.308 ns of hold at ff.

Layout
------

.. image:: images/final.png
   :width: 600
   :alt: Routed layout of release 1.3 with the spare cells in red

The picture (scripts/layout_maps.py, from the final DEF that the record run
on ``6635c3e`` rebuilt) shows the cells by unit and the spare cells in red: two rows in the
strip above and below the table's band, three rows across the channel, and
a column in each gap and side column.

What was not checked
--------------------

``make grt`` on the final placement fails its gap check, as in release 1.1:
15 congested tiles in the gaps (34 tracks over) and 18,845 tracks over
elsewhere (release 1.1: 11 tiles, 10,916 tracks). The route stage's global
route after the trees has 2,965 tracks over, the tightest at the channel's
south edge (966 to 994 um, 442 to 469 um), and the detailed router closes
with no marker. The clock power against release 1.0's 15.731 mW and the
crossings' balance are missed and stay listed. The release run on a clean
clone is recorded in :doc:`release` (Release 1.3).
