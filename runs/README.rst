Runs
====

Each row is one run of the flow that decided something. Slack is at ss
1.60 V 100 C with ideal clocks, scan flops, clock gates, 5% OCV and the
specification's uncertainty. Overflow is the global route's, in tracks, with
the congested tiles in parentheses; the gaps column counts the tiles in the
six gaps between the banks. No run has reached detailed routing, so no DRC
count exists yet. Area is the standard-cell area with scan flops and taps.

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

The pictures in runs/images are drawn from the last run's DEF by
scripts/layout_maps.py.
