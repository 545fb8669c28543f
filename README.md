# Samos-BPS

Samos-BPS is a blind-phase-search carrier tracker for the APSK constellations of DVB-S2X, built as an ASAP7 macro for 1.125 GHz. It takes one symbol per cycle on an AXI4-Stream input, scores it against 160 test angles in sixteen copies of one hardened tile, unwraps the winning phase modulo the constellation's symmetry and returns the symbol derotated, with its ring and phase estimate, 49 cycles later. The top `samos_bps` holds the front end, the register file and port, the minimum tree, the unwrap and the derotator; each `bps_tile` holds ten test angles with their 32-symbol windows.

![routed top: sixteen tiles, the top's M6 and M7 with the clock trunk, the keep-out at the south-east corner](runs/samos_bps_routed.png)

The picture shows the routed top of run `release-1.2`, drawn by `flow/samos_bps/picture.py` (the generator of `make pictures`) from its GDS. The placed top is in `runs/samos_bps_placed.png` and the routed tile in `runs/bps_tile_routed.png`, both from the same run.

## Targets and results

Every figure comes from run `release-1.2`, the layout of the RTL frozen at commit 53019cd: one `make signoff` started on a clean clone of commit 09b37bc with an empty build folder, stopped in the top's detailed routing and continued at commit 3a18817, whose changes are documents only, the top's sign-off run and own checks after it at commit 7f10299, and the hand-off with its power check at commit 8a6e044, whose bench starts its symbol stream in a way that Verilator builds with the netlists (`runs/release-1.2.rst`). The top is not signed off. The register port's reset wait has changed in the RTL since (commit 0406cba, see Status), and that RTL has not been laid out.

| target | specification | measured |
|---|---|---|
| main clock, tile | 888 ps at SS, 0.63 V, 100 C, 5% OCV | setup +13.8 ps, hold at FF +9.1 ps |
| main clock, top | the same | setup +7.4 ps at SS (the register port's read data), hold at FF +8.3 ps |
| flat timing across the hierarchy | setup and hold at zero or better | setup +7.4 ps at SS, hold at FF +8.3 ps (target +5 ps) |
| latency | at most 56 cycles | 49 cycles (bench `workload`) |
| throughput | one symbol per cycle | 1000 symbols per kcycle (bench `workload`) |
| tile size | planned 22,000 cells | 19,247 placed cells at 10 test angles |
| top size | planned 40,000 synthesized cells of its own | 47,431 cells at synthesis, 44,364 without buffers and ties (limit 80,100), 69,261 placed and routed |
| clock-pin slew, tile | at most 60 ps at TT | 29.7 ps |
| clock-pin slew, top | at most 60 ps at TT | 38.0 ps |
| static IR drop, tile | 0.5% per rail | VDD 0.28%, VSS 0.26% over the load window (9.1 mW) |
| static IR drop, top | 2.0% per rail | **VDD 2.59%, VSS 2.63% over the load window (173.2 mW), not met**, at the tiles' nodes; the top's own cells at most 1.72% and 1.83% |
| idle power | at most 15% of full load | 2.8% (final netlists, extracted parasitics, TT, activity on 100% of pins) |
| 16APSK half rate on 8 tiles | at most 45% of full load | 30.8% (full load 171.8 mW) |
| clock-gated flops | at least 92% | 99.7% (48,595 of 48,755) |
| SLVT share | at most 32% of cells | 5.1% of both levels' cells (top 1,794 of 69,261) |
| `make signoff` from an empty build folder | within 5.5 hours | **about 7 h 30 min from the stage times of `release-1.2`, not met**; 3 h 49 min in `release-1.1` |

## Status

Release 1.1 is commit 6fe8d2b, with the RTL frozen at commit 84bff51. Its release run gave SIGNOFF PASS at both levels (28 checks at the tile, 30 at the top) with `signoff/pending` empty, every project check passed and rejected its bad case, and `signoff run --release` then passed at both levels (`runs/release-1.1.rst`). Its sign-off configuration averaged the workload's power over the whole run, reset, register writes and pipeline fill included. Over the bench's load window the top's static drop on that layout is 2.91% on VDD and 2.83% on VSS, at clock buffers in the spine, so release 1.1 misses its 2.0% there. `runs/index.rst` lists every run.

The layout of run `release-1.2` has the RTL frozen at commit 53019cd, which changed the reset behaviour at the ports: `m_axis_tvalid` is low while `rst_n` is low, and the register port left each reset through a four-phase handshake with its `clk_cfg` side. Release 1.1's layout has the RTL of 84bff51, in which `m_axis_tvalid` stayed high for three edges after `rst_n` fell.

Commit 0406cba changes the register port's reset wait once more. With the four-phase handshake, a write presented just after three resets of minimum length a few cycles of `clk_cfg` apart (at 20:1 and slower `clk_cfg`) could be performed three times. The `clk` side now leaves reset only once the released flags of both `clk_cfg` reset synchronizers and a pending flag of `clk_cfg`, synchronized into `clk`, show that the `clk_cfg` side's reset from the same fall has acted, for any number, order and overlap of resets and at any clock ratio (the plan's Clocks, resets and modes). The bench's `reset_bursts` run sweeps that case at 20:1 and then at 50:1 and passes on this RTL, and its sweep at 20:1 fails on the RTL of 53019cd. The access after a reset now completes at most 13 edges of `clk_cfg` after the first edge that follows the rise (the interface's Register port, measured by `make measure-port-reset-time`), where the handshake took up to 22. This RTL has been through the bench, design, coverage and mutant checks of `make test`, and through the top's synthesis, placement, clock tree and global route in run `release-1.3`, which was stopped at its global route (below). It has no routed layout and no sign-off run, so it is not yet an RTL freeze, and every layout figure and hand-off view in this README is of 53019cd. The port is in the top, so the change needs a new run of the top and then a whole `make signoff`.

Run `release-1.2` built both levels on the RTL of 53019cd, with the top's M5 straps 3.6 um apart east of the register file (`runs/top-grid-1.rst`). The tile gave SIGNOFF PASS. The top passed 28 checks and failed its static drop: over the load window its own cells read at most 1.72% and 1.83%, but the tiles' nodes read up to 2.59% on VDD and 2.63% on VSS, most of it on the tiles' M5 supply straps between their centre row, where sign-off's analysis draws each tile's current, and the top's M6 straps 5.4 um away. `signoff/pending` lists the miss, and the top's verdict is SIGNOFF OPEN, so the macro is not signed off. The hand-off views that `make handoff` writes are those of this layout.

Commits 3f6d09e to 082af45 give the top's grid M6 straps over each tile from the tile's own macro grid: thirteen pairs on a 4.5 um pitch, one of them on the tile's centre row, with vias of their own to the M7 straps (the plan's Power grid). OpenROAD's own drop analysis on the final database of `release-1.2`, with the grid drawn again and sign-off's bumps, resistances and power, read 1.47% on VDD and 1.75% on VSS with them, against 2.59% and 2.63% with the old straps, the same figures as sign-off's on that layout (`runs/release-1.3.rst`). Sign-off has not yet read a layout with this grid.

Run `release-1.3`, one `make signoff` from an empty build folder on the RTL of 0406cba and this grid, rebuilt the tile byte for byte as in `release-1.2` (SIGNOFF PASS again) and took the top through its clock tree with the figures of `release-1.2` (setup +15.6 ps at SS, hold +16.0 ps at FF). Its global route then left setup at -159.0 ps at SS, on paths from the ring register of the radius tracker, whose net the global router had sent about 360 um round the front end's strip and over the tiles to loads 65 to 105 um away. The run was stopped at the start of detailed routing (`runs/release-1.3.rst`). Global routing had spent most of its time on gcells under the top's M6 straps, where clock nets held to M6 and M7 found no horizontal track. Commit 3bf989f lets clock nets use M4 and M5 as well, and `make signoff` was started again in the same clone and build folder, from the top's floorplan.

## Using the repository

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every level), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make -j3 test` | the test command of continuous integration: model self-test and case check, sign-off of design, bench and mutants at both levels, the tile through global placement with its flow checks, `signoff --early` at both levels, the floorplan check, the clock-gate check and the equivalence proof, each with its bad case; with `-j3` the two function runs go beside the flows |
| `make place-tile`, `make place-top` | synthesis, scan swap, floorplan, power grid and placement of one level |
| `make views-tile` | the tile from synthesis to GDS and its Liberty views at SS, TT and FF, each in a session of its own corner |
| `make final-top` | the top from synthesis through one detailed route, the ECO stage on its extracted layout (extraction, the routed clock-tree slew check, the repair in place, the routing of the changed nets and the release of the kept wires), fill, extraction and GDS |
| `make clock-slew-top` | the routed slew at every clock-tree pin at TT, which fails on a leaf over 55 ps (5 ps inside sign-off's limit); the ECO stage runs it first, and it rejects release 1.0's routed top (62.8 ps) |
| `make eco-top-rerun` | the ECO stage alone on the routed top in the build folder, whatever its stamps say |
| `make handoff` | the hand-off views of both levels and the power report in `build/handoff/` (listed under Hand-off views) |
| `make check-equiv`, `make check-equiv-case` | the proof that the restructured radius tracker and angle scaling, wired as the top wires them, match the frozen pair at every output that the top reads in every cycle after reset in mission mode (bounded proofs across four reset edges, then induction on the kit's clock-gate model), and the proof's rejection of a tracker variant that reads the step size one cycle early; both run in `make test` |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run at each level (the tile's beside the top's flow), the hand-off views and the project's own checks (scan shift, four-state and the clock-gate check beside the top's sign-off run, power ratios in the hand-off, flat timing beside it); each stage appends its wall time and thread count to `times.txt` in its level's stamp folder |
| `make measure-port-reset-time` | the register port's access time after a reset, at four clock ratios and six phases of `clk_cfg` (Icarus, the port and its reset synchronizers alone); it prints the figure and judges nothing |
| `python3 -m model.tracking` | the hold share and slip rate of the unwrap across Es/N0 (run `model-tracking`) |
| `python3 -m model.gen_cases` | regenerates the test cases in `tests/cases/` from the model |

`build/` holds every result. It can be a link to a folder elsewhere.

## Hand-off views

`make handoff` writes the views from the final databases into `build/handoff/`, with a README of its own that names the source of each file and a SHA256SUMS list. None of them is committed.

| view | path under `build/handoff/` |
|---|---|
| tile GDS, LEF, netlist | `bps_tile/bps_tile.gds`, `bps_tile/bps_tile.lef`, `bps_tile/bps_tile.v` |
| tile SPEF (one extraction rule set serves SS, TT and FF) | `bps_tile/bps_tile.spef` |
| tile Liberty at SS, TT and FF, each from the routed tile in a session of its own corner | `bps_tile/bps_tile_SS.lib`, `bps_tile/bps_tile_TT.lib`, `bps_tile/bps_tile_FF.lib` |
| tile SDC of each mode | `bps_tile/bps_tile_func.sdc`, `bps_tile/bps_tile_shift.sdc` |
| top GDS (tiles merged), LEF, netlist | `samos_bps/samos_bps.gds`, `samos_bps/samos_bps.lef`, `samos_bps/samos_bps.v` |
| top SPEF | `samos_bps/samos_bps.spef` |
| top SDC of each mode | `samos_bps/samos_bps_func.sdc`, `samos_bps/samos_bps_shift.sdc` |
| power report | `power/power_ratios.txt` |

## Wall time

Each stage appends its wall time and thread count to `times.txt` in its level's stamp folder. The stage times of `release-1.2` on this machine (15 cores, 48 GB), in minutes:

| level | synthesis | floorplan | placement | clock tree | global route | detailed route | ECO | final, views |
|---|---|---|---|---|---|---|---|---|
| tile, 4 threads and 8 for routing | 1.9 | 2.7 | 4.1 | 3.7 | 5.8 | 19.3 | - | 3.7, views 5.8 |
| top, 4 threads and 14 for routing and the ECO | 3.9 | 9.3 | 11.1 | 17.1 | 106.2 | 122.8 | 39.8 | 10.2 |

The tile's stages ran beside a run of continuous integration, and took 47 minutes to its views against 27 in `release-1.1`. The top's detailed-route stage is that of the second start of `make signoff`. The top's whole sign-off run took 42 minutes at 12 jobs beside the scan, four-state and clock-gate checks, DRC the longest of its checks. Continuous integration (`.ci/run`, `make -j3 test`) passed in 43.1 minutes on a clean clone of 800c598 (13 passed, the top's mutant check 724 s), with no other run beside it, and in 42.4 minutes on a clean clone of 082af45 (13 passed, the top's mutant check 892 s) beside the first stages of the top in `release-1.3`. In `release-1.1` the top's global and detailed routing took 43.9 and 50.6 minutes and `make signoff` 229.3 minutes in all.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the cycle-accurate NumPy model and the case generator |
| `tests/cases/` | generated stimulus and expected results, and inputs of the project's own checks |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl and make settings per level and stage |
| `formal/` | the equivalence proof of the tracker and scaling, with the frozen modules it compares against |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | the plan, the interface and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

The figures below come from run `release-1.2` unless a line names another run.

- The RTL of commit 0406cba, with the register port's new reset wait, has no routed layout. The top's layout, its sign-off figures and the hand-off views are of the RTL of 53019cd, whose four-phase handshake can perform a write three times after three quick resets at 20:1 and slower `clk_cfg`. Run `release-1.3` took the new RTL through the top's global route and was stopped there at -159.0 ps of setup. The scan, four-state and flat-timing checks, the equivalence and crossing checks of sign-off and the routed timing of the new flags (three synchronizers into `clk` and one register of `clk_cfg`) have not been run on it.

- The top's static drop at full load (power over the workload's load window, 173.2 mW) is 2.587% on VDD and 2.627% on VSS in `release-1.2`, against 2.0%, and the two levels' drops add to 2.867% and 2.883% against 2.5%. The worst points are the tiles: sign-off's analysis draws each tile's current at the centre row of the tile's fourteen M5 supply straps (0.12 um wide), which the top's M6 straps, on the die's 10.8 um pitch, passed at 3.2 to 5.4 um, and most of the drop lay on that length of the tile's straps. The grid of 082af45 gives each tile thirteen M6 pairs of its own on a 4.5 um pitch, one on the centre row, and OpenROAD's analysis of it on the layout of `release-1.2` reads 1.47% and 1.75% (not sign-off's figure). No layout with this grid has been routed, so `signoff/pending` still lists the miss.
- Detailed routing of the top took 116 minutes and its global routing 106, against 50.6 and 43.9 in `release-1.1`, with about the same violations after each detailed-route iteration, and `make signoff` from an empty build folder would now take about seven and a half hours. Most of the global route goes on rounds of extra iterations (15 in `release-1.2`, 11 in `release-1.3`) over single gcells where a few clock nets read a usage of about 200 against a capacity of about 20, and the rounds end only once the spaced rule has been taken off over 200 clock nets. The top's clock nets are held to M6 and M7 in global routing, and 18 of the 24 hotspots in `release-1.3`'s reports lie on an M6 supply strap, whose pair covers a whole gcell row, against 19% of the die's gcells (`runs/release-1.3.rst`). In `release-1.3` a signal net caught in such a hotspot left the global route 159 ps short. With the clock nets allowed on M4 and M5 as well (commit 3bf989f), the same clock-tree database routed globally in 26 s with no extra round and met setup after its repair. That has not yet been through detailed routing.
- The placed tile fills 59.8% of its rows, against the specification's start of 58%, which the floorplan check holds to within 0.6 points, the most that rounding the outline to the placement grid takes off it (the plan's Floorplan). The core holds the scan netlist at 57.5%, and placement removes 1,143 buffers of synthesis and adds 451 for its repairs, 87 um2 more in all. Sizing the core for 58% after placement would start the tile at 55.8%. `signoff/pending` lists the miss as `floorplan_tile_utilization` with its figure, and the check passes it only at that figure.
- The plan asks for 40 ps of setup at SS on every tracker path after the clock-tree stage. The worst reads +19.6 ps into and out of `u_ring_track` (+21.3 ps in `release-1.1`). The two halves of the tracker's loop, from a radius register to the ring register and back, add up to a sum that does not change with the clock, so clock skew cannot take both to 40 ps, and the logic of each half would have to shorten. The worst path of the routed top is the register port's read data (+7.4 ps at sign-off).
- The register file's clock leaves meet the routed slew check (38.0 ps at TT against its 55 ps) on this layout, where release 1.1 read 54.7 ps and `top-grid-1` 116.6 ps. Global routing still takes the spaced rule off about 200 clock nets, most of them the register file's, to clear congestion in its crowded rows (GRT-0273), so a run whose routes there change can fail the check again.
- The global-route stage's hold repair stops short of its 16 ps margin (+11.3 ps at FF), so the ECO still adds hold buffers (9 here) where the plan asks for none in the normal case. The top carries about 12,000 hold buffers after the clock-tree stage (`release-1.1`), 2,792 of them on scan inputs of the register file's word registers.
- The top's clock rule keeps the minimum width with double spacing, because the extraction gives a wide wire the resistance of a minimum one while the estimates divide it by the width. The tile keeps its triple-width rule, with which it was signed off, so the same mismatch stands in the tile's own estimates.
- The SDC's port budgets count from the register clock pin nearest the mean arrival, and flat timing chooses that pin among the tiles' registers too. On the paths from `scan_in` into the tiles at FF the flat reference stood 9.9 ps earlier than the one of the top with the tile's views in `release-1.1`, and hold there read 67.7 ps flat against 77.6 ps with the views (53.0 ps flat in `release-1.2`). The views themselves agree with flat timing on those paths once the reference is the same.
- With `test_mode` high (scan capture) the restructured tracker loads each ring's own update where the frozen one loaded the decided ring's into all eight, so the equivalence proof holds `test_enable` low and covers mission mode only.
- A mutant that leaves the asynchronous flops of the `rst_cfg_n` synchronizer of `clk` (`u_cfg_reset_clk`) never reset survives at the top on the RTL of 0406cba (continuous integration's run on 334c015). That synchronizer only resets the register port's `clk` side, which the released flag of the `rst_cfg_n` synchronizer of `clk_cfg`, seen through its synchronizer of `clk`, now holds in reset from the same edge after every fall of `rst_cfg_n` and for longer, so no port can show the mutant. The synchronizer is kept, and is listed here as logic that the new wait has made redundant.
- Two further mutants survive at the top, both in the tiles' stage clock gates: a gate's reset term stuck at 0 in tile 3 (stage gate 5) and a gate always open in tile 1 (stage gate 7). The first clocks only window state that the first symbol after every reset restarts, and the second only reloads a register with the value that the next valid symbol overwrites, so no port shows either, and the sign-off bench may not reach inside the design. `make check-gates` (part of `make test`) binds a checker into every tile in the runs of both benches and holds the enable of each root, stage and history-row gate to the gating rule of the plan's Power management in every cycle of reset, idle and traffic. It rejects a tile whose stage 7 gate is held open (`make check-gates-case`), the form of the second survivor. The sign-off command still counts both as survivors, since its mutants run on a flattened copy of the RTL that the checker cannot bind to.
- The ECO stage's resize check and its clock-wire and kept-wire checks have not been seen to fail on a real run. On `top-landing-4`'s routed top (178 cells changed) the stage's rounds converged in eight rounds of about 6 minutes at 6 threads, over its 20 minutes, so an ECO of that size is not yet within target.
- The tracker slips tens of times every 10^4 symbols at 12 to 16 dB Es/N0, and 32APSK holds its phase for about 42% of its symbols (run `model-tracking`, the plan's Tracking in noise).
