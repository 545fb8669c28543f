Top grid 1: denser M5 straps for the static drop at full load
=============================================================

Release 1.1 judged the static drop at the whole workload run's average power. Over the bench's load window the top draws 174.5 mW and sign-off read 2.914% on VDD and 2.833% on VSS on that layout, against the top's 2.0% (``runs/release-1.1.rst``, Static drop at full load). This record covers the diagnosis, the grid change of cb2040a, run ``top-grid-1`` (a ``make signoff`` on a clean clone of cb2040a with an empty build folder, meant as release 1.2, which stopped at the routed clock-tree slew check) and the change that followed it.

Where the drop sits
-------------------

The sign-off power of each instance over the window (``signoff run --only power`` on the release layout) was summed in 10 um squares: the top's own logic draws up to 8.0 W/mm2 in the spine (x 90 to 110 um, y 140 to 150 um), against 1.8 W/mm2 for the whole macro over the die. OpenROAD's own drop analysis (``analyze_power_grid``, not sign-off's check) was then run on release 1.1's final database with sign-off's bump points and that power per instance, once as built and once with each group of layers given a resistance of nearly zero. The scripts of this probe are not in the repository.

.. list-table::
   :header-rows: 1

   * - layers taken as ideal
     - VDD drop
   * - none
     - 2.90% (sign-off: 2.914%)
   * - M1 and M2 rails, V1 to V4
     - 1.13%
   * - M1 alone; M2 alone
     - 1.30%; 1.29%
   * - V1
     - 2.23%
   * - V2 to V4
     - 2.64%
   * - M5
     - 2.01%
   * - M6
     - 2.09%
   * - M5 and M6
     - 1.07%
   * - M7
     - 2.66%
   * - V5 and V6
     - 2.77%
   * - V7, M8, V8, M9
     - 2.79%

Most of the drop lies on the rails between the M5 straps, which stood 10.8 um apart: the bumps, the mesh and the vias to M5 take a fraction of it. With the top's grid ripped up and drawn again by pdngen and ``grid.tcl`` on the same database at other M5 pitches, the same analysis read:

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - VDD
     - VSS
   * - 10.8 um (release 1.1)
     - 2.90%
     - 2.83%
   * - 5.4 um
     - 1.78%
     - 1.84%
   * - 3.6 um
     - 1.30%
     - 1.50%
   * - 2.7 um
     - 1.21%
     - 1.31%
   * - 3.6 um east of the front end's strip (cb2040a)
     - 1.52%, at (20.8, 98.6) um in the strip
     - 1.50%
   * - 3.6 um from x = 73.3 um, past the register file (this record's last change)
     - 1.52%
     - 1.50%

Run top-grid-1
--------------

Commit cb2040a set the M5 pitch to 3.6 um east of the front end's strip and kept 10.8 um over the strip, which holds most of the register file, whose clock leaves global routing had detoured in ``top-landing-7``. It recorded the load window's power at both levels from release 1.1's layouts (``--only power --record``: 174.49 mW at the top, 9.10 mW in the tile, after the tile's whole sign-off run with the window had passed) and emptied ``signoff/pending``. Continuous integration passed on a clean clone of cb2040a (12 passed, 0 failed, 30.8 minutes).

``make signoff`` on a clean clone of cb2040a started at 07:34:10 UTC. The tile's layout came out byte for byte that of release 1.1 (final DEF and netlist), its whole sign-off run gave SIGNOFF PASS (28 checks, the window's 9.1 mW recorded and matched) and its ``--release`` run passed too. The top's placement was that of release 1.1, component for component, since the grid does not enter placement, and its clock-tree stage read the same figures (the tracker +21.3 ps). From global routing on, the layouts part:

.. code-block:: text

                                        release-1.1      top-grid-1
   M5 capacity in global routing         880,216          857,389
   overflow                              0                0
   global-route wire length              547,843 um       552,266 um
   global-route stage                    43.9 min         59.8 min (14 threads)
   setup at SS / hold at FF after it     0.0 / +2.4 ps    0.0 / -1.5 ps
   detailed route, violations by pass    17856, 1805, 1065, 24, 4, 4, 0    19356, 1954, 1218, 26, 0
   detailed route                        50.6 min         57.1 min (14 threads)

The routed slew check then stopped the run at 10:34, 180 minutes in, and ``make`` exited with an error:

.. code-block:: text

   worst register pin  116.6 ps at u_regfile/g_profile[3].g_ring[0].radius_word[9]$_DFF_P_/CLK
   worst buffer   pin  251.0 ps at clkbuf_leaf_7_u_regfile/active_clk/A
   116.6  ...g_profile[3].g_ring[0].radius_word[9]$_DFF_P_/CLK  register clknet_1_0__leaf_u_regfile\/g_profile\[3\].g_ring\[0\].radius_clk  BUFx8_ASAP7_75t_L  8
    67.9  ...g_profile[7].g_ring[6].radius_word[6]$_DFF_P_/CLK  register clknet_1_0__leaf_u_regfile\/g_profile\[7\].g_ring\[6\].radius_clk  BUFx8_ASAP7_75t_L  7
   [ERROR FLW-1129] Clock slew: 8 leaf pins over 55.0 ps at typical, worst 116.6 ps at u_regfile/g_profile[3].g_ring[0].radius_word[9]$_DFF_P_/CLK. No clock net is edited after routing, so the run must go back to the clock-tree stage.

No ECO, final database or sign-off of the top was made, so nothing of this run is signed off, and sign-off's IR check was not run on its layout.

The leaf of ``g_profile[3].g_ring[0]`` holds 8 registers and its driver within 9.2 by 8.1 um, across the strip's east edge at 39.3 um (cells at x 32.7 to 41.9 um, y 146.6 to 154.7 um), where the 3.6 um pitch began at 40.9 um. Its extracted capacitance rose from 5.0 fF in release 1.1 to 20.4 fF. Its global route wanders east along M2 and M3 to x = 64 um, through the register file's part of the spine, and the guide lengths summed per layer read 78 um in release 1.1 and 203 um here, for a half-perimeter of 17.3 um. The leaf of ``g_profile[7].g_ring[6]``, inside the strip, whose grid did not change, went from 54.8 ps (12.7 fF) to 67.9 ps (14.1 fF), with guides of 158 and 162 um for a half-perimeter of 18.0 um in both runs: global routing detours that leaf in both layouts, and release 1.1 passed the check by 0.2 ps.

In every one of these global routes the router reports that it took the spaced rule off clock nets to relieve congestion (GRT-0273), mostly the register file's: 218 nets in release 1.1 (154 of them in ``u_regfile``), 180 in ``top-grid-1``, with 9 and 7 rounds of 30 extra iterations before the final report shows no overflow. The register file's rows are at the limit of what global routing can serve, and it clears them by taking rules off clock nets and detouring them, so the clock leaves there change with any change of capacity around them.

The change after the run
------------------------

The register file reaches east along the spine up to x = 70 um (a count of its cells per 10 um square on the placed top), so the 10.8 um pitch now runs up to its strap at x = 69.7 um and the 3.6 um pitch starts at 73.3 um (``flow/samos_bps/pdn.tcl``; pdngen counts these from the core's edge at 2.16 um). With the register file's grid that of release 1.1, the drop analysis above reads the same 1.52% and 1.50%. To judge it at global route, ``top-grid-1``'s clock-tree database had its grid ripped up and drawn again with this ``pdn.tcl`` (placement and tree unchanged, as the grid does not enter them), and the flow's global-route stage was run on it at 14 threads in a scratch build folder (the first global route 38.9 minutes beside a run of continuous integration, 75 minutes for the stage). The register file's 659 clock nets, with each net's guides summed per layer (a rough length that counts every layer's box, including pin access; the script is not in the repository), read:

.. code-block:: text

                                              release-1.1   top-grid-1   this grid
   guides, g_profile[3].g_ring[0] leaf        78 um         203 um       99 um      (half-perimeter 17.3 um)
   guides, g_profile[7].g_ring[6] leaf        158 um        162 um       39 um      (half-perimeter 18.0 um)
   nets over 4 x (half-perimeter + 10 um)     2             4            0
   guides, all 659 nets                       31,788 um     31,535 um    30,967 um
   clock nets whose spaced rule was taken off 218           180          198
   global-route wire length, all nets         547,843 um    552,266 um   550,538 um (first route)
   setup at SS / hold at FF after the stage   0.0 / +2.4    0.0 / -1.5   0.0 / -9.0 ps

The register file's worst leaves come out shorter on this grid, but the router still takes the rule off about 200 clock nets, and hold at FF after the stage reads -9.0 ps, which leaves more hold buffers to the ECO. This scratch route was not taken to detailed routing, so its routed clock slew is not known.

Not run or not met
------------------

- The top has no layout that passes sign-off's IR check over the load window: release 1.1's reads 2.914% and 2.833%, and ``top-grid-1`` stopped before sign-off. ``signoff/pending`` lists the check again.
- The figures of the drop analysis come from OpenROAD's ``analyze_power_grid``, not from sign-off, on release 1.1's placement; a new layout places its hold buffers and routes differently.
- Global routing sends short register-file clock leaves five to ten times their half-perimeter through the register file's crowded rows in both runs, and takes the spaced rule off about 200 clock nets, most of them the register file's, to clear its congestion. No change has been made to that congestion (the register file's cell density, its hold buffers on scan inputs, or the order of its scan chains), so a run whose routes there change can fail the routed slew check again.
