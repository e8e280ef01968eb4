{
  "top": "efpga_tile",
  "files": [
    "rtl/efpga_pkg.sv",
    "rtl/efpga_clock_gate.sv",
    "rtl/efpga_lut.sv",
    "rtl/efpga_crossbar.sv",
    "rtl/efpga_cluster.sv",
    "rtl/efpga_switch_network.sv",
    "rtl/efpga_link_select.sv",
    "rtl/efpga_config_plane.sv",
    "rtl/efpga_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fabric_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "fabric_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "efpga_tb",
    "files": [
      "build/eco1/src/rtl/efpga_sync.sv",
      "build/eco1/src/rtl/efpga_reset_sync.sv",
      "build/eco1/src/rtl/efpga_crc32.sv",
      "build/eco1/src/rtl/efpga_frame_ingest.sv",
      "build/eco1/src/rtl/efpga_frame_decode.sv",
      "build/eco1/src/rtl/efpga_first_drop.sv",
      "build/eco1/src/rtl/efpga_frame_head.sv",
      "build/eco1/src/rtl/efpga_register_port.sv",
      "build/eco1/src/rtl/efpga_swap_control.sv",
      "build/eco1/src/rtl/efpga_swap_sequencer.sv",
      "build/eco1/src/rtl/efpga_region_id.sv",
      "build/eco1/src/rtl/efpga_user_io.sv",
      "build/eco1/src/rtl/efpga_fabric.sv",
      "build/eco1/src/tb/efpga_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=load +period_ns=1.01725",
      "+test=traffic +period_ns=1.01725",
      "+test=all +period_ns=1.01725",
      "+test=registers +period_ns=1.01725",
      "+test=cfg_reset +period_ns=1.01725",
      "+test=fabric_reset +period_ns=1.01725",
      "+test=workload +period_ns=1.01725",
      "+test=sweep +period_ns=1.01725",
      "+test=counters +period_ns=1.01725",
      "+test=first_drop +cases=build/eco1/src/tests/cases +period_ns=1.01725",
      "+test=first_drop_resets +cases=build/eco1/src/tests/cases +period_ns=1.01725",
      "+test=first_drop_count +cases=build/eco1/src/tests/cases +period_ns=1.01725"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/efpga_model/fabric.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config_983.mk",
    "sdc": [
      "constraints/tile_983_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
