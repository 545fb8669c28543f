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

The estimate times new and changed nets by their pins' load alone. The setup check of the paths into the tiles' ``scan_in`` was false in ``func`` for this stage, so the paths that the turned chains lengthen were judged for hold only.

Not run: the rest of detailed routing, fill, extraction, the final report, GDS and the sign-off command. The round is rebuilt by ``make final-top`` from the committed scripts.
