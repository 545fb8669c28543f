Tile: placement spread over the core, rebuilt to a second sign-off
===================================================================

Run ``tile-route-2`` rebuilt the tile from synthesis with the flow of 67234f3, on the RTL of a913b55, whose only change in the tile's files is the package's latency constant (49), so the tile's logic is that of ``tile-route-1``. The routed tile of ``tile-route-1`` crowded its cells into the south-east two thirds of the core and left the north-west rows empty, because global placement packed to a target density of 0.70 while the scan netlist fills 57.5% of the core. The target is now 0.62, just above the utilization, and the cells cover the core (``runs/bps_tile_routed.png``). The whole run then gave SIGNOFF PASS with ``--record``, which wrote the new figures to ``runs/signoff.csv``.

.. code-block:: text

   setup/func/SS   0.014855 ns (at least 0), g_angle[0].u_angle.step[1]$_DFF_P_/QN to g_angle[5].u_angle.offset[13]$_DFF_P_/D
   hold/func/FF    +0.0060 ns
   slew/func/TT    31.909 ps (at most 60), u_window.g_row[12].data[26]$_DFF_P_/CLK; 0 of 2558 pins over
   drop/VDD        0.21114 % (at most 0.5), 1.48 mV at hold6249 (27.081, 1.35)
   drop/VSS        0.16143 % (at most 0.5), 1.13 mV at delaybuf_20_clk (26.46, 1.62)
   SIGNOFF PASS bps_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-route-1`` (density 0.70)
     - ``tile-route-2`` (density 0.62)
   * - setup at SS
     - +13.1 ps
     - +14.9 ps
   * - hold at FF
     - +6.0 ps
     - +6.0 ps
   * - cells, routed
     - 18,465
     - 18,535
   * - wire length
     - 67,255 um
     - 68,794 um
   * - power at TT, workload
     - 5.894 mW
     - 5.898 mW
   * - clock-pin slew at TT
     - 23.7 ps
     - 31.9 ps
   * - static drop, VDD and VSS
     - 0.20% and 0.16%
     - 0.21% and 0.16%

Wall times, at the flow's 4 threads and 8 for routing: synthesis 0.7 min, floorplan 1.0, placement 2.4, clock tree 2.0, global routing 3.2, detailed routing 33.4 (0 violations after the third pass), fill and final report 1.3, and the three views about 2 minutes; 49.6 minutes from synthesis to the picture. The whole sign-off run took 12.6 minutes at 4 cores. The views of this run were written by a working copy of ``abstract.tcl`` and were written again when the views script was committed.

Hold at FF still keeps only 6.0 ps, within the 4 to 6 ps that flat timing at the top reads worse inside a block.

The tile's final stage later ran again from the same routed database and wrote its GDS file anew, which the top's ``levels`` check then refused, since no tile run had judged that file. The whole run was repeated on it without ``--record`` (``tile-route-2b``, 13.8 minutes at 4 cores): SIGNOFF PASS bps_tile, 28 checks, with every figure within the record check's 2% of ``runs/signoff.csv``.
