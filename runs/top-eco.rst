Top: ECO on the routed database
===============================

Run ``top-eco-1`` applied ``flow/samos_bps/eco.tcl``, ``eco_route.tcl`` and ``eco_grid.tcl`` to the database of ``top-route-1`` (commit 4b6b33f), then the flow's fill, extraction, report and GDS. The edits were judged on placement estimates, which read the worst setup path 20 ps better and fast hold 30 ps worse than the extracted layout, so setup was repaired with a 20 ps margin and hold was not repaired.

.. code-block:: text

   [INFO FLW-0980] ECO: scan_en gets a tree of 658 buffers.
   [INFO FLW-0981] ECO: 153 registers on paths within 20 ps of failing take the SLVT flavour.
   [INFO FLW-0982] ECO: u_ring_track/offset* slack -28.4 ps into, 65.9 ps out      (two buffers)
   [INFO FLW-0982] ECO: u_ring_track/points* slack -2.4 ps into, 25.3 ps out       (one buffer)
   [INFO FLW-0984] ECO: 4 clock drivers of slow register clock pins take a larger buffer.
   [INFO FLW-0985] ECO: 1062 cells new, moved or resized; wires of 875 nets removed.
   [INFO DRT-0199]   Number of violations = 7039.   ...   = 0.

The first two routing attempts stopped in the second pass with DRT-1231 on two pins beside ECO cells (``weight_word[2]`` of profile 5, ring 7, and ``radius[0]`` of ring 0). Padding the new cells by a site did not change it; routing those two nets anew from the start did. The routing pass took about 50 minutes at 12 threads.

.. list-table:: flow report at SS and FF, extracted
   :header-rows: 1

   * - figure
     - ``top-route-1``
     - ``top-eco-1``
   * - setup WNS (SS)
     - -50.9 ps
     - -7.2 ps
   * - setup TNS (SS)
     - -1,107.6 ps
     - -35.4 ps
   * - hold WNS (SS / FF)
     - -3.6 / -5.9 ps
     - -14.7 / -14.3 ps
   * - worst register clock-pin slew (TT)
     - 76.1 ps
     - 77.0 ps
   * - ``s_axis_`` / ``m_axis_`` register offset (SS)
     - 21.2 / 14.7 ps
     - 23.1 / 11.0 ps of 44.4
   * - router violations
     - 0
     - 0

What is left: the radius tracker loop (the update from ``ring`` to the radii) is the worst setup path; the decision half had 40 ps to spare on the estimate, but the scaling stage that takes the ring's point count has too little to lend, so the loop cannot be closed by clock skew alone and needs a change of the RTL. The delayed constant registers cost hold at their inputs from the active profile. The clock-pin slew at one register-file word is set by its leaf wire, and the larger driver did not change it. A hold round on the extracted layout is the next step.

A partial sign-off run (out folder ``samos_bps_eco``) read the database:

.. code-block:: text

   ERROR structure    yosys exited with 1: final.v:74496: ERROR: Cannot add cell `\scan_en_tree_1_1' because a signal with the same name was already created
   ERROR crossings, power, ir   the same
   FAIL  electrical   slew/func/SS: 4 pins over; worst u_broadcast/_236_/A 0.3614 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.007196 ns, u_cordic_vector/magnitude[1] to u_ring_track/weight[6]; 9 endpoints
                      hold/func/FF: -0.014315 ns, u_regfile/g_profile[3].g_ring[0].weight_word[5] to u_ring_track/offset[11]/SI; 12 endpoints
   OPEN  clocks       slew/func/TT: 76.954 ps (at most 60); 12 of 7300 pins over
   PASS  routing

The ECO named each scan-enable buffer and its output net alike, which the written netlist cannot carry; ``eco.tcl`` now gives the net a name of its own, but that version has not been run. The slew misses in ``u_broadcast`` are new and were not examined. The hold misses end on scan inputs of the delayed constant registers.

Not run on this database: a whole sign-off run, and the project's own checks at the final stage.
