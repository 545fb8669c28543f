Top: second closure round, cut off in routing
=============================================

Run ``top-closure-2`` took the scripts of ed631cb from the routed ECO database of ``top-closure-1`` (the ECO stages were not rerun) through the new ``eco_grid.tcl`` and ``closure.tcl`` and into ``closure_route.tcl``. The machine stopped during detailed routing, after its first pass, and its build folder was lost with it, so there is no routed database, no GDS and no sign-off run of this round. The figures below were read off the logs while it ran.

The grid stage drew each 6 um M8 and M9 strap as three straps of 2 um, 1 um apart, and added 3,862 vias on the new crossings. On its database the widest M8 or M9 shape was 2,000 nm and the smallest spacing between shapes of one layer 1,000 nm, which the deck's width rule (at most 2 um) allows.

The closure stage on the extracted layout:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - scan order
     - 16 chains turned round (three reconnections each), 77 repeaters
   * - register clock leaves
     - 5 nets split, each copy beside its driver
   * - tile clock nets
     - wires removed for rerouting on M6 and M7
   * - clock borrowing
     - ``u_min_tree/column_held*`` two buffers (slack into 0.2 to 14.1 ps, out 42.6 to 30.3 ps)
   * - slew
     - 13 nets took 13 buffers, then 4 nets took 9
   * - setup and hold repair
     - 36 cells resized, 191 hold buffers
   * - estimate after the edits
     - setup +2.1 ps at SS, hold +8.0 ps at FF
   * - routing
     - wires of 13,653 nets beside the 352 changed cells removed, 15,021 violations after the first pass

A rebuild of every stage from an empty build folder, on the same scripts, gave the same figures up to the start of the closure's routing (the top's first detailed route again from 15,175 violations to 0). Lines of the closure log:

.. code-block:: text

   [INFO FLW-1009] Scan order: 77 repeaters added on the reordered chains.
   [INFO FLW-0991] Closure: 5 register clock nets with pins over 60 ps at SS are split.
   [INFO FLW-0990] Closure: u_min_tree/column_held* slack 0.2 ps into, 42.6 ps out
   [INFO FLW-0990] Closure: u_min_tree/column_held* slack 14.1 ps into, 30.3 ps out
   [INFO FLW-0996] Closure: 13 nets with pins over 300 ps of slew take 13 buffers.
   [INFO FLW-0996] Closure: 4 nets with pins over 300 ps of slew take 9 buffers.
   [INFO RSZ-0051] Resized 36 instances: 4 up, 0 up match, 0 down, 32 VT
   [INFO RSZ-0032] Inserted 191 hold buffers.
   slow     setup WNS      2.1 ps  TNS        0.0 ps  hold WNS     17.8 ps
   fast     setup WNS    292.6 ps  TNS        0.0 ps  hold WNS      8.0 ps
   [INFO FLW-0992] Closure: 352 cells new, moved or resized; wires of 351 nets removed.
   [INFO FLW-0998] Closure: wires of 13653 nets beside the changed cells removed.

The estimate times new and changed nets by their pins' load alone. The setup check of the paths into the tiles' ``scan_in`` was false in ``func`` for this stage, so the paths that the turned chains lengthen were judged for hold only.

Not run in either attempt: the end of the closure's detailed routing, fill, extraction, the final report, GDS and the sign-off command. The round is rebuilt by ``make final-top`` from the committed scripts.
