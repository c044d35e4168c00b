{
  "top": "d2dx_port",
  "files": [
    "rtl/d2dx_pkg.sv",
    "rtl/*.sv"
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
      "period_ns": null,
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
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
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