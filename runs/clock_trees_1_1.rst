Clock trees of release 1.1
==========================

Release 1.1 rebuilds the clock structure of release 1.0 with the same RTL,
outline, banks, pins and limits. Each change was judged at the clock tree
stage and only the kept one was routed; this record gives the runs that
decided each step.

How the trials were run
-----------------------

The trials ran the layout flow of the working tree that became commits
``60ba543`` to ``e36e92a``, one build folder each, from the release 1.0
placement (``c5ae738``) or from a placement of the entry placement script,
with the settings given on the make command line (``CTS_MAX_SLEW``,
``CTS_CLUSTER_DIAMETER``, ``CTS_LEAF_BUF``, ``CTS_ROOT_AT_PIN``,
``CTS_DOWNSIZE``, ``CLOCK_TRUNK``, ``TABLE_PLACEMENT``, ``STRIP_CLK_BLOCK``).
The clock tree stages ran at 4 threads, a few at 2 or 3; on one placement
the tree builder gave the same tree at 4 and at 8 threads. Figures at the
clock tree stage are the stage's own report (``cts: repaired`` lines of
the clock report, placed-wire estimates): insertion at ss, each register's
rising arrival with early and late averaged, setup at ss and hold at ff
after the stage's repair, and the largest insertion difference between the
two ends of any path between clk and axi_clk at ss or ff. Power is
``make clock_power_estimate`` at tt with the table's gates held closed; on
release 1.0's trees and on a trial of the 1.1 trees the sign-off run's
clock power came out 1.2% and 1.3% below it.

The ring table placed by entry
------------------------------

On release 1.0's placement the table's 128 clock gates each drive 52 flops
spread along the strip, so axi_clk's tree has 2,335 buffers and 708 mm of
wire. The entry placement puts each entry in a column of 18.2 um, its flops
one above the other around its gate on the strip's middle 53 rows, and each
bit on the same row in every column (specification, Size and floorplan).
The columns follow the entry select's fan-in: a walk back from the fetched
copy of word 0 bit 0 meets the entries in groups of 16 that every bit's
select tree shares. With the entries in index order instead, the strip's
placed wire (half-perimeter) rose from 1.12 m to 3.80 m and the placement's
repair inserted 16,374 buffers; in fan-in order it is 1.66 m (11,538
buffers), against 2.69 m in the channel.

Both placements with release 1.1's tree settings, and release 1.0's own
clock tree stage:

.. list-table:: Clock tree stage, table placements
   :header-rows: 1

   * - Figure
     - 1.0 placement, 1.0 trees
     - 1.0 placement, 1.1 trees
     - entry placement, 1.1 trees (kept)
   * - buffers under the table's gates
     - 2,267
     - 2,548
     - 580
   * - axi_clk buffers / clk buffers
     - 2,335 / 433
     - 2,644 / 425
     - 647 / 426
   * - axi_clk insertion at ss, min / mean / max
     - 3.326 / 3.364 / 3.402 ns
     - 2.938 / 3.053 / 3.228 ns
     - 2.791 / 2.939 / 3.058 ns
   * - clk mean insertion at ss
     - 3.595 ns
     - 2.996 ns
     - 2.787 ns
   * - strip overflow, first global route (horizontal / vertical tracks short)
     - 850 / 31
     - 467 / 7
     - 626 / 6
   * - table select / fetch paths, worst setup slack at ss
     - 14.487 / 7.607 ns
     - 14.724 / 7.522 ns
     - 12.489 / 7.553 ns
   * - setup at ss / hold at ff after the stage's repair
     - +0.265 / +0.100 ns
     - +0.276 / +0.100 ns
     - +0.280 / +0.102 ns
   * - clock power estimate at tt
     - 15.92 mW
     - 15.90 mW
     - 16.03 mW

The first column is release 1.0's own run (8 threads); the overflow of the
last column is the global route of the final layout, whose placement and
tree are the trial's (8 threads), and the middle column's route ran at 4
threads. The entry placement is kept: it takes 1,996 buffers out of the
trees, which on release 1.0's placement cannot come under 1,800 since the
table's gates alone need 2,548, and clk's insertion falls 0.21 ns with it.
It costs 159 more horizontal tracks short in the strip's first global route
(every route after it closed with no marker), 2.2 ns of the select's 25 ns
budget and 0.13 mW of the estimate.

clk's tree
----------

The builder's tree on the entry placement with release 1.0's settings (slew
aim 0.16 ns, leaf drivers of the builder's choice, its own cluster span) made
559 leaf nets and put clk 4.07 ns after its pin, 1.05 ns after axi_clk's
registers at the crossings. The leaf count follows the leaf driver, not the
sink density:

.. list-table:: clk's leaves at the clock tree stage, release 1.0's settings
   :header-rows: 1

   * - Placement
     - clk flops per 50 um tile, flop-weighted mean
     - leaf drivers
     - pins per leaf
   * - ``96a115b`` (rebuilt at 4 threads)
     - 22.9
     - 346 clkbuf_16, 19 clkbuf_8, 10 clkbuf_4
     - 21.7
   * - release 1.0 (``c5ae738``)
     - 24.2
     - 347 clkbuf_16, 12 clkbuf_8, 11 clkbuf_4
     - 22.0
   * - entry placement
     - 23.1
     - 161 clkbuf_16, 383 clkbuf_8, 15 clkbuf_4
     - 14.6

Where the builder picks clkbuf_8 for a leaf it fills the cluster to that
cell's drive, about 15 pins at the slew aim, so the leaves grow by half and
the tree by one or two levels. The release 1.1 settings fix the leaf driver
at clkbuf_16 and derive the slew aim and cluster span (specification,
Clocking and resets). All rows below are on the entry placement:

.. list-table:: clk's tree at the clock tree stage, entry placement
   :header-rows: 1

   * - Tree
     - clk insertion at ss, min / mean / max
     - clk buffers, leaf nets
     - largest difference at the crossings
     - setup ss / hold ff
     - power estimate
   * - builder, 1.0 settings
     - 4.014 / 4.068 / 4.117 ns
     - 665, 559
     - 1.048 ns
     - +0.259 / +0.100 ns
     - 17.28 mW
   * - builder, derived settings
     - 2.788 / 2.880 / 2.926 ns
     - 426, 339
     - 0.077 ns
     - +0.465 / +0.103 ns
     - 16.56 mW
   * - the same, roots moved to the pins
     - 2.697 / 2.791 / 2.836 ns
     - 426, 339
     - 0.109 ns
     - +0.248 / +0.103 ns
     - 16.61 mW
   * - the same, leaves sized to their loads (kept)
     - 2.709 / 2.787 / 2.868 ns
     - 426, 339
     - 0.118 ns
     - +0.280 / +0.102 ns
     - 16.03 mW
   * - designed trunk (``CLOCK_TRUNK=1``), derived settings
     - 2.836 / 3.779 / 4.869 ns
     - 665, 515
     - 1.410 ns
     - +0.231 / +0.103 ns
     - 20.11 mW

The designed trunk of release 1.0 loses again: the builder builds the tree
under each trunk leaf and gate alone and balances none against another, so
clk spreads over 2 ns. Moving clk's root from 204 um inside the north edge
to its pin takes 0.09 ns off every register, since the port's weak driver no
longer drives that wire. Sizing the leaves kept 291 of 832 leaf buffers at
clkbuf_16 and made 327 clkbuf_8 and 214 clkbuf_4, which took 0.59 mW off the
estimate.

The builder's result moves far between neighbouring settings on one
placement, which is why each setting was judged on its own tree and not
read from a trend:

.. list-table:: Other settings on the entry placement, clock tree stage
   :header-rows: 1

   * - Slew aim, cluster size, span, leaf driver
     - clk mean at ss
     - clk buffers
     - power estimate
   * - 0.16 ns, 30 pins, 120 um, builder's
     - 4.574 ns
     - 973
     - 18.43 mW
   * - 0.16 ns, 40 pins, 150 um, clkbuf_16
     - 3.006 ns
     - 582
     - 19.28 mW
   * - 0.175 ns, 26 pins, 110 um, clkbuf_16
     - 4.075 ns
     - 701
     - 18.99 mW
   * - 0.175 ns, 64 pins, 200 um, clkbuf_16
     - 4.222 ns
     - 434
     - 16.78 mW
   * - 0.19 ns, 64 pins, 250 um, clkbuf_16
     - 3.406 ns
     - 411
     - 16.28 mW

A cluster span of 110 to 150 um bounds the clusters below the slew aim
(569 to 577 leaf nets at 110 um, 360 to 465 at 150 um, 339 at 200 um).

Clock power
-----------

On the workload the table is written once, so the gated trees hardly switch
and the clock power that the trees can change is the part that always runs.
Release 1.0's sign-off figure of 15.731 mW splits into 15.702 mW always
running (clk's buffers 14.760, axi_clk's 0.781, the gates 0.161) and 0.029 mW
behind the gates (scripts/clock_power_split.py on release 1.0's release run).

Three attempts were made to bring the shallower tree's power under release
1.0's:

.. list-table:: Clock power attempts
   :header-rows: 1

   * - Attempt
     - Power
     - clk mean at ss
     - Result
   * - derived tree, routed (trial), sign-off power, clocks and slack
     - 16.336 mW sign-off
     - 3.222 ns sign-off
     - 0.6 mW over, hold at ff +0.108 ns
   * - clk's 246 strip registers in one block below the table's band
       (``STRIP_CLK_BLOCK=1``), nine tree settings
     - clk's part 14.98 mW estimated, 0.47 mW less
     - 3.31 to 4.08 ns at the clock tree stage
     - every tree missed the insertion target, and clk came 0.55 to 1.83 ns
       after axi_clk at the crossings
   * - the same block above the band, eleven tree settings
     - 16.06 mW estimated with the derived settings
     - 2.849 ns at the clock tree stage
     - the first global route was 29,266 tracks short, 19,961 of them
       horizontal in the strip, and the detailed route still had 7,631
       violations at its third pass when it was stopped
   * - leaves sized to their loads (kept)
     - 16.03 mW estimated, 0.59 mW less
     - 2.787 ns at the clock tree stage
     - see the final layout below

The block on clk's registers would have saved power because the placer
spreads them over 1,200 um of the strip around the table's band; left there,
clk's tree follows them.

Hold margin
-----------

The trial's sign-off (``signoff run --only power,clocks,slack``) read hold at
ff +0.108 ns, on the AXI write data ports (``s_axi_wdata[8]`` to
``write_data[8]``), where the flow's extraction read +0.121 ns. The repair on
routed wires now keeps 0.15 ns of hold at ff instead of 0.05 ns; after the
route stage about 40 endpoints are within 0.15 ns.

The final layout
----------------

The flow of ``42e8037`` built the entry placement and the kept trees at 8
threads; its placement equals the trial's, and its clock tree stage gave
the trial's figures. Figures of the routed layout, from ``make
corner_reports`` (flow's extraction) and the sign-off run on ``42e8037``
(runs/, Sign-off excerpts), against release 1.0's final database read with
the same reports:

.. list-table:: Routed layout, release 1.0 and release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0 (``c5ae738``)
     - Release 1.1 (``42e8037``)
   * - clk insertion at ss, flow's extraction, min / mean / max
     - 3.782 / 3.853 / 3.931 ns
     - 2.875 / 2.993 / 3.079 ns
   * - axi_clk insertion at ss, flow's extraction, min / mean / max
     - 3.436 / 3.674 / 4.529 ns
     - 2.984 / 3.134 / 3.296 ns
   * - clk / axi_clk mean arrival at ss, sign-off
     - 3.945 / 3.687 ns
     - 3.076 / 3.162 ns
   * - model insertion at ss, clk / axi_clk
     - 3.54 to 3.69 / 3.12 to 4.22 ns
     - 2.80 to 3.00 / 2.91 to 3.22 ns
   * - clock buffers (clk, axi_clk, under the table's gates)
     - 2,772 (433, 2,335, 2,267)
     - 1,073 (426, 647, 580)
   * - crossings, largest insertion difference between the ends,
       ss / tt / ff
     - 0.300 / 0.175 / 0.118 ns
     - 0.207 / 0.083 / 0.053 ns
   * - crossings, worst setup at ss / hold at ff
     - +1.781 / +0.191 ns
     - +2.971 / +0.289 ns
   * - table select / fetch paths, worst setup slack at ss
     - not read
     - +11.471 / +7.468 ns
   * - setup at ss / hold at ff, sign-off
     - +0.261 / +0.116 ns
     - +0.711 / +0.146 ns
   * - clock pin slew at tt, sign-off
     - 113.8 ps
     - 127.5 ps
   * - port skew at ss, clk / axi_clk, sign-off
     - 0.096 / 0.211 ns
     - 0.068 / 0.104 ns
   * - clock power at tt on the workload, sign-off
     - 15.731 mW
     - 15.792 mW
   * - always running (clk's buffers, axi_clk's buffers, the gates) /
       gated
     - 15.702 (14.760, 0.781, 0.161) / 0.029 mW
     - 15.763 (14.904, 0.697, 0.163) / 0.029 mW

Every target of release 1.1 is met but two. Clock power is 0.061 mW (0.4%)
over release 1.0's: clk's tree, shallower by about 0.8 ns, spends 0.14 mW
more than release 1.0's while axi_clk's spends 0.08 mW less. And the hold
paths between the clocks see the two trees up to 0.207 ns apart at ss,
over the 0.15 ns of hold uncertainty between the clocks (within it at tt and
ff, and within the 0.475 ns of setup uncertainty everywhere); those paths
have at least +1.100 ns of hold slack at ss. The placed estimate of the
global route (``make grt``) now has 11 congested tiles at the mouths of the
north row's middle gap, where the status registers' nets enter the strip,
and its check fails; the route stage and the detailed router closed them.
