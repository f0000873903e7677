{
  "top": "exec_cluster",
  "files": [
    "rtl/exec_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/partition/*.sv",
    "rtl/cluster/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "csr_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "exec_cluster_tb",
    "files": [
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=kernels +seed=3",
      "+test=loads +seed=4",
      "+test=overrun +seed=5",
      "+test=registers +seed=6",
      "+test=resets +seed=7",
      "+test=backpressure +seed=8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/exec_model.sv",
  "macros": [
    "exec_partition",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/exec_cluster/config.mk",
    "sdc": [
      "constraints/exec_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Compile-Time Managed Multi-Level Register File Hierarchy (Gebhart, Keckler, Dally, MICRO-44)",
      "Multi-bank register file with access scheduling (Johguchi et al.)"
    ]
  }
}
