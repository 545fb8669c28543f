Release 1.2 attempt: make signoff on the RTL of 53019cd, stopped in the top's detailed routing
=============================================================================================

Run ``release-1.2`` is one ``make signoff`` on a clean clone of commit 09b37bc, with its ``build/`` linked to an empty folder, on this machine (15 cores, 48 GB). It started at 19:43:42 UTC. The RTL is that of the freeze at 53019cd: ``m_axis_tvalid`` low while ``rst_n`` is low, and the register port's four-phase reset handshake. The top's grid is that of 469fbdb, with M5 straps 10.8 um apart over the register file and 3.6 um apart east of it. The run was stopped at about 00:35 UTC, in the fourth iteration of the top's detailed routing, so the top reached neither the routed clock-tree slew check nor its sign-off. Continuous integration (``.ci/run`` on a clean clone of 09b37bc, 38.9 minutes) ran beside the tile's flow and sign-off run, and the tile's ``--release`` run (2 jobs) beside the top's clock-tree and global-route stages, so every stage here ran slower than in ``release-1.1``.

The tile
--------

The tile's RTL and flow are those of release 1.1, apart from the scan stitch's rule that a chain never ends on a synchronizer's first stage, which does not touch the tile's chain. The run rebuilt its layout with the same figures at every stage and in sign-off, and the tile's views were done 47 minutes after the start (27 in ``release-1.1``).

.. code-block:: text

   SIGNOFF PASS bps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   setup/func/SS   +13.8 ps     hold/func/FF   +9.07 ps     clock-pin slew at TT 29.7 ps
   drop            0.28% (1.96 mV) over the load window, 9.10 mW
   SIGNOFF PASS bps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release, 21:06 to 21:47)

The ``--release`` run's ``report.json`` has ``"release": true`` and nothing open. The tile's mutants scored 100% over all modules and in control logic, and its bench took the twelve runs of 09b37bc, among them ``main_reset_pulses`` and ``held_write_order``.

The top
-------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis
     - 3.9 minutes
     -
   * - floorplan
     - 9.3 minutes
     - scan chains of 483 or 484 top flops after each tile, 89 flops in the configuration chain
   * - placement
     - 11.1 minutes
     -
   * - clock tree
     - 17.1 minutes
     - tracker setup +19.6 ps at SS into and out of ``u_ring_track`` (+21.3 ps in ``release-1.1``); setup +16.1 ps at SS, hold +16.0 ps at FF; worst register clock-pin slew 40.0 ps on the leaves' wire model
   * - global route
     - 106.2 minutes, 74.2 of them in the first global route
     - no overflow, 532,802 um of wire (552,266 in ``top-grid-1``); the spaced rule taken off 212 clock nets in 15 rounds of 30 extra iterations, most of them register-file leaves (about 200 in 7 to 9 rounds before); setup -127.6 ps at the route, +0.1 ps after repair, on the tracker; hold +11.3 ps at FF after 1,654 hold buffers, short of the stage's 16 ps margin
   * - detailed route
     - stopped after about 92 minutes
     - 18,638 violations after the first iteration (38 minutes), 2,037 after the second, 1,127 after the third (16 minutes), stopped in the fourth

The new reset logic placed and timed without trouble. On a placement of the same RTL in another build folder, the path from the asynchronous stage of the ``rst_n`` synchronizer to ``m_axis_tvalid`` read +99.1 ps at SS with ideal clocks, and the crossings and structure checks of sign-off passed on that placed netlist with the crossing list of 09b37bc (10 of 10 and 7 of 7 items).

What failed or went unchecked
-----------------------------

- The top was not detail-routed, extracted or signed off on the RTL of 53019cd, so the release is not made. The routed clock-tree slew check, the ECO, the top's sign-off run, the project's own checks on the final databases, the hand-off views and the top's ``--release`` run did not run.
- Global routing took 74 minutes and 15 rounds of extra iterations to clear congestion, against 44 minutes in ``release-1.1`` and 60 in ``top-grid-1``, and detailed routing ran about twice as long as there. Part of that is the load of the other runs beside it. The register file's crowded rows are the cause of the spaced rule's removal in every run, and nothing has been changed there.
- The top's IR drop on the grid of 469fbdb has been read only by OpenROAD's own analysis (``top-grid-1``), so its row stays in ``signoff/pending``.
