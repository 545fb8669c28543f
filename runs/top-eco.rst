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

Not run on this database: a whole sign-off run, and the project's own checks at the final stage. A partial run (structure, crossings, routing, electrical, slack, clocks, power, ir) was started at the end of the session and its result was not read.
