Runs
====

Each row is one run of the flow that decided something. Slack is at ss
1.60 V 100 C with scan flops, clock gates, 5% OCV and the specification's
uncertainty, with ideal clocks up to global route and propagated clocks and
extracted wires after the clock tree. Overflow is the global route's, in
tracks, with the congested tiles in parentheses; the gaps column counts the
tiles in the six gaps between the banks. Area is the standard-cell area with
scan flops and taps, from the floorplan up to global route and from the
sign-off run's placement check (logic cells without fill, decap or taps) for
the last row.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Gaps
     - DRC
     - Area (um2)
   * - synthesis, K = 3 to 6 (:doc:`synthesis_k`)
     - ``cf58c04``
     - synthesis
     - +0.23 (estimate)
     -
     -
     -
     -
     -
     - 773,775 before scan
   * - first layout (:doc:`layout_congestion`)
     - ``e1bfe3a``
     - global route
     - -1.204 placed, -2.656 routed
     - -41.8, -229.5
     - +0.35
     - 7,902 (2,555)
     - north gaps up to 178%
     - n/a
     - 901,922
   * - AXI strip fenced at 40%
     - ``0522ea0``
     - global route
     - -0.926 placed, -1.934 routed
     - -36.7, -152.2
     - +0.33
     - 3,424 (2,806)
     - 73 tiles
     - n/a
     - 901,922
   * - candidate stage and table fetch shortened (:doc:`placed_timing`)
     - ``09660e2``
     - placement
     - -0.063
     - -0.063
     - +0.36
     -
     -
     - n/a
     - 80,076 cells
   * - 80 um gaps, clock nets left to the tree
     - ``863998f``
     - global route
     - -0.343 placed, -1.313 routed
     - -4.48, -47.5
     - +0.32
     - 12,123 (6,390)
     - 29 tiles
     - n/a
     - 938,261
   * - AXI strip at 30%
     - ``5fa5a3b``
     - global route
     - +0.036 placed, -0.577 routed
     - 0.000, -12.1
     - +0.39
     - 5,316 (4,265)
     - 20 tiles, 43 tracks
     - n/a
     - 938,261
   * - LLR scaling narrowed, rho^2 dropped
     - ``13549c3``
     - global route
     - -0.455 placed, -1.266 routed
     - -1.84, -40.5
     - +0.32
     - 7,227 (5,051)
     - 44 tiles, 129 tracks
     - n/a
     - 894,593
   * - demapper stages padded (:doc:`layout_congestion`)
     - ``610409a``
     - global route
     - -0.406 placed, -1.231 routed
     - -3.48, -55.9
     - +0.32
     - 5,438 (4,765)
     - 9 tiles, 21 tracks
     - n/a
     - 894,593
   * - shared table select, strip at 40%, gap mouths cleared
       (:doc:`layout_congestion`)
     - ``941495e``
     - global route
     - +0.218 placed, -0.504 routed
     - 0.000, -2.10
     - +0.37
     - 1,940 (1,761)
     - none
     - n/a
     - 849,595
   * - scan chains stitched (:doc:`scan_chains`)
     - ``e1f8aa5``
     - global route
     - +0.211 placed, -0.470 routed
     - 0.000, -3.49
     - +0.37
     - 2,209 (1,929)
     - none
     - n/a
     - 849,595
   * - clock tree and route, first sign-off (:doc:`clock_tree_route`)
     - ``3b7f6c1``
     - GDS
     - -0.028 (flow's extraction)
     - -0.035
     - +0.000 at ff
     - 4,973 tiles after the tree
     - none
     - 0 router; 3,815 slew pins
     - not recorded
   * - repairs on global routes, whole sign-off (:doc:`signoff_excerpts`)
     - ``17379fa``
     - sign-off
     - +0.229 (sign-off, ss)
     - 0.000
     - +0.065 at ff
     - not kept
     - none
     - 0 router, 4 DRC (npc.2)
     - 1,041,755
   * - ports buffered, scan enable repaired, and2_0 barred, repair on
       routed wires, whole sign-off (:doc:`clock_tree_route`, Electrical
       closure)
     - ``c62673b``
     - sign-off
     - +0.427 (sign-off, ss)
     - 0.000
     - +0.097 at ff
     - not kept
     - none
     - 0 router, 0 DRC
     - 1,074,933
   * - bench sends the last header codeword; whole sign-off
       (:doc:`signoff_excerpts`, :doc:`mutants`)
     - ``96a115b``
     - sign-off
     - +0.427 (sign-off, ss)
     - 0.000
     - +0.097 at ff
     - not kept
     - none
     - 0 router, 0 DRC
     - 1,074,933

   * - outline frozen, read registers fixed, demapper arrays renamed,
       whole sign-off (:doc:`closure`, :doc:`signoff_excerpts`)
     - ``c5ae738``
     - sign-off
     - +0.261 (sign-off, ss)
     - 0.000
     - +0.116 at ff
     - 1,312 (1,143)
     - none
     - 0 router, 0 DRC with density
     - 1,080,758
   * - release run of release 1.0 on a clean clone, figures compared with
       signoff.csv (:doc:`release`)
     - ``2c6903d``
     - sign-off
     - +0.261 (sign-off, ss)
     - 0.000
     - +0.116 at ff
     - not recorded
     - none
     - 0 router, 0 DRC with density
     - 1,080,758
   * - release 1.1: ring table placed by entry, clock trees from derived
       settings, whole sign-off (:doc:`clock_trees_1_1`,
       :doc:`signoff_excerpts`)
     - ``42e8037``
     - sign-off
     - +0.711 (sign-off, ss)
     - 0.000
     - +0.146 at ff
     - 10,916 (5,793) placed; 11 gap tiles, check fails
     - 11 tiles at the middle gap's mouths
     - 0 router, 0 DRC with density
     - 1,018,801
   * - release run of release 1.1 on a clean clone, figures compared with
       signoff.csv (:doc:`release`)
     - ``f0255e6``
     - sign-off
     - +0.711 (sign-off, ss)
     - 0.000
     - +0.146 at ff
     - not recorded
     - not recorded
     - 0 router, 0 DRC with density
     - 1,018,801
   * - release 1.2 ECO, first trial: three-operand ripple add
       (:doc:`counter_eco`)
     - working tree
     - ECO route
     - -1.528 (global routes, ss)
     -
     - +0.145 at ff
     - n/a
     - n/a
     - 0 router
     - 820 cells added
   * - release 1.2 ECO, prefix add in the RTL (:doc:`counter_eco`)
     - working tree
     - ECO extracted
     - -0.508 (ECO stage, ss)
     - -1.180
     - +0.162 at ff
     - n/a
     - n/a
     - 0 router
     - 1,021 cells added
   * - release 1.2 ECO, byte carry select (:doc:`counter_eco`)
     - working tree
     - ECO extracted
     - -1.238 (ECO stage, ss)
     - -18.850
     - +0.162 at ff
     - n/a
     - n/a
     - 0 router
     - 906 cells added
   * - release 1.2 ECO, carry select, cones bounded to 6.5 ns, partial
       sign-off (:doc:`counter_eco`)
     - ``57fe69f``
     - sign-off frozen, equiv, slack
     - +0.711 (sign-off, ss)
     - 0.000
     - +0.146 at ff
     - n/a
     - n/a
     - 0 router
     - 959 cells added, 184 removed
   * - release 1.2 ECO with the sizing session and strong clock leaves,
       whole sign-off of ``acm_backend_eco`` (:doc:`counter_eco`,
       :doc:`signoff_excerpts`)
     - ``1ae66c9``
     - sign-off
     - +0.711 (sign-off, ss)
     - 0.000
     - +0.146 at ff
     - n/a
     - n/a
     - 0 router, 0 DRC with density
     - 956 cells added, 184 removed
   * - release 1.3, merged RTL with the spare field, as planned
       (:doc:`release_1_3`)
     - working tree
     - route, global routes repaired
     - -2.102 (ss)
     - -68.695
     - +0.102 at ff
     - n/a
     - n/a
     - not routed
     - n/a
   * - release 1.3, strip clk branch, counters bounded, routed wires sized
       in four passes, record sign-off (:doc:`release_1_3`,
       :doc:`signoff_excerpts`)
     - ``6635c3e``
     - sign-off
     - +0.805 (sign-off, ss)
     - 0.000
     - +0.177 at ff
     - 18,845 placed (15 gap tiles); 2,965 after the trees
     - 15 (34 tracks)
     - 0 router, 0 DRC with density
     - 1,035,458
   * - read resets, new layout of the changed RTL (:doc:`read_resets`)
     - working tree
     - final, repaired in four passes
     - -0.483 (flow, ss)
     - -4.029
     - +0.180 at ff
     - n/a
     - n/a
     - 0 router
     - n/a
   * - read resets, new layout with the window start and CORDIC bounded
       in synthesis (:doc:`read_resets`)
     - working tree
     - sign-off slack and clocks
     - +0.638 (sign-off, ss); port skew 0.633 ns failed
     - 0.000
     - +0.169 at ff
     - n/a
     - n/a
     - 0 router
     - n/a
   * - read resets, metal-only change on release 1.3's final design, three
       spare buffers, record sign-off (:doc:`read_resets`,
       :doc:`signoff_excerpts`)
     - ``1e74bd9``; record sign-off on a clean clone of ``477898d``
     - sign-off
     - +0.805 (sign-off, ss)
     - 0.000
     - +0.177 at ff
     - n/a (no global route of the whole design)
     - n/a
     - 0 router, 0 DRC with density
     - 1,035,458, no cell added

The ECO rows' area column gives the patch's own cells; the ECO starts from
release 1.1's final database and runs no global route of the whole design.
The first three ECO trials were made on RTL patches that the fourth
replaced, and eco/rtl.patch in ``57fe69f`` is the fourth; eco_patch.png
draws the fourth's patched region from its final DEF (make eco-picture):
kept cells grey, removed cells outlined in red, copied cone cells blue, the
patch's repair buffers cyan and the two added flops green.

The pictures in runs/images are drawn by scripts/layout_maps.py (make
layout_images): layout.png and congestion.png from the global route of the
placed design of ``42e8037`` (release 1.1), final.png from the final DEF of
release 1.3 (``6635c3e``), with the spare cells in red. On that commit make layout_images stops at the global route's gap
check, which fails, so the two global route pictures were drawn by
scripts/layout_maps.py from the DEF and report that the stage wrote before
its check.
signoff.csv is written by the sign-off command itself (``--record``): the
rows of ``acm_backend`` with the figures of release 1.3's record run on
``6635c3e``, and the rows of ``acm_backend_eco`` with those of release
1.2.1's record run on ``efdc8f0``, kept as that configuration's last
record. Release 1.1's figures, from the run on ``42e8037``, are in the
file's history. Release 1.0's figures, from the run on ``c5ae738``,
are in the file's history.
