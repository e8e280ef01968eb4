{
  "top": "efpga_fabric",
  "files": [
    "rtl/efpga_pkg.sv",
    "rtl/efpga_clock_gate.sv",
    "rtl/efpga_lut.sv",
    "rtl/efpga_crossbar.sv",
    "rtl/efpga_cluster.sv",
    "rtl/efpga_switch_network.sv",
    "rtl/efpga_link_select.sv",
    "rtl/efpga_config_plane.sv",
    "rtl/efpga_tile.sv",
    "rtl/efpga_sync.sv",
    "rtl/efpga_reset_sync.sv",
    "rtl/efpga_crc32.sv",
    "rtl/efpga_frame_ingest.sv",
    "rtl/efpga_frame_decode.sv",
    "rtl/efpga_frame_head.sv",
    "rtl/efpga_register_port.sv",
    "rtl/efpga_swap_control.sv",
    "rtl/efpga_swap_sequencer.sv",
    "rtl/efpga_region_id.sv",
    "rtl/efpga_user_io.sv",
    "rtl/efpga_fabric.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fabric_clk",
      "period_ns": 1.16257,
      "target_ns": 1.16257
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "efpga_tb",
    "files": [
      "tb/efpga_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=load",
      "+test=traffic",
      "+test=all",
      "+test=registers",
      "+test=cfg_reset",
      "+test=fabric_reset",
      "+test=workload",
      "+test=sweep",
      "+test=counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/efpga_model/fabric.py",
  "macros": [
    "efpga_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fabric/config.mk",
    "sdc": [
      "constraints/fabric_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_swap_ack_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
