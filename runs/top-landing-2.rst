Top: one clock branch for the tracker's loop
============================================

Run ``top-landing-2`` rebuilt the top from placement on the RTL of a913b55 and the tile views of ``tile-route-2``, with the flow of de864e9 from placement to detailed routing and of 7930775 and 3721c82 for the ECO. It keeps the structure of ``top-landing-1`` and changes what that run's sign-off showed to be the cause of each miss.

Setup in the radius tracker's loop
----------------------------------

The loop missed by 38.5 ps at SS in ``top-landing-1``. The two ends of each of its paths hung from leaves of the tree that part just below the root, so the 5% derates of the slow corner counted on about 340 ps of clock path at each end, and the reconvergence credit stopped at ``clkbuf_0_clk``:

.. code-block:: text

   0.5771 ^ u_regfile/track_shift[1]$_SDFF_PP0_/CLK               launch, late
   1.3766 ^ u_ring_track/g_radius[0].radius[19]$_SDFF_PP0_/CLK    capture, early, one period on
   0.0260   clock reconvergence pessimism
  -0.0385   slack (VIOLATED)

The clock-tree stage now hangs the tracker's clock gates and the register file's control gate, which clocks ``track_shift``, 12 gates in all, from one buffer at their centre (``common_branch`` in ``clock_tree.tcl``) before the decision gate moves up one stage as before. The clock-tree stage's own figures before its repair:

.. code-block:: text

   top-landing-1  [INFO FLW-0982] Clock tree: u_ring_track/g_radius* slack -56.5 ps into, -58.9 ps out
   top-landing-2  [INFO FLW-0982] Clock tree: u_ring_track/g_radius* slack -17.5 ps into, -47.3 ps out

.. list-table::
   :header-rows: 1

   * - stage, setup at SS
     - ``top-landing-1``
     - ``top-landing-2``
   * - clock tree, after repair
     - -36.0 ps
     - +0.3 ps
   * - global route, after repair
     - -55.8 ps (TNS -3,191.5)
     - -19.6 ps (TNS -425.1)
   * - detailed route, extracted
     - -38.5 ps (80 endpoints)
     - -11.2 ps (24 endpoints)
   * - ECO repair, on the extracted layout
     - -18.1 ps
     - +5.0 ps

After detailed routing the worst path is no longer in the tracker but from the minimum tree's tile mask (``u_min_tree/g_mask[21].last_tile_reg``) into the column compare (``column_held``), -11.2 ps, with the tracker's decision half at -5.9 ps. Hold after routing read +3.5 ps at SS and -2.5 ps at FF in the flow (-1.0 ps at FF in sign-off, on five register-file scan inputs).

Slew
----

The resizer now keeps a quarter of the 320 ps limit in hand (``SLEW_MARGIN`` 25, was 10), because the broadcast nets read 26% over their placed estimate once routed.

.. list-table::
   :header-rows: 1

   * - sign-off, slew over 320 ps
     - ``top-landing-1``
     - ``top-landing-2``, routed
   * - SS
     - 42 pins, worst 364.4 ps (``u_broadcast``)
     - 0 pins, worst 290.3 ps
   * - TT
     - 15 pins
     - 0 pins, worst 289.4 ps
   * - FF
     - 40 pins, worst 337.8 ps (register file)
     - 0 pins, worst 303.4 ps

Register clock-pin slew
-----------------------

In ``top-landing-1`` a BUFx24 drove 13 registers over 58 by 22 um, a leaf that the edits after the first split had spread again, and the drivers that clock gates are were never upsized. The clock-tree stage now splits leaves wider than 45 um once more before it upsizes, and buffers the registers below a clock gate whose pins are slow. 92 leaves were split again and 113 drivers resized or buffered in each of the two passes. The worst pin went from 76.9 to 62.8 ps at TT against 60, on 13 pins (14 before). It is ``u_ring_track/history[17]``, on the count gate's leaf, a BUFx16f driving 15 registers over 15.8 by 37.8 um in the placed tree (53.0 ps estimated at TT): the registers were spread after the split by the hold repair's 4,697 buffers and the legalization that followed. No clock net is edited after routing, so this stays open. Two probes of the clock-tree stage alone, on this run's placement in a scratch folder with a modified copy of ``cts.tcl``, did not cure it: the second split at 38 um instead of 45 split 199 leaves instead of 92 and left the same pin at 53.0 ps (estimated, TT), and a further split and upsizing after the last repair split no leaf, upsized two drivers and read 51.5 ps. By its registers' span that leaf is not wider than 45 um; the slew comes from the distance to its driver and its load, with the driver one size below the largest. Neither probe was committed. The next step is to clone such a driver at the centre of its farther sinks when it is already the largest buffer or still slow after upsizing.

Grid and IR drop
----------------

The 2,000 VSS pins cut off in ``top-landing-1`` were an effect of the floating strap copies: the grid check had started from the westmost VSS copy on M9 (x 0.36 to 2.36 um), which no via reaches, and read every other VSS shape as cut off. ``grid.tcl`` removes the six copies without a via (9c8f38f). In this run the grid check finds both nets in one piece, and the static drop is within the top's 2.0%:

.. code-block:: text

   drop/VDD 1.682 % (at most 2), 11.8 mV at g_tile[14].u_tile (291.769, 108)
   drop/VSS 1.7331 % (at most 2), 12.1 mV at clock_delay_252 (107.001, 150.12)

The drop builds up on M1 in the spine between x 107 and 130 um, under the symbol delay line and the tiles' clock branch (1.67% on VDD and 1.73% on VSS there, against a mean of 0.59% over the spine), and under the tiles farthest from a bump of their rail (g_tile[14] on VDD, g_tile[3] and g_tile[15] on VSS, 1.68 to 1.70%). The west strip reaches 1.50%.

ECO
---

The first attempt stopped in its setup repair with a segmentation fault in the global router's database callback (``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``), on the first threshold swap. The router was not set up in that session, so ``eco.tcl`` now starts it in incremental mode before any edit and ends it after legalization. The repair then read:

.. code-block:: text

   slow     setup WNS      5.0 ps  TNS        0.0 ps  hold WNS     19.5 ps
   fast     setup WNS    311.1 ps  TNS        0.0 ps  hold WNS      8.0 ps
   [INFO RSZ-0051] Resized 16 instances: 6 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0032] Inserted 77 hold buffers.

Its detailed routing rerouted the wires of 6,233 nets beside the 114 new, moved or resized cells. Each attempt stopped after its second pass (about 8,300 and then 1,700 violations, 27 minutes at 14 threads) on pins without access point, on nets that had kept their wires and that a later pass ripped up:

.. code-block:: text

   attempt 1  [ERROR DRT-1231] Pin u_symbol_delay/g_stage\[13\].g_ring.ring_reg\[1\]$_DFF_P_/SE does not have access point
              [ERROR DRT-1231] Pin u_symbol_delay/g_stage\[30\].sample_reg\[20\]$_DFF_P_/D does not have access point
   attempt 2  [ERROR DRT-1231] Pin u_symbol_delay/g_stage\[13\].g_ring.ring_reg\[1\]$_DFF_P_/SE does not have access point
   attempt 3  [ERROR DRT-1231] Pin u_regfile/g_profile\[0\].symmetry_word\[2\]$_DFF_P_/SE does not have access point

The second attempt had routed anew only the nets of the last pin named (the rule took one pin from the log, 3721c82 takes all), and the third, with both, stopped on a new pin. Routing the nets of each named pin again does not converge here, so the fourth attempt was stopped. Since every partial routing of this top's ECO stopped so, four of four in two runs and about 40 minutes each, the ECO stage now routes every signal net anew on its global route at once and keeps the clock nets' wires (735f644). The ECO was then run again by ``make final-top`` on the same routed database, with the same repair (+5.0 ps and +8.0 ps, 16 cells resized and 77 hold buffers):

.. code-block:: text

   [INFO FLW-0988] ECO: wires of all 47435 signal nets removed.
   [INFO DRT-0199]   Number of violations = 15855.
   [INFO DRT-0199]   Number of violations = 2404.
   [INFO DRT-0199]   Number of violations = 1897.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 15:25:04, elapsed time = 01:18:52, memory = 20323.20 (MB), peak = 24613.16 (MB)

The route converged in 79 minutes at 14 threads, partly beside another run's clock tree and global routing, and the whole ECO stage took 82 minutes. Routed anew, the tracker's loop lost 8.4 ps against the repair's estimate, and the flow's final report read:

.. code-block:: text

   slow     setup WNS     -3.4 ps  TNS       -8.6 ps  hold WNS     19.4 ps
   fast     setup WNS    302.1 ps  TNS        0.0 ps  hold WNS      6.0 ps
   -3.4  27  u_ring_track/g_radius[4].radius[12]$_SDFF_PP0_/QN  ->  u_ring_track/offset[10]$_DFF_P_/D

The register clock-pin slew of the final database is 57.5 ps at TT at ``u_ring_track/history[17]`` (62.8 ps before the ECO). The clock nets kept their wires, so the difference lies in the signal wires around them, which the reroute laid anew; it was not traced further.

Sign-off after the ECO
----------------------

The whole run with ``--record`` on the final database of ``make final-top`` (commit 735f644 for the ECO stage) took 29 minutes at 12 jobs, beside the clock tree and global routing of the next run, nearly all of it in DRC. It read:

.. code-block:: text

   fail setup/func/SS: -0.003429 ns (at least 0), u_ring_track/g_radius[4].radius[12]$_SDFF_PP0_/QN to u_ring_track/offset[10]$_DFF_P_/D; 4 of 16158 endpoints miss, by 0.008596 ns in all
   fail pending/*: nothing fails under the pending row samos_bps:clocks: remove the row
   fail pending/*: nothing fails under the pending row samos_bps:record: remove the row
   SIGNOFF FAIL samos_bps (not signed off): 27 passed; failed: clocks, record; open: slack

Hold passes at every corner and mode (+6.0 ps at FF, +19.4 ps at SS), and the register clock-pin slew (57.5 ps at TT) and port-register spread (30.7 ps against 44.4) pass, so the clocks check failed only on its pending row, as did the record check once this run had written ``runs/signoff.csv``. Both rows came out of ``signoff/pending``, which leaves the setup miss of the tracker's loop as the one open item of the top. DRC (0 violations on 198 of 990 windows), LVS, IR drop (1.74%), electrical, equivalence, the RTL match, gate-level simulation, mutants, levels, goals and the size check passed. After the rows were removed, a run of the slack, clocks and record checks alone (``--only``, on the same database) read:

.. code-block:: text

   PASS  record       4 of 4 items passed, 0 s
   SIGNOFF PARTIAL samos_bps (not signed off): 2 passed; open: slack

The whole run was not repeated.

The project's own checks on the final databases (``make CHECK_STAGE=final check-scripts``) passed the scan shift (17 chains), the four-state run and the power check (``power-final``), and flat timing read the sign-off's setup miss again:

.. code-block:: text

   flat func SS setup: WNS -3.4 ps, TNS -8.6 ps (limit 0) FAIL (propagated clocks)
   flat func SS setup into the tiles: worst slack 122.1 ps (limit 0) PASS
   flat func SS setup out of the tiles: worst slack 463.6 ps (limit 0) PASS
   flat func FF hold: WNS 0.0 ps, TNS 0.0 ps (limit 0) PASS (propagated clocks)
   flat func FF hold into the tiles: worst slack 52.2 ps (limit 0) PASS
   flat func FF hold out of the tiles: worst slack 14.6 ps (limit 0) PASS

Hold at FF passes in flat timing with nothing to spare (2e-14 s). The path does not cross the tile boundary, and the top's own paths read +6.0 ps in sign-off, so it presumably lies inside a tile, whose own sign-off also reads +6.0 ps. The path was not read. ``make handoff`` wrote the views of both levels from these databases.

Sign-off before the ECO
-----------------------

The earlier whole run, on the routed database before the ECO, finished by the flow's final stage in a copy of the build folder and read through a copy of ``signoff/samos_bps.toml`` that named it, gave:

.. code-block:: text

   fail setup/func/SS: -0.011236 ns (at least 0), u_min_tree/g_mask[21].last_tile_reg[1]$_DFF_P_/QN to u_min_tree/column_held[70]$_DFF_P_/D; 10 of 16158 endpoints miss, by 0.05382 ns in all
   fail hold/func/FF: -0.001 ns (at least 0), u_regfile/g_stage[2].profile_held[0]$_DFF_P_/QN to u_regfile/g_profile[4].g_ring[4].radius_word[3]$_DFF_P_/SI; 5 of 16096 endpoints miss, by 0.002525 ns in all
   fail slew/func/TT: 62.824 ps (at most 60), u_ring_track/history[17]$_SDFF_PP0_/CLK; 13 of 7627 pins over
   pass slew/func/SS 0 pins over; worst u_regfile/_30013_/A 0.2903 ns (at most 0.32)
   pass connected/VSS 0 pins and shapes are cut off

Grid, IR drop, electrical, DRC, LVS, equivalence, the RTL match, routing, gate-level simulation, bench, mutants, power, size, structure and the goals passed, and so did the levels check on the tile's repeated run, so the grid, IR, electrical and levels rows came out of ``signoff/pending``. The record check failed, because ``runs/signoff.csv`` keeps the top figures of ``top-landing-1`` and this run was not made with ``--record``:

.. code-block:: text

   fail power_mw: 111.29, recorded as 17.043 (within 0.341)
   fail setup_slack_ns: -0.011236, recorded as -0.038487 (within 0.0178)
   SIGNOFF FAIL samos_bps (not signed off): 23 passed; failed: grid, ir, electrical, levels, record; open: slack, clocks

The run took 120 minutes at 5 cores beside the ECO's routing attempts, most of it in DRC and mutants.

Flat timing across the hierarchy (``make CHECK_STAGE=final check-flat-timing`` on this run's netlists and parasitics) reads the same -11.2 ps of setup at SS and -1.0 ps of hold at FF, with 101.2 ps of setup into the tiles and 460.1 ps out of them. The scan shift check passed (17 chains, 2,558 flops in each tile and 3,028 or 3,029 flops in each top chain with its tile, 87 on ``clk_cfg``), and so did the four-state check. The power check and ``make handoff`` were not run on this run, because both read the final database from the flow's own folder.

Wall times
----------

At 4 threads, and 14 for global routing, detailed routing and the ECO: placement 6.2 minutes, clock tree 16.6, global routing with its repair 29.3, detailed routing 65.9 (14,317 violations after the first pass, 0 after the last), the ECO stage 82.3 (its routing 78.9, partly beside another run) and the final stage 6.4.
