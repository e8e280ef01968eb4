# Fabric top level at 983.04 MHz: implementation settings for sign-off
include = ["signoff/fabric.limits.toml", "signoff/fabric_bumps.toml"]
name = "fabric-983"
design = "designs/fabric_983.json"
patience = 2

# The grade's tile; -D tile=build/tile times the top over the release's
# tile, which has the same outline and pins
[vars]
tile = "build/tile983"

[files]
synth = "build/fabric983/synth/efpga_fabric.v"
def = "build/fabric983/orfs/results/asap7/fabric/base/6_final.def"
gds = "build/fabric983/orfs/results/asap7/fabric/base/6_final.gds"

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

# The ECO's top lists the fall of cfg_rst_n into the ingest's valid flop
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

# A swap sequence one cycle longer clamps a running region for four cycles,
# which the bench and the clamp goal must both refuse
[[fault]]
name = "longer_clamp_bench"
patch = "tests/faults/eco1_longer_clamp.patch"
fails = "bench"

# A clearing read that leaves the first-drop register as it was, which the
# ECO's bench must catch
[[fault]]
name = "first_drop_kept_bench"
patch = "tests/faults/eco1_first_drop_kept.patch"
fails = "bench"

# Chip integration takes either grade into the slot of release 1.4, whose
# top is the ECO's: the ports, their pins, their order and the outline stay
# as they are there. Everything inside is laid out again.
[frozen]
start = "build/fabric/orfs/results/asap7/fabric/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces the top of release 1.4 in the same slot of the chip, so only its inside may differ"

# The grade's fabric clock, 983.04 MHz
[[goal]]
figure = "period_ns"
max = 1.01725
