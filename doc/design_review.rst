Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
A second round of cases was raised against the plan later. Each row gives the
failing case, its severity, the fix that the design now carries and the test
or run that covers it. Bench runs are named by their ``+test=`` plusarg.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The constellation code is needed at the candidate stage two cycles
       before a single frame context register could be ready, so the first
       symbols of a 64APSK frame after a QPSK frame pick QPSK candidates.
     - serious
     - Modcod, code and table entry are captured at header decode and travel
       with symbol 0. The pilot estimate is ready in cycle 20 and each stage
       loads its copy on symbol 0. The read starts in cycle 7.
     - ``workload``: every ordered pair of constellations back to back,
       bit-exact on every symbol; latency figure at most 44.
   * - R2
     - One factor per ring index applies an 8PSK outer-ring factor to a
       16APSK inner ring, and a ring with no decisions divides 0 by 0.
     - serious
     - One factor set per constellation (11 factors, 1.0 after core reset).
       A ring updates only with at least 64 decisions and a factor between
       0.75 and 1.25. Header errors, invalid entries and low amplitude update
       nothing.
     - ``tracker``: 8PSK then 64APSK, 16APSK then 64APSK, a low-amplitude
       frame, a header-error frame, factors read back over AXI.
   * - R3
     - Noise power from rounded means can be zero or negative, which gives an
       undefined reciprocal or saturated LLRs of the wrong sign.
     - serious
     - N = 32 SP - SI^2 - SQ^2 as an exact integer, floored at N_FLOOR before
       the reciprocal; scale and SNR saturate.
     - ``noise``: noiseless pilots, zero-signal pilots and the rounding case.
   * - R4
     - A frame captured between the two AXI writes of an entry gets a new code
       with old radii, and an AXI reset zeroes radii under running frames.
     - serious
     - Word 0 is staged and the entry commits on one edge with a valid bit.
       The AXI reset clears only the valid bits, and a frame on an invalid
       entry is reported as not demapped.
     - ``table``: a rewrite at the capture edge and one cycle either side,
       an AXI reset in mid-traffic, a frame on an invalid entry.
   * - R5
     - Gating the bank register with the read enable misses the edge after a
       bank's last read, so symbols 255, 511, 767 and 1023 repeat.
     - serious
     - The bank register's gate uses the read enable delayed one cycle and
       the select that signal delayed again.
     - Every run compares whole frames bit-exact, bank boundaries included;
       the mutant run must catch a change of the delay.
   * - R6
     - Four macros and three 25 um gaps leave no width margin in the 46%
       outline and no room for taps beside the outer side pins.
     - serious
     - Gaps of at least 40 um (80 um as built) and 10 um outer clearances,
       counted as halos outside the utilization base. The rows need
       2,179.48 um and fit inside the 46% outline of 2,330.36 um.
     - The floorplan derivation in the specification with the measured
       area, and the floorplan check in CI.
   * - R7
     - About 147 nets between the AXI strip and the channel need more tracks
       than three 25 um gaps hold.
     - serious
     - The table entry is fetched in two beats over 32 bits, the results
       reach the strip over one 32-bit bus, the AXI units are fenced in the
       strip (92 crossing nets), the gaps are 80 um, and each gap's mouth in
       the channel is kept free of cells.
     - Global route of the placed design with its congestion map: no gap
       tile overflows (runs/, Global route congestion).
   * - R8
     - The SRAM address pins' 0.04 ns slew limit cannot be met over the side
       pin wiring, so repair stops at the slow corner.
     - moderate
     - Whole-word writes with wmask0 tied high, the address pins listed as
       macro pins with an SDC limit that drivers meet, and a run-time Liberty
       copy without the 0.04 ns limit.
     - Sign-off electrical on the routed design: the 64 address pins reach
       at most 0.344 ns at the slow corner against the SDC's 0.5 ns, and the
       check passes (runs/, Sign-off excerpts).
   * - R9
     - A synchronous AXI reset answers writes after it is asserted, a frame in
       the first cycles after core reset is lost silently, and an asynchronous
       clear of a register read across domains can be sampled half done.
     - moderate
     - Both resets assert asynchronously and release on their own clock.
       Registers read across domains reset from one more flip-flop. The first
       edge that takes a symbol is stated.
     - ``resets``: each reset alone and both in mid-traffic, minimum lengths,
       a random start state, an access in the first cycle after each reset.
   * - R10
     - TKEEP qualifies bytes, so 6-bit lanes packed into 36 bits are
       misread by a neighbour that follows AXI4-Stream.
     - moderate
     - Each LLR is sign-extended in its own byte lane of tdata[47:0], and
       tkeep[5:0] marks the lanes in use.
     - The output protocol checker in every run.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - In Gray-labelled 8PSK the K nearest points at K = 4 can all share one
       bit value, which then gets a saturated LLR where the true max-log
       value is near 1.
     - serious
     - The groups that QPSK and 8PSK leave idle carry further windows of
       their ring, so every point is evaluated at any K from 3 to 6. 16APSK
       uses its idle groups for the outer ring.
     - The model's accuracy table, and ``workload`` bit-exact on weak 8PSK
       symbols.
   * - S2
     - Skew between the clk and axi_clk ports is outside the block's timing,
       so a crossing path with little hold slack can fail on the chip.
     - serious
     - A maximum port skew of 0.1 ns each way is a requirement in the
       integration notes, and the SDC adds it to the setup and hold
       uncertainty between the two clocks.
     - Sign-off slack in func mode at both corners.
   * - S3
     - A commit between the two fetch beats gives a frame word 0 of the old
       entry and word 1 of the new one.
     - serious
     - A commit that falls on either fetch edge is held for one axi_clk
       cycle, so a frame gets the whole old entry or the whole new one.
     - ``table``: rewrites at every offset around the fetch edges for both
       phases of axi_clk.
   * - S4
     - With port 1's clock static, its tied chip select is never loaded and
       the macro can power up with port 1 selected.
     - moderate
     - clk1 of every macro is driven by clk, so the tree reaches all 16 SRAM
       clock pins, and the south row keeps routing access to its port 1 pins.
     - The RTL drives clk1 of every bank from clk. The clock tree that
       reaches all 16 pins is built in the clock tree stage, which has not
       run yet.
   * - S5
     - A frame report and an abort report can need the one status bus in the
       same cycle.
     - moderate
     - The frame report goes first and the abort waits in a one-entry
       register for the next free cycle.
     - ``aborts``: a collision and a burst of aborts.

Closure review
--------------

The signed-off layout of ``96a115b`` was read again for the hand-off: the
README, the run records, the constraints, the configuration, the flow, the
layout picture and the worst paths. runs/, Closure, gives each point's runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan derives the outline from the cell area, so any change
       of the netlist moves the die, which the chip has already placed.
     - serious
     - The core is taken as frozen at RTL freeze (2,330.36 x 1,553.12 um),
       the utilization is reported as a figure, and the limits hold the die
       under 3,702,000 um2.
     - The floorplan check fails on a moved outline (seen failing on a DEF
       with the die stretched to 1,600 um); the sign-off goal
       ``die_area_um2``: 3,701,913 um2, passing on ``c5ae738``.
   * - C2
     - A ``[[retimed]]`` entry over the whole demapper hides about half the
       registers from the RTL comparison, although nothing was retimed.
       Synthesis and the RTL reader named the elements of offset and
       two-level arrays differently.
     - serious
     - The demapper's symbol flags are packed vectors, the LLR units' pair
       registers one-level arrays, and the thresholds are loaded element by
       element. The entry is gone.
     - ``make equiv-synth`` (equivalent); sign-off rtl check: 14,005 of 14,971 registers proved, 966 of 45,516 points on random cycles, on ``c5ae738``.
   * - C3
     - The read registers of banks 0, 3 and 7 sit 449 to 707 um from their
       dout0 pins, while every read path rests on the SRAM's typical-only
       view.
     - moderate
     - The placement stage puts each bank's read flops under their own pins
       in the channel rows next to the keep-out and holds them through
       global placement.
     - ``make corner_reports``: every read flop within 38.3 um of
       its pin; worst read setup slack +5.259 ns at ss, which fails
       only at 13.6 times the bank's own delay; no gap tile over
       in the global route.
   * - C4
     - clk's tree takes 3.55 to 4.10 ns at ss, with 0.55 ns of skew, and
       does not follow the planned trunk down the middle gap.
     - moderate
     - A designed trunk (root at the north pins, buffers down the middle gap
       and along the channel's centreline, one leaf per bank column) was
       built and measured against the tree builder's own tree. The trunk's
       trees came out unbalanced and missed setup, so the builder's tree is
       kept. Its insertion is set by the ring table's spread gated clocks,
       which stays open.
     - runs/, Closure, Clock trees: both trees' arrival, buffers, clock
       power and slack at every corner; sign-off clocks: clk 3.94 ns mean at ss, clock power 15.7 mW, on ``c5ae738``.
   * - C5
     - The GDS carries fill, but DRC did not check density.
     - moderate
     - DRC runs the kit's density deck.
     - Sign-off drc with ``decks.density = true``: no marker.
   * - C6
     - CI took 21 minutes against the 20-minute aim.
     - minor
     - The sign-off command's source checks, which need no build result,
       run beside the other steps.
     - CI: 14 of 14 in 12 min 1 s on ``2c75840``.

Release 1.1 clock plan
----------------------

The clock plan of release 1.1 was read against the requirements, the plan
and the records of release 1.0, for faults between the new trees and the
rest of the design. runs/, Clock trees of release 1.1, gives each point's
runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A designed clk trunk is the one that release 1.0 built and dropped:
       the builder builds the tree under each listed net alone and balances
       none against another. clk's extra insertion on release 1.0 came from
       its own larger leaf count, not from matching axi_clk.
     - serious
     - The builder's own tree is the baseline. Its leaf driver, slew aim and
       cluster span are set from the floorplan and the slew limit
       (specification, Clocking and resets), its roots stand at the pins
       and its leaves are sized to their loads. A trunk would be kept only
       if it beat the baseline on one placement.
     - Clock tree stage on one placement: 1.0's settings put clk at 4.07 ns
       mean with 559 leaves, the derived settings at 2.79 ns with 339, the
       designed trunk at 2.84 to 4.87 ns with setup +0.231 against +0.280
       ns; the leaf count followed the builder's clkbuf_8 leaves.
       Sign-off on ``42e8037``: clk's mean arrival 3.076 ns at ss (3.945
       ns in release 1.0), setup +0.711 ns, hold +0.146 ns.
   * - D2
     - Splitting each entry's clock gate by bit group leaves the per-bit data
       and select nets, so each group still spans the strip and the gates
       keep about as many buffers.
     - serious
     - The table is placed by entry, one column per entry and one row per
       bit, with no gate split; the write data and the selects are built
       around it.
     - Clock tree stage, same tree settings, release 1.0's placement
       against the entry placement: buffers under the gates 2,548 and 580,
       axi_clk 2.938 to 3.228 ns and 2.791 to 3.058 ns at ss, strip
       overflow 467 and 626 horizontal tracks short (routes closed with no
       marker), select slack +14.7 and +12.5 ns.
   * - D3
     - 14.5 mW of clock power is out of reach through the table: the
       workload writes it once, so its gated trees hardly switch.
     - serious
     - No numeric power aim; clock power is reported as the parts that
       always run and those behind gates, against release 1.0's 15.731 mW.
     - Sign-off power on the workload, split by
       scripts/clock_power_split.py, on ``42e8037``: 15.792 mW, 15.763 of it
       always running and 0.029 gated (release 1.0: 15.731, 15.702 and
       0.029), 0.061 mW over after four attempts; the configuration records
       the figure without a bound.
   * - D4
     - An RTL change redraws the mutant check, which passes at exactly 26 of
       30, and the locked bench could not answer a new survivor.
     - serious
     - The RTL does not change in release 1.1; the table is reshaped by
       placement alone.
     - Whole sign-off on ``42e8037``: mutant check 26 of 30 and 19 of 20, the same five survivors (draws 10, 16, 25, 31 and 98) as release 1.0.
   * - D5
     - A chip balanced to release 1.0's 3.94 ns would clock its registers
       0.7 ns after the block's, which eats the symbol input budget and the
       hold margin at ff.
     - minor
     - The release notes and the integration notes say that the insertion
       moved and that the chip re-balances and re-times on the 1.1 models.
     - Integration notes, insertion by clock and corner for release 1.1;
       ``make check-views`` on the 1.1 models passed at ss, tt and ff, the
       largest port slack difference 7 ps against 20 ps.

Release 1.2 counter write-back
------------------------------

The plan for the counter write-back was read against the requirements, the
plan and the RTL of the AXI slave and the status registers, for faults in
normal operation, at resets, and against the sign-off and CI budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A deduction driven by ``write_accept``, which the AXI reset clears at
       once, can act on the clk edge in the middle of the handshake and then
       lose the handshake to a reset, so the counter changes with no write
       accepted. A reset just before that edge puts the request inside the
       counters' setup window, and a count can tear.
     - serious
     - The request is an axi_clk flop of its own, set by ``write_accept``
       for a counter address on the edge that completes the handshake, and
       reset from the AXI domain's read reset, so it changes only on axi_clk
       edges. The response waits one axi_clk cycle for the deduction. The
       specification gives the outcome for a reset in each cycle. The flop
       is a scan flop on an axi_clk chain and is listed under the frozen
       check's exceptions.
     - Bench run ``counters``: axi_rst_n asserted in each clk cycle from two
       before e0 to e6, over the three counters with non-zero counts,
       checking the handshake, the response and the count; it passes on the
       patched RTL. The count between clk edges is not checked, because the
       simulation has no delays.
   * - E2
     - Clearing a counter on a write loses the events between software's
       read and its clear: at full rate a report comes every 1,120 cycles,
       so about one interval in 14 loses a frame.
     - serious
     - A write subtracts its bits 15:0, and software writes back the value
       it read. No flop is added for this.
     - Bench run ``counters``: for each counter, a read, reports or aborts
       in the gap, the write-back, and a second read that must equal the
       events since the first; it passes on the patched RTL.
   * - E3
     - Release 1.1's only counter write is to a zero count before any
       frame, so a mutant that holds the deduction at 0 or moves it by an
       edge would pass CI and fail first in the release run, where the
       mutant check has no margin.
     - serious
     - The bench writes back non-zero counts with a report or abort on each
       clk edge from e0 to e6 around the deduction, and CI runs the ECO
       configuration's mutant and coverage checks on every landing.
     - Sign-off source checks of ``acm_backend_eco`` on the patched copy:
       mutants 27 of 30 and 19 of 20, with no survivor in the new logic,
       and 16 faults placed by hand in the new logic all caught; coverage
       99.85% of lines and 99.34% of branches; in the whole run on
       ``1ae66c9`` the same 27 of 30 and 19 of 20. CI: 15 of 15 steps in 13
       min 35 s on ``f894fa6``, beside the release run.

Release 1.2.1 reference netlist
-------------------------------

The plan for the ECO's reference netlist was read against the requirements,
the plan's sections on releases 1.2 and 1.2.1, the sign-off command's notes
on its equiv, rtl and frozen checks, and release 1.2's ECO scripts, record
and configuration, for faults along the whole chain of proofs that rests on
a spliced netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Removing from the base the 184 cells that the ECO removes from the
       layout. That count was made on release 1.1's routed netlist: 115
       gates and 69 route-stage buffers (rebuffer, hold, remap and slew
       buffers) that the synthesized base never had. A gate that is dead in
       the layout only because repair moved its other loads to a copy still
       drives an unchanged register in the base, and removing it leaves that
       input undriven, which the check reads as 0. Both syntheses also
       number cells and nets from the same counter, so copied names collide
       with the base's, and no check of the command reads the structure of
       ``files.synth``.
     - serious
     - The reference's own removed set is found on the rewired base by load
       count, and the build stops on removing a cell that a load reads, on
       a name that the base lacks, on an undriven input, on a net with two
       drivers and on a name used twice. Copied gates and nets get the prefix
       ``eco12_``. 184 stays the layout's figure.
     - make eco-reference-bad-inputs: a live gate listed for removal, an
       empty prefix, a derived list without ``counter_taken``, a base without
       one gate and a base with one net driven twice each stop the build
       with their own message (7 of 7 cases as expected, with the good
       inputs). The layout's 184 cells given as a removal list stop it at the
       first route-stage buffer. The reference removes 121 gates of its own,
       among them all 115 gates of the layout's count.
   * - F2
     - A clean checkout's ``make signoff`` deletes build/eco and makes only
       the cases, GDS and views again, so a spliced netlist on no make path
       leaves ``files.synth`` missing. Writing the splice over the fresh
       synthesis's path would change the cone source of the ECO's plan, and
       with it the final netlist and GDS. The four-state check and the proofs
       would stay on the fresh synthesis.
     - serious
     - The reference has a path of its own (build/eco/reference), built by
       make eco-reference, which the ECO's sign-off target makes, with its
       proof against the patched RTL, ahead of the command. The four-state
       check moves to it; the own proof against the fresh synthesis stays,
       as make eco-equiv-fresh. The tool notes' step table names each new
       step.
     - The record run of ``acm_backend_eco`` on ``efdc8f0``, which deleted
       build/eco and made it again: the reference built and proved ahead of
       the command, views/1.2/ rebuilt 8 of 8, and the ECO's frozen figures
       equal to release 1.2's. The release run on a clean clone of
       ``2959e2a`` repeated it: both SIGNOFF PASS, rebuilt 8 of 8, the same
       frozen figures (runs/, Release run).
   * - F3
     - The pending row for ``acm_backend_eco:equiv:registers`` matches every
       failure of that item, so a broken splice would still print OPEN under
       the old multiplier reason. The locked pending list holds one row,
       ``*``, so an open item of the project can be listed plainly.
     - serious
     - The row left tb/pending in the change that switched ``files.synth``.
       If equiv fails again, points.txt tells where: points in the patch
       mean a wrong splice or cones; points in unchanged logic are set
       against ``acm_backend``'s own equiv on the same base, and only that
       evidence brings a ``tool:`` row back.
     - ``signoff run signoff/acm_backend_eco.toml --only
       equiv,rtl,gatesim,structure`` with an out folder of its own: equiv 6
       of 6 items in 110 s, with no undecided point; then the record run on
       ``efdc8f0``: equiv 6 of 6, SIGNOFF PASS, with tb/pending holding no
       sign-off row.
   * - F4
     - The register list is written by hand and shared by the ECO's plan and
       the splice. A later patch whose changed signal is registered outside
       the patched module, or that changes a clock gate's enable or an enable
       pin that the fresh flop lacks, would be missed by both, and equiv
       would pass on the old logic.
     - serious
     - The changed points are derived by a register-paired comparison of the
       base with the synthesis of the patched copy, both cut at every
       register, latch, clock gate and macro, so that register pins, macro
       input pins and outputs are all compared. The plan and the reference
       build stop if the plan's list differs from the derived one. The
       reference's proof against the patched RTL blocks the sign-off.
     - make eco-points: 104 differing pins on 90 registers, equal to the
       plan's list; the plan's list without ``s_axi_arready`` stops the
       check; a derived list without ``frames_demapped[0]`` builds a
       reference that the closing comparison finds different at that
       register, and make deletes it. Both run in CI.
   * - F5
     - With release 1.1's synthesis fixed as the base, the next ECO on
       release 1.2.1's layout would lack the counter patch in its reference:
       unlisted, its registers fail equiv; listed again, their cones come
       from a new fresh synthesis that may restructure them.
     - serious
     - The base is an input: the ``files.synth`` of the configuration whose
       final database is the ECO's start, which make reads from that
       configuration. For the next ECO that is this ECO's reference netlist,
       which release 1.2.1's commit builds.
     - The specification (Counter write-back, The reference netlist) names
       the inputs; make stops if the start configuration's ``files.synth``
       is not the release's synthesized netlist, so a change of start is
       seen.

Release 1.3 base plan
---------------------

The plan for release 1.3 was read against the requirements, the plan, the
locked limits, the sign-off command's notes on frozen cells, spares and
scan, and release 1.2.1's flow, scan checks, ECO make rules, CI and run
records, for faults in normal operation, at limits and mode changes, and
against the budgets. runs/, Release 1.3 base, gives each point's runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - About 180 spare scan flops break the project's scan checks. Made
       before stitching, the stitcher traces their clock to the tie and
       stops; made after it, the floorplan check finds them on no chain and
       short of scan_en, and the scan shift run counts the chains short of
       the scan flops.
     - serious
     - The spare stage runs after global placement, stitching and repair
       and before legalization (flow/spares.tcl, its own database). The
       floorplan check and the scan shift run count ``spare_`` flops apart
       and require each off every chain with SCE and SCD on its tie.
     - On the final layout both pass: 14,974 chained flops and 220 spare
       flops apart. ``make spare-scan-bad-inputs``, in CI, sees both fail on
       a spare stitched into chain 15 ("runs through spare flop",
       "SCAN SHIFT FAIL") and on a spare's SCE on scan_en.
   * - G2
     - A grid that leaves out the bank gaps leaves their pin drivers, taps
       and clk's drop 200 to 450 um from a spare, so 175 um fails by
       construction.
     - serious
     - A column of three clusters stands in each gap, and in each side
       column beside the bank rows; coverage is measured over every placed
       cell, the gaps included.
     - ``make spare-field`` on the final database: largest distance 166.3 um
       (buf_4, from a clock buffer on the west core edge); every type within
       175 um. Without the strip's north-west cluster (``BAD=1``) it fails
       at up to 272.6 um.
   * - G3
     - A spare flop with its clock tied cannot be clocked by a metal-only
       change, and one hung on a leaf later breaks the slew limit. Strip
       flops run on axi_clk.
     - serious
     - Each spare flop's CLK is on its region's clock port net before the
       trees are built (axi_clk in the strip, clk elsewhere), so the builder
       sizes and balances them as sinks of ungated leaves.
     - The field measurement traces all 220 to their port through buffers
       alone; the record run's clocks check passes with them as sinks (clock
       pin slew 146.8 ps at tt). Their clock power on the workload is
       1.082 mW of the block's 150.35 mW (``make spare-clock-power``).
   * - G4
     - ``sdfxtp_1`` has no reset or set, while the design's control
       registers reset asynchronously, so the field could not have made the
       very change that release 1.3 merges.
     - serious
     - Each cluster holds an ``sdfrtp_1`` and an ``sdfstp_1`` with RESET_B
       and SET_B tied high.
     - The field measurement by cell type: 110 of each.
   * - G5
     - With the write-back in the sources, the ECO's patches no longer
       apply, so CI's ECO steps and the ECO's sign-off fail on the merge.
       The lock holds the merged bench, so sign-off runs at the tags of
       releases 1.1 and 1.2.1 fail their lock check.
     - serious
     - The merge lands with the ECO's steps out of CI and ``make signoff``.
       The ECO configuration leaves the working tree, and the ECO scripts
       that a later ECO needs take their inputs from settings, with a test
       ECO that CI runs. Releases 1.1 and 1.2.1 stand on their recorded
       release runs.
     - The merge landing ``c9c426a``: ``signoff run --only lock,design,bench``
       3 of 3 checks, bench 15 of 15 (latency 33 cycles, demap 1,024, no
       frame lost); CI 14 of 14 steps in 9 min 38 s.

Read resets
-----------

Every register that one clock domain reads from the other was checked
against R9 after release 1.3. The cases came from each reset asserted alone
between clock edges while the registers hold values other than their reset
values.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9.1
     - ``fetch_hold`` and ``fetch_word`` reset from the core synchronizer's
       output, although axi_clk reads them as the table's commit hold and
       every entry's clock gate enable. An rst_n that falls between clk
       edges while an ENTRY_W1 commit is held can answer the write without
       committing it, or pulse an entry's gated clock and load it in part.
       CONTROL resets from the AXI synchronizer's output, although the
       header decoder compares against it on clk, so an axi_rst_n between
       axi_clk edges can show the decision a value that is neither the old
       one nor 0x0400.
     - serious
     - The three registers reset from their domain's read reset, the
       flip-flop after the synchronizer, like the other crossing registers.
       The layout takes the change as a metal-only change on release
       1.3's final design, with three spare buffers (runs/, Read resets).
     - ``make reset-edges`` (in CI): each reset dropped alone, 3.3 to
       15.8 ns after an edge, in four cases, with 409 crossing registers
       watched; no change away from a rising edge of the register's own
       clock. ``BAD=1`` runs the RTL before the fix and fails on
       ``fetch_hold``, ``fetch_word`` and ``hdr_min``.
