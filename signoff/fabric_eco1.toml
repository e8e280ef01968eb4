# Fabric top level after ECO 1: implementation settings for sign-off
include = ["signoff/fabric.limits.toml", "signoff/fabric_bumps.toml"]
name = "fabric-eco1"
design = "designs/fabric_eco1.json"
patience = 2

[files]
synth = "build/eco1/synth/efpga_fabric.v"
def = "build/fabric/orfs/results/asap7/fabric/eco1/6_final.def"
gds = "build/fabric/orfs/results/asap7/fabric/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fabric_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fabric_shift.sdc"]

# The tile, hardened once and placed eight times
[[macro]]
name = "efpga_tile"
lef = "build/tile/views/efpga_tile.lef"
gds = "build/tile/results/asap7/efpga_tile/base/6_final.gds"
lib = { slow = "build/tile/views/efpga_tile_slow.lib", typical = "build/tile/views/efpga_tile_typical.lib", fast = "build/tile/views/efpga_tile_fast.lib" }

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

# The port sees s_axis_tready fall at once with the reset, and the ingest
# takes a frame only on that same gated ready, so its valid flop and clock
# gate see the reset's asynchronous fall. A frame caught there travels with
# its valid bit, and the internal reset clears the spine two edges later,
# so a frame is written whole or not at all, never in part.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_ingest.valid_q", "u_ingest.u_frame_gate.u_icg"]
reason = "s_axis_tready falls at once with the configuration reset, and the ingest accepts only on that gated ready; a frame caught as the reset falls is written whole or dropped whole"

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
workload = "test=workload"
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

# ECO 1 is a scripted stage on the released top's routed database: every
# cell of the release that it keeps stays where it was, and the ports, pins
# and outline stay as they were
[frozen]
start = "build/fabric/orfs/results/asap7/fabric/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Old read-data and error cones, swept once their loads moved to the new cones
  "u_register_port._138_", "u_register_port._145_", "u_register_port._156_", "u_register_port._157_", "u_register_port._158_", "u_register_port._159_",
  "u_register_port._162_", "u_register_port._163_", "u_register_port._164_", "u_register_port._166_", "u_register_port._167_", "u_register_port._168_",
  "u_register_port._175_", "u_register_port._176_", "u_register_port._177_", "u_register_port._178_", "u_register_port._182_", "u_register_port._183_",
  "u_register_port._184_", "u_register_port._190_", "u_register_port._191_", "u_register_port._192_", "u_register_port._193_", "u_register_port._194_",
  "u_register_port._195_", "u_register_port._196_", "u_register_port._197_", "u_register_port._198_", "u_register_port._199_", "u_register_port._200_",
  "u_register_port._201_", "u_register_port._202_", "u_register_port._203_", "u_register_port._204_", "u_register_port._206_", "u_register_port._228_",
  "u_register_port._229_", "u_register_port._230_", "u_register_port._231_", "u_register_port._232_", "u_register_port._233_", "u_register_port._234_",
  "u_register_port._235_", "u_register_port._236_", "u_register_port._237_", "u_register_port._243_", "u_register_port._244_", "u_register_port._250_",
  "u_register_port._252_",
  # Repair buffers of the release on those cones, swept with them
  "hold5150", "load_slew6060", "load_slew6061", "load_slew6064", "load_slew6145", "load_slew6167",
  "load_slew6169", "load_slew6170", "load_slew6171", "load_slew6173", "load_slew6177", "load_slew6179",
  "load_slew6180", "load_slew6181", "load_slew6182", "load_slew6183", "load_slew6184", "load_slew6185",
  "load_slew6186", "load_slew6187", "load_slew6191", "load_slew6192", "load_slew6193", "load_slew6194",
  "load_slew6195", "load_slew6196", "load_slew6197", "load_slew6198", "load_slew6200", "load_slew6201",
  "load_slew7596", "load_slew7597", "load_slew7598", "load_slew7601", "load_slew7604", "load_slew7606",
  "load_slew7607", "load_slew7608", "load_slew7609", "load_slew7610", "load_slew7611", "load_slew7614",
  "load_slew7615", "load_slew7717", "load_slew7718", "load_slew7719", "load_slew7721", "load_slew7723",
  "load_slew7817", "rebuffer2217", "rebuffer2218", "rebuffer2220", "rebuffer2222", "rebuffer2224",
  "rebuffer2226", "rebuffer2227", "rebuffer2228", "rebuffer2229", "rebuffer2230", "rebuffer2231",
  "rebuffer2561", "rebuffer2563",
  # Clock tree of the new register: its clock gate, the buffer behind it and its 28 flops
  "u_first_drop.u_capture_gate.u_icg", "eco1_clkbuf_capture",
  "u_first_drop.crc_q$_DFFE_PP_", "u_first_drop.dest_q[0]$_DFFE_PP_", "u_first_drop.dest_q[1]$_DFFE_PP_", "u_first_drop.dest_q[2]$_DFFE_PP_",
  "u_first_drop.dest_q[3]$_DFFE_PP_", "u_first_drop.dest_q[4]$_DFFE_PP_", "u_first_drop.dest_q[5]$_DFFE_PP_", "u_first_drop.dest_q[6]$_DFFE_PP_",
  "u_first_drop.dest_q[7]$_DFFE_PP_", "u_first_drop.later_q$_SDFFE_PP0P_", "u_first_drop.position_q[0]$_SDFFE_PP0P_", "u_first_drop.position_q[10]$_SDFFE_PP0P_",
  "u_first_drop.position_q[11]$_SDFFE_PP0P_", "u_first_drop.position_q[12]$_SDFFE_PP0P_", "u_first_drop.position_q[13]$_SDFFE_PP0P_", "u_first_drop.position_q[14]$_SDFFE_PP0P_",
  "u_first_drop.position_q[15]$_SDFFE_PP0P_", "u_first_drop.position_q[1]$_SDFFE_PP0P_", "u_first_drop.position_q[2]$_SDFFE_PP0P_", "u_first_drop.position_q[3]$_SDFFE_PP0P_",
  "u_first_drop.position_q[4]$_SDFFE_PP0P_", "u_first_drop.position_q[5]$_SDFFE_PP0P_", "u_first_drop.position_q[6]$_SDFFE_PP0P_", "u_first_drop.position_q[7]$_SDFFE_PP0P_",
  "u_first_drop.position_q[8]$_SDFFE_PP0P_", "u_first_drop.position_q[9]$_SDFFE_PP0P_", "u_first_drop.seen_q$_SDFFE_PP0P_", "u_first_drop.slot_q$_DFFE_PP_",
]
reason = "ECO 1 sweeps the 111 cells of the old read-data and error cones that lost every load to the new cones, and adds the first-drop register's 28 flops, its clock gate and one clock buffer as new sinks of the cfg_clk tree"

# ECO 1's own bounds, from the size of its patch (build/eco1/patch/summary.txt).
# Added: the patch's 270 cells (the cones of the 29 changed end points and of
# the 28 new flops, with their clock gate), the one clock buffer behind the new
# gate, and at most one repair buffer for every four patch cells (67).
[[goal]]
figure = "cells_added"
max = 338

# Removed: exactly the 111 cells that the patch sweeps, as the repair holds
# every cell of the release.
[[goal]]
figure = "cells_removed"
max = 111

# Resized: none, as the repair may size only the new cells.
[[goal]]
figure = "cells_resized"
max = 0

# Rerouted: the 338 new nets counted as for the cells, the 213 old nets whose
# pins change (205 by the patch, one where the chain takes the new flops and 7
# leaves of the enable tree), the 111 nets that the sweep removes, and a tenth
# on top for the neighbours that the router moves aside.
[[goal]]
figure = "nets_rerouted"
max = 728
