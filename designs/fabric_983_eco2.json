{
  "top": "efpga_fabric",
  "files": [
    "build/eco2/src/rtl/efpga_pkg.sv",
    "build/eco2/src/rtl/efpga_clock_gate.sv",
    "build/eco2/src/rtl/efpga_lut.sv",
    "build/eco2/src/rtl/efpga_crossbar.sv",
    "build/eco2/src/rtl/efpga_cluster.sv",
    "build/eco2/src/rtl/efpga_switch_network.sv",
    "build/eco2/src/rtl/efpga_link_select.sv",
    "build/eco2/src/rtl/efpga_config_plane.sv",
    "build/eco2/src/rtl/efpga_tile.sv",
    "build/eco2/src/rtl/efpga_sync.sv",
    "build/eco2/src/rtl/efpga_reset_sync.sv",
    "build/eco2/src/rtl/efpga_crc32.sv",
    "build/eco2/src/rtl/efpga_frame_ingest.sv",
    "build/eco2/src/rtl/efpga_frame_decode.sv",
    "build/eco2/src/rtl/efpga_first_drop.sv",
    "build/eco2/src/rtl/efpga_frame_head.sv",
    "build/eco2/src/rtl/efpga_register_port.sv",
    "build/eco2/src/rtl/efpga_swap_control.sv",
    "build/eco2/src/rtl/efpga_swap_sequencer.sv",
    "build/eco2/src/rtl/efpga_region_id.sv",
    "build/eco2/src/rtl/efpga_user_io.sv",
    "build/eco2/src/rtl/efpga_fabric.sv"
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
      "build/eco2/src/tb/efpga_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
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
      "+test=first_drop +cases=build/eco2/src/tests/cases +period_ns=1.01725",
      "+test=first_drop_resets +cases=build/eco2/src/tests/cases +period_ns=1.01725",
      "+test=first_drop_count +cases=build/eco2/src/tests/cases +period_ns=1.01725"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/efpga_model/fabric.py",
  "macros": [
    "efpga_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fabric/config_983.mk",
    "sdc": [
      "constraints/fabric_983_func.sdc"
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
