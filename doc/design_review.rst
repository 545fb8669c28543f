Samos-BPS design review
=======================

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the plan. Each finding gives the failing case they worked through, its severity, the change it caused, and the bench run or flow run that covers it. Bench runs are named by their ``+test`` argument. A second set of cases, N1 and N2, was found later by reading the plan and the requirements, and each was settled in the specification before the RTL was written. N3 came from a model run of the noise range after the first RTL, and changed the distance function of the tile.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - finding
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - serious
     - No phase reference per ring. 16APSK 4+12 at a carrier phase of 10 degrees scales every point to half a turn, so the minimum lies 45 degrees off and every symbol is derotated 45 degrees too far. One offset per profile cannot serve 32APSK or 64APSK.
     - Each ring has a phase offset. The front end subtracts it before scaling, and the reported phase is base + b x step without it.
     - ``ring_offsets``: 16APSK and 32APSK at several fixed phases, the model's estimate within one test-angle step of the true phase.
   * - R2
     - serious
     - Symmetry other than a quarter turn. With 32 points a ring, test angles b and b + 64 tie and a drift from 44 to 46 degrees passes the quarter-turn unwrap as a slip. 8APSK 2+4+2 repeats only every half turn.
     - Each profile gives S. The test angles span 1/S turn and the unwrap folds modulo 1/S turn.
     - ``symmetry``: S = 2, 4 and 16 with slow ramps across several multiples of 1/S turn, ``SLIPS`` read as 0.
   * - R3
     - serious
     - The request and acknowledge toggles fall out of step when one domain alone is reset, so an access is lost, replayed or acknowledged without a request.
     - Both ends of the crossing are reset from both reset inputs, each synchronized into each domain. Nothing is acknowledged while either is in reset, and a held request is performed once afterwards.
     - ``port_resets``: each reset alone and both together in every cycle of a write and a read, then an access in the first cycle after the reset.
   * - R4
     - serious
     - A synchronous reset cannot pass a closed clock gate, so disabled tiles and idle register words keep their power-up state.
     - Every clock-gate enable is ORed with the domain's reset inside ``bps_clock_gate``, and the minimum reset lengths cover the reset register to the tiles.
     - The four-state Icarus run after reset, and ``reset_lengths`` from random start states.
   * - R5
     - serious
     - Window sums and the unwrap phase had no reset, and a restart cleared only the row valid bits, so an old sum stayed as an offset and 32 new symbols wrapped the 11-bit sum.
     - Sums and the unwrap phase are reset state. A restart sets every sum to the new distance and clears every row valid bit but the one written.
     - ``tile_switch``: profile changes after the windows are full, bit for bit against the model.
   * - R6
     - serious
     - A tile's root gate closed before its pipeline drained, so six symbols stayed frozen in tiles 8 to 15 and came out when those tiles were enabled again.
     - The root gate stays open while any valid bit is in the tile. The minimum tree masks each tile with the enable mask that travels with the symbol.
     - ``tile_switch``: 16 to 8 tiles and back at full rate.
   * - R7
     - moderate
     - A write to the profile in use did not restart the windows, so a raised tile count woke tiles with stale sums and a new base or step mixed two grids in the sums.
     - A write to the profile in use makes the next symbol a restart, which loads the new contents.
     - ``write_in_use``: tile count, base and step written during traffic.
   * - R8
     - moderate
     - After a restart the symbols just before the change read windows of 1 to 15 symbols of the other constellation, and a noisy estimate could start a lasting slip.
     - The unwrap takes an estimate only when its window holds 16 symbols since the restart.
     - ``tile_switch``: MODCOD changes at full rate, the last 15 symbols before each change compared with the model.
   * - R9
     - moderate
     - The tile's unit estimates summed to 12,900 cells against the 22,000 of the floorplan, which would start the tile near 41% utilization.
     - The first synthesis sets ``TEST_ANGLES`` and the tile's size. The planned size is corrected in the documents where it differs, and no logic is added.
     - Cell count and area of the first synthesis in the runs record, and the floorplan check of tile utilization.
   * - R10
     - minor
     - The top's units left 200 cells for its clock tree, repeaters and ties, and the register file needs about 5,600.
     - The top is planned at about 17,000 cells. The first synthesis decides.
     - Cell count of the top's first synthesis in the runs record.
   * - R11
     - minor
     - An 8-way compare-select on 11-bit sums takes about 765 ps, more than one cycle with clock-to-output, setup and uncertainty.
     - The local minimum takes two stages.
     - Placed timing of the tile at SS.
   * - R12
     - minor
     - A coarse distance scale makes several test angles score zero, and lowest-angle ties bias a clean estimate by about -0.4 degrees.
     - The ring weight sets the distance scale, and a profile must keep the zero region narrower than half the scaled step. The plan gives the bounds.
     - ``clean_bias``: a clean stream with the bias bounded.
   * - R13
     - rejected
     - The output budget was said to fail once the top is balanced to the tiles' insertion delay.
     - No change. Port budgets count from the mean clock arrival at the top's registers, so the insertion delay cancels. The registers on port paths are kept within 5% of the period of that mean.
     - Port budgets and port-register skew in the first sign-off timing run of the top.
   * - N1
     - serious
     - 16APSK 4+12 with a window of outer-ring symbols only. Their scaled distance repeats every twelfth of a turn, so at a carrier phase of 2773/16384 test angle 22 scores better than test angle 43, and the quarter-turn unwrap accepts a 30 degree step. A random window is like this about once in 10,000.
     - Each ring has an anchor flag (``RING`` bit 31), which a profile sets when the ring's point count equals S. The hardware reads only the flag. The top counts the anchor symbols in the window, and the unwrap holds its phase while fewer than ``anchor_min`` are there.
     - ``outer_ring_run``: a long outer-ring run at that phase, with the phase held.
   * - N2
     - serious
     - Resets that assert asynchronously drive synchronous logic. ``rst_cfg_n`` falling during a register write can change the port's reset inside the setup window of the access flop, and ``rst_n`` falling can make ``m_axis_tvalid`` metastable at a demapper that is not in reset.
     - Each reset synchronizer passes its output through two more flops of its domain, so both edges of every internal reset are synchronous. The minimum reset lengths include them. At the ports only ``m_axis_tvalid`` drops with its reset input, because AXI4-Stream requires TVALID low while the master is in reset, and a receiver on the same reset is in reset then.
     - ``port_resets`` and ``reset_lengths``, and the crossings check of sign-off on the reset structure.
   * - N3
     - serious
     - With the square law of the plan, a 6-bit distance saturates at eight times its zero bound. Holding the zero bound below half a scaled step (R12) then saturated the outer ring of 16APSK 4+12 at 2.6 degrees of error, and model runs of 20,000 symbols counted slips up to 31 dB Es/N0 on 16 tiles and 36 dB on 8 tiles.
     - The distance is linear in the folded error, min((a x w) >>> 10, 63), which saturates at 63 times its zero bound. Weights follow radius / P, and the ring with the most points keeps the R12 bound. The same runs, with ``anchor_min`` at the recommended 4, then counted no slip down to 22 dB on 16 and on 8 tiles. 32APSK 4+12+16 needs 27 dB under either law.
     - ``workload`` and ``half_rate_8tiles`` at their stated SNR with no slip, and ``clean_bias`` for the R12 bound.

Review of the landing stage
---------------------------

The change after the first full pass (landing registers for the tile minima, a slew limit on every pin of the top, the grid drawn at the floorplan with M8 and M9 straps of at most 2 um, the tiles' clock balance built in the clock-tree stage, the corrected size of the top) was reviewed in the same way, by a reader who had no part in it and had only the requirements and the changed plan. C1 to C6 came first, and the findings from D1 on were worked through the specification as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - finding
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - C1
     - serious
     - A landing stage that retimes only the enable mask, the anchor count and the delay line. On a MODCOD change between profiles with another base, step or S, symbol m's winner reaches the phase stage one cycle later and meets the next profile's fields, so symbols m-15 to m leave derotated by an estimate formed on the wrong grid and folded with the wrong S.
     - Every per-symbol field that meets the compare's output moves one stage later: the enable mask, base, step and S, the usable flag that carries the anchor count and the restart, and the symbol delay line (the table in Minimum and unwrap).
     - ``tile_switch`` with ``grid_change``: 16APSK, 64APSK, 16APSK, 8APSK and 16APSK at full rate with no gap, every output bit for bit against the model. With S one stage short in a copy of the RTL only this run fails; base and step one stage short also fail ``tile_switch``.
   * - C2
     - minor
     - The plan's table gave 48 cycles and its text 49, and the delay line was sized before the landing stage, so a model or delay line built from the plan would be off by one or two symbols on every output.
     - The latency is 49 cycles, 7 under the limit, and the delay line and side pipelines follow the specification's pipeline table.
     - ``workload`` (``FIGURE latency_cycles 49``) and the bit-exact comparison of every output in every run.
   * - C3
     - minor
     - The corrected top size was in synthesized cells while the other sizes were placed cells, and placement added about 14,000 cells to the top against 1,000 planned for its buffers.
     - The level table gives both counts as built. The top's buffer count is taken again after the slew repair at placement.
     - Cell counts at synthesis and after placement in the runs table.
   * - C4
     - minor
     - A tile of 65 x 65 um from 22,000 cells would hold the 18,465-cell tile at 49%, under the required 58% start.
     - The tile is sized from the scan netlist's area (2,164 um2 at 58%, 63.29 x 63.72 um).
     - The floorplan check of tile utilization in CI.
   * - C5
     - minor
     - The M8 and M9 mesh covered the whole die, so the monitor placed in the south-east keep-out at integration would meet straps or a bump.
     - No row, strap, via or bump enters the keep-out on any layer. The mesh stops 1 um short of it and no bump pad reaches it.
     - The floorplan check in CI (keep-out rows, supply and bumps), which rejects its bad case with a row, a strap, a via and a bump in the keep-out.
   * - C6
     - minor
     - With 10 test angles a tile, 10 x n tiles does not divide 1/S turn. 16APSK on 16 tiles needs a step of 25.6 LSB. A step of 25 leaves a 121 LSB hole at the fold, and a step of 26 folds two angles onto a 12 LSB spacing, narrower than the zero region.
     - The specification rounds every profile's step up, so no hole is left, and gives the overlap and the smallest spacing at the fold for each profile (Step and fold). The zero region stays sized on the step, not on the smallest spacing. Every angle that scores zero on a clean window lies within the zero bound of the phase, so a tie at the fold stays within the half-step bound, while a zero region sized on the smallest spacing would need a weight of 128 for 16APSK on 16 tiles and cannot be met for 64APSK on 16 tiles.
     - ``clean_bias`` with ``fold_bias``: 16APSK on 16 tiles with the rounded step, the carrier at four phases in each spacing around the fold, every estimate within the R12 bound and the mean error of each spacing within twice the zero bound. With the step rounded down to 25 the case fails.
   * - D1
     - serious
     - The changed plan never said what ``test_mode`` drives. Read as written, a clock gate opens only for its valid, enable or reset, and in shift those are scan flops holding pattern data, so a tile or register-file word whose bits read inactive would not shift.
     - No change of the design: every clock gate's test enable is ``scan_en`` or ``test_mode``, so every gate is transparent in shift. The plan now says so (Power management).
     - The scan shift simulation through every chain of the final netlists (``make check-scan``), with the gates held open only by ``test_mode``.
   * - D2
     - moderate
     - After traffic at full rate, ``bc_enable`` keeps its last value, so each enabled tile's root gate stays open through a long idle and clocks the tile's tree down to its row and stage gates.
     - No change. The idle case plays traffic before each idle stretch, so the idle power ratio already contains this, and it stays far under its limit. Gating the root on ``bc_valid`` as well would change the tile.
     - The idle power ratio of ``make check-power`` on the final netlists.
   * - D3
     - moderate
     - The top holds a tile's input pins to 320 ps, but the tile was signed off with a BUFx2 driving each input, so the first cell inside a tile can see a slower input than its own sign-off did.
     - No change. The flow buffers every tile input at its pin, so the first cell is that buffer, whose input the top holds to the library's limit. The tile's Liberty view gives its input timing as a function of the input slew, which the top's sign-off reads at the pin.
     - The slew check of the top's sign-off on every tile input, and the comparison of the views with flat timing per corner.
   * - D4
     - moderate
     - The plan still gave the old size bound (32,100 logic cells) against 40,026, and the landing stage adds about 340 flops, so the top could not pass its size check.
     - The plan gives the corrected planned size of 40,000 synthesized cells and the specification's bound of 1.5 times 53,400.
     - The size check of the top's sign-off on the synthesized netlist with the landing stage.
   * - D5
     - minor
     - The scaling stage read "the active profile's base and step", while the ring decision is said to be the only reader of the active profile. A restart one symbol behind would then give the symbol before it the next profile's base.
     - Wording only: the base and step travel with the symbol from stage 9, as the rest of the plan says and the RTL does.
     - ``tile_switch`` with ``grid_change``, bit for bit against the model across profile changes at full rate.
   * - D6
     - minor
     - The clock-tree section clocks the learned radii later than the ring decision, but the plan's list of what the clock-tree stage does named only the ring constants.
     - The clock-tree stage clocks the radius registers later under the same rule as the ring constants, and the plan now names both.
     - The clock-tree stage's log lines and the setup slack of the radius update at sign-off.
   * - D7
     - minor
     - The tile's core of 61.13 x 61.56 um holds the scan netlist's 2,164 um2 at 57.5%, not 58%.
     - No change. The outline is fixed at RTL freeze, and the die-area goals of both levels follow from it. The plan states 57.5%, and placement fills 59.8% of the rows.
     - The floorplan check of tile utilization in CI.

Review of the closure change after release 1.0
----------------------------------------------

The closure change after release 1.0 (the radius tracker's restructure, the in-place ECO with incremental routing, the clock routing rule, one root buffer at each tile's clock pin) was read by one reviewer who had no part in it and had only the requirements and the changed plan. It found no fault in the logic change and checked as sound the per-ring update when two consecutive symbols decide the same ring, at a reload and at a step-size write in the update cycle, the moved lookups across a profile change between consecutive symbols, provided the lookup reads the table captured in the decision cycle, and the decidability of the proof. D1 to D3 came from that reading. A second reader with no part in the change then read only the requirements, the changed plan and the interface document against the tracker's restructure alone, and gave T1 to T9. Findings are numbered within this section.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - finding
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - D1
     - serious
     - The double-width rule was to apply above the leaf level only, while release 1.0's slow clock pins were on leaf nets (a leaf estimated under 40 ps routed at 82.7 ps in ``top-landing-3``). A leaf routed slow on the default rule has no fix after routing, since no clock net is edited then, and one wire model for all clock nets cannot match trunks and leaves routed with different rules.
     - The clock-tree stage limits each leaf's diameter and fanout so that it meets the slew at SS with the default rule, and the tree's wire model follows each part's rule. The routed slew at every clock-tree pin is read after detailed routing, before the ECO, and a leaf over 55 ps at TT, 5 ps inside sign-off's limit, sends the run back to the clock-tree stage.
     - The routed clock-tree slew check before the ECO (``make clock-slew-top``), which rejects release 1.0's routed top, and the sign-off clocks figure. The plan's target of 50 ps at TT for that figure is met in ``release-1.2`` (38.0 ps) in ``release-1.3`` (24.6 ps in the routed clock-tree slew check, whose sign-off figure was not kept) and in ``release-1.4`` (25.2 ps at sign-off), and was missed in ``release-1.1`` (54.7 ps).
   * - D2
     - rejected
     - The clock-pin slew target named no corner, while the requirements ask for every clock-tree pin to be measured at every corner and mode and the tree to be built for SS.
     - No change of the limit. That measurement is required where the SDC limits slew on clock paths, and the project's SDC does not. The clock-pin slew that binds is the sign-off command's figure at TT (60 ps), and the plan names TT for the 50 ps target.
     - The sign-off clocks check.
   * - D3
     - moderate
     - In ASAP7 an upsized cell is often one or more sites wider. At 58% the next site is often taken, so the legalizer shifts a neighbour, whose access points then go stale and whose nets are not rerouted (DRT-1231 again, or opens), or cells overlap. A new cell in a gap can also change the access of an unchanged neighbour.
     - Threshold swaps first. A resize only where the free sites beside the instance hold the new footprint, added cells only in free sites, and the ECO fails if legalization moved another instance. Every instance added or resized, and every abutting instance, has its pin access recomputed and all its nets rerouted.
     - The ECO stage's log (moved instances, rerouted nets, violations after each pass) and its wall time in the run record.
   * - T1
     - moderate
     - "The decided ring only opens the clock gate" read literally gives an enable of ring == r alone. A gap after a symbol on ring 2 would then step R_2 again, an update in the cycle of a reload would not be dropped, and the radii would move with ``track_enable`` clear.
     - The plan gives the whole enable (reset, reload, or a valid symbol of ring r in stage 9 with ``track_enable`` set and no reload in that cycle or the one before) and the reload's priority. The RTL builds exactly that enable, as the frozen design did.
     - ``make check-equiv`` at the ports of the tracker and scaling, with gaps, reloads and ``CONTROL`` free in every cycle.
   * - T2
     - moderate
     - The plan did not say in which cycle the shared terms of the target are formed. Moving T >> k or the enable into cycle 8 would read ``track_shift`` or ``track_enable`` one cycle early, so a ``CONTROL`` write at the edge between a symbol's cycles 8 and 9 would take effect one symbol late.
     - The plan states that T >> k, T mod 2^k and the enable are formed in cycle 9 from ``CONTROL`` as it stands then, and that nothing else is moved ahead of the loop.
     - ``make check-equiv``, with ``track_shift`` and ``track_enable`` free in every cycle, and its bad case.
   * - T3
     - moderate
     - The plan's closure text still clocked the ring constants and the learned radii later, against its clock-tree section, and a late clock on the table copy would eat the budget of the new select in cycle 9.
     - The clock-tree stage no longer delays the tracker's registers or advances the decision gate, and the closure text says so.
     - The clock-tree stage's log and the setup slack from the ring register and the table copy at sign-off.
   * - T4
     - moderate
     - The 8:1 select of 30 bits now sits in cycle 9 ahead of the offset difference, the product with P and the anchor count, and the ring register drives the select, the gate enables and the delay line, a fanout that the plan did not budget.
     - The step product moves to cycle 10, where it is formed from P and the step held in stage 10, and theta - beta - phi is formed in cycle 8 for every ring, so cycle 9 holds only the select. The placed top had read +2.2 ps on the select and product into stage 10, the worst path of the top, and after the first move the select and a ripple subtractor behind the module boundary read -14.3 ps after the clock tree. Cycle 9 is read in every run from the ring register and the table copy to stage 10 and to the radius clock gates.
     - The timing reports of the clock-tree stage, global route and sign-off in the run record.
   * - T5
     - moderate
     - A proof at the tracker's ports is only as strong as its ports, its initial states, its treatment of the clock gates and its depth. Flops without reset start arbitrary, so table[ring] and the frozen constant register can differ before the first symbol.
     - The proof's boundary holds the whole change, the tracker and the scaling wired as the top wires them, and compares every output of the pair that the top reads in every cycle. Both sides start from independent arbitrary states, and a bounded proof across four reset edges (within the specified eight cycles) brings every compared point into agreement, after which induction keeps it so for every input and clock waveform. The clock gates are the kit cell's model under clk2fflogic, and ``test_enable`` is held low. The top's bench runs every case against the same vectors.
     - ``make check-equiv`` and the bench's runs on ``tests/cases/``.
   * - T6
     - minor
     - The active profile changes only at a restart, so the table copy need not load on every symbol, and its 240 clock pins switch on every valid symbol.
     - No change. Loading on every valid symbol keeps the copy independent of when the register file reloads the active profile, so the tracker is equivalent to the frozen one at its own ports. The power ratios are measured again on the new netlists.
     - ``make check-power`` at full load and at half rate on 8 tiles.
   * - T7
     - minor
     - In scan capture every radius gate opens and each register loads its own update, where the frozen design loaded the decided ring's update into all eight, so the outputs differ outside mission mode.
     - The claim of equal outputs is limited to mission mode, and the scan patterns are those of the new netlist.
     - ``make check-equiv`` with ``test_enable`` low, and the scan shift simulation on the new chains (``make check-scan``).
   * - T8
     - minor
     - The table copy shares the decision gate, which hangs from the tracker's own clock buffer, so its 240 flops join that subtree.
     - Each ring's table entry has a clock gate of its own. With one gate for the ring register and the whole table, the first clock tree built a subtree of 257 sinks about 200 ps deeper than the radii's, and the paths from the ring register into stage 10 read -206 ps.
     - The clock-tree stage's clock report and the setup slack from the ring register at the clock-tree stage.
   * - T9
     - minor
     - The plan's RTL freeze section named the landing stage as the only change since a913b55 and gave no reason for this one, and it called the ring decision the only reader of the active profile.
     - The RTL freeze section records this change, its reason and the new freeze commit, and the plan says that only cycle 8 reads the active profile. The cell counts are taken again from the new runs.
     - The size check of the top's sign-off and the runs table.

Review of the reset change after release 1.1
--------------------------------------------

The change of the reset behaviour at the ports (``m_axis_tvalid`` low while ``rst_n`` is low, and a handshake in place of the rule by which the register port's ``clk`` side left reset once it saw a synchronized copy of the ``clk_cfg`` side's reset) was read by one reviewer who had no part in it and had only the requirements, the changed plan and the interface document. The reviewer worked the cases by hand and in a timing model of the plan's text in which any synchronizer may take one more edge, over random orders and overlaps of both resets at clock ratios from 1:1 to 100:1. P1 to P4 came from that reading, and the plan was changed before the layout run. Findings are numbered within this section.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - finding
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - P1
     - serious
     - With the handshake in two phases (request, then leave on the answer's rise), two ``rst_n`` pulses of 8 cycles of ``clk`` about three cycles of ``clk_cfg`` apart at 20:1 let the ``clk`` side take the answer to the first pulse's request, still in flight, for the answer to its new one. It left reset before the second pulse's reset reached the ``clk_cfg`` side, which took the held write at the free edge between its two resets and then cleared the toggle, so the write was performed three times after both resets.
     - The ``clk`` side leaves reset only once the released flags of both ``clk_cfg`` reset synchronizers and a pending flag of ``clk_cfg``, each synchronized into ``clk``, show that the ``clk_cfg`` side's reset from the same fall has acted (design plan, Clocks, resets and modes). No answer to a request is used.
     - ``held_write_order``, with the second fall swept across that window, and ``reset_bursts``, a write presented as the last of three minimum resets rises, with both gaps swept in steps of 1/16 of a ``clk_cfg`` cycle at 20:1 and 50:1 and its performances counted.
   * - P2
     - moderate
     - ``cfg_ack`` dropped through the asynchronous stage of the reset synchronizers, so at ``rst_n`` alone it could fall inside the setup window of a register master that is not in reset, and a read could complete in the master without its data.
     - ``cfg_ack`` stays a registered output behind the port's synchronous reset. An acknowledge at the first or second edge after a fall is that of an access performed before the reset.
     - The bench's check of ``cfg_ack`` from the third edge after every fall, in every run.
   * - P3
     - minor
     - Above 8:1 the asynchronous gate of ``cfg_ack`` opened again one edge before the synchronous reset reached the acknowledge register, so an access could be acknowledged two cycles into the reset.
     - Removed with the fix of P2.
     - As P2.
   * - P4
     - minor
     - The interface still gave ``m_axis_tvalid`` as low from the fourth edge after the fall, and counted the access time after a reset from an end of the port reset that the master cannot see.
     - The interface gives ``m_axis_tvalid`` low while ``rst_n`` is low, and the access time in edges after the rise of the reset input at its pin, counted to the edge that completes the access.
     - ``main_reset_pulses`` for ``m_axis_tvalid``, and the bench's access-time check in its runs at 4.0, 17.76 and 44.4 ns. The figure (13 edges, at 1:1 and up to 1.0 ns of ``clk_cfg``) comes from ``make measure-port-reset-time``, an Icarus simulation of the port and its four reset synchronizers alone, with the rise swept over a cycle of ``clk`` at six phases of ``clk_cfg`` and clock ratios from 1:1 to 4.5:1. It reads 22 on the RTL of 53019cd.
