# Scan shift and reset checks

# Scan shift through every chain of the stitched tile, and of the fabric
# with the tile inside it. The fabric's chain report counts the top's own
# flops in each chain.
CHECKS := build/checks
SCAN_TILE_DB ?= $(TILE_RESULTS)/$(TILE_STAGE).odb
SCAN_TILE_REPORT ?= $(TILE)/reports/asap7/efpga_tile/base/scan_chains.txt
SCAN_FABRIC_DB ?= build/fabric/orfs/results/asap7/fabric/base/3_place.odb
SCAN_FABRIC_REPORT ?= build/fabric/orfs/reports/asap7/fabric/base/scan_chains.txt

SCAN_SHIFT = scripts/scan_shift.py --layout '$(PNR_CMD)' --simulator '$(SIM_CMD)' \
  --tile-db $(SCAN_TILE_DB) --tile-report $(SCAN_TILE_REPORT)
SCAN_SHIFT_FABRIC = $(SCAN_SHIFT) fabric --fabric-db $(SCAN_FABRIC_DB) --fabric-report $(SCAN_FABRIC_REPORT)

# Reset check of the fabric from an unknown start, on the RTL and on the
# synthesized netlists of the fabric and the tile
FOUR_STATE_RTL := rtl/efpga_pkg.sv $(filter-out rtl/efpga_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FOUR_STATE_NETLISTS ?= build/fabric/synth/efpga_fabric.v $(TILE)/synth/efpga_tile.v
FOUR_STATE = scripts/four_state.py --simulator '$(SIM_CMD)'

.PHONY: scan-shift-tile scan-shift-fabric four-state four-state-rtl four-state-netlist \
  test-scan-shift-tile test-scan-shift-fabric test-four-state

scan-shift-tile: $(SCAN_TILE_DB)
	$(SCAN_SHIFT) tile --work $(CHECKS)/scan_tile

scan-shift-fabric: $(SCAN_TILE_DB)
	$(SCAN_SHIFT_FABRIC) --work $(CHECKS)/scan_fabric

four-state: four-state-rtl four-state-netlist

four-state-rtl:
	$(FOUR_STATE) rtl $(FOUR_STATE_RTL) --work $(CHECKS)/four_state_rtl

four-state-netlist:
	$(FOUR_STATE) netlist $(FOUR_STATE_NETLISTS) --work $(CHECKS)/four_state_netlist

# Each check must fail on a bad input, and for its reason
test-scan-shift-tile: $(SCAN_TILE_DB)
	scripts/expect_failure.sh 'FAIL  chain 2 on fabric_clk' \
	  $(SCAN_SHIFT) tile --edit tests/cases/scan_chain_rewired.tcl --work $(CHECKS)/scan_tile_rewired

test-scan-shift-fabric: $(SCAN_TILE_DB)
	scripts/expect_failure.sh 'FAIL  chain 2 on fabric_clk' \
	  $(SCAN_SHIFT_FABRIC) --edit tests/cases/scan_chain_rewired.tcl --work $(CHECKS)/scan_fabric_rewired

test-four-state:
	scripts/expect_failure.sh 'user_out is unknown' \
	  $(FOUR_STATE) rtl $(FOUR_STATE_RTL) --patch tests/cases/four_state_clamp_unreset.patch \
	  --work $(CHECKS)/four_state_unreset
