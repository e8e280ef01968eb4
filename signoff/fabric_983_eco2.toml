# Fabric top level at 983.04 MHz after ECO 2: implementation settings for sign-off
include = ["signoff/fabric.limits.toml", "signoff/fabric_bumps.toml"]
name = "fabric-983-eco2"
design = "designs/fabric_983_eco2.json"
patience = 2

# The grade's tile, the routed top with spare cells that the stage starts
# from, and the stage's own folder (flow/eco2/eco2.mk)
[vars]
tile = "build/tile983"
base = "build/fabric983"
eco2 = "build/eco2/metal"

[files]
synth = "build/eco2/synth/efpga_fabric.v"
def = "$eco2/orfs/results/asap7/fabric/eco2/6_final.def"
gds = "$eco2/orfs/results/asap7/fabric/eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fabric_983_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fabric_983_shift.sdc"]

# The grade's tile, hardened once and placed eight times
[[macro]]
name = "efpga_tile"
lef = "$tile/views/efpga_tile.lef"
gds = "$tile/results/asap7/efpga_tile/base/6_final.gds"
lib = { slow = "$tile/views/efpga_tile_slow.lib", typical = "$tile/views/efpga_tile_typical.lib", fast = "$tile/views/efpga_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops after the floorplan and stitched ahead of the tile chains after global placement, so the tiles' scan inputs are rewired"

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide, and no writable field of the register map lies above bit 7"

[[crossing]]
scheme = "synchroniser"
from = ["u_swap_control.request_q"]
reason = "swap request level into the fabric clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_swap_control.acknowledge_q"]
reason = "swap acknowledge level back to the configuration clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_reset_sync.reset_q"]
reason = "fabric internal reset, at least 16 fabric cycles long, seen by the register port"

[[crossing]]
scheme = "qualified"
from = ["u_swap_control.mask_q*"]
reason = "the mask loads as the request rises and the sequencers read it only on the start register, which follows the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_tile_*/region_id*"]
reason = "the identifier copies load only while no swap is pending and the synchronised acknowledge is low"

# The top of ECO 1 lists the fall of cfg_rst_n into the ingest's valid flop
# and clock gate as a crossing of its own. Synthesis at the grade takes the
# reset into that cone only through the last stretch flop of the reset
# synchroniser, whose asynchronous clear the reset entry below takes, so
# the netlist has no such path and the entry would match nothing.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fabric_rst_n", "cfg_rst_n"]
reason = "each reset port clears its own synchroniser asynchronously"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["fabric_rst_n", "cfg_rst_n"]
reason = "in test mode the reset ports bypass their synchronisers so that scan controls them"

[power]
workload = "test=workload,period_ns=1.01725"
from_ns = "virus_start_ns"

# A STATUS[2] that keeps a drop flag of its own, and a STATUS read that
# clears the first-drop record, which the ECO's bench must both catch
[[fault]]
name = "status_drop_own_flag_bench"
patch = "tests/faults/eco2_status_drop_own_flag.patch"
fails = "bench"

[[fault]]
name = "status_read_clears_bench"
patch = "tests/faults/eco2_status_read_clears.patch"
fails = "bench"

# ECO 2 changes metal only: the cells and fill of the routed top stay as
# they are, and its wiring on V4 and every layer above with them. Only the
# patched nets are routed again, on M1 to M4.
[frozen]
start = "$base/orfs/results/asap7/fabric/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a fix on spare cells changes the masks of M1 to M4 and V1 to V3 only"

# The grade's fabric clock, 983.04 MHz
[[goal]]
figure = "period_ns"
max = 1.01725

# No cell is added, removed, resized or moved: the patch takes spare cells
# where they stand
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Rerouted: the patched nets alone (build/eco2/metal/map/report.txt). The
# spare AO21's output to the read data register, the register's old input,
# which moves to the AO21, the two nets that gain an AO21 input, and the
# cluster's tie-low net, which loses the AO21's three inputs.
[[goal]]
figure = "nets_rerouted"
max = 5
