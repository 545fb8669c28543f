# Samos-BPS

Samos-BPS is a blind-phase-search carrier tracker for the APSK constellations of DVB-S2X, built as an ASAP7 macro for 1.125 GHz. It takes one symbol per cycle on an AXI4-Stream input, scores it against 160 test angles in sixteen copies of one hardened tile, unwraps the winning phase modulo the constellation's symmetry and returns the symbol derotated, with its ring and phase estimate, 48 cycles later. The top `samos_bps` holds the front end, the register file and port, the minimum tree, the unwrap and the derotator; each `bps_tile` holds ten test angles with their 32-symbol windows.

![routed top: sixteen tiles, the top's M6 and M7 with the clock trunk, the keep-out at the south-east corner](runs/samos_bps_routed.png)

The picture shows run `top-closure-1`, drawn by `make pictures` from the top's GDS. The placed top is in `runs/samos_bps_placed.png` and the routed tile in `runs/bps_tile_routed.png`.

**Status: not signed off.** The tile gives SIGNOFF PASS (27 checks). The top is routed to GDS through a scripted ECO and a closure round on the extracted layout (`top-closure-1`, flow scripts of commit 7b25e8a), and its whole sign-off run gives SIGNOFF FAIL: 18 checks pass, and setup (-13.2 ps at SS), hold (-0.6 ps at FF), slew, IR drop, DRC (M8 and M9 straps wider than the deck allows), equivalence and the RTL match (the tiles' scan inputs) are open. Structure, crossings, power and clocks failed in that run only on pending rows that nothing failed under any more; those rows are removed. Each open item is in `signoff/pending` and below.

The flow scripts as committed from ed631cb add a second closure round for those items: each tile heads its scan chain, the M8 and M9 mesh is drawn in straps of 2 um, the tiles' clock nets are rerouted on M6 and M7, and setup into the tiles' scan inputs is false in `func` (the reason is in the SDC). Its run (`top-closure-2`) has reached the closure's detailed routing twice without finishing it, so that round has no routed result and the table below still gives `top-closure-1`.

**RTL freeze** is declared at commit 0bc3218, the last commit that changed `rtl/`: the whole runs of both levels call for no change of the RTL, and the radius tracker loop, which had, closes after routing. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| main clock, tile | 888 ps at SS, 0.63 V, 100 C, 5% OCV | setup +13.1 ps, hold at FF +6.0 ps, routed, signoff | `tile-route-1` |
| main clock, top | the same | setup -13.2 ps (tile 3 into the minimum tree), hold at FF -0.6 ps, signoff | `top-closure-1` |
| latency | at most 56 cycles | 48 cycles | bench `workload` |
| throughput | one symbol per cycle | 1000 symbols per kcycle | bench `workload` |
| tile size | planned 22,000 cells | 18,465 placed cells at 10 test angles | `tile-route-1` |
| top size | planned 16,000 cells of its own | 53,974 placed, 40,026 logic cells at synthesis (limit 32,100) | `top-closure-1` |
| clock-pin slew, tile | at most 60 ps at TT | 23.7 ps | `tile-route-1` |
| static IR drop, tile | 0.5% per rail | VDD 0.20%, VSS 0.16% | `tile-route-1` |
| clock-pin slew, top | at most 60 ps at TT | 52.1 ps (flow report); signoff clocks check passes | `top-closure-1` |
| static IR drop, top | 2.0% per rail | VDD 2.10%, VSS within (sum with the tile 2.30% and 1.97% of 2.5%) | `top-closure-1` |
| idle power | at most 15% of full load | 3.1% (final netlists, extracted parasitics, TT) | `top-closure-1` |
| 16APSK half rate on 8 tiles | at most 45% of full load | 30.3% | `top-closure-1` |
| clock-gated flops | at least 92% | 99.7% | `top-closure-1` |
| SLVT share | at most 32% of cells | 5.5% of both levels' cells (top 2,379 of 54,059) | `top-closure-1` |

Runs are listed in `runs/index.rst`, with a record of each. The tile's figures come from commit 011e9f9 and the flow scripts as committed after it; the top's from the flow scripts of 7b25e8a on the RTL of 0bc3218, and its power ratios from `make CHECK_STAGE=final check-power` on the two whole sign-off runs.

## Using the repository

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every level), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the test command of continuous integration: model self-test and case check, sign-off of design, bench and mutants at both levels, the tile through global placement with its flow checks, `signoff --early` at both levels, and the floorplan check |
| `make place-tile`, `make place-top` | synthesis, scan swap, floorplan, power grid and placement of one level |
| `make final-top` | the top from synthesis through routing, the ECO stages (`eco.tcl`, `eco_route.tcl`, `eco_grid.tcl`), the closure round on the extracted layout (`closure_extract.tcl`, `closure.tcl`, `closure_route.tcl`), fill, extraction and GDS |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run at each level and the project's own checks (scan shift, four-state, power ratios, flat timing) |
| `python3 -m model.gen_cases` | regenerates the test cases in `tests/cases/` from the model |

`build/` holds every result. It can be a link to a folder elsewhere.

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

- Setup at SS misses by 13.2 ps on 17 endpoints, from tiles 3 and 7 into the minimum tree: the closure round's copy of a tile clock driver clocks tile 3 later (`runs/top-closure.rst`). Hold at FF misses by 0.6 ps on one scan input of the register file.
- The 6 um M8 and M9 straps break the deck's maximum width of 2 um (58 places), so the mesh must be redrawn as straps of 2 um at most; the static drop at the top is 2.10% on VDD against 2.0%.
- Three pins in `u_broadcast` are over the slew limit at SS (worst 0.390 ns against 0.32), and 21 at FF on one fanout-92 net of the register file.
- Equivalence and the RTL match fail on the tiles' `scan_in` inputs, which the top's chains drive and the synthesised netlist leaves open; `[[inserted]]` takes only ports (a trial naming the tile pins was refused), so the tiles' scan pins need wiring into the chains in the top's RTL. The RTL match also leaves 188 registers undecided.
- The tiles' inputs from `u_broadcast` see slews up to about 490 ps at SS (read by the flow on the ECO database before the closure round). The tile's Liberty gives its inputs no limit, so sign-off does not judge them, but they lie beyond the slews at which a cell's tables are usually trusted.
- The top's size is above the specification's bound, for the reasons in `runs/top-first-placement.rst`.
- Flat timing across the hierarchy reads the same path from tile 3 at -24.9 ps, 11.7 ps worse than through the tile's Liberty view, so the views' clock-to-output of `lm_sum` is optimistic by about that much.
- Two top-level mutants survive, each a clock gate whose extra loads no port can show (recorded in the mutants run).
