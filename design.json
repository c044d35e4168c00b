{
  "top": "d2dx_port",
  "files": [
    "rtl/d2dx_pkg.sv",
    "rtl/d2dx_capture.sv",
    "rtl/d2dx_cfg.sv",
    "rtl/d2dx_cfg_sticky.sv",
    "rtl/d2dx_clock_gate.sv",
    "rtl/d2dx_clock_mux.sv",
    "rtl/d2dx_crc16_beat.sv",
    "rtl/d2dx_link_ctrl.sv",
    "rtl/d2dx_port.sv",
    "rtl/d2dx_prbs.sv",
    "rtl/d2dx_replay_buffer.sv",
    "rtl/d2dx_reset_sync.sv",
    "rtl/d2dx_retry_ctrl.sv",
    "rtl/d2dx_rx_align.sv",
    "rtl/d2dx_rx_check.sv",
    "rtl/d2dx_rx_lane.sv",
    "rtl/d2dx_script.sv",
    "rtl/d2dx_sram_256x128.sv",
    "rtl/d2dx_sram_256x32.sv",
    "rtl/d2dx_sram_256x64.sv",
    "rtl/d2dx_sync.sv",
    "rtl/d2dx_tx_lane.sv",
    "rtl/d2dx_tx_path.sv",
    "rtl/d2dx_tx_pipeline.sv",
    "rtl/d2dx_tx_read.sv",
    "rtl/d2dx_tx_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[4]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[8]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[9]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[10]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[11]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[12]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[13]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[14]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[15]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "d2dx_port_tb",
    "files": [
      "tb/d2dx_bench_pkg.sv",
      "tb/d2dx_flit_checker.sv",
      "tb/d2dx_link_partner.sv",
      "tb/d2dx_phy_model.sv",
      "tb/d2dx_port_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=deskew",
      "+test=deskew +seed=2",
      "+test=resets",
      "+test=minreset",
      "+test=minreset +seed=2",
      "+test=nak",
      "+test=shift",
      "+test=partner",
      "+test=config",
      "+test=lanes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/d2dx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbyte_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}