# Samos-BPS

Samos-BPS is a blind-phase-search carrier tracker for the APSK constellations of DVB-S2X, built as an ASAP7 macro for 1.125 GHz. It takes one symbol per cycle on an AXI4-Stream input, scores it against 160 test angles in sixteen copies of one hardened tile, unwraps the winning phase modulo the constellation's symmetry and returns the symbol derotated, with its ring and phase estimate, 49 cycles later. The top `samos_bps` holds the front end, the register file and port, the minimum tree, the unwrap and the derotator; each `bps_tile` holds ten test angles with their 32-symbol windows.

![routed top: sixteen tiles, the top's M6 and M7 with the clock trunk, the keep-out at the south-east corner](runs/samos_bps_routed.png)

The picture shows the routed top of release 1.1, drawn by `flow/samos_bps/picture.py` (the generator of `make pictures`) from the GDS of run `release-1.1`. The placed top is in `runs/samos_bps_placed.png` and the routed tile in `runs/bps_tile_routed.png`, both from the same run.

## Targets and results

Every figure comes from run `release-1.1`: one `make signoff` on a clean clone of commit 6fe8d2b with an empty build folder, 229.3 minutes on this machine (15 cores, 48 GB). It rebuilt the layouts of `tile-route-3` and of `top-landing-8` after its ECO byte for byte (DEF and netlist of each level), so their records give the causes behind these figures. The drops over the load window come from `signoff run --only power,ir` on that run's layout with the window set.

| target | specification | measured |
|---|---|---|
| main clock, tile | 888 ps at SS, 0.63 V, 100 C, 5% OCV | setup +13.8 ps, hold at FF +9.1 ps |
| main clock, top | the same | setup +5.7 ps at SS (the minimum tree's column compare), hold at FF +8.6 ps |
| flat timing across the hierarchy | setup and hold at zero or better | setup +5.7 ps at SS, hold at FF +8.6 ps (target +5 ps) |
| latency | at most 56 cycles | 49 cycles (bench `workload`) |
| throughput | one symbol per cycle | 1000 symbols per kcycle (bench `workload`) |
| tile size | planned 22,000 cells | 19,247 placed cells at 10 test angles |
| top size | planned 40,000 synthesized cells of its own | 47,058 cells at synthesis, 44,021 without buffers and ties (limit 80,100), 68,821 placed and routed |
| clock-pin slew, tile | at most 60 ps at TT | 29.7 ps |
| clock-pin slew, top | at most 60 ps at TT | 54.7 ps |
| static IR drop, tile | 0.5% per rail | VDD 0.23%, VSS 0.17% at sign-off's power of the release run; VDD 0.28%, VSS 0.26% over the load window (9.1 mW) |
| static IR drop, top | 2.0% per rail | VDD 1.94%, VSS 1.95% at sign-off's power of the release run (114.4 mW, averaged over the whole workload run); **VDD 2.91%, VSS 2.83% over the load window (174.5 mW), not met**; the grid of the current commit reads 1.52% and 1.50% in OpenROAD's own drop analysis on this run's placement, not yet in sign-off (`runs/top-grid-1.rst`) |
| idle power | at most 15% of full load | 2.9% (final netlists, extracted parasitics, TT, activity on 100% of pins) |
| 16APSK half rate on 8 tiles | at most 45% of full load | 31.0% (full load 173.1 mW) |
| clock-gated flops | at least 92% | 99.7% (48,595 of 48,751) |
| SLVT share | at most 32% of cells | 5.2% of both levels' cells (top 2,251 of 68,821) |
| `make signoff` from an empty build folder | within 5.5 hours | 3 h 49 min |

## Status

Release 1.1 is commit 6fe8d2b, with the RTL frozen at commit 84bff51. Its release run gave SIGNOFF PASS at both levels (28 checks at the tile, 30 at the top) with `signoff/pending` empty, every project check passed and rejected its bad case, and `signoff run --release` then passed at both levels. The run record is `runs/release-1.1.rst`, and `runs/index.rst` lists every run.

The RTL is now frozen at commit 53019cd, which changes the reset behaviour at the ports: `m_axis_tvalid` is low while `rst_n` is low, and the register port leaves each reset through a four-phase handshake with its `clk_cfg` side, so that a write held across `rst_cfg_n` and then `rst_n`, or across two `rst_n` pulses, is performed once (the plan's Clocks, resets and modes). Release 1.1's layout has the RTL of 84bff51, in which `m_axis_tvalid` stayed high for three edges after `rst_n` fell and such a held write could be performed three times. No layout of the current RTL has passed sign-off yet. Run `release-1.2`, one `make signoff` on a clean clone of 09b37bc, signed off the tile again (SIGNOFF PASS, and `--release`), took the top through global routing with no overflow, setup +0.1 ps at SS and hold +11.3 ps at FF, and was stopped in the top's detailed routing (`runs/release-1.2.rst`).

The macro is not fit for hand-off on one count, found after the release run. Its sign-off configuration averaged the workload's power over the whole run, reset, register writes and pipeline fill included, so the static drop was judged at 114.4 mW. Over the bench's load window the macro draws 174.5 mW, and the top's static drop is 2.91% on VDD and 2.83% on VSS against its 2.0% (2.5% with the tile's share, which the sum of 3.19% also misses). The configuration now reads power over that window, and under it the top's IR check fails on this layout, which `signoff/pending` lists; `runs/signoff.csv` holds the window's power of both levels' release layouts (174.49 and 9.10 mW). Most of the drop lay on the rails between M5 straps 10.8 um apart, so the top's M5 straps now stand 3.6 um apart east of the register file (`runs/top-grid-1.rst`). The first `make signoff` with the denser grid (run `top-grid-1`, on a clean clone of cb2040a, where the 3.6 um pitch began at the front end's strip) stopped at the routed clock-tree slew check: a register-file leaf across the strip's edge took four times its wire and 116.6 ps of slew. The grid over the register file is now that of release 1.1, and the top has to be built and signed off again.

Release 1.0 (commit 5d3828a, RTL of a913b55) missed setup at SS by 3.4 ps in the radius tracker's loop. Since then the tracker's decision cycle ends at the ring register, the ring's constants and phase offset are selected in the next cycle from copies captured in the decision cycle, and each ring has its own update beside its radius register. `make check-equiv` proves the new tracker and angle scaling equivalent to the frozen pair at every output that the top reads, in mission mode. The tile's clock pin drives one root buffer (`runs/tile-route-3.rst`). The top's clock tree limits each leaf, routes the nets above the leaves on a spaced rule, and is read for routed slew before the ECO, which sends a run back to the clock-tree stage. The ECO repairs in place and routes only the nets that it changes, in 18.4 minutes here against 72.7 in release 1.0. The runs that led there are recorded in `runs/top-landing-4.rst`, `top-landing-5.rst` and `top-landing-7.rst`. The targets that this release does not meet stand under Open items.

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

Each stage appends its wall time and thread count to `times.txt` in its level's stamp folder. The stage times of `release-1.1` on this machine (15 cores, 48 GB), in minutes:

| level | synthesis | floorplan | placement | clock tree | global route | detailed route | ECO | final, views |
|---|---|---|---|---|---|---|---|---|
| tile, 4 threads and 8 for routing | 0.9 | 1.3 | 2.7 | 2.0 | 3.1 | 10.2 | - | 2.3, views 4.1 |
| top, 4 threads and 14 for routing and the ECO | 2.2 | 5.6 | 7.4 | 10.3 | 43.9 | 50.6 | 18.4 | 8.9 |

The tile reached its views after 27 minutes and the top's flow took 148 minutes after that. The tile's whole sign-off run (14.0 minutes at 4 jobs) ran beside the top's flow, and the top's (25.3 minutes at 12 jobs, nearly all of it DRC) beside the scan, four-state and clock-gate checks. The hand-off and its power check then took 29 minutes, with flat timing (11.3 minutes) beside it. `make signoff` took 229.3 minutes from start to end. Short timing reads of one or two threads ran beside the top's placement and clock-tree stages, the tile's `--release` run (2 jobs) beside the top's detailed routing, and the top's `--release` run (10 jobs) beside the hand-off. Continuous integration (`.ci/run`, `make -j3 test`) took 38.9 minutes on a clean clone of 09b37bc, beside the tile's flow and sign-off run of `release-1.2`.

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

The figures below come from run `release-1.1` unless a line names another run.

- The top's static drop at full load (power over the workload's load window, 174.5 mW) is 2.914% on VDD and 2.833% on VSS, against 2.0%, at clock buffers of the symbol delay line in the spine, read by `signoff run --only power,ir` on the release run's layout with the window set. With the tiles at their whole-run figure instead of their window's the drop moves by 0.003 points, so it comes from the top's own current (28.9 mW over the window against 19.6 averaged over the run) in the spine. The release run judged the drop at the whole run's average (1.935% and 1.953%), which the sign-off configuration of 6fe8d2b gave by default. The configuration now sets the window, and the top's IR check stands in `signoff/pending`. The grid of the current commit, with M5 straps 3.6 um apart east of the register file, reads 1.52% and 1.50% in OpenROAD's own drop analysis on release 1.1's placement (`runs/top-grid-1.rst`); no layout with it has been built or signed off.
- The placed tile fills 59.8% of its rows, against the specification's start of 58%, which the floorplan check holds to within 0.6 points, the most that rounding the outline to the placement grid takes off it (the plan's Floorplan). The core holds the scan netlist at 57.5%, and placement removes 1,143 buffers of synthesis and adds 451 for its repairs, 87 um2 more in all. Sizing the core for 58% after placement would start the tile at 55.8%. `signoff/pending` lists the miss as `floorplan_tile_utilization` with its figure, and the check passes it only at that figure.
- The plan asks for 40 ps of setup at SS on every tracker path after the clock-tree stage. The worst is the decision half of the loop, from a radius register to the ring register, at +21.3 ps, and the update half reads +23.9 ps. The two halves' sum does not change with the clock, so clock skew cannot take both to 40 ps, and the logic of each half would have to shorten. Routing took 4.3 ps from the tracker (+17.0 ps at sign-off). The worst path of the routed top is the minimum tree's column compare (+5.7 ps at sign-off, +21.7 ps after the clock-tree stage of `top-landing-7`).
- The plan's target for the register clock-pin slew is 50 ps at TT at both levels, and the top reads 54.7 ps (sign-off's limit is 60 ps). The slow pins are on register-file leaves, which global routing detours through that unit's crowded rows (55 to 82% of cell area in 10 um squares). The routed slew check before the ECO keeps 5 ps inside sign-off's limit, and this layout passes it with 0.2 ps to spare, so a run that lays one such leaf a little longer is sent back to the clock-tree stage. Run `top-grid-1` was: with the same placement and clock tree, its global routes changed with the grid and two register-file leaves read 116.6 and 67.9 ps. Global routing sends such leaves five to ten times their half-perimeter in both runs (guides of 158 to 203 um for 17 to 18 um), and in every run takes the spaced rule off about 200 clock nets, most of them the register file's, to clear congestion (GRT-0273). No change has been made to the crowding or to the routing of those leaves.
- The global-route stage's hold repair stops short of its 16 ps margin (+2.4 ps at FF), so the ECO still adds hold buffers (26 here) where the plan asks for none in the normal case. The top carries about 12,000 hold buffers after the clock-tree stage, 2,792 of them on scan inputs of the register file's word registers. A hold margin of 8 ps in place of 16 left 7,122 in a scratch run of the clock-tree stage, and the margin was not changed.
- The top's clock rule keeps the minimum width with double spacing, because the extraction gives a wide wire the resistance of a minimum one while the estimates divide it by the width. The tile keeps its triple-width rule, with which it was signed off, so the same mismatch stands in the tile's own estimates.
- The SDC's port budgets count from the register clock pin nearest the mean arrival, and flat timing chooses that pin among the tiles' registers too. On the paths from `scan_in` into the tiles at FF the flat reference stands 9.9 ps earlier than the one of the top with the tile's views, and hold there reads 67.7 ps flat against 77.6 ps with the views. The views themselves agree with flat timing on those paths once the reference is the same.
- With `test_mode` high (scan capture) the restructured tracker loads each ring's own update where the frozen one loaded the decided ring's into all eight, so the equivalence proof holds `test_enable` low and covers mission mode only.
- Two mutants survive at the top, both in the tiles' stage clock gates: a gate's reset term stuck at 0 in tile 3 (stage gate 5) and a gate always open in tile 1 (stage gate 7). The first clocks only window state that the first symbol after every reset restarts, and the second only reloads a register with the value that the next valid symbol overwrites, so no port shows either, and the sign-off bench may not reach inside the design. `make check-gates` (part of `make test`) binds a checker into every tile in the runs of both benches and holds the enable of each root, stage and history-row gate to the gating rule of the plan's Power management in every cycle of reset, idle and traffic. It rejects a tile whose stage 7 gate is held open (`make check-gates-case`), the form of the second survivor. The sign-off command still counts both as survivors, since its mutants run on a flattened copy of the RTL that the checker cannot bind to.
- The ECO stage's resize check and its clock-wire and kept-wire checks have not been seen to fail on a real run. On `top-landing-4`'s routed top (178 cells changed) the stage's rounds converged in eight rounds of about 6 minutes at 6 threads, over its 20 minutes, so an ECO of that size is not yet within target.
- The tracker slips tens of times every 10^4 symbols at 12 to 16 dB Es/N0, and 32APSK holds its phase for about 42% of its symbols (run `model-tracking`, the plan's Tracking in noise).
