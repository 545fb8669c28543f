# Samos-BPS

Samos-BPS is a blind-phase-search carrier tracker for the APSK constellations of DVB-S2X, built as an ASAP7 macro for 1.125 GHz. It takes one symbol per cycle on an AXI4-Stream input, scores it against 160 test angles in sixteen copies of one hardened tile, unwraps the winning phase modulo the constellation's symmetry and returns the symbol derotated, with its ring and phase estimate, 49 cycles later. The top `samos_bps` holds the front end, the register file and port, the minimum tree, the unwrap and the derotator; each `bps_tile` holds ten test angles with their 32-symbol windows.

![routed top: sixteen tiles, the top's M6 and M7 with the clock trunk, the keep-out at the south-east corner](runs/samos_bps_routed.png)

The picture shows the routed top of run `release-1.4`, drawn by `flow/samos_bps/picture.py` (the generator of `make pictures`) from its GDS. The placed top is in `runs/samos_bps_placed.png` and the routed tile in `runs/bps_tile_routed.png`, both from the same run.

## Targets and results

Every figure comes from run `release-1.4`, the layout of the RTL frozen at commit 0406cba, in which both levels gave SIGNOFF PASS: the tile to its views from an empty build folder on a clean clone of b38e2d3, then `make signoff RECORD=1` in the same clone and build folder at e48642c, whose changes reach no tile stage (`runs/release-1.4.rst`).

| target | specification | measured |
|---|---|---|
| main clock, tile | 888 ps at SS, 0.63 V, 100 C, 5% OCV | setup +13.8 ps, hold at FF +9.1 ps |
| main clock, top | the same | setup +8.9 ps at SS (the register port's read data), hold at FF +8.2 ps |
| flat timing across the hierarchy | setup and hold at zero or better | setup +8.9 ps at SS, hold at FF +8.2 ps (target +5 ps) |
| latency | at most 56 cycles | 49 cycles (bench `workload`) |
| throughput | one symbol per cycle | 1000 symbols per kcycle (bench `workload`) |
| tile size | planned 22,000 cells | 19,247 placed cells at 10 test angles |
| top size | planned 40,000 synthesized cells of its own | 47,065 cells at synthesis, 44,037 without buffers and ties (limit 80,100), 68,430 placed and routed |
| clock-pin slew, tile | at most 60 ps at TT | 29.7 ps |
| clock-pin slew, top | at most 60 ps at TT | 25.2 ps |
| static IR drop, tile | 0.5% per rail | VDD 0.28%, VSS 0.26% over the load window (9.1 mW) |
| static IR drop, top | 2.0% per rail | VDD 1.46%, VSS 1.75% over the load window (173.9 mW), at the tiles' nodes |
| idle power | at most 15% of full load | 2.8% (final netlists, extracted parasitics, TT, activity on 100% of pins) |
| 16APSK half rate on 8 tiles | at most 45% of full load | 30.9% (full load 172.5 mW) |
| clock-gated flops | at least 92% | 99.7% (48,595 of 48,754) |
| SLVT share | at most 32% of cells | 5.2% of both levels' cells (top 1,952 of 68,430) |
| `make signoff` from an empty build folder | within 5.5 hours | 3 h 14 min (23:54 to 03:09 UTC, the tile's 31 minutes beside a run of continuous integration); 3 h 49 min in `release-1.1` |

## Status

Release 1.1 is commit 6fe8d2b, with the RTL frozen at commit 84bff51. Its release run gave SIGNOFF PASS at both levels (28 checks at the tile, 30 at the top) with `signoff/pending` empty, every project check passed and rejected its bad case, and `signoff run --release` then passed at both levels (`runs/release-1.1.rst`). Over the bench's load window its top's static drop is 2.91% on VDD and 2.83% on VSS, so release 1.1 misses its 2.0% there. `runs/index.rst` lists every run.

The RTL is now frozen at commit 0406cba. Since release 1.1 it changed the reset behaviour at the ports twice: `m_axis_tvalid` is low while `rst_n` is low (commit 53019cd), and the register port's `clk` side leaves each reset only once the released flags of both `clk_cfg` reset synchronizers and a pending flag of `clk_cfg`, synchronized into `clk`, show that the `clk_cfg` side's reset from the same fall has acted, for any number, order and overlap of resets and at any clock ratio (the plan's Clocks, resets and modes). The four-phase handshake of 53019cd could perform a write three times after three resets of minimum length a few cycles of `clk_cfg` apart at 20:1 and slower `clk_cfg`. The bench's `reset_bursts` run sweeps that case at 20:1 and at 50:1 and passes on 0406cba, and its sweep at 20:1 fails on 53019cd. An access after a reset completes at most 13 edges of `clk_cfg` after the first edge that follows the rise (the interface's Register port, `make measure-port-reset-time`).

The signed-off layout of that RTL is run `release-1.4`, built from commit e48642c with the grid of 082af45, in which each tile's M6 straps come from its own macro grid, the clock nets on M4 to M7 (3bf989f) and the global-route stage's hold repair on the placement estimate of the new nets (a19795a). Both levels gave SIGNOFF PASS (27 checks at the tile, 28 at the top) with `signoff/pending` holding only the tile's utilization (Open items), the project's checks passed and rejected their bad cases, flat timing met setup and hold, and the hand-off views and power report were written from the databases that the sign-off runs read (`runs/release-1.4.rst`). `signoff run --release`, whose bars allow nothing open, was not run on it.

No ECO or metal-change script or patch stands outside the flow: the ECO stage of `make final-top` (`flow/samos_bps/eco*.tcl`) is part of every run, and the layout of `release-1.4` needs no other.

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
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run at each level (the tile's beside the top's flow), the hand-off views and the project's own checks (scan shift, four-state and the clock-gate check beside the top's sign-off run, power ratios in the hand-off, flat timing beside it); each stage appends its wall time and thread count to `times.txt` in its level's stamp folder; with `RECORD=1` the top's sign-off run writes its figures to `runs/signoff.csv` in place of comparing them (a release whose layout changed) |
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

Each stage appends its wall time and thread count to `times.txt` in its level's stamp folder. The stage times of `release-1.4` on this machine (15 cores, 48 GB), in minutes:

| level | synthesis | floorplan | placement | clock tree | global route | detailed route | ECO | final, views |
|---|---|---|---|---|---|---|---|---|
| tile, 4 threads and 8 for routing | 0.9 | 1.4 | 3.2 | 2.5 | 4.2 | 11.6 | - | 2.4, views 5.0 |
| top, 4 threads and 14 for routing and the ECO | 2.6 | 5.5 | 7.6 | 11.7 | 10.0 | 41.2 | 18.9 | 7.2 |

The tile's stages ran beside a run of continuous integration (31 minutes on a clean clone of e48642c, 13 passed), and took 31 minutes to its views. The tile's sign-off run went beside the top's flow. The top's whole sign-off run took 26 minutes at 12 jobs beside the scan, four-state and clock-gate checks, DRC the longest of its checks, and the hand-off with its power check 31 minutes beside flat timing (11 minutes).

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

The figures below come from run `release-1.4` unless a line names another run.

- The placed tile fills 59.8% of its rows, against the specification's start of 58%, which the floorplan check holds to within 0.6 points, the most that rounding the outline to the placement grid takes off it (the plan's Floorplan). The core holds the scan netlist at 57.5%, and placement removes 1,143 buffers of synthesis and adds 451 for its repairs, 87 um2 more in all. Sizing the core for 58% after placement would start the tile at 55.8%. `signoff/pending` lists the miss as `floorplan_tile_utilization` with its figure, and the check passes it only at that figure.
- The plan asks for 40 ps of setup at SS on every tracker path after the clock-tree stage. The worst reads +21.2 ps into and out of `u_ring_track` (+21.3 ps in `release-1.1`). The two halves of the tracker's loop, from a radius register to the ring register and back, add up to a sum that does not change with the clock, so clock skew cannot take both to 40 ps, and the logic of each half would have to shorten. The worst path of the routed top is the register port's read data (+8.9 ps at sign-off). The tracker's paths read +1.8 ps after the global-route stage's repair.
- The register file's clock leaves meet the routed slew check (25.2 ps at TT against its 55 ps, 38.0 ps in `release-1.2`), where release 1.1 read 54.7 ps and `top-grid-1` 116.6 ps. In `release-1.2` global routing took the spaced rule off about 200 clock nets to clear congestion in the register file's crowded rows (GRT-0273). With the clock nets on M4 to M7 (`release-1.3` and `release-1.4`) it took the rule off none, but a run whose routes there change can fail the check again.
- The global-route stage's hold repair stops short of its 16 ps margin (+10.1 ps at FF), and routing takes about 22 ps more from the worst endpoints, so the ECO still adds hold buffers (45 on 38 endpoints at -11.8 ps) where the plan asks for none in the normal case. The top carries about 12,000 hold buffers after the clock-tree stage (`release-1.1`), 2,792 of them on scan inputs of the register file's word registers. The hold repair on the placement estimate calls `est::set_parasitics_src`, an internal command of OpenROAD's estimator, which a new OpenROAD may change or remove.
- The top's clock rule keeps the minimum width with double spacing, because the extraction gives a wide wire the resistance of a minimum one while the estimates divide it by the width. The tile keeps its triple-width rule, with which it was signed off, so the same mismatch stands in the tile's own estimates.
- The SDC's port budgets count from the register clock pin nearest the mean arrival, and flat timing chooses that pin among the tiles' registers too. On the paths from `scan_in` into the tiles at FF the flat reference stood 9.9 ps earlier than the one of the top with the tile's views in `release-1.1`, and hold there read 67.7 ps flat against 77.6 ps with the views (53.0 ps flat in `release-1.2`). The views themselves agree with flat timing on those paths once the reference is the same.
- With `test_mode` high (scan capture) the restructured tracker loads each ring's own update where the frozen one loaded the decided ring's into all eight, so the equivalence proof holds `test_enable` low and covers mission mode only.
- A mutant that leaves the asynchronous flops of the `rst_cfg_n` synchronizer of `clk` (`u_cfg_reset_clk`) never reset survives at the top on the RTL of 0406cba (continuous integration's run on 334c015). That synchronizer only resets the register port's `clk` side, which the released flag of the `rst_cfg_n` synchronizer of `clk_cfg`, seen through its synchronizer of `clk`, now holds in reset from the same edge after every fall of `rst_cfg_n` and for longer, so no port can show the mutant. The synchronizer is kept, and is listed here as logic that the new wait has made redundant.
- Two further mutants survive at the top, both in the tiles' stage clock gates: a gate's reset term stuck at 0 in tile 3 (stage gate 5) and a gate always open in tile 1 (stage gate 7). The first clocks only window state that the first symbol after every reset restarts, and the second only reloads a register with the value that the next valid symbol overwrites, so no port shows either, and the sign-off bench may not reach inside the design. `make check-gates` (part of `make test`) binds a checker into every tile in the runs of both benches and holds the enable of each root, stage and history-row gate to the gating rule of the plan's Power management in every cycle of reset, idle and traffic. It rejects a tile whose stage 7 gate is held open (`make check-gates-case`), the form of the second survivor. The sign-off command still counts both as survivors, since its mutants run on a flattened copy of the RTL that the checker cannot bind to.
- The ECO stage's resize check and its clock-wire and kept-wire checks have not been seen to fail on a real run. On `top-landing-4`'s routed top (178 cells changed) the stage's rounds converged in eight rounds of about 6 minutes at 6 threads, over its 20 minutes, so an ECO of that size is not yet within target.
- The tracker slips tens of times every 10^4 symbols at 12 to 16 dB Es/N0, and 32APSK holds its phase for about 42% of its symbols (run `model-tracking`, the plan's Tracking in noise).
