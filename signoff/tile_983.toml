# Reconfigurable logic tile at 983.04 MHz: implementation settings for sign-off
include = "signoff/tile.limits.toml"
name = "tile-983"
design = "designs/tile_983.json"

[files]
synth = "build/tile983/synth/efpga_tile.v"
def = "build/tile983/results/asap7/efpga_tile/base/6_final.def"
gds = "build/tile983/results/asap7/efpga_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_983_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_983_shift.sdc"]

# Port budgets: the link period is split between the driving and the
# receiving tile, as constraints/tile_983_func.sdc derives
[[timing.port]]
name = ["link_in_*"]
modes = ["func"]
input_ns = [0.0, 0.752]

[[timing.port]]
name = ["link_out_*"]
modes = ["func"]
output_ns = [0.0, 0.24]

[[timing.port]]
name = ["frame_*", "cfg_rst_n"]
modes = ["func"]
input_pct = [0.0, 70.0]

[[timing.port]]
name = ["iso_clamp", "swap_load", "flop_init", "fabric_rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "static"
from = ["u_shadow_plane.*"]
reason = "the shadow plane is written only outside the swap window, from before the request rises until after the acknowledge, so the live plane and clamp values load it while it is static"

[power]
workload = "test=workload,period_ns=1.01725"
from_ns = "virus_start_ns"

# The grade's fabric clock, 983.04 MHz, eight times the 122.88 MS/s sample rate
[[goal]]
figure = "period_ns"
max = 1.01725
