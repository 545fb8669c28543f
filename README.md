# Samos-BPS

Samos-BPS is a blind-phase-search carrier tracker for the APSK constellations of DVB-S2X, built as an ASAP7 macro for 1.125 GHz. It takes one symbol per cycle on an AXI4-Stream input, scores it against 160 test angles in sixteen copies of one hardened tile, unwraps the winning phase modulo the constellation's symmetry and returns the symbol derotated, with its ring and phase estimate, 49 cycles later. The top `samos_bps` holds the front end, the register file and port, the minimum tree, the unwrap and the derotator; each `bps_tile` holds ten test angles with their 32-symbol windows.

![routed top: sixteen tiles, the top's M6 and M7 with the clock trunk, the keep-out at the south-east corner](runs/samos_bps_routed.png)

The picture shows run `top-landing-1`, drawn by `make pictures` from the top's GDS. The placed top is in `runs/samos_bps_placed.png` and the routed tile in `runs/bps_tile_routed.png`.

**Status: not signed off, and release 1.0 has not been made.** The tile gives SIGNOFF PASS (27 checks) on its rebuild with the cells spread over the core (`tile-route-2`). The top was built once from synthesis with the landing registers of the tile minima (latency 49, RTL frozen again at a913b55) and the flow that routes once (`top-landing-1`): the grid drawn at the floorplan in straps of at most 2 um, the scan chains in the RTL's order from placement, the 320 ps slew limit on every pin, the tiles' clock balance in the clock-tree stage, and one ECO stage. Its ECO stopped in detailed routing (DRT-1231), so the top's GDS and whole sign-off run are of the routed database without the ECO. That run gives SIGNOFF FAIL. Equivalence and the RTL match now pass, and the path from the tiles into the minimum tree keeps +33.5 ps after routing. Setup misses by 38.5 ps in the radius tracker's loop, hold by 2.9 ps at SS on one scan input, and slew, the register clock-pin slew, the grid's connectivity and with it the IR drop are open; each is in `signoff/pending` with its figure. `make signoff` from an empty build folder has not been run end to end, so no release run exists.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| main clock, tile | 888 ps at SS, 0.63 V, 100 C, 5% OCV | setup +14.9 ps, hold at FF +6.0 ps, routed, signoff | `tile-route-2` |
| main clock, top | the same | setup -38.5 ps (radius tracker loop, 80 endpoints), hold -2.9 ps at SS on one scan input and met at FF, signoff on the database without the ECO (after the ECO the flow read -18.1 ps and +8.0 ps) | `top-landing-1` |
| latency | at most 56 cycles | 49 cycles | bench `workload` |
| throughput | one symbol per cycle | 1000 symbols per kcycle | bench `workload` |
| tile size | planned 22,000 cells | 18,535 placed cells at 10 test angles | `tile-route-2` |
| top size | planned 40,000 synthesized cells of its own | 43,223 cells at synthesis (limit 80,100), 55,938 placed | `top-landing-1` |
| clock-pin slew, tile | at most 60 ps at TT | 31.9 ps | `tile-route-2` |
| static IR drop, tile | 0.5% per rail | VDD 0.21%, VSS 0.16% | `tile-route-2` |
| clock-pin slew, top | at most 60 ps at TT | 76.9 ps, 14 of 7,627 pins over | `top-landing-1` |
| static IR drop, top | 2.0% per rail | not computed: VDD and VSS are not in one piece (floating strap copies, 2,000 VSS pins cut off); last figure 2.10% on VDD | `top-landing-1`, `top-closure-1` |
| idle power | at most 15% of full load | 3.1% (final netlists, extracted parasitics, TT, activity on 100% of pins) | `top-landing-1` |
| 16APSK half rate on 8 tiles | at most 45% of full load | 30.5% (full load 168.4 mW) | `top-landing-1` |
| clock-gated flops | at least 92% | 99.7% (48,399 of 48,555) | `top-landing-1` |
| SLVT share | at most 32% of cells | 5.6% of both levels' cells (top 2,612 of 56,023) | `top-landing-1` |

Runs are listed in `runs/index.rst`, with a record of each. The tile's figures come from the flow of 67234f3 (`tile-route-2`); the top's from the flow of fa8b1ff on the RTL of a913b55 (`top-landing-1`), finished by hand as its record says, with the power figures from `make CHECK_STAGE=final check-power` on the two whole sign-off runs.

## Using the repository

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every level), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make -j3 test` | the test command of continuous integration: model self-test and case check, sign-off of design, bench and mutants at both levels, the tile through global placement with its flow checks, `signoff --early` at both levels, the floorplan check and the clock-gate check with its bad case; with `-j3` the two function runs go beside the flows |
| `make place-tile`, `make place-top` | synthesis, scan swap, floorplan, power grid and placement of one level |
| `make views-tile` | the tile from synthesis to GDS and its Liberty views at SS, TT and FF, each in a session of its own corner |
| `make final-top` | the top from synthesis through one detailed route, the ECO stage on its extracted layout (`eco_extract.tcl`, `eco.tcl`, `eco_route.tcl`), fill, extraction and GDS |
| `make handoff` | the hand-off views of both levels and the power report in `build/handoff/` (listed below) |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run at each level (the tile's beside the top's flow), the hand-off views and the project's own checks (scan shift, four-state, power ratios, flat timing); each stage appends its wall time and thread count to `times.txt` in its level's stamp folder |
| `python3 -m model.tracking` | the hold share and slip rate of the unwrap across Es/N0 (run `model-tracking`) |
| `python3 -m model.gen_cases` | regenerates the test cases in `tests/cases/` from the model |

`build/` holds every result. It can be a link to a folder elsewhere.

## Wall time

Each stage appends its wall time and thread count to `times.txt` in its level's stamp folder. The latest stage times, from `tile-route-2` and `top-landing-1` on this machine (15 cores, 48 GB), in minutes:

| level | synthesis | floorplan | placement | clock tree | global route | detailed route | ECO | final, views |
|---|---|---|---|---|---|---|---|---|
| tile, 4 threads and 8 for routing | 0.7 | 1.0 | 2.4 | 2.0 | 2.4 | 26.1 | - | 1.9, views 4.1 |
| top, 4 threads and 14 for routing | 1.7 | 0.9 | 3.9 | 23.7 | 31.6 | 71.0 | see `runs/top-landing.rst` | see `runs/top-landing.rst` |

The tile's whole sign-off run took 12.6 minutes at 4 cores and runs beside the top's flow. No single `make signoff` from an empty build folder has been timed end to end; the stages above were run in separate make calls.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the cycle-accurate NumPy model and the case generator |
| `tests/cases/` | generated stimulus and expected results, and inputs of the project's own checks |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl and make settings per level and stage |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | the plan, the interface and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Figures are from the whole sign-off run of `top-landing-1` unless a line says otherwise.

- Setup at SS misses by 38.5 ps on 80 endpoints, all in the radius tracker's loop (learned radii, ring decision, ring constants and back). Both halves of the loop fail by about 57 ps before the clock-tree repair, so clock skew cannot lend either one time. The ECO on the extracted layout brought it to -18.1 ps, but its detailed routing stopped with DRT-1231 on the scan enable of one register-file flop, a net that kept its wires and was ripped up later; the fix that the tool notes give (route that net anew) is not yet in `eco_route.tcl`. Hold misses by 2.9 ps at SS on one register-file scan input.
- Slew: 42 pins over 0.32 ns at SS (worst 0.364 ns in `u_broadcast`), 15 at TT and 40 at FF (worst 0.338 ns on the register file's fanout-92 net), all on the database without the ECO's slew buffers.
- Register clock-pin slew 76.9 ps at TT against 60 on 14 pins (worst `u_angle_scale/points_held[0]`), which are driven straight by clock gates that the clock-tree stage cannot upsize.
- The grid is not in one piece: three copies of M8 and M9 straps at the north and east edges float (`grid.tcl` now removes copies that no via reaches, and `bumps.py` leaves out the bumps over them; neither change has been run through the flow), and 2,000 VSS pins from `PHY_EDGE_ROW_244` on are cut off from the bumps, for a cause not yet found. So no IR drop was computed; the last figure is 2.10% on VDD in `top-closure-1`.
- Flat timing across the hierarchy reads the same setup miss as sign-off (-38.5 ps) and hold -2.9 ps at SS and -0.1 ps at FF, with 87.1 ps of setup into the tiles and 425.3 ps out of them. `make CHECK_STAGE=final check-power` gives the ratios in the table on `top-landing-1` and then fails, because it cannot read a drop figure from the sign-off run while the grid is not in one piece. The hand-off views have not been written from `top-landing-1`. The levels check fails because the tile's GDS file was written again from the same database after the tile's whole run had judged the first copy, so the tile's run must be repeated.
- The ECO and final stages of `top-landing-1` were finished by hand (the ECO's stamp made by hand, fill, extraction and GDS from the routed database), and 166c250 changed the key of the place stage after that run, so `make` rebuilds the top from placement.
- `make signoff` has not been run once from an empty build folder; the stage times above add to about five hours.
- Two mutants survive at the top, both in the tiles' stage clock gates: a gate's reset term stuck at 0 in tile 3 (stage gate 5) and a gate always open in tile 1 (stage gate 7). The first clocks only window state that the first symbol after every reset restarts, and the second only reloads a register with the value that the next valid symbol overwrites, so no port shows either, and the sign-off bench may not reach inside the design. `make check-gates` (part of `make test`) binds a checker into every tile in the runs of both benches and holds the enable of each root, stage and history-row gate to the gating rule of the plan's Power management in every cycle of reset, idle and traffic; it rejects a tile whose stage 7 gate is held open (`make check-gates-case`), the form of the second survivor. The sign-off command still counts both as survivors, since its mutants run on a flattened copy of the RTL that the checker cannot bind to.
- The tracker slips tens of times every 10^4 symbols at 12 to 16 dB Es/N0, and 32APSK holds its phase for about 42% of its symbols (run `model-tracking`, the plan's Tracking in noise).
- Continuous integration passed on a clean clone of 166c250 in 31 minutes, run at low priority beside the top's detailed routing, against 20 minutes on an idle machine before this round.
