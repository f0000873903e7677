{
  "top": "exec_partition",
  "files": [
    "rtl/exec_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/mrf_ram.sv",
    "rtl/partition/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "exec_cluster_tb",
    "files": [
      "rtl/lib/sync_2ff.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/lib/queue_ram.sv",
      "rtl/lib/staging_ram.sv",
      "rtl/cluster/*.sv",
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_part_sw",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/exec_partition/config.mk",
    "sdc": [
      "constraints/exec_partition.func.sdc"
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
