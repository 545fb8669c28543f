Top: tile clock buffers, leaf buffers at their registers, ECO margin
===================================================================

Run ``top-landing-3`` rebuilt the top from the clock-tree stage on the placement of ``top-landing-2`` (same RTL, tile views and placement), with the clock-tree changes of 9af9f5d and the ECO setup margin of 8f02e50. It was made by ``make final-top`` in a second checkout with its own build folder, a copy of the first one up to placement, so that ``top-landing-2``'s sign-off, checks and hand-off could run on the first one meanwhile.

Clock tree
----------

``top-landing-2``'s routed clock-pin slew was worst on the count gate's leaf of the radius tracker, ``clknet_2_3__leaf_u_ring_track/count_clk``. A probe of its routed database at TT read each slow leaf's driver and registers:

.. code-block:: text

   clknet_2_3__leaf_u_ring_track/count_clk  62.8 ps  BUFx16f  fanout 15  registers within 1.7 x 7.3 um  driver 49.1 um from their centre
   clknet_2_3__leaf_u_angle_scale/stage9_clk 56.4 ps  BUFx16f  fanout 11  registers within 46.9 x 14.0 um  driver 41.4 um from their centre
   tile_clock_5_net                        132.8 ps  BUFx24   4 tile clock pins over 37.2 x 168.7 um
   tile_clock_6_net                         99.8 ps  BUFx24   4 tile clock pins over 37.2 x 168.7 um

The registers of the worst leaf lie close together. Their driver had been placed by the tree builder for a larger group, and the delay chains that bring early registers to the mean took registers off the leaf afterwards, so the wire from the driver to the rest carried the slew. The clock-tree stage now moves every buffer that drives only register clock pins and lies more than 15 um from their centre to that centre, once the delay chains are in (62 buffers in this run). A first probe that moved every clock buffer, the tree's upper levels included, after the last split read 33.1 ps at TT before routing, but its setup after the stage's repair was -3.7 ps and the port registers of ``s_axis_`` moved to 37.8 ps of the 44.4 ps allowed, because the moves came after the balancing; it was not kept.

The tile clock pins shared one buffer for each column's four tiles, and the lower outer row sits 37 um west of the others, so its two east tiles read 100 and 133 ps of slew and arrived 25 to 35 ps after the other tiles. Each tile now has a buffer of its own in the spine below its clock pin.

.. list-table::
   :header-rows: 1

   * - clock-tree stage, before routing
     - ``top-landing-2``
     - ``top-landing-3``
   * - setup at SS, hold at SS and FF (ps)
     - +0.3, +13.8, +10.0
     - +0.2, +13.3, +10.0
   * - worst register clock-pin slew, TT, estimated (ps)
     - 53.0
     - 50.0
   * - tile clock-pin arrival at TT (ps)
     - 218.5 to 256.9
     - 230.4 to 257.7
   * - port registers of ``s_axis_`` from the mean (ps)
     - +8.5
     - +8.5

The worst estimated pin is now on ``u_angle_scale/stage9_clk``, whose registers span 61 um and which neither the split nor the move changed. The tile pins now split into the inner tiles (230 to 232 ps) and the outer tiles (252 to 258 ps), whose buffers drive about 85 um of wire over the inner tile.

Routing
-------

Global routing read -19.8 ps (TNS -280.1 ps, against -425.1 ps in ``top-landing-2``) with no overflow. Detailed routing took 68 minutes at 14 threads (14,730 violations after the first pass, 0 after the fifth). The routed top before the ECO read -7.5 ps of setup at SS (the tracker's loop, then the minimum tree's column compare at -7.1 ps) and -0.6 ps of hold at FF, against -11.2 and -2.5 ps in ``top-landing-2``.

ECO
---

The ECO's setup margin was raised from 5 to 12 ps, since the full reroute of ``top-landing-2`` took 8.4 ps from the tracker's loop. The repair stopped short of the margin:

.. code-block:: text

   slow     setup WNS      7.1 ps  TNS        0.0 ps  hold WNS     19.9 ps
   fast     setup WNS    305.5 ps  TNS        0.0 ps  hold WNS      8.0 ps
   [INFO RSZ-0051] Resized 62 instances: 12 up, 0 up match, 0 down, 50 VT
   [INFO RSZ-0032] Inserted 85 hold buffers.

Every signal net was then routed anew (43,354 nets, 16,245 violations after the first pass and 0 after the seventh, 71 minutes at 14 threads; the ECO stage 75 minutes). The flow's final report:

.. code-block:: text

   slow     setup WNS     -4.2 ps  TNS       -7.7 ps  hold WNS     19.4 ps
   fast     setup WNS    293.9 ps  TNS        0.0 ps  hold WNS      7.0 ps
   -4.2  24  u_ring_track/g_radius[4].radius[12]$_SDFF_PP0_/QN  ->  u_ring_track/offset[13]$_DFF_P_/D

The reroute took 11.3 ps from the tracker's loop this time, so a larger margin did not carry through it, and the repair could not reach 12 ps with threshold swaps and sizing alone.

Clocks after routing
--------------------

.. list-table::
   :header-rows: 1

   * - final database, TT
     - ``top-landing-2``
     - ``top-landing-3``
   * - worst register clock-pin slew (ps)
     - 57.5, ``u_ring_track/history[17]``
     - 82.7, a register-file word of profile 6
   * - tile clock-pin arrival (ps)
     - 190.4 to 225.7
     - 211.0 to 229.3
   * - worst slew at a tile clock pin (ps)
     - 132.8 (routed before the ECO)
     - 50.5

The tiles' branch did what it was built for: the tile clock pins now lie within 18 ps of each other, against 35 ps, and no tile pin is slower than 51 ps. The register clock-pin slew got worse, on leaves whose drivers the new step did not move:

.. code-block:: text

   clknet_2_2__leaf_u_regfile/g_profile[6].g_ring[0].ring_clk  82.7 ps  BUFx8  fanout 8  registers within 13.6 x 29.2 um  driver 6.8 um from their centre, 21.8 ps at its output
   clknet_2_3__leaf_u_angle_scale/stage9_clk                   68.2 ps  BUFx16f fanout 11 registers within 46.9 x 14.0 um  driver 41.4 um from their centre

The register-file leaf's driver sits at the centre of its registers and switches in 21.8 ps, so the slew is in its routed wire. The same probe on the routed database before the ECO read 81.6 ps on that leaf and 67.2 ps on ``stage9_clk``, and both nets' wires have the same number of entries before and after the ECO, so the slow wire was laid by the main detailed routing, not by the ECO. The tree builder's estimate of the leaf was under 40 ps. The new step did not move the driver of ``stage9_clk``, which read 56.4 ps in ``top-landing-2``; why was not checked.

Outcome
-------

The run is not better than ``top-landing-2`` after its ECO: setup misses by 4.2 ps instead of 3.4 ps, on the same loop, and the register clock-pin slew misses by 22.7 ps, on a leaf that the main detailed routing laid slower than before. Its whole sign-off run was not made. The clock-tree and ECO changes (9af9f5d, 8f02e50) were therefore taken back out of the flow, so that ``make`` rebuilds ``top-landing-2``. What the run leaves for the next one: the tile buffers, which balance the tiles without cost to the top's timing; the moves of leaf buffers, which cured the leaf that they were made for; a detailed router that lays some clock leaves far slower than the tree builder's estimate (81.6 ps routed on a leaf estimated under 40 ps), which wants each leaf's routed wire read before the ECO; and the tracker's loop, which loses 8 to 11 ps to every full reroute.
