Release 1.4: the RTL of 0406cba signed off at both levels
=========================================================

Run ``release-1.4`` is the layout of the RTL frozen at 0406cba, built from an empty build folder on this machine (15 cores, 48 GB) in one clone and build folder, and signed off at both levels. It differs from ``release-1.3`` in one script: the top's global-route stage repairs hold on the placement estimate of the new nets inside one incremental route (commit a19795a, ``flow/samos_bps/global_route.tcl``), as the trial in ``runs/release-1.3.rst`` (Hold repair at global route) did. The tile's flow and every other top stage are those of ``release-1.3``.

The run
-------

The clone was made of b38e2d3 at 23:54 UTC on 29 December, with its ``build/`` linked to an empty folder, and ``make views-tile picture-tile`` (the first step of ``make signoff``) was started at once. The clone was then moved to e48642c, whose changes since b38e2d3 are the top's global-route script, the ``RECORD`` switch of the top's sign-off run in the Makefile and the README, none of which a tile stage reads. ``make signoff RECORD=1`` was started at 00:25:52 UTC on 30 December, when the tile's views were done, found every tile stage done, and ran the top's flow, both sign-off runs, the project's checks, the hand-off and flat timing without a stop. Continuous integration ran on a clean clone of e48642c beside the tile's stages (23:59 to 00:30 UTC, ``test: 13 passed``).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - tile, synthesis to views
     - 0.9, 1.4, 1.4 and 1.8 (placement), 2.5, 4.2, 11.6, 2.4 and 5.0 minutes, 31 minutes in all
     - the tile's sign-off run passed, its record check among them, against the figures recorded from ``release-1.2``
   * - top synthesis, floorplan, placement
     - 2.6, 5.5 and 7.6 minutes
     - 47,065 cells at synthesis in sign-off's count
   * - top clock tree
     - 11.7 minutes
     - setup +15.6 ps at SS, hold +16.0 ps at FF, 66,090 cells, as in ``release-1.3``
   * - top global route
     - 10.0 minutes (153.2 in ``release-1.3``)
     - no overflow, 496,434 um; setup repair 170 s, then hold: 2,112 buffers on the placement estimate in 40 s, 29 more on the global-route estimate in 83 s; setup 0.0 ps at SS, hold +10.1 ps at FF (+2.2 ps in ``release-1.3``), tracker +1.8 ps, 68,296 cells
   * - top detailed route
     - 41.2 minutes (112.3)
     - violations by iteration 16,273, 1,756, 1,141, 24, 0; 402,941 um of wire
   * - routed clock-tree slew check
     - in the ECO stage
     - worst register pin 25.2 ps at TT, no leaf pin over 55 ps
   * - ECO
     - 18.9 minutes (41.3)
     - on the extracted routed top setup -14.0 ps at SS (the register port's read data) and hold -11.8 ps at FF on 38 endpoints; 1 slew buffer, 45 hold buffers and 24 threshold swaps, no instance moved; 92 nets routed again in five rounds, then a second pass with nothing to repair; setup +8.9 ps at SS and hold +8.2 ps at FF after it
   * - top final
     - 7.2 minutes
     -

The global-route stage's report (``5_1_grt_timing.rpt``):

.. code-block:: text

   Took 170 seconds: repair_timing -setup_margin 0 -hold_margin 16 -repair_tns 100 -setup -verbose
   [INFO RSZ-0046] Found 1542 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2112 hold buffers.
   Took 40 seconds: repair_timing -setup_margin 0 -hold_margin 16 -repair_tns 100 -hold -verbose
   [INFO RSZ-0046] Found 29 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 29 hold buffers.
   Took 83 seconds: repair_timing -setup_margin 0 -hold_margin 16 -repair_tns 100 -hold -verbose
   slow     setup WNS      0.0 ps  TNS        0.0 ps  hold WNS     26.9 ps
   fast     setup WNS    282.2 ps  TNS        0.0 ps  hold WNS     10.1 ps
   [INFO FLW-0989] Global route: u_ring_track setup slack 1.8 ps into its registers, 1.8 ps out.

The stage gave the trial's figures (+10.1 ps of hold at FF), and the second hold repair ended without RSZ-0064. Routing still took about 22 ps of hold from the worst endpoints: the extracted routed top read -11.8 ps at FF on 38 endpoints, against -12.1 ps on 32 in ``release-1.3``, so the ECO's share of hold buffers (45 against 41) did not fall. Detailed routing took 41.2 minutes against 112.3 in ``release-1.3`` with about the same violations after each iteration; it needed five iterations against seven. The cause of the difference has not been read; this machine's tile route also took 11.6 minutes against 21.0 in ``release-1.3``'s rebuild, so part of it is the machine.

Sign-off
--------

The tile's sign-off run ran beside the top's flow (00:25 to 00:41 UTC), the top's from 02:11 to 02:37 UTC at 12 jobs with ``--record``:

.. code-block:: text

   SIGNOFF PASS bps_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS samos_bps: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable because the clone has no locked copy beside it, and ``record`` because the top's figures were written to ``runs/signoff.csv`` in place of being compared. ``signoff/pending`` held only ``floorplan_tile_utilization``, the tile's utilization row, which the tile's floorplan check passes at its figure. The top's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-1.4``
     - ``release-1.2`` (the record before)
   * - setup at SS
     - +8.9 ps (the register port's read data)
     - +7.4 ps
   * - hold at FF
     - +8.15 ps
     - +8.29 ps
   * - static drop over the load window
     - VDD 1.46% (tile 10's node), VSS 1.75% (tile 3's), at 173.9 mW
     - VDD 2.59%, VSS 2.63%, at 173.2 mW
   * - clock-pin slew at TT
     - 25.2 ps
     - 38.0 ps
   * - port skew of ``clk`` at SS
     - 23.5 ps (limit 44.4 ps)
     -
   * - placed cells, cell area
     - 68,430, 8,736.7 um2
     - 69,261, 8,819.9 um2
   * - wire
     - 403,195 um
     - 421,251 um
   * - timed and excepted endpoints
     - 33,357 and 409 under the 18 exceptions
     - 33,361 and 405
   * - mutants
     - 29 of 30 caught, control 18 of 20
     -

The three surviving mutants are those listed in the README: ``u_cfg_reset_clk`` never reset, tile 3's stage gate 5 reset stuck at 0 and tile 1's stage gate 7 stuck open. The four more excepted endpoints come from the register port's reset wait in the RTL of 0406cba, with the same 18 exceptions in the SDC.

The project's checks ran beside the top's sign-off run (``make signoff-checks-flow``: scan shift, four-state, clock gates and their bad cases; 18 passed, 0 failed), and flat timing beside the hand-off (``make signoff-checks-parasitics``, 680 s):

.. code-block:: text

   flat func SS setup: WNS 8.9 ps, TNS 0.0 ps (limit 0) PASS (propagated clocks)
   flat func SS setup into the tiles: worst slack 131.0 ps (limit 0) PASS
   flat func SS setup out of the tiles: worst slack 438.2 ps (limit 0) PASS
   flat func FF hold: WNS 8.2 ps, TNS 0.0 ps (limit 0) PASS (propagated clocks)
   flat func FF hold into the tiles: worst slack 51.4 ps (limit 0) PASS
   flat func FF hold out of the tiles: worst slack 10.5 ps (limit 0) PASS
   flat shift SS hold: WNS 22.6 ps, TNS 0.0 ps (limit 0) PASS (propagated clocks)
   flat shift FF hold: WNS 8.2 ps, TNS 0.0 ps (limit 0) PASS (propagated clocks)

The hand-off (``make handoff``, 02:37 to 03:08 UTC) wrote the views of both levels from the final databases that the sign-off runs read, and its power report, from Verilator runs of the final netlists with extracted parasitics at TT (build 1,574 s, simulation 82 s):

.. code-block:: text

   power workload: 172.526 mW, of it tiles 144.435 mW, window 1241 to 3493 ns, activity on 1237960 of 1237960 pins (100.0%)
   power idle: 4.899 mW, of it tiles 2.689 mW, window 834 to 3446 ns, activity on 1237960 of 1237960 pins (100.0%)
   power half_rate_8tiles: 53.252 mW, of it tiles 37.637 mW, window 970 to 3398 ns, activity on 1237960 of 1237960 pins (100.0%)
   power ratio idle / workload: 2.8% (limit 15%) PASS
   power ratio half_rate_8tiles / workload: 30.9% (limit 45%) PASS
   flops behind a clock gate: 99.7% (48595 of 48754; top 7715 of 7826, tile 2555 of 2558) (limit at least 92%) PASS
   SLVT cells: 5.2% (19424 of 376382; top 1952 of 68430, tile 1092 of 19247) (limit at most 32%) PASS
   static IR drop on VDD, both levels: 1.743% (bps_tile 0.280%, samos_bps 1.463%) (limit 2.5%) PASS
   static IR drop on VSS, both levels: 2.009% (bps_tile 0.256%, samos_bps 1.752%) (limit 2.5%) PASS

``make signoff RECORD=1`` ended at 03:08:31 UTC with exit status 0, 2 h 43 min after its start and 3 h 14 min after the tile's synthesis started, against the target of 5.5 hours. The pictures in ``runs/`` were drawn from this run's databases by ``make pictures``; the placed top and the routed tile came out byte for byte as those of ``release-1.3``.

Open
----

- The plan's +5 ps target on hold across the hierarchy is met flat (+8.2 ps at FF), but the ECO still adds hold buffers after routing (45 here), where the plan asks for none in the normal case.
- The tile's utilization row stays pending (README, Open items).
