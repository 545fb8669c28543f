Release 1.3 attempt: the RTL of 0406cba and the tiles' own M6 straps
=====================================================================

Run ``release-1.3`` is one ``make signoff`` on a clean clone with its ``build/`` linked to an empty folder, on this machine (15 cores, 48 GB). Its RTL is that of 0406cba, with the register port's reset wait of the plan's Clocks, resets and modes (``runs/port-reset-wait.rst``). Its top has a new grid over the tiles. The clone and its build folder stay in one place, so that a session that ends in the run can start ``make signoff`` again and keep every stage whose inputs have not changed.

The tiles' M6 straps
--------------------

Sign-off's IR check on the layout of ``release-1.2`` read 2.587% on VDD and 2.627% on VSS at the tiles' nodes, against the top's 2.0%. It draws each tile's current at the centre row of the tile's M5 supply straps, and the top's M6 straps, on the die's 10.8 um pitch, passed that row at 3.2 to 5.4 um (``runs/release-1.2.rst``, The top's static drop).

OpenROAD's own drop analysis (``analyze_power_grid``, not sign-off's check) was run on the final database of ``release-1.2``'s sign-off run with sign-off's layer resistances, bump points and power per instance over the load window. For each grid the supply wires and pins were deleted and the grid drawn again by ``pdn.tcl`` and ``grid.tcl`` on that database. The scripts of this probe are not in the repository. A first trial on the floorplan database of ``release-1.2`` showed that once the tile's macro grid has M6 straps, pdngen stops the top's M6 straps at each tile's halo, so the tile grid has to draw every M6 strap over the tile, not only the pair on its centre row.

.. list-table::
   :header-rows: 1

   * - grid over the tiles
     - VDD
     - VSS
   * - as built (no redraw)
     - 2.59%
     - 2.63%
   * - the top's M6 straps, drawn again
     - 2.59%
     - 2.63%
   * - tile grid, M6 on a 9.0 um pitch with a pair on the centre row
     - 1.72%
     - 2.02%
   * - the same with the tile grid's own M7 straps on 21.6 um, a pair over the centre column
     - 1.91%
     - 2.10%
   * - tile grid, M6 straps of 0.576 um on a 9.0 um pitch
     - 1.73%
     - 1.71%
   * - tile grid, M6 on a 4.5 um pitch with a pair on the centre row (eea8dc3)
     - 1.47%
     - 1.75%
   * - the same, thirteen pairs clear of the tile's edges (082af45)
     - 1.47%
     - 1.75%

With the 9.0 um pitch, taking one group of layers as ideal showed where the VSS node's 2.02% lies: 1.16% with M5 and V5 ideal, 1.41% with M6 and V6, 1.29% with M7 and V7, 1.55% with M8, V8 and M9, and 2.01% with M1 to M4 and their vias. The strap of 0.576 um is an even multiple of the M6 minimum width, which the kit's deck forbids (M6.W.3), so the 4.5 um pitch with the top's strap width of 0.288 um was taken. A wider pair needs V5 and V6 arrays that the top's straps have never been checked with.

The first floorplan of the run (at eea8dc3) repeated the pattern to both edges of each tile: a pair over the tile's first 0.7 um, above its signal pins and past the ends of its M5 supply pins, and one at the far edge. pdngen could place no via on it (416 warnings ``PDN-0110 No via inserted between M5 and M6``). The pairs now keep 1 um clear of both edges (082af45), thirteen to a tile, and the floorplan gave no such warning.

The run
-------

``make signoff`` started at 18:22:18 UTC on 28 December on a clean clone of 3f6d09e (the 9.0 um pitch). The clone was moved to eea8dc3 at 18:45, while the tile was still routing, since only the top's flow reads ``pdn.tcl``. The top's first floorplan showed the edge pairs above, so the run was stopped at 19:34 in the top's placement and started again in the same clone and build folder at 082af45. Every stage whose inputs had not changed kept its result: the tile's layout and the top's synthesis.

The tile's layout came out byte for byte that of ``release-1.2`` (final netlist and abstract), and its whole sign-off run passed again (``SIGNOFF PASS bps_tile: 27 passed``, the lock check not applicable since the clone has no locked copy beside it; setup +13.8 ps at SS, hold +9.07 ps at FF, drop 0.28% at 9.10 mW).

.. list-table::
   :header-rows: 1

   * - top stage
     - wall time
     - figures
   * - synthesis
     - 4.1 minutes
     - 47,081 cells, against 47,447 on the RTL of 53019cd in the same count
   * - floorplan
     - 10.4 minutes
     - no PDN-0110 warning
   * - placement
     - 10.7 minutes
     -
   * - clock tree
     - 17.1 minutes
     - setup +15.6 ps at SS, hold +16.0 ps at FF (``release-1.2``: +16.1 and +16.0 ps)
   * - global route
     - 99.3 minutes, 64.2 of them in the first global route
     - no overflow after 11 rounds of 30 extra iterations, the spaced rule taken off 225 clock nets, 554,016 um of wire (532,802 in ``release-1.2``); after the repair setup **-159.0 ps** at SS on 14 endpoints and hold +8.4 ps at FF after 1,761 hold buffers, with 15 congestion violations left by the incremental route after the repair
   * - detailed route
     - stopped at 21:57 after a few minutes
     -

The first three stages ran beside a run of continuous integration on 082af45.

Global routing
--------------

The global-route stage's report (``5_1_grt_timing.rpt``):

.. code-block:: text

   slow     setup WNS   -159.0 ps  TNS     -834.8 ps  hold WNS     24.6 ps
   fast     setup WNS     75.3 ps  TNS        0.0 ps  hold WNS      8.4 ps
     -159.0  22  u_ring_track/ring[1]$_DFF_P_/QN  ->  u_ring_track/usable$_DFF_P_/D
     -148.0  14  u_ring_track/ring[1]$_DFF_P_/QN  ->  u_angle_scale/weight_held[7]$_DFF_P_/D
     -112.3  14  u_ring_track/ring[1]$_DFF_P_/QN  ->  u_angle_scale/points_held[4]$_DFF_P_/D
   [INFO FLW-0989] Global route: u_ring_track setup slack -159.0 ps into its registers, -159.0 ps out.

Every failing path starts at the ring register ``u_ring_track/ring[1]``, whose net, as globally routed, left the front end's strip. The repair buffered it along its route, so its buffers now stand at (20.6, 146.1), (108.6, 129.9), (104.8, 250.6), (35.6, 295.9) and (15.7, 211.7) um: about 360 um of wire for loads that lie 65 to 105 um north of the driver, in the same strip. The first repair of the stage started at -464.8 ps and the hold repair at -179.1 ps, against -127.6 and -55.5 ps in ``release-1.2``. The final congestion report still names the net in a vertical hotspot of the register file's clock leaves:

.. code-block:: text

   violation type: Vertical congestion
     srcs: net:ring\[1\] net:clknet_2_3__leaf_u_regfile\/g_profile\[7\].g_ring\[1\].ring_clk ...
     comment: capacity:23 usage:207 overflow:184
     bbox = (29.0700, 257.0700) - (29.6400, 257.6400) on Layer -

A detailed route and an ECO on this database cannot recover 159 ps, so the run was stopped.

Every global route of the top since ``release-1.1`` has spent most of its time in rounds of extra iterations on hotspots of this kind: single gcells in which the usage is about 200 against a capacity of about 20, named by one to a few clock nets, which the rounds clear only by taking the spaced rule off clock nets. The top's clock nets are held to M6 and M7 in global routing (``MIN_CLK_ROUTING_LAYER = M6``, which the floorplan stage writes into the database), and M6 is the top's only horizontal layer for them. Of the 24 hotspots in this run's congestion reports after 5 to 25 extra iterations, 18 lie on an M6 supply strap, where a strap pair of 0.672 um covers a whole gcell row of 0.57 um, against 19% of gcells over the die as a whole. That is a reading of the reports, not a proof of the mechanism.

Clock nets on M4 to M7
----------------------

The global-route stage was run again by hand on a copy of this run's clock-tree database, in folders of its own, with a ``PRE_GLOBAL_ROUTE_TCL`` of one line, ``set_routing_layers -clock M4-M7`` (or ``M2-M7``), since the floorplan stage writes the clock layers into the database and the variable alone does not reach this stage:

.. list-table::
   :header-rows: 1

   * - clock layers
     - first global route
     - rounds of extra iterations
     - wire
     - slew repairs
     - setup at SS before and after repair
     - hold at FF before repair
   * - M6 to M7 (this run)
     - 64.2 minutes
     - 11, the rule taken off 225 clock nets
     - 554,016 um
     - 242 buffers on 130 nets
     - -464.8 ps, -156.9 ps on 14 endpoints
     - -179.1 ps on 1,202 endpoints
   * - M4 to M7
     - 26 s
     - 0
     - 496,434 um
     - 10 buffers on 7 nets
     - -25.7 ps, +0.03 ps
     - -19.9 ps on 1,542 endpoints
   * - M2 to M7
     - 28 s
     - 0
     - 496,727 um
     - 10 buffers on 7 nets
     - -58.2 ps, 0.00 ps
     - on 2,948 endpoints

Commit 3bf989f sets ``MIN_CLK_ROUTING_LAYER`` to M4, the flow's default for ASAP7, in the routing settings, which the floorplan stage reads, so the top starts again from its floorplan. The spaced rule stays on M6 and M7, and the clock-tree stage's estimates are unchanged, so the routed clock-tree slew check after detailed routing decides whether the leaves still meet their slew.

The second start
----------------

``make signoff`` was started again in the same clone and build folder at 22:16 UTC on 28 December, with the clone at 3bf989f, and the top's floorplan, placement and clock tree were built again. Their figures equal those of the first start (setup +15.6 ps at SS and hold +16.0 ps at FF after the clock tree, 66,090 cells). The global-route stage ended at 01:32 UTC on 29 December. The session ended during the first iteration of detailed routing, and ``make signoff`` was started once more at 04:38 UTC, with the clone at cc3e124, whose changes since 3bf989f are documents only. The tile's stages and the top's stages up to global route kept their results, and detailed routing started afresh from the global-route database.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 2/30
   Total          6566531        689242           10.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 496434 um
   Took 28 seconds: global_route ...
   Took 8578 seconds: repair_timing -setup_margin 0 -hold_margin 16 -repair_tns 100 -verbose
   slow     setup WNS      0.0 ps  TNS        0.0 ps  hold WNS     26.9 ps
   fast     setup WNS    282.3 ps  TNS        0.0 ps  hold WNS      2.2 ps
   [INFO FLW-0989] Global route: u_ring_track setup slack 1.8 ps into its registers, 1.8 ps out.

Global routing itself took 28 s with two extra iterations and no rule taken off a clock net, and the stage's repair met setup. The stage still took 153 minutes, 143 of them in one ``repair_timing``, almost all of it hold repair (below).


.. list-table::
   :header-rows: 1

   * - top stage, second start
     - wall time
     - figures
   * - floorplan, placement, clock tree
     - 10.7, 12.3 and 19.7 minutes
     - as in the first start
   * - global route
     - 153.2 minutes, 143 of them in one ``repair_timing``
     - no overflow, 496,434 um of wire, 28 s of global routing with two extra iterations; setup 0.0 ps at SS and hold +2.2 ps at FF after the repair (RSZ-0064); tracker +1.8 ps
   * - detailed route
     - 112.3 minutes (the third start)
     - violations by iteration 16,404, 1,781, 1,108, 20, 11, 11, 0; 402,773 um of wire
   * - routed clock-tree slew check
     - in the ECO stage
     - worst register pin 24.6 ps at TT, no leaf pin over 55 ps (38.0 ps in ``release-1.2``)
   * - ECO
     - 41.3 minutes
     - setup -2.8 ps at SS and hold -12.1 ps at FF on 32 endpoints on the extracted routed top; 1 slew buffer, 41 hold buffers and 16 threshold swaps, no instance moved; 84 nets routed again in seven rounds, then a second pass with nothing to repair; setup +5.5 ps at SS and hold +9.2 ps at FF after it
   * - final
     - 10.9 minutes
     -

The tile's stages of the first start took 1.6 (synthesis), 2.1 (floorplan), 4.5 (placement), 3.9 (clock tree), 5.5 (global route), 23.5 (detailed route), 3.6 (final) and 6.1 minutes (views).

Hold repair at global route
---------------------------

Of the global-route stage's 153 minutes, 143 went to the hold repair of ``repair_timing``. Its log seems to stall, with the worst slack at +2.142 ps on one landing register for 1,360 iterations:

.. code-block:: text

   [INFO RSZ-0046] Found 1542 endpoints with hold violations.
        180 |       0 |     533 |            0 |    +0.1% |   2.142 |   0.000 | u_min_tree/g_landing[12].landed_sum[9]$_DFF_P_/D
       1540 |       0 |     741 |            0 |    +0.2% |   2.142 |   0.000 | u_min_tree/g_landing[12].landed_sum[9]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 21 hold buffers.

The same stage was read again on a copy of the clock-tree database, in a folder of its own at 2 threads. The iteration count is one visit of an endpoint under the 16 ps margin, worst first, and the first pass visits every one of the 1,542. The landing register (tile 12's ``lm_sum[9]``, driving the register's D pin over 15.9 fF of wire) started at -20.0 ps at FF, with +629 ps of setup, and one visit puts at most one buffer on its path, which lifted it to +2.1 ps. The later visits repaired other endpoints, about one buffer each, while the worst slack waited for the second pass. Each visit cost about 5 s, because every hold buffer was routed globally and its parasitics estimated at once, where the clock-tree stage's repair on placement parasitics costs about 0.05 s. The database gained 1,594 hold buffers, against the 21 that the log reports. The landing register ended at +31.0 ps, and the +2.2 ps of the report is the register file's ``active_base[9]``.

A trial from the same database split the repair: setup first on the global-route estimate, then hold with the new nets on the placement estimate inside one incremental route (``est::set_parasitics_src placement``, an internal command of OpenROAD's estimator, so that every net routed before keeps its global-route parasitics), then hold again on the global-route estimate. The repair took 508 s in place of 7,806 s, at 2 threads in place of 14, with setup 0.0 ps at SS and hold +10.1 ps at FF against +2.2 ps, 1,660 hold buffers and no RSZ-0064. The trial stopped at global route, so what routing takes from its hold is not known. The change was kept out of the flow while this release's layout had to rebuild from the committed scripts. Commit a19795a puts it in the flow for run ``release-1.4``.

Sign-off
--------

``make signoff`` ended at 09:10 UTC with the top's sign-off run failing two checks. Its IR check passed the drop (VDD 1.46% at tile 10's node, VSS 1.75% at tile 3's, 173.9 mW), and failed only because ``signoff/pending`` still listed it:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1058 s
           fail pending/*: nothing fails under the pending row samos_bps:ir: remove the row
   FAIL  record       18 of 20 items passed, 0 s
           fail excepted_endpoints: 409, recorded as 405 (within 0.02)
           fail wire_length_um: 4.0304e+05, recorded as 4.2125e+05 (within 8.43e+03)

The record failed on figures recorded from ``release-1.2``. The tile's sign-off run of the third start passed (``SIGNOFF PASS bps_tile: 27 passed``). The scan shift, four-state and clock-gate checks passed beside the top's run, each with its bad case rejected. The row was taken out of ``signoff/pending`` (commit 9f83f36), and the top's sign-off run was started again at 09:10 UTC on the same databases with ``--record``, followed by the hand-off and the flat-timing check.

That run did not end. The session stopped during it, and the machine was then replaced, which took the clone and its build folder with it. No sign-off run with the pending row removed, no renewed record, no hand-off views and no flat timing exist of this layout, so the top of ``release-1.3`` is not signed off, and ``runs/signoff.csv`` still holds the figures of ``release-1.2``. The pictures in ``runs/`` were drawn from this run's GDS by ``make pictures`` before the machine was replaced.

The rebuild
-----------

``make signoff`` was started again at 11:50 UTC on 29 December, on a new machine of the same kind, from a clean clone of 9f83f36 with an empty build folder, at the same thread counts. Its stages so far:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - tile, synthesis to views
     - 1.4, 1.9, 2.3 and 2.6 (placement), 4.1, 6.4, 21.0, 4.0 and 7.2 minutes
     - as in the first start
   * - top synthesis, floorplan, placement, clock tree
     - 3.4, 8.3, 11.1 and 18.2 minutes
     - setup +15.6 ps at SS and hold +16.0 ps at FF after the clock tree, as in the first start
   * - top global route
     - 134.8 minutes, 126 of them in one ``repair_timing``
     - as in the second start: 496,434 um of wire, setup 0.0 ps at SS and hold +2.2 ps at FF after the repair, tracker +1.8 ps, 68,220 cells
   * - top detailed route
     - started at 15:38 UTC, still running at the end of the session
     -

Up to the top's detailed routing the rebuild gave the earlier starts' figures on the new machine, stage for stage. The session then stopped, and the machine was replaced once more, which took this build folder with it. A full ``make signoff`` of this flow takes about 7 h 40 min, more than a session leaves after its start, so the layout of this release was not built again. Run ``release-1.4`` takes the same RTL and tile through the top with the hold repair of the global-route stage changed as in the trial above (``runs/release-1.4.rst``).

