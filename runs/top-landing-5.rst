Top: the causes behind top-landing-4's misses, and a run stopped at global route
===============================================================================

``top-landing-4`` (``runs/top-landing-4.rst``) left hold at FF at -6.0 ps after its ECO, a routed leaf at 81.8 ps of clock-pin slew, 31 corner-spacing violations beside the ECO's nets, 2.11% of static drop on VDD and one ``scan_en`` slew of 503 ps. Each was traced on that run's databases, in scratch sessions that read them and changed nothing. Run ``top-landing-5`` then built the top from placement on the RTL of 84bff51 with the flow of e9fc4a0, in the build folder of the earlier runs, and was stopped in global routing. The figures below name the database that they come from.

Causes
------

**The clock rule's width.** ``top-landing-4`` routed the clock nets above the leaves on M6 and M7 at three times the minimum width. A fit of the extracted resistance of every net of its final SPEF against the net's routed length per layer and its vias gave, for 21,571 signal nets and 1,112 clock nets with the rule:

.. list-table::
   :header-rows: 1

   * - layer
     - platform estimate (ohm/um)
     - extracted, signal nets
     - extracted, clock nets at triple width
   * - M4
     - 20.3
     - 18.0
     - 16.4
   * - M5
     - 19.3
     - 19.0
     - 18.6
   * - M6
     - 11.9
     - 11.9
     - 11.8
   * - M7
     - 12.5
     - 12.5
     - 12.5

The extraction gives a wide wire the resistance of a minimum one, while the estimator of the clock-tree and global-route stages divides it by the rule's width, and the tree builder's wire model did the same (``trunk_wires``, the resistance of M6 and M7 divided by three). On the worst routed hold path, a scan input of ``u_regfile/active_last_tile[3]``, the capture clock reached the register at 376.4 ps at FF on the global-route estimate, at 407.1 ps once routed and extracted, and at 421.3 ps on the same global-route estimate with every clock net's rule removed. On the same path the wire from a buffer below the register file's active-profile gate to its leaf buffer read 34.0 ps at global route, 47.7 ps routed and 48.6 ps without the rule. Routing therefore took up to 25.4 ps of hold at FF from registers at the far end of long branches.

**The ECO's hold at FF.** ``eco.tcl`` loads the slow and fast corners together and read its SPEF once, which leaves the fast corner on estimates. Read with the SPEF at one corner per session, the landing register of tile 15 (``u_min_tree/g_landing[15].landed_index[2]``) stood at +1.6 ps on the routed top before the ECO and at -6.0 ps after it, as the final extraction and sign-off read it, since the ECO had routed its input net anew (17.1 fF before, 13.7 fF after). The repair, reading the fast corner on estimates, saw +0.7 ps on the second of these layouts. The ECO's hold estimate of +8.0 ps was therefore never a measurement, and the 7.6 ps that the new route took went unseen.

**The VDD drop.** The front end's rows end at x = 37.26 um, 2 um short of the tiles, and the regular M5 pitch puts the last VDD strap of those rows at x = 26.65 um, since the next one (37.39 to 37.51 um) misses the rows. The last 10.6 um of each VDD rail had no via to M5. The drop along y = 214 to 222 um rose from 0.3% at x = 20 um to 1.2% at x = 28 um and 2.1% at x = 36 um, and the average drop in that band stayed under 0.25%. Six more VDD bumps over the strip (an ``ir`` run on ``top-landing-4``'s final database) moved the worst figure from 2.1093% to 2.0901%, so the drop came from the rails, and the bumps were left as they were.

**The corner spacing beside the ECO's nets.** The router's own checker (``check_drc``) on ``top-landing-4``'s layout after its ECO reported the same corner-spacing violations as sign-off's routing check, 36 of them between a net that the ECO routed and a kept wire. One of them, at (46.755, 158.443) um on M3, lies between a patch that the router added to an ECO net's via and the end of a kept wire on the next track: 18 nm apart in x and 8 nm in y, 19.7 nm against the rule's 20. The router checked its nets against the kept wires, which it saw as special wiring, by the spacing rules but not by this one.

**The detours in the west strip.** The leaf that failed the slew check (``clock_delay_1951_net``, seven register-file flops within 4.4 by 13.4 um) was routed in 88 um of wire, 45 um of it on M3 and some of it 16 um outside its global-route guides. A ``scan_en`` net with a bounding box of 51 um (``net12024``) was routed in 261 um, 181 um of it on M2 and M3. Both lie in the congested rows of the register file.

Fixes
-----

- The clock rule at the top keeps the minimum width and twice the minimum spacing on M6 and M7, and the tree builder's wire model takes M6 and M7 as the platform gives them (96b7e89).
- A pair of M5 straps runs just inside the front end's row ends (``pdn.tcl``).
- ``eco.tcl`` reads the SPEF at each corner. A pass that routed any net is followed by a second pass on the extraction of its result.
- After each routing round, the routed top goes through the router's checker, and a kept net in a violation beside a routed net stays a regular routed net in the next round, which the router then holds to every rule (``eco_check.tcl``). Spots beside clock wires and the grid are blocked for the next round instead.
- The scan chains were grouped by clock gate, to cut the hold buffers on shift paths. That change was taken back after this run (see below).

The ECO's rounds on ``top-landing-4``
-------------------------------------

The ECO stage of the flow as changed was run on ``top-landing-4``'s routed database, in a copy of its build folder at 6 threads, with the slew limit raised so that the stage would go past the failed check. With the SPEF read at each corner the repair saw -13.2 ps of hold at FF instead of -14.8 ps and added 514 nets to route. Three ways of treating the violations that the checker finds beside the routed nets were tried on it:

.. list-table::
   :header-rows: 1

   * - treatment of a kept net in a violation
     - violations after each checked round
     - result
   * - freed and routed anew
     - 50, 36
     - stopped: each freed net broke the rule beside other kept wires
   * - its spot blocked on the layer
     - 50, then 9 that the router had not removed after three iterations of the next round
     - stopped
   * - left to the router as a regular routed net
     - 50, 20, 7, 7, 1, 0
     - clean after eight rounds of about 6 minutes each

The third treatment is the flow's. Eight rounds at 6 threads took about 50 minutes, against the 20 minutes that the ECO stage has, so the ECO needs fewer added cells or fewer rounds. The second pass then read the first pass's extracted result at each corner:

.. code-block:: text

   slow     setup WNS      4.1 ps  TNS        0.0 ps  hold WNS     13.3 ps   (first pass estimated +6.5 ps setup)
   fast     setup WNS    246.1 ps  TNS        0.0 ps  hold WNS      0.4 ps   (first pass estimated +8.0 ps hold)
   [INFO FLW-1209] ECO: 12 cells added.
   [INFO FLW-1213] ECO: 18 nets to route again (6 had wires), 67877 wires kept.

Its first try left a net unrouted after a clean routing round (FLW-1226), because the routing sessions had taken the kept nets' global routes off and written the database without them, so a kept net freed in the second pass had none. They are now put back before each routing session writes its database, and the second pass then routed clean in three rounds (2 violations found by the check after the second, none after the third). Neither pass's result went through the final stage or sign-off's DRC, for lack of time.

Run top-landing-5
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at SS, FF
     - notes
   * - clock tree, before its repair
     - -101.7 ps
     - -76.8, -59.4 ps
     - ``top-landing-4``: -93.8, -64.7, -39.9 ps
   * - clock tree
     - +15.6 ps
     - +16.9, +16.0 ps
     - 7,211 hold buffers (10,890 in ``top-landing-4``); tracker +15.6 ps on ``track_shift``
   * - global route, first routing
     - -
     - -
     - no overflow after 30 extra iterations, 579.6 mm of wire against 532.6 mm, 32.5 minutes
   * - global route, setup repair
     - -89.7 ps on 90 endpoints
     - -
     - ``u_cfg_port/read_data_hold[5]``, RSZ-0062: unable to repair
   * - global route, hold repair
     - -
     - -, -72.9 ps on 549 endpoints
     - ``u_regfile/g_profile[6].g_ring[4].offset_word[9]`` scan input; -61.6 ps after 20 iterations, stopped

The chains grouped by clock gate cut the hold buffers of the clock-tree stage by a third, but their hops added up to 46 mm of placement distance against about 15 mm in place order, and global routing carried 47 mm more wire than in ``top-landing-4``. Its congestion report lists overflowed cells at (19 to 21, 229 to 233) um in the register file, crossed by the root nets of the ring gates' subtrees. The stopped hold path runs between two registers of one ring gate, read +43.6 ps at FF on the clock-tree stage's estimate, and -72.9 ps on global routes, with the launch and capture branches parting below that gate's root buffer. The global-route stage had run for 110 minutes, against 44 in ``top-landing-4``, when the run was stopped in its hold repair, since a routed database from it would miss setup by far more than the ECO can repair. Which of the changes made global routing miss was not separated. The scan grouping, which added the wire to the congested rows, was taken back, and ``top-landing-6`` repeats the run with the chains in place order.

Run top-landing-6
-----------------

``top-landing-6`` repeated the run from placement with the chains in place order (flow of 023173d), and was routed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at SS, FF
     - notes
   * - clock tree
     - +15.5 ps
     - +18.1, +16.0 ps
     - 12,172 hold buffers; tracker +15.5 ps on ``track_shift``
   * - global route
     - +0.0 ps
     - +14.5, +4.9 ps
     - no overflow, 550.7 mm of wire, 1,721 hold buffers added, 52.8 minutes
   * - detailed route, extracted
     - +0.4 ps
     - +12.6, +2.7 ps
     - 0 violations, 45.4 minutes

Routing took 2.2 ps of hold at FF and no setup, against 25.4 ps of hold and 19.5 ps of setup in ``top-landing-4``, so the clock rule's width was the cause of that loss. The global-route stage stopped its hold repair at +4.9 ps, short of its 16 ps margin. The routed clock-tree slew check failed again, on the register file's leaves:

.. code-block:: text

   86.4  u_regfile/g_profile[1].g_ring[6].radius_word[11]$_DFF_P_/CLK register clock_delay_1224_net  BUFx4_ASAP7_75t_L  5
   85.1  u_regfile/g_profile[1].g_ring[4].radius_word[11]$_DFF_P_/CLK register clock_delay_1217_net  BUFx4_ASAP7_75t_L  5
   [ERROR FLW-1129] Clock slew: 16 leaf pins over 50.0 ps at typical, worst 86.4 ps at u_regfile/g_profile[1].g_ring[6].radius_word[11]$_DFF_P_/CLK.

The slow leaves are driven by the BUFx4 delay buffers that the clock-tree stage puts ahead of early groups of registers, in the register file's congested rows, as in ``top-landing-4``. The tracker's branch buffer reached its radius gates at 152.8 ps. The run goes back to the clock-tree stage for those leaves, so its ECO, final stage and sign-off were not run.

Not run
-------

No ECO, final database, sign-off or own check was run on ``top-landing-5`` or ``top-landing-6``. The new straps' effect on the drop has not been measured.
