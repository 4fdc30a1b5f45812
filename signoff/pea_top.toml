# The bumps' feed points on M9, written by make pea_top-bumps from the power grid.
include = ["signoff/pea_top.limits.toml", "signoff/pea_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/pea_top/1_synth.v"
odb = "build/pea_top/final.odb"
gds = "build/pea_top/final.gds"

# FULL-LOAD WINDOW
# Power is taken over the workload run's full-load window, which the bench prints. The rest of the run fills the
# line memories and drains, at about a quarter of full-load power, and must not dilute the figure that the IR
# check uses.
[power]
from_ns = "load_from_ns"
to_ns = "load_to_ns"

# PORTS OUTSIDE THE LOCKED BUDGETS
# Clock drivers, the ring's scan chain on clk_ring, and the test pins. scan_en fans out to every tile and is
# given 250 ps of the cycle; test_mode is static in functional operation and is given 50 ps.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk_ring"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# CLOCK CROSSINGS
# Status bits and the BIST stopped flag from clk to clk_ring, and the ring's requests and clear back, each
# enter a two-flop synchronizer (sync_2ff) of the receiving clock.
[[crossing]]
scheme = "synchroniser"
from = ["bist_ack", "bist_busy", "bist_done", "bist_stopped", "bist_request", "bist_clear", "conflict_clear",
  "u_ring.g_sync[*].u_sync.d"]
reason = "every signal between clk and clk_ring passes a sync_2ff of the receiving clock"

[[mode]]
name = "func"
sdc = ["flow/sdc/pea_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pea_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "pea_tile"
lef = "build/pea_tile/views/pea_tile.lef"
gds = "build/pea_tile/final.gds"
lib = { slow = "build/pea_tile/views/pea_tile_SS.lib", typical = "build/pea_tile/views/pea_tile_TT.lib", fast = "build/pea_tile/views/pea_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan chains are stitched by location in the layout; the RTL ties scan outputs low"
