Runs
====

Each row is a run that decided something. Slack is at SS in ``func`` unless the row says otherwise, hold at FF. A dash marks a figure that the run did not produce. The records beside this table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - ``tile-k8-square``
     - tile
     - 11d740f + tree
     - placement
     - -1.4
     - -1.4
     - -
     - -
     - -
     - 18,352 synthesized
     - -
     - tile-first-synthesis.rst
   * - ``tile-k8-linear``
     - tile
     - 1025a80 + tree
     - placement
     - +0.7
     - 0
     - -
     - -
     - -
     - 11,886 synthesized
     - 1,612
     - tile-first-synthesis.rst
   * - ``tile-k10-place``
     - tile
     - 1d8ce9e
     - placement
     - -0.1
     - -0.1
     - -2.3 (ideal clocks)
     - -
     - -
     - 15,392 placed
     - 2,246
     - tile-first-synthesis.rst
   * - ``top-place-10``
     - top
     - 54640bd
     - placement
     - -36.7
     - -1,114.7
     - -
     - -
     - -
     - 43,015 placed
     - 6,163 of top cells
     - top-first-placement.rst
   * - ``tile-route-1``
     - tile
     - 011e9f9 + tree
     - GDS, whole sign-off with --record
     - +13.1
     - 0
     - +6.0
     - 0
     - 0
     - 18,465 placed
     - 2,544
     - tile-first-signoff.rst
   * - ``top-cts-1``
     - top
     - working tree after d166bf3
     - clock tree
     - -59.0
     - -2,636.5
     - +9.8
     - -
     - -
     - about 45,100 placed
     - -
     - top-first-route.rst (causes)
   * - ``top-route-1``
     - top
     - 4010bce
     - GDS, sign-off without function, proofs and decks
     - -50.9
     - -1,107.6
     - -0.7
     - 0
     - 0 (router)
     - 53,118 placed
     - 7,107 of top cells
     - top-first-route.rst
   * - ``top-eco-1``
     - top
     - 4b6b33f
     - ECO, GDS, flow report only
     - -7.2
     - -35.4
     - -14.3 (flow report)
     - 0
     - 0 (router)
     - about 53,900 placed
     - 7,210 of top cells
     - top-eco.rst
   * - ``top-closure-1``
     - top
     - 7b25e8a
     - closure round, GDS, whole sign-off with --record
     - -13.2
     - -87.4
     - -0.6
     - 0
     - 58 (M8 and M9 width)
     - 53,974 placed
     - 7,219 of top cells
     - top-closure.rst
   * - ``top-closure-2``
     - top
     - ed631cb
     - closure round 2, cut off in detailed routing
     - +2.1 (estimate)
     - 0 (estimate)
     - +8.0 (estimate)
     - -
     - -
     - -
     - -
     - top-closure-2.rst
   * - ``tile-route-2``
     - tile
     - 67234f3
     - GDS, whole sign-off with --record, SIGNOFF PASS
     - +14.9
     - 0
     - +6.0
     - 0
     - 0
     - 18,535 placed
     - 2,552
     - tile-route-2.rst
   * - ``top-padding-1``
     - top
     - 67234f3, RTL of 94e92ce
     - clock tree (stopped, setup too far off)
     - -64.3
     - -2,648
     - +10.1
     - -
     - -
     - 57,261 placed
     - 7,509 of top cells
     - top-padding.rst
   * - ``tile-views-1``
     - tile
     - c6adf92
     - views against flat timing, per corner
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - tile-views.rst
   * - ``top-landing-1``
     - top
     - fa8b1ff, RTL of a913b55
     - GDS without the ECO (its routing stopped), whole sign-off with --record
     - -38.5
     - -1,817
     - -2.9 at SS, met at FF
     - 0
     - 0 judged
     - 55,938 placed, 43,223 synthesized
     - 7,488 of top cells
     - top-landing.rst
   * - ``tile-route-2b``
     - tile
     - 67234f3
     - whole sign-off again on the rewritten GDS, SIGNOFF PASS
     - +14.9
     - 0
     - +6.0
     - 0
     - 0
     - 18,535 placed
     - 2,552
     - tile-route-2.rst
   * - ``top-landing-2``
     - top
     - de864e9 to cf3c4b7, RTL of a913b55
     - GDS of the routed database before the ECO, whole sign-off; the ECO's routing stopped on DRT-1231
     - -11.2
     - -53.8
     - -1.0
     - 0
     - 0
     - 56,176 placed, 43,223 synthesized
     - 7,531 of top cells
     - top-landing-2.rst
   * - ``top-landing-2``, ECO
     - top
     - 735f644 for the ECO stage, the rest as above
     - GDS after the ECO with every signal net routed anew, whole sign-off with ``--record``
     - -3.4
     - -8.6
     - +6.0
     - 0
     - 0
     - 56,360 placed
     - 7,542 of top cells
     - top-landing-2.rst
   * - ``top-landing-3``
     - top
     - 9af9f5d and 8f02e50 on 735f644, placement of ``top-landing-2``
     - GDS after the ECO, flow reports only; its changes taken back out
     - -4.2
     - -7.7
     - +7.0
     - 0
     - 0
     - 56,303 placed after the ECO's repair
     - 7,550 of top cells
     - top-landing-3.rst
   * - ``power-final``
     - both
     - 735f644
     - power at TT on the final netlists of ``top-landing-2`` after its ECO
     - -
     - -
     - -
     - -
     - -
     - 352,920 of both levels
     - -
     - power-final.rst
   * - ``release-1.0``
     - both
     - 5d3828a
     - GDS of both levels from an empty build folder by ``make signoff``, whole sign-off at each level, own checks and hand-off
     - -3.4 (tile +14.9)
     - -8.6 (tile 0)
     - +6.0 (tile +6.0)
     - 0
     - 0
     - 56,360 placed at the top, 18,535 in each tile
     - 7,542 of top cells, 2,552 in each tile
     - release-1.0.rst
   * - ``tile-route-3``
     - tile
     - f7f0e3f
     - GDS, views and whole sign-off (SIGNOFF PASS), root buffer at the clock pin
     - +13.8
     - 0
     - +9.1
     - 0
     - 0
     - 19,247 after global route
     - 2,604.5
     - tile-route-3.rst
   * - ``top-landing-4``
     - top
     - 93f95b5, RTL of 84bff51
     - GDS, whole sign-off (SIGNOFF FAIL); routed clock slew check failed, ECO and sign-off run with its limit raised, for reading only
     - +8.8
     - 0
     - -6.0
     - 0
     - 31
     - 67,924 after the ECO
     - 8,657.9 of top cells
     - top-landing-4.rst
   * - ``top-landing-5``
     - top
     - e9fc4a0, RTL of 84bff51
     - global route, stopped in its hold repair
     - -89.7
     - -
     - -72.9
     - 0
     - -
     - -
     - -
     - top-landing-5.rst
   * - ``top-landing-6``
     - top
     - 023173d, RTL of 84bff51
     - detailed route; routed clock slew check failed (86.4 ps)
     - +0.4
     - 0
     - +2.7
     - 0
     - 0 (router)
     - -
     - -
     - top-landing-5.rst
   * - ``top-landing-7``
     - top
     - 4be1ec7, RTL of 84bff51
     - detailed route; routed clock slew check failed (72.2 ps)
     - -3.0
     - -
     - +4.2
     - 0
     - 0 (router)
     - -
     - -
     - top-landing-7.rst
   * - ``top-landing-8``
     - top
     - c2ed9a1, RTL of 84bff51; slew check of b898009
     - sign-off
     - +5.7
     - 0
     - +8.6
     - 0
     - 0
     - 68,736 after the ECO
     - 8,791.3 of top cells
     - top-landing-7.rst
   * - ``release-1.1``
     - both
     - 6fe8d2b, RTL of 84bff51
     - GDS of both levels from an empty build folder by ``make signoff``, whole sign-off at each level (SIGNOFF PASS), own checks, hand-off, ``--release`` at both levels
     - +5.7 (tile +13.8)
     - 0 (tile 0)
     - +8.6 (tile +9.1)
     - 0
     - 0
     - 68,821 placed at the top (sign-off's count), 19,247 in each tile
     - 8,795.1 of top cells, 2,604.5 in each tile
     - release-1.1.rst
   * - ``top-grid-1``
     - both
     - cb2040a, RTL of 84bff51
     - ``make signoff`` from an empty build folder: the tile to SIGNOFF PASS and ``--release`` (its layout that of ``release-1.1``), the top through detailed routing; stopped at the routed clock-tree slew check (116.6 ps on a register-file leaf)
     - 0.0 at global route (tile +13.8)
     - 0
     - -1.5 at global route (tile +9.1)
     - 0
     - 0 after detailed routing
     - placement of ``release-1.1``
     - -
     - top-grid-1.rst
   * - ``release-1.2``
     - both
     - 09b37bc and 3a18817, RTL of 53019cd; the top's second sign-off run at 7f10299
     - GDS of both levels by ``make signoff`` from an empty build folder, stopped in the top's detailed routing and continued; tile SIGNOFF PASS and ``--release``; top SIGNOFF FAIL on its static drop and record, then SIGNOFF OPEN with the drop listed (VDD 2.59%, VSS 2.63%)
     - +7.4 (tile +13.8)
     - 0 (tile 0)
     - +8.3 (tile +9.1)
     - 0
     - 0
     - 69,261 placed at the top (sign-off's count), 19,247 in each tile
     - 8,819.9 of top cells, 2,604.5 in each tile
     - release-1.2.rst
   * - ``port-reset-wait``
     - top
     - 334c015, RTL of 0406cba
     - bench, design, coverage and mutants of the RTL only; no layout
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - port-reset-wait.rst
   * - ``release-1.3``
     - both
     - 3f6d09e, eea8dc3, 082af45, 3bf989f, cc3e124 and 9f83f36, RTL of 0406cba
     - ``make signoff`` from an empty build folder, started again at the top's floorplan for the tiles' M6 pairs and for the clock nets on M4 to M7, then at detailed routing; the tile to SIGNOFF PASS (its layout that of ``release-1.2``), the top to GDS; the top's sign-off failed only on the pending row of its met drop (1.46% and 1.75%) and on the record, and its second sign-off run was lost with the machine; rebuilt from an empty build folder on a new machine up to the top's detailed routing, then lost with that machine too
     - +5.5 at sign-off (tile +13.8)
     - 0
     - met in sign-off's slack check, +9.2 in the ECO stage (tile +9.1)
     - 0
     - 0 after detailed routing
     - 68,262 after the ECO, 19,247 in each tile
     - -
     - release-1.3.rst
   * - ``release-1.4``
     - both
     - b38e2d3 (tile) and e48642c, RTL of 0406cba
     - the tile to its views, then ``make signoff RECORD=1`` in the same clone and build folder, from an empty build folder; the top's global-route hold repair on the placement estimate of the new nets (10 minutes against 153); SIGNOFF PASS at both levels, the project's checks, flat timing (+8.9 ps setup, +8.2 ps hold) and the hand-off
     - +8.9 at sign-off (tile +13.8)
     - 0
     - +8.2 at sign-off (tile +9.1)
     - 0
     - 0 after detailed routing
     - 68,430, 19,247 in each tile
     - 8,736.7 (top's cells)
     - release-1.4.rst
