# Samos-BPS

Samos-BPS is a blind-phase-search carrier tracker for the APSK constellations of DVB-S2X, built as an ASAP7 macro for 1.125 GHz. It takes one symbol per cycle on an AXI4-Stream input, scores it against 160 test angles in sixteen copies of one hardened tile, unwraps the winning phase modulo the constellation's symmetry and returns the symbol derotated, with its ring and phase estimate, 48 cycles later. The top `samos_bps` holds the front end, the register file and port, the minimum tree, the unwrap and the derotator; each `bps_tile` holds ten test angles with their 32-symbol windows.

![routed top: sixteen tiles, the top's M6 and M7 with the clock trunk, the keep-out at the south-east corner](runs/samos_bps_routed.png)

The picture shows run `top-eco-1`, drawn by `make pictures` from the top's GDS. The placed top is in `runs/samos_bps_placed.png` and the routed tile in `runs/bps_tile_routed.png`.

**Status: not signed off.** The tile gives SIGNOFF PASS (27 checks). The top is routed to GDS with a scripted ECO (`top-eco-1`, commit 4b6b33f), but has had no whole sign-off run yet, and a partial sign-off run on it reads setup -7.2 ps at SS and hold -14.3 ps at FF. The open items are in `signoff/pending` and below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| main clock, tile | 888 ps at SS, 0.63 V, 100 C, 5% OCV | setup +13.1 ps, hold at FF +6.0 ps, routed, signoff | `tile-route-1` |
| main clock, top | the same | setup -7.2 ps, hold -14.7 ps, flow report on the extracted layout, no sign-off run | `top-eco-1` |
| latency | at most 56 cycles | 48 cycles | bench `workload` |
| throughput | one symbol per cycle | 1000 symbols per kcycle | bench `workload` |
| tile size | planned 22,000 cells | 18,465 placed cells at 10 test angles | `tile-route-1` |
| top size | planned 16,000 cells of its own | 43,015 placed, 40,026 logic cells at synthesis (limit 32,100) | `top-place-10` |
| clock-pin slew, tile | at most 60 ps at TT | 23.7 ps | `tile-route-1` |
| static IR drop, tile | 0.5% per rail | VDD 0.20%, VSS 0.16% | `tile-route-1` |
| static IR drop, top | 2.0% per rail | VDD 2.83%, VSS 2.93% before the ECO; 1.61% and 1.70% in a trial of the wider mesh | `top-route-1` |
| idle power | at most 15% of full load | not measured | |
| 16APSK half rate on 8 tiles | at most 45% of full load | not measured | |
| clock-gated flops | at least 92% | not measured | |
| SLVT share | at most 32% of cells | tile 3.8%, top 3.4% after placement | `tile-k10-place`, `top-place-10` |

Runs are listed in `runs/index.rst`, with a record of each. The tile's figures come from commit 011e9f9 and the flow scripts as committed after it; the top's from 54640bd.

## Using the repository

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every level), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the test command of continuous integration: model self-test and case check, sign-off of design, bench and mutants at both levels, the tile through global placement with its flow checks, `signoff --early` at both levels, and the floorplan check |
| `make place-tile`, `make place-top` | synthesis, scan swap, floorplan, power grid and placement of one level |
| `make final-top` | the top from synthesis through routing, the ECO stages (`eco.tcl`, `eco_route.tcl`, `eco_grid.tcl`), fill, extraction and GDS |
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

- The ECO of `top-eco-1` named each scan-enable buffer and its net alike, so its final netlist cannot be read by Yosys, and sign-off's structure, crossings, power and IR checks could not run on it. `eco.tcl` is fixed, but the fix has not been run.
- The top has had no whole sign-off run on its routed database. A run of all but the function, proof and deck checks on the database before the ECO is recorded in `runs/top-first-route.rst`.
- Setup at SS misses by 7.2 ps on the radius tracker loop, which clock skew alone cannot close; it needs a change of the RTL. Hold misses by 14.7 ps after the ECO clocked the ring constants later, and no hold round has been run on the extracted layout.
- One register-file word sees 77 ps of clock-pin slew at TT against 60 ps.
- The top's size is above the specification's bound, for the reasons in `runs/top-first-placement.rst`.
- The project's own checks (`flow/scripts.mk`) have run only on placed databases, so their power and timing figures are estimates.
- RTL freeze has not been declared, because the radius tracker loop still calls for an RTL change.
- Two top-level mutants survive, each a clock gate whose extra loads no port can show (recorded in the mutants run).
