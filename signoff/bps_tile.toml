include = "signoff/bps_tile.limits.toml"
design = "designs/bps_tile.json"

[files]
synth = "build/flow/bps_tile/results/asap7/bps_tile/base/1_2_yosys.v"
odb = "build/flow/bps_tile/results/asap7/bps_tile/base/6_final.odb"
gds = "build/flow/bps_tile/results/asap7/bps_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bps_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bps_tile_shift.sdc"]

# power from the top's full-load workload, on the tile that it names
[power]
workload = "test=workload"
# full load only: reset, register writes and the pipeline fill are left out
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and the RTL leaves the chain open"

# the tile's own port budgets: each side of the spine gets 40% of the cycle
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3552]
output_ns = [0.0, 0.3552]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# the tile at its own ports, with vectors of the model's tile functions
[[extra_bench]]
top = "bps_tile_tb"
files = ["tb/bps_tile_tb.sv"]
plusargs = [
  "+test=tile_offsets",
  "+test=tile_windows",
  "+test=tile_offsets +verilator+rand+reset+2 +verilator+seed+6",
  "+test=tile_windows +verilator+rand+reset+2 +verilator+seed+5",
]
