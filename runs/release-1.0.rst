Release 1.0: make signoff from an empty build folder
=====================================================

Run ``release-1.0`` is one ``make signoff`` on a clean clone of commit 5d3828a, with its ``build/`` linked to an empty folder, on this machine (15 cores, 48 GB) with nothing else running. It started at 01:29:53 and ended at 05:51:28 UTC, 261.6 minutes in all. The make exited 2, because flat timing failed on the setup miss that stands in ``signoff/pending``. Every other step passed or gave the verdict below.

The run rebuilt the layout of ``top-landing-2`` after its ECO and of ``tile-route-2`` unchanged. The final DEF and netlist of each level are byte for byte those of the earlier runs' build folder. The GDS files differ only in bytes that were not traced (the stream's header carries a date). Every flow report and sign-off figure below equals the earlier runs' to the last digit.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   fail setup/func/SS: -0.003429 ns (at least 0), u_ring_track/g_radius[4].radius[12]$_SDFF_PP0_/QN to u_ring_track/offset[10]$_DFF_P_/D; 4 of 16158 endpoints miss, by 0.008596 ns in all
   SIGNOFF OPEN samos_bps (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

At the top, DRC, LVS, IR drop, electrical, hold, clocks, levels, mutants and record pass, and the record check found the figures of ``runs/signoff.csv`` again (20 of 20 at the top, 19 of 19 at the tile). The one open item is the setup miss of the radius tracker's loop, which three runs with different fixes have missed (``top-landing-1``, ``top-landing-2``, ``top-landing-3``).

The project's own checks on the final databases:

.. code-block:: text

   scan samos_bps: 17 chains, 48547 scan flops, 3285 shift cycles at 10 ns
   four-state result beats: 8 for 8 symbols (limit: equal) PASS
   18 passed, 0 failed                                   (clock-gate check)
   power ratio idle / workload: 3.1% (limit 15%) PASS
   power ratio half_rate_8tiles / workload: 30.5% (limit 45%) PASS
   flops behind a clock gate: 99.7% (48399 of 48555; top 7519 of 7627, tile 2555 of 2558) (limit at least 92%) PASS
   SLVT cells: 5.5% (19430 of 352920; top 2262 of 56360, tile 1073 of 18535) (limit at most 32%) PASS
   flat func SS setup: WNS -3.4 ps, TNS -8.6 ps (limit 0) FAIL (propagated clocks)
   flat func FF hold: WNS 0.0 ps, TNS 0.0 ps (limit 0) PASS (propagated clocks)

Every chain of both levels shifted its pattern intact, no control output was unknown after the resets, and each check rejected its bad case. ``make handoff`` wrote both levels' views and the power report into ``build/handoff/``.

Flat hold at FF
---------------

Flat hold at FF passes by 0.022 ps. The path was read after the run, with OpenSTA on the same netlists, FF parasitics and ``func`` SDC. It lies inside tile 11, on the scan stitch from ``angle_t1[7]`` to the ``SI`` pin of stage gate 1's reset register, which ``func`` still times:

.. code-block:: text

   ^ tile_clock_5/Y (BUFx24_ASAP7_75t_L)                        137.2  launch, early
   ^ g_tile[11].u_tile/clkbuf_0_clk/Y                   65.7    202.9  root-gate branch
   v g_tile[11].u_tile/g_stage_gate[1].u_gate.reset/SI          396.1  data arrival
   ^ tile_clock_5/Y                                             155.0  capture, late
   ^ g_tile[11].u_tile/delaybuf_12_clk/Y                73.7    228.6  ungated branch, 10 delay buffers
     clock reconvergence pessimism                     -17.7
     slack (MET)                                                  0.022

The launch register sits behind the root gate and stage gate 1, and the capture register on the tile's ungated branch. The two branches part at the tile's clock pin, so the wire from the top's buffer ``tile_clock_5`` to that pin is derated early on one side and late on the other, and the reconvergence credit stops at that buffer's output. That costs the path about 6 ps against the tile's own sign-off, which reads +6.0 ps at FF with an ideal driver at the pin. The next tiles read 1.7 ps (tile 15) and 3.7 to 6.3 ps (the others). No fix was made in this run.

Wall times
----------

From the ``times.txt`` of each level, in minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - tile
     - top
   * - synthesis
     - 0.7
     - 1.6
   * - floorplan
     - 1.0
     - 0.9
   * - global placement, placement
     - 1.1, 1.2
     - 4.2
   * - clock tree
     - 1.5
     - 12.6
   * - global route
     - 2.4 (8 threads)
     - 21.8 (14 threads)
   * - detailed route
     - 26.0 (8 threads)
     - 57.9 (14 threads)
   * - ECO
     - -
     - 72.7 (14 threads)
   * - final
     - 1.8
     - 7.1
   * - views
     - 3.4
     - -

Every other stage ran at 4 threads. The tile reached its views after 39 minutes, and the top's flow took 179 minutes from there. The tile's whole sign-off run (4 jobs, 11.3 minutes) ran beside the top's flow. The top's whole sign-off run (12 jobs, 21.4 minutes, DRC alone 21.3) ran beside the scan, four-state and clock-gate checks and the bad cases. The hand-off then took 22 minutes, nearly all in the power check, whose netlist build took 1,126 s, and flat timing (8.6 minutes) ran beside it. The power check's build is the longest step after the top's flow.
