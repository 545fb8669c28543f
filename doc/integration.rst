Samos-BPS integration
=====================

Samos-BPS is delivered as the hard macro ``samos_bps`` in ASAP7, a block with one supply pair (``VDD``, ``VSS``) that holds sixteen copies of the hardened tile ``bps_tile``. It takes one symbol per cycle of ``clk`` and returns each symbol 49 cycles later. The ports and their behaviour are specified in the interface document (Samos-BPS interface). These notes and the interface document describe the RTL frozen at commit 0406cba, and the views are written from the final databases of run ``release-1.4``, its layout, in which both levels gave SIGNOFF PASS (``runs/release-1.4.rst``). The targets that are not met stand in the README's list of open items.

Outline
-------

Coordinates are in the macro's own frame, with the origin at the lower-left corner of the die. The die follows from the size of the tile, which ``flow/samos_bps/plan.tcl`` places in four columns of two rows on each side of a horizontal spine. Positions in x are rounded up to a 0.432 um grid and positions in y to the 0.27 um row.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - tile
     - 63.288 x 63.72 um
     - the tile's LEF
   * - column pitch
     - 73.44 um
     - tile width plus a 10 um channel, rounded up
   * - shift of the lower outer row
     - 37.152 um west
     - keep-out of 35 um plus 2 um of clearance, rounded up
   * - core width
     - 320.976 um
     - shift, three pitches and one tile (320.76 um), rounded up
   * - core height
     - 295.65 um
     - two rows of tile and channel (73.98 um each), tile and spine (83.97 um), one tile
   * - margin
     - 2.16 um on each side
     - eight rows
   * - die
     - 325.296 x 299.97 um (aspect 1.08)
     - core and margins
   * - spine
     - y from 139.86 to 160.11 um
     - carries the west and east pins
   * - keep-out
     - x from 290.296 to 325.296 um, y from 0 to 35 um
     - the south-east corner, 35 x 35 um

The keep-out is reserved for the process and thermal monitor. The macro has no cell, row, wire, via or supply shape in it on any layer, because the floorplan makes it a placement blockage and an obstruction on every routing layer, and the M8 and M9 straps stop 1 um short of it. The macro's LEF leaves the keep-out out of every obstruction, so the monitor can be placed and routed there. Elsewhere the LEF obstructs M1 to M9 and the implant layers over the whole macro. The macro draws nothing on the Pad layer.

Pins
----

Every signal pin sits on the die edge and is 0.192 um deep. Pins of one group are spread evenly, in the order given, from south to north on the west and east edges and from west to east on the north edge. The LEF gives every pin's exact rectangle.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - count
     - pitch
     - first and last pin centre
   * - west, over the spine
     - M4
     - ``s_axis_tvalid``, ``s_axis_tdata[0]`` to ``[15]``, ``clk``, ``s_axis_tdata[16]`` to ``[31]``, ``rst_n``
     - 35
     - 0.528 um
     - y = 140.988 and 158.94 um (``clk`` at 149.964 um)
   * - east, over the spine
     - M4
     - ``m_axis_tvalid``, ``m_axis_tdata[0]`` to ``[47]``
     - 49
     - 0.384 um
     - y = 140.748 and 159.18 um
   * - north, above the west strip
     - M5
     - ``rst_cfg_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``clk_cfg``, ``cfg_ack``, ``cfg_rdata``, ``scan_en``, ``test_mode``, ``scan_cfg_in``, ``scan_cfg_out``, ``scan_in``, ``scan_out`` (buses from bit 0)
     - 117
     - 0.288 um
     - x = 3.996 and 37.404 um (``clk_cfg`` at 17.532 um)
   * - south
     -
     - none
     - 0
     -
     -

Pins on M4 are 0.024 um wide in y and pins on M5 0.024 um wide in x, each on a routing track. The LEF's obstruction on M4 and M5 keeps one track pitch clear around every pin, so the pins can be reached from outside the die edge.

Supply
------

The supply pins are on M9. The grid is drawn at the floorplan by ``flow/samos_bps/pdn.tcl`` and ``flow/samos_bps/grid.tcl``.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - pitch
   * - M1, M2
     - rails on every row
     - 0.54 um
   * - M5
     - straps of 0.12 um over the top's rows
     - 10.8 um over the register file, 3.6 um east of it
   * - M6
     - straps of 0.288 um, over each tile from the tile's macro grid with one pair on its centre row, joined to its M5 supply pins
     - 10.8 um between the tiles, 4.5 um over them
   * - M7
     - straps of 0.544 um
     - 21.6 um
   * - M8 (horizontal), M9 (vertical)
     - mesh over the whole die, each strap three straps of 2 um, 1 um apart
     - 21.6 um for each net

pdngen draws each M8 and M9 strap 1.6 um wide, and ``grid.tcl`` widens it by 0.4 um away from its partner of the other net and adds two copies beside it on a 3 um step, VDD to the north and east, VSS to the south and west, with the vias from M7 to M9 repeated over the new crossings. A copy that no via reaches is removed: the two west copies of the first VSS strap on M9 and the south one on M8, the north VDD copy on M8 and the two east copies of the last VDD strap on M9, which lie beyond the straps of the other layer. Because the deck allows M8 and M9 wires of at most 2 um, no wider strap is drawn. The LEF's ``VDD`` and ``VSS`` pins are the 1.6 um M9 straps that pdngen draws, 15 for each net, from y = 2.151 to 297.819 um. The straps east of x = 289.296 um start at y = 36 um, above the keep-out. The widened part and the copies are metal of the same net but are not pins.

.. list-table::
   :header-rows: 1

   * - net
     - first M9 pin
     - the group of three 2 um straps
   * - ``VSS``
     - x from 6.76 to 8.36 um
     - the strap alone (x from 6.36 to 8.36 um), then x from 21.96 to 29.96 um and every 21.6 um to 302.76 to 310.76 um
   * - ``VDD``
     - x from 9.96 to 11.56 um
     - x from 9.96 to 17.96 um and every 21.6 um to 290.76 to 298.76 um, then the last strap alone (x from 312.36 to 314.36 um)

The macro is fed at bumps on M9, each a 16 um pad over the three straps of its net. ``flow/samos_bps/bumps.py`` prints the bump points that sign-off feeds, nine for each bump, three along each of its straps and 6 um apart. Bumps whose pad would reach the keep-out are left out, and so are the bumps over the last VDD strap, which has no copies.

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - rows, y of the middle point
     - columns
   * - ``VDD``
     - 56
     - 20.385 to 279.585 um, every 43.2 um
     - from x = 13.96 um every 43.2 um to 273.16 um, and every 21.6 um to 294.76 um in the row at y = 149.985 um over the spine
   * - ``VSS``
     - 55
     - 41.985 to 257.985 um, every 43.2 um
     - from x = 25.96 um every 43.2 um, and every 21.6 um in the rows at y = 128.385 and 171.585 um beside the spine

Static IR drop
--------------

The specification allows a static drop of 2.5% on each rail, split as 0.5% in the tile and 2.0% at the top, since the drops of the two levels add. The drop is read by sign-off at TT, from the bump points above, at the power of the full-load workload over the bench's load window (1290 to 3555 ns), after reset, the register writes and the pipeline fill. Both levels meet their shares.

.. list-table::
   :header-rows: 1

   * - level
     - budget for each rail
     - figure
     - run
   * - tile
     - 0.5%
     - VDD 0.28%, VSS 0.26% (9.1 mW)
     - ``release-1.4``
   * - top
     - 2.0%
     - VDD 1.46%, VSS 1.75% (173.9 mW with the tiles)
     - ``release-1.4``
   * - sum
     - 2.5%
     - VDD 1.74%, VSS 2.01%
     - ``release-1.4``

The top's worst points are the tiles. Sign-off's analysis draws each tile's current at the centre row of the tile's fourteen M5 supply pins (straps 0.12 um wide), and the top's grid gives each tile thirteen M6 pairs of its own on a 4.5 um pitch, one of them on that row (Supply above). In ``release-1.4``, as in ``release-1.3``, the worst nodes are those of tile 10 on VDD (1.46%) and tile 3 on VSS (1.75%). In ``release-1.3`` the top's own cells read at most 1.37% on VDD and 1.51% on VSS, at clock buffers in the spine's west end near (65, 147) um. In ``release-1.2``, whose M6 straps over the tiles ran on the die's 10.8 um pitch and passed that row at 3.2 to 5.4 um, the tiles' nodes read up to 2.59% and 2.63%.

Power
-----

Standard-cell power at TT, with the testbench's activity on the final netlists and extracted parasitics (the hand-off's power report of ``release-1.4``):

.. list-table::
   :header-rows: 1

   * - case
     - top
     - sixteen tiles
     - macro
     - against full load
   * - full load, every tile at one symbol per cycle
     - 28.1 mW
     - 144.4 mW
     - 172.5 mW
     - 100%
   * - idle, clocks running
     - 2.2 mW
     - 2.7 mW
     - 4.9 mW
     - 2.8% (limit 15%)
   * - 16APSK at half rate on eight tiles
     - 15.6 mW
     - 37.6 mW
     - 53.3 mW
     - 30.9% (limit 45%)

The hand-off's power report (``make handoff``) gives these figures for the databases that it hands over. Its window opens once the pipeline is full (1241 to 3493 ns of the netlist run), and sign-off's IR figures above were read over its own load window of the same workload (173.9 mW against 172.5 mW here).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
     - setup and hold uncertainty
     - relation
   * - ``clk``
     - west
     - 888 ps (1.125 GHz)
     - 10 ns
     - 27 ps and 10 ps
     - asynchronous to ``clk_cfg``
   * - ``clk_cfg``
     - north
     - 4.0 ns (250 MHz)
     - 10 ns
     - 27 ps and 10 ps
     - asynchronous to ``clk``

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and wires, early and late. ``clk`` must be at least as fast as ``clk_cfg``. Sign-off holds the slew at every register clock pin to 60 ps at TT (25.2 ps at worst in ``release-1.4``). The mean insertion delay from the ``clk`` pin to the top's registers is 640.7 ps at SS, 479.9 ps at TT and 387.9 ps at FF (``clock_arrival_clk_func_*_ns`` of that run). Every path between the two clocks passes a synchronizer and is bounded by one ``clk`` period.

Port timing
-----------

Port budgets count from the mean clock arrival at the top's registers, not from the clock pin. The SDC takes that reference with ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``, which names as reference pin the register clock pin nearest the mean arrival at every corner, and sign-off holds the registers on port paths within 5% of the period (44.4 ps) of that mean (within 23.5 ps at SS in ``release-1.4``). At the chip, an input budget is therefore the time after the clock edge as it reaches the macro's registers, and the chip's clock tree must balance the ``clk`` pin against the macro's insertion delay for the budgets to hold.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``, max and min
     - ``shift``, max and min
   * - ``s_axis_tvalid``, ``s_axis_tdata``
     - ``clk``
     - input 360 ps and 0
     - input 2.0 ns and 0
   * - ``m_axis_tvalid``, ``m_axis_tdata``
     - ``clk``
     - output 400 ps and 0
     - output 2.0 ns and 0
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_cfg``
     - input 2.0 ns and 0
     - input 2.0 ns and 0
   * - ``cfg_ack``, ``cfg_rdata``
     - ``clk_cfg``
     - output 2.0 ns and 0
     - output 2.0 ns and 0
   * - ``scan_in``
     - ``clk``
     - input 360 ps and 0
     - input 2.0 ns and 0
   * - ``scan_cfg_in``
     - ``clk_cfg``
     - input 360 ps and 0
     - input 2.0 ns and 0
   * - ``scan_out``, ``scan_cfg_out``
     - ``clk``, ``clk_cfg``
     - no data (false path)
     - output 2.0 ns and 0
   * - ``rst_n``, ``rst_cfg_n``
     - asynchronous
     - at most 888 ps from the pin to the synchronizers of both domains, no hold check
     - the same
   * - ``scan_en``, ``test_mode``
     - static
     - held at 0
     - held at 1

The SDC assumes a ``BUFx2_ASAP7_75t_R`` driving every input, the clocks included, and a load of 4 fF on every output and of 10 fF on ``m_axis_tvalid`` and ``m_axis_tdata``, in both modes. It also limits the slew on every pin, the ports included, to the library's 320 ps, so the chip must drive the inputs within that slew.

Resets
------

Each reset is active low and asserts asynchronously. The interface document (Samos-BPS interface, Resets) gives what each reset clears and keeps.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - after release
   * - ``rst_n``
     - 8 cycles of ``clk``
     - symbols sampled while it is low and at the first five rising edges of ``clk`` after it rises may be dropped, and from the sixth edge on every symbol is processed
   * - ``rst_cfg_n``
     - 4 cycles of ``clk_cfg``
     - the access completes at most 8 rising edges of ``clk_cfg`` after the first edge that samples the request, or at most 13 after the first edge that follows the rise of either reset at its pin, whichever is later
   * - both
     - both lengths
     - both of the above

Both clocks must run while either reset is low, so at power-up both resets are held low for at least their minimum lengths with both clocks running. ``m_axis_tvalid`` is low while ``rst_n`` is low. ``cfg_ack`` is low from the third rising edge of ``clk_cfg`` after either reset falls until it acknowledges an access requested after the reset, and at power-up it is undefined until that third edge. Either clock may stop while both resets are high, and an access in progress then completes once both clocks run.

Scan and test mode
------------------

Mission mode holds ``scan_en`` and ``test_mode`` at 0. In shift mode both are 1, both clocks run at up to 100 MHz and every clock gate is open. Every flop is a muxed scan flop except the first two flops of each reset synchronizer, which are asynchronous and in no chain. The scan flops have only an inverted output, so each chain inverts at every stage. No chain mixes clocks and none has a lockup latch.

.. list-table::
   :header-rows: 1

   * - chain
     - from
     - to
     - clock
     - flops
   * - 0 to 15
     - ``scan_in[i]``
     - ``scan_out[i]``
     - ``clk``
     - tile i's chain, then the i-th sixteenth of the top's ``clk`` flops from west to east
   * - configuration
     - ``scan_cfg_in``
     - ``scan_cfg_out``
     - ``clk_cfg``
     - the ``clk_cfg`` flops

In ``release-1.4`` the scan shift check (``make CHECK_STAGE=final check-scan``) found 2,558 flops in the tile's chain, 3,041 or 3,042 in each of the chains 0 to 15 (the tile's and 483 or 484 of the top's ``clk`` flops) and 87 in the configuration chain, 48,746 scan flops in all, shifted in 3,298 cycles at 10 ns.

Views
-----

``make handoff`` writes the views from the final databases into ``build/handoff/``, with a README that names the source of each file and a SHA256SUMS list.

.. list-table::
   :header-rows: 1

   * - view
     - top
     - tile
     - corners
   * - GDS
     - ``samos_bps/samos_bps.gds``, the tiles' layout merged
     - ``bps_tile/bps_tile.gds``
     -
   * - LEF
     - ``samos_bps/samos_bps.lef``, pins on M4 and M5, supply pins on M9
     - ``bps_tile/bps_tile.lef``, pins and supply pins on M5
     -
   * - gate-level netlist
     - ``samos_bps/samos_bps.v``, the tiles as instances of ``bps_tile``
     - ``bps_tile/bps_tile.v``
     -
   * - SPEF
     - ``samos_bps/samos_bps.spef``
     - ``bps_tile/bps_tile.spef``
     - one file for SS, TT and FF, since the ASAP7 platform has one extraction rule set
   * - Liberty
     - none
     - ``bps_tile/bps_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, each from the routed tile in a session of its own corner
   * - SDC
     - ``samos_bps/samos_bps_func.sdc``, ``samos_bps_shift.sdc``
     - ``bps_tile/bps_tile_func.sdc``, ``bps_tile_shift.sdc``
     - the files that sign-off reads for each mode
   * - power report
     - ``power/power_ratios.txt``
     -
     - TT

The macro is timed from its netlist and SPEF, with the tile's Liberty for the sixteen copies. No timing model of the top is written.

What was not checked
--------------------

- The LEF of the top has not been read by a chip-level flow, and neither pin access from outside the die nor a monitor placed in the keep-out has been tried.
- The LEFs carry no antenna figures, so antenna rules on the chip's nets into the macro are not checked.
- Parasitics exist at one RC corner only, the one of the platform's rule set, so no RC spread is timed.
- The mode SDCs source ``/opt/signoff/sdc.tcl`` for the mean-arrival reference, so a chip-level timer needs that file or a reference pin of its own for each clock.
- Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is timed in no mode.
- Current density and dynamic drop are not analysed. Only the static drop per rail is.
- The tile's Liberty gives its inputs no slew limit. Its checks carry the SDC's 5% derate, so a chip that times the macro with another derate needs views written again, and input transitions above the kit's 320 ps index are extrapolated. The views agree with flat timing of the routed tile within 0.7 ps at each corner (run ``tile-route-3``), and with flat timing of the top on the worst paths across the tile boundary within 0.6 ps (run ``release-1.1``), once both take the same reference pin for the port budgets.
- The SDC's port budgets count from the register clock pin nearest the mean arrival. A flat timer that sees the tiles' registers picks another pin than a timer that reads the tile's views, and on the paths from ``scan_in`` into the tiles that moved hold at FF by 9.9 ps (``release-1.1``).
