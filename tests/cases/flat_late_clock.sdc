# Fabric clock with a setup uncertainty of most of its period

# Leaves every fabric_clk path of the fabric short of time, so that flat
# timing must fail at setup.
set_clock_uncertainty -setup 1000.0 [get_clocks fabric_clk]
