Release 1.2 attempt: the RTL of 53019cd through sign-off, open on the top's static drop
=======================================================================================

Run ``release-1.2`` is one ``make signoff`` started on a clean clone of commit 09b37bc, with its ``build/`` linked to an empty folder, on this machine (15 cores, 48 GB). It started at 19:43:42 UTC on 27 December and was stopped at about 00:35 UTC, in the fourth iteration of the top's detailed routing, when the session ended. ``make signoff`` was then started again in the same clone and build folder at 01:04 UTC on 28 December, with the clone moved to commit 3a18817, whose changes since 09b37bc are documents and ``signoff/pending`` only. Every stage whose inputs had not changed kept its result, so the run went on from the top's detailed routing, which started afresh from the global-route database. The RTL is that of the freeze at 53019cd: ``m_axis_tvalid`` low while ``rst_n`` is low, and the register port's four-phase reset handshake. The top's grid is that of 469fbdb, with M5 straps 10.8 um apart over the register file and 3.6 um apart east of it.

Every layout stage and the tile's sign-off passed. The top's sign-off run failed on two checks: its static drop (``ir``) and the record of its figures (``record``). The top is therefore not signed off, and the release is not made.

The tile
--------

The tile's RTL and flow are those of release 1.1, and the run rebuilt its layout with the same figures at every stage and in sign-off. Its views were done 47 minutes after the start (27 in ``release-1.1``), beside a run of continuous integration.

.. code-block:: text

   SIGNOFF PASS bps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   setup/func/SS   +13.8 ps     hold/func/FF   +9.07 ps     clock-pin slew at TT 29.7 ps
   drop            0.28% (1.96 mV) over the load window, 9.10 mW
   SIGNOFF PASS bps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release, 21:06 to 21:47)

The tile's whole sign-off run passed again when ``make signoff`` was started the second time.

The top
-------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis
     - 3.9 minutes
     - 47,431 cells
   * - floorplan
     - 9.3 minutes
     - scan chains of 483 or 484 top flops after each tile, 89 flops in the configuration chain
   * - placement
     - 11.1 minutes
     -
   * - clock tree
     - 17.1 minutes
     - tracker setup +19.6 ps at SS into and out of ``u_ring_track`` (+21.3 ps in ``release-1.1``); setup +16.1 ps at SS, hold +16.0 ps at FF
   * - global route
     - 106.2 minutes, 74.2 of them in the first global route
     - no overflow, 532,802 um of wire; the spaced rule taken off 212 clock nets in 15 rounds of 30 extra iterations; setup +0.1 ps at SS and hold +11.3 ps at FF after 1,654 hold buffers
   * - detailed route
     - 122.8 minutes (the second start)
     - violations by iteration 18,638, 2,037, 1,127, 9, 6, 1, 0; 421,278 um of wire
   * - routed clock-tree slew check
     - in the ECO stage
     - worst register pin 38.0 ps at TT, no leaf pin over 55 ps (54.7 ps in ``release-1.1``)
   * - ECO
     - 39.8 minutes
     - setup +2.2 ps and hold +3.7 ps on the extracted routed top; 4 slew buffers, 9 hold buffers and 1 threshold swap; 24 nets routed again in five rounds, then a second pass with nothing to repair; setup +7.4 ps at SS and hold +8.3 ps at FF after it
   * - final
     - 10.2 minutes
     -

Detailed routing took 116 minutes in its own count, against 50.6 in ``release-1.1`` and 57.1 in ``top-grid-1``, for about the same violations after each iteration. Its threads were busy for 22.9 of their 27.1 hours. Beside it ran the tile's sign-off run and, until 02:51, a second ``make signoff`` at a lower priority (see below). Global routing also needed 15 rounds of extra iterations, against 9 in ``release-1.1`` and 7 in ``top-grid-1``. The cause of both has not been found.

Sign-off
--------

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1176 s
           fail drop/VDD: 2.5869 % (at most 2), 18.1 mV at g_tile[14].u_tile (291.769, 108)
           fail drop/VSS: 2.627 % (at most 2), 18.4 mV at g_tile[3].u_tile (34.092, 34.02)
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 405, recorded as 401 (within 0.02)
   SIGNOFF FAIL samos_bps (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, faults

The record's miss is the count of endpoints under the timing exceptions, 405 against 401, with the same 18 exceptions in the SDC, so the four come from the register port's new reset handshake in the RTL of 53019cd. The ``ir`` item is described below. The top's IR row was listed again in ``signoff/pending`` (commit 7f10299), and a whole sign-off run of the top on the same layout with ``--record`` renewed ``runs/signoff.csv``:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.5869 % (at most 2), 18.1 mV at g_tile[14].u_tile (291.769, 108) [open: ...]
           fail drop/VSS: 2.627 % (at most 2), 18.4 mV at g_tile[3].u_tile (34.092, 34.02) [open: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN samos_bps (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

It ran from 04:47 to 05:29 UTC at 12 jobs, DRC the longest of its checks. Against release 1.1's record the figures moved as follows:

.. code-block:: text

                         release-1.1   release-1.2
   setup_slack_ns        0.005733      0.007436     the register port's read data, +7.4 ps
   hold_slack_ns         0.008646      0.008288
   power_mw              174.488       173.204      over the load window, TT
   cell_area_um2         8795.06       8819.88
   synth_cells           47058         47431
   timed_endpoints       33345         33361
   excepted_endpoints    401           405
   wire_length_um        427077        421251

The scan shift check ran beside the first sign-off run of the top and failed, because its Verilator build of the top took 620 s against a time-out of 600 s. Commit 7f10299 raises the time-out to 1800 s. The project's own checks (``make signoff-checks-flow``: scan shift, four-state, clock gates and every bad case) then passed beside the second sign-off run of the top, and the hand-off with its power check and flat timing ran after it. The scan shift check reused the Verilator build of the first attempt, which had completed.

Flat timing across the hierarchy (``make CHECK_STAGE=final check-flat-timing``, 935 s) passed: setup +7.4 ps at SS, hold +8.3 ps at FF, and into the tiles at FF +53.0 ps on ``scan_in[0]``. The first ``make handoff`` (at 7f10299) wrote the views of both levels and stopped at its power part:

.. code-block:: text

   power: FAIL verilator exited with 1 (log build/scripts/power/verilator.log)
   %Error: Internal Error: tb/samos_bps_tb.sv:1210:7: ../V3Localize.cpp:210: AstVarRef not under function
    1210 |       stream_symbols();

The line is the ``fork`` of the free-running symbol stream that the bench gained in 09b37bc. Verilator translates the same bench with the RTL in place of the netlists under the same options, wrapping the call in ``begin``/``end`` or writing the loop without ``break`` gave the same error, and ``-fno-localize`` crashed the build (signal 11). Started from a static process on an event, the stream builds with the netlists, and the top's and the tile's bench runs passed with it (16 of 16 items each). With that bench (commit 8a6e044) ``make handoff`` ran from 06:00 to 06:30 UTC and wrote every view, its README and checksums:

.. code-block:: text

   power workload: 171.831 mW, of it tiles 144.432 mW, window 1241 to 3493 ns, activity on 1240366 of 1240366 pins (100.0%)
   power ratio idle / workload: 2.8% (limit 15%) PASS
   power ratio half_rate_8tiles / workload: 30.8% (limit 45%) PASS
   flops behind a clock gate: 99.7% (48595 of 48755; top 7715 of 7827, tile 2555 of 2558) (limit at least 92%) PASS
   SLVT cells: 5.1% (19266 of 377213; top 1794 of 69261, tile 1092 of 19247) (limit at most 32%) PASS
   static IR drop on VDD, both levels: 2.867% (bps_tile 0.280%, samos_bps 2.587%) (limit 2.5%) FAIL
   static IR drop on VSS, both levels: 2.883% (bps_tile 0.256%, samos_bps 2.627%) (limit 2.5%) FAIL

The top's static drop
---------------------

Over the load window (1290 to 3555 ns, 173.2 mW) the top's own cells now read at most 1.72% on VDD and 1.83% on VSS, both at a clock buffer of the unwrap at (107.8, 191.4) um. The spine's 2.91% and 2.83% of release 1.1 are gone with the denser M5 straps. The worst points are now the tiles. The analysis gives each tile one node, at its centre on M1 (tile 14 is placed at (259.6, 76.1) um, FS, and its node is at (291.8, 108.0) um), and every tile's node reads above the limit or close to it:

.. code-block:: text

   VDD  tile nodes 2.00 to 2.59% (worst g_tile[14], then 10, 2, 6, 13 at 2.34 to 2.39%)   top's own cells at most 1.72%
   VSS  tile nodes 1.73 to 2.63% (worst g_tile[3])                                        top's own cells at most 1.83%

Sign-off's current report of the run (``ir/VDD.current.csv`` in its output folder) shows where the tile's current enters. Each of tile 14's fourteen M5 supply straps has a node at the tile's centre row (y = 108.0 um), and the segments that meet there carry the tile's whole 13 mA, 6.8 mA from below and the rest from above, to the V5 vias where the top's M6 straps cross the tile at y = 102.4 and 113.2 um (84 vias in the tile). Segments further out carry 0.02 to 0.1 mA. The strap at x = 289.15 um reads:

.. code-block:: text

   M5 segment (y, um)       current
   80.8 to 91.6             0.022 mA
   91.6 to 102.4            0.034 mA
   102.4 to 108.0           0.663 mA
   108.0 to 113.2           0.585 mA
   113.2 to 124.0           0.104 mA
   124.0 to 134.8           0.018 mA

The worst of these segments carries 0.73 mA. At sign-off's 0.463 ohm a square, 5.56 um of a 0.12 um strap is about 21 ohm, so about 15 mV of the node's 18.1 mV lies on the tile's own straps between the centre row and the nearest M6 crossing. This is an estimate from currents and widths, not a read of node voltages, which the report gives only at instances. The tile's current in the real layout leaves its straps along their length through the stacked vias to the rails, so the analysis's single row is a worst case of where it enters. Either way part of that current runs along the straps to the M6 crossings. The OpenROAD drop analysis of ``top-grid-1``, which read 1.52% and 1.50% for this grid, reported no tile node above that figure, and its scripts are not in the repository.

The grid over the tiles (M6 straps on a 10.8 um pitch joined to the tiles' M5 pins, the M7 straps and the M8 and M9 mesh) has not changed since release 1.1, so release 1.1's tile nodes probably read close to these figures behind the spine's worse ones, but that layout is not at hand to show it. M6 straps over the tiles at 5.4 um, or one crossing each tile's centre row, would shorten the strap path to at most 2.7 um or none. Either needs a new top from the floorplan stage, and neither has been tried.

What failed or went unchecked
-----------------------------

- The top's static drop over the load window misses its 2.0% at the tiles' nodes (VDD 2.587%, VSS 2.627%), so the top is not signed off. ``signoff/pending`` lists it.
- The run was not one uninterrupted ``make signoff``: it was stopped in the top's detailed routing and started again on a commit that differs only in documents and ``signoff/pending``. A second ``make signoff`` from an empty build folder on 3a18817 was started beside it at a lower priority and stopped at 02:51 UTC, in the tile's detailed routing, to leave the machine to this run.
- The top's second sign-off run, the project's checks and the hand-off ran by their own make targets and ``signoff run`` on the routed databases of this run, not inside ``make signoff``.
- With this run's stage times, ``make signoff`` from an empty build folder would take about seven and a half hours, against its target of 5.5. The register file's crowded rows still lose the spaced rule on about 200 clock nets.
- The power check ran on this layout only after the bench change of 8a6e044, outside ``make signoff``.
- Neither level's ``--release`` run was made on this layout of the top.
