Release 1.1: make signoff from an empty build folder
=====================================================

Run ``release-1.1`` is one ``make signoff`` on a clean clone of commit 6fe8d2b, with its ``build/`` linked to an empty folder, on this machine (15 cores, 48 GB). It started at 01:20:45 and ended at 05:10:01 UTC, 229.3 minutes in all, and the make exited 0. The RTL is that of the freeze at 84bff51. Beside the top's placement and clock-tree stages, three timing reads of one or two threads each ran on the databases of ``top-landing-8`` in another build folder, and the tile's ``--release`` run (2 jobs) ran beside the top's detailed routing.

The run rebuilt the layouts of ``tile-route-3`` and of ``top-landing-8`` after its ECO unchanged: the final DEF and netlist of each level are byte for byte those of the earlier runs' build folder. The top's flow gave the same figures at every stage.

.. code-block:: text

   [INFO FLW-0987] Clock tree: u_ring_track setup slack 21.3 ps into its registers, 21.3 ps out.
   [INFO FLW-0989] Global route: u_ring_track setup slack 3.1 ps into its registers, 3.1 ps out.
   [INFO FLW-1130] Clock slew: every leaf pin within 55.0 ps, worst 54.8 ps at u_regfile/g_profile[7].g_ring[6].radius_word[4]$_DFF_P_/CLK.
   slow     setup WNS      3.2 ps  TNS        0.0 ps  hold WNS      9.5 ps      (routed top, extracted)
   fast     setup WNS    286.6 ps  TNS        0.0 ps  hold WNS      0.5 ps
   [INFO FLW-1205] ECO: 0 instances moved.
   [INFO FLW-1207] ECO: 2 threshold swaps.
   [INFO FLW-1208] ECO: 0 resized, 0 resizes refused.
   [INFO FLW-1209] ECO: 28 cells added.
   [INFO FLW-1213] ECO: 50 nets to route again (22 had wires), 68548 wires kept.
   [ERROR FLW-1232] ECO round 1: 11 violations beside the routed nets, 9 kept nets left to the router and 2 spots blocked for the next round.
   [INFO FLW-1231] ECO round 2: no violation beside the routed nets.
   slow     setup WNS      5.7 ps  TNS        0.0 ps  hold WNS     20.4 ps      (the ECO's result, extracted)
   fast     setup WNS    271.2 ps  TNS        0.0 ps  hold WNS      8.6 ps
   [INFO FLW-1213] ECO: 0 nets to route again (0 had wires), 68598 wires kept.   (second pass)

The 28 cells are 26 hold buffers and 2 buffers on nets with pins over 300 ps of slew. The routed slew check passed at its limit of 55 ps with 0.2 ps to spare.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   setup/func/SS   0.005733 ns, u_min_tree/g_landing[7].landed_sum[2]$_DFF_P_/QN to u_min_tree/column_held[37]$_DFF_P_/D
   hold/func/FF    0.008646 ns, u_min_tree/column_held[11]$_DFF_P_/QN to u_min_tree/g_mask[11].last_tile_reg[1]$_DFF_P_/SI
   slew/func/TT    54.695 ps (at most 60), u_regfile/g_profile[7].g_ring[6].radius_word[4]$_DFF_P_/CLK; 0 of 7823 pins over
   drop/VDD        1.935 % (at most 2), 13.5 mV at clkbuf_2_3__f_u_symbol_delay/g_stage[27].stage_clk (129.816, 150.93)
   drop/VSS        1.9526 % (at most 2), 13.7 mV at clock_delay_2108 (117.207, 150.12)
   PASS  drc       3 of 3 items passed, 1519 s (the deck on 198 of the die's 990 windows)
   PASS  record    20 of 20 items passed
   SIGNOFF PASS samos_bps: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks on the final databases:

.. code-block:: text

   scan samos_bps: 17 chains, 48743 scan flops, 3297 shift cycles at 10 ns
   four-state result beats: 8 for 8 symbols (limit: equal) PASS
   18 passed, 0 failed                                   (clock-gate check)
   scan_shift, four_state, power_ratios, flat_timing, gates: each rejects its bad input as expected
   power workload: 173.050 mW, of it tiles 144.417 mW, window 1241 to 3493 ns, activity on 1238638 of 1238638 pins (100.0%)
   power ratio idle / workload: 2.9% (limit 15%) PASS
   power ratio half_rate_8tiles / workload: 31.0% (limit 45%) PASS
   flops behind a clock gate: 99.7% (48595 of 48751; top 7715 of 7823, tile 2555 of 2558) (limit at least 92%) PASS
   SLVT cells: 5.2% (19723 of 376773; top 2251 of 68821, tile 1092 of 19247) (limit at most 32%) PASS
   static IR drop on VDD, both levels: 2.161% (bps_tile 0.226%, samos_bps 1.935%) (limit 2.5%) PASS
   static IR drop on VSS, both levels: 2.121% (bps_tile 0.168%, samos_bps 1.953%) (limit 2.5%) PASS
   flat func SS setup: WNS 5.7 ps, TNS 0.0 ps (limit 0) PASS (propagated clocks)
   flat func FF hold: WNS 8.6 ps, TNS 0.0 ps (limit 0) PASS (propagated clocks)
   flat func FF hold out of the tiles: worst slack 8.7 ps (limit 0) PASS
   flat shift SS setup: WNS 191.7 ps, TNS 0.0 ps (limit 0) PASS (propagated clocks)
   flat shift FF hold: WNS 8.6 ps, TNS 0.0 ps (limit 0) PASS (propagated clocks)

Every chain of both levels shifted its pattern intact (3,041 flops in each of chains 0 to 15, 87 in the configuration chain), no control output was unknown after the resets, and each check rejected its bad case. ``make handoff`` wrote both levels' views and the power report into ``build/handoff/``, with its SHA256SUMS list. Then ``signoff run --release`` gave, with its own output folders:

.. code-block:: text

   SIGNOFF PASS bps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS samos_bps: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``"release": true`` and nothing open in each ``report.json``. ``signoff/pending`` was empty for the release run and for both of these. Among the top's notes: 49 of the rtl check's 24,406 compare points, all in the tracker's radius registers, rest on 20,000 random cycles rather than a proof, and DRC ran on 198 of the die's 990 windows.

Before and after
----------------

Release 1.0's figures come from run ``release-1.0`` unless a row names another run. The tracker's figure after the clock-tree stage is the worst path into or out of ``u_ring_track``, read by the clock-tree stage's own report, and at sign-off by OpenSTA on the final netlist with the sign-off run's SS parasitics and ``func`` SDC.

.. list-table::
   :header-rows: 1

   * - class
     - figure
     - release 1.0
     - release 1.1
     - target
   * - tracker setup at SS
     - after the clock-tree stage
     - +0.3 ps (``top-landing-2``)
     - +21.3 ps, the decision half (``g_radius[2].radius[8]`` to ``ring[1]``); the update half +23.9 ps
     - +40 ps, unmet
   * - tracker setup at SS
     - at sign-off
     - -3.4 ps (``g_radius[4].radius[12]`` to ``offset[10]``)
     - +17.0 ps (``ring[1]``), the decision half
     - 0 or better
   * - setup at SS, whole top
     - at sign-off
     - -3.4 ps, 4 endpoints
     - +5.7 ps (``landed_sum[2]`` of tile minimum 7 to ``u_min_tree/column_held[37]``)
     - 0 or better
   * - ECO
     - wall time at 14 threads
     - 72.7 minutes
     - 18.4 minutes, from the extraction of the routed top to the end of its second pass
     - 20 minutes
   * - ECO
     - nets routed, cells changed
     - every signal net (47,435), 16 cells resized and 77 hold buffers
     - 50 nets (22 of them had wires), 68,548 wires kept; 26 hold buffers, 2 slew buffers and 2 threshold swaps, no cell resized or moved
     - only the changed nets and their neighbours
   * - ECO
     - setup at SS and hold at FF, before and after
     - -11.2 ps and -2.5 ps before, -3.4 ps and +6.0 ps at sign-off after; the repair's estimate had read +5.0 and +8.0 ps, and the full reroute took 8.4 ps from the tracker
     - +3.2 ps and +0.5 ps before, +5.7 ps and +8.6 ps after, the extraction of the result
     -
   * - register clock-pin slew at TT
     - top, at sign-off
     - 57.5 ps
     - 54.7 ps (``u_regfile/g_profile[7].g_ring[6].radius_word[4]``)
     - 50 ps (sign-off's limit 60 ps)
   * - register clock-pin slew at TT
     - tile, at sign-off
     - 31.9 ps
     - 29.7 ps
     - 50 ps
   * - flat hold at FF
     - whole netlist, both levels, propagated clocks
     - +0.02 ps, inside tile 11
     - +8.6 ps, the top's own (``column_held[11]`` into ``g_mask[11].last_tile_reg[1]``); out of the tiles +8.7 ps
     - +5 ps
   * - flat setup at SS
     - whole netlist
     - -3.4 ps
     - +5.7 ps
     - 0 or better
   * - static drop at the top
     - sign-off's power, averaged over the whole workload run
     - VDD 1.68%, VSS 1.74% (111.3 mW)
     - VDD 1.935%, VSS 1.953% (114.4 mW)
     - 2.0%
   * - static drop at the top
     - power over the workload's load window
     - not read
     - VDD 2.914%, VSS 2.833% (174.5 mW)
     - 2.0%, unmet

The tracker meets timing at sign-off but keeps less than the plan's 40 ps after the clock-tree stage. Its decision half (from a radius register into the ring register) and its update half (from the ring register into the radius registers) add up to the same figure whatever the clock does, so moving the decision gate trades one half against the other. Neither half's logic has been changed since the restructure of 84bff51, so the target needs a shorter decision or update path in the RTL, which the freeze holds back. Routing took 4.3 ps from the tracker, and the worst path of the routed top is the minimum tree's column compare (``landed_sum[2]`` of tile minimum 7 into ``column_held[37]``).

The ECO stage met its 20 minutes on this layout's repair (50 nets). It has not been timed on a larger repair at 14 threads: on ``top-landing-4``'s routed top, with 178 cells changed, its rounds converged only after eight rounds of about 6 minutes at 6 threads.

The register clock-pin slew at the top stays over the plan's 50 ps. The four slowest pins lie on two register-file leaves of profile 7 whose global routes reach the core's west edge (``runs/top-landing-7.rst``). Flat hold at FF passes the target of 5 ps with +8.6 ps: the scan stitch into the tiles that bound release 1.0 now parts at each tile's root buffer, and the worst flat hold path is the top's own (``column_held[11]`` into the scan input of ``g_mask[11].last_tile_reg[1]``).

The tile's views were read against flat timing on the paths across the tile boundary, with the top's final netlist and SPEF, the ``func`` SDC and propagated clocks, once with the tiles as their Liberty views and once flat, each corner in a session of its own (OpenSTA, with a script that is not in the repository):

.. list-table::
   :header-rows: 1

   * - worst path, ``func``
     - views
     - flat
   * - setup at SS into the tiles
     - +96.4 ps
     - +96.4 ps
   * - setup at SS out of the tiles
     - +436.8 ps
     - +437.4 ps
   * - hold at SS out of the tiles
     - +20.4 ps
     - +20.0 ps
   * - hold at FF out of the tiles
     - +8.8 ps
     - +8.7 ps
   * - hold at SS into the tiles
     - +154.7 ps
     - +138.7 ps
   * - hold at FF into the tiles
     - +77.6 ps
     - +67.7 ps

The two hold figures into the tiles are one path, from ``scan_in[4]`` into tile 4's scan input. The SDC counts the port's budget from the register clock pin nearest the mean arrival, and flat timing picks that pin among the tiles' registers too: the flat reference (a window register of tile 8, at 320.4 ps at FF) stands 9.9 ps earlier than the reference with the views (``u_cordic_rotate/m_axis_tdata[9]``, at 330.3 ps). With the reference's difference taken out, the view and flat timing agree on that path within 0.1 ps. The figures were read on this run's final databases, and read the same on ``top-landing-8``'s.

Wall times
----------

From the ``times.txt`` of each level, in minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - tile
     - top
   * - synthesis
     - 0.9
     - 2.2
   * - floorplan
     - 1.3
     - 5.6
   * - global placement, placement
     - 1.4, 1.3
     - 7.4
   * - clock tree
     - 2.0
     - 10.3
   * - global route
     - 3.1 (8 threads)
     - 43.9 (14 threads)
   * - detailed route
     - 10.2 (8 threads)
     - 50.6 (14 threads)
   * - ECO
     - -
     - 18.4 (14 threads)
   * - final
     - 2.3
     - 8.9
   * - views
     - 4.1
     - -

Every other stage ran at 4 threads. The tile reached its views after 27 minutes, and the top's flow took 148 minutes from there. The tile's whole sign-off run (4 jobs, 14.0 minutes) ran beside the top's flow. The top's whole sign-off run (12 jobs, 25.3 minutes, DRC alone 25.3) ran beside the scan, four-state and clock-gate checks and the bad cases. The hand-off then took 29 minutes, nearly all in the power check, whose netlist build took 1,464 s, and flat timing (11.3 minutes) ran beside it, as did the top's ``--release`` run (10 jobs, 29 minutes), which ended 51 s after ``make signoff``. The tile's ``--release`` run (2 jobs, 31 minutes) ran beside the top's detailed routing.

Static drop at full load
------------------------

The sign-off configuration of 6fe8d2b gave the workload no window, so sign-off's power and its IR drop were averaged over the whole run of 3,603 ns, reset, register writes and the pipeline fill included. The hand-off's power report, whose window opens once the pipeline is full, read 173.1 mW where sign-off read 114.4 mW, and the two were not compared in this run's checks. The bench prints its load window (``FIGURE load_start_ns``, ``load_end_ns``), and ``signoff run --only power,ir`` was run on this run's layout with ``from_ns`` and ``to_ns`` set to it, in a copy of the configuration:

.. code-block:: text

   note: activity is counted from 1290 to 3555 ns of the run's 3602.62
   drop/VDD 0.27986 % (at most 0.5), 1.96 mV at clkbuf_0_g_angle[0].u_angle.distance_clk (36.936, 30.51)      (tile, 9.10 mW)
   drop/VSS 0.25629 % (at most 0.5), 1.79 mV at clkbuf_0_g_angle[0].u_angle.distance_clk (36.936, 30.24)
   fail drop/VDD: 2.914 % (at most 2), 20.4 mV at clkbuf_2_3__f_u_symbol_delay/g_stage[27].stage_clk (129.816, 150.93)   (top, 174.49 mW)
   fail drop/VSS: 2.8331 % (at most 2), 19.8 mV at clock_delay_2112 (117.585, 150.12)

A first top run, with the tiles still at their whole-run 5.927 mW (123.7 mW in all), read 2.9106% and 2.8311%, so the drop comes from the top's own current in the spine, 28.9 mW over the window against 19.6 mW averaged over the run. The top therefore misses its 2.0% at full load by about 0.9 points, and the sum of the levels (3.19% on VDD) misses the 2.5% of the specification. The configuration now sets the window at both levels, and ``signoff/pending`` lists the top's IR check and the power figure of the record at both levels. The grid over the spine, where the symbol delay line and the tiles' clock branch draw their current, needs a change in the floorplan stage and a new layout.

Not run or not met
------------------

- The top's static drop at full load misses its 2.0% (above). The release run's SIGNOFF PASS judged the drop at the whole run's average power.
- The tracker's 40 ps after the clock-tree stage (+21.3 ps) and the plan's 50 ps clock-pin slew at the top (54.7 ps) are not met.
- The ECO added 26 hold buffers, where the margins were to leave none in the normal case, because the global-route stage's hold repair stops at +2.4 ps at FF against its 16 ps margin.
- The routed slew check passed with 0.2 ps to spare at its 55 ps.
- The comparison of the views with flat timing was made with a script that is not in the repository, on the worst path of each kind only.
- No ECO of more than 50 nets was timed at 14 threads.
