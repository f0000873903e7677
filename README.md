# dokos-rf execution cluster

`exec_cluster` is the execution cluster of one shader core of a mobile GPU: 32 warps of 16 threads on four
hardened `exec_partition` instances around a central spine, each partition issuing one warp instruction every two
cycles to 8 INT32 lanes, 32 lane operations per cycle for the block. Operands live in a compiler-managed register
hierarchy (last-result file, operand file, and a main register file in four single-port SRAM banks). The block is
implemented in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

![exec_cluster after placement](runs/exec_cluster_place.png)

The specification is in [doc/](doc/index.rst): the plan, the interface (ports, op format, registers), integration
notes, the design review and the verification plan.

## Status

Trial netlist milestone. Both levels are synthesized and placed at full size on the designed floorplan, and the
bench, its workload and the mutants pass on the RTL. Nothing is signed off: clock trees, scan stitching, routing,
GDS and the whole sign-off run of both levels are the next milestone. The figures below come from commit 6e89e08 (RTL, bench and flow scripts as run) and
the runs recorded in [runs/](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 27.2 lane operations per cycle (85% of 32) | 27.67 | bench `+test=workload` |
| partition size | about 28,000 cells (sign-off plan 56,000) | 45,697 cells, 7,099 flops, `ORF_ENTRIES` 1 | partition synthesis |
| top's own logic | about 14,000 cells (sign-off plan 28,000) | 24,306 cells, 7,276 flops | top synthesis |
| partition starting utilization | 52% | 51.9% | second partition placement, `check_partition` |
| partition outline | fixed at RTL freeze | 186.84 x 145.8 um (estimate before freeze) | second partition placement |
| top outline | 1.1:1 rectangle | 387.83 x 352.62 um, 1.100 | second top placement |
| plain channels | at most 12 um | 11.99 um centre, 2 um beside the spine | second top placement |
| setup at SS 0.63 V 100 C, 1.0 GHz | no negative slack | placed, ideal clock: partition +9.4 ps, top +38.6 ps | second placements |
| SLVT share | at most 35% of cells | 0% (LVT only so far) | synthesis and placement |
| scan chains | at most 350 flops, none across a partition | 24 per partition (296 flops on average), 24 at the top (303); not stitched yet | synthesis |
| mutants | 85% of 30 and 70% of 20 in control | both bars met; survivors listed below | `signoff --only mutants` on the top |
| hold at FF, skew 100 ps, insertion delay 590 ps | | not run: no clock tree yet | |
| static IR drop 3% (0.6% partition, 2.4% top) | | not run: no routed database yet | |
| manufacturability rules, zero violations | | not run: no routed database yet; padding and M7 blockages are in force from placement | |
| sign-off of both levels | SIGNOFF PASS | not run; `signoff --early` passes at both levels | early sign-off in CI |

Closed in this milestone: the specification (doc/), the reference model and the self-checking bench with its
sustained workload, the RTL of both levels, trial synthesis and the `ORF_ENTRIES` setting, constraints by mode, the
manufacturability rule generator, the flows of both levels through placement, `signoff --early` at both levels, and
CI.

Open:

- Clock trees, scan stitching and the scan shift simulation, routing, GDS and hand-off views, and the whole sign-off
  run of both levels, with flat timing, skew, IR drop and the manufacturability rule check of the routed databases.
- Coverage is not in CI yet; it joins at RTL freeze.
- Mutant survivors (the bars are met, the cases stay listed): the ORF bypass select stuck at 1
  (`rtl/partition/exec_pipeline.sv`) only loads an operand register that E1 then ignores for the LRF, and the opcode
  bit in the ALU decode (`rtl/partition/exec_op_decode.sv`) changes only reserved codes, so neither changes an output;
  the tool could not prove either within its time. Still open: an extra bank-3 read request
  (`rtl/partition/exec_read_select.sv`), which costs only a conflict cycle, an IB shift constant
  (`rtl/partition/exec_slot.sv`), and in control the slot-wait set on a load return (`rtl/partition/exec_slot.sv`).
- The partition's worst placed path (select registers fanned out to all eight lanes into E2) has 9.4 ps of slack and
  moved by about 40 ps between two runs of the same RTL; one copy of the select register per lane is the planned fix.
- Cell counts are above the specification's estimates (45,697 for a partition, 24,306 for the top's own logic), with
  `ORF_ENTRIES` at 1, the lowest setting. The sign-off limits plan 56,000 and 28,000 cells, twice the requirement's
  figures.
- The nine-cycle latency from a partition's op port to its first result beat is not checked by the bench, which sees
  only the top's ports.

## Tools

The flow needs the machine's installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout. The ASAP7 platform is taken from
`$FLOW_HOME/platforms/asap7` and none of its files are copied here.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test (`make ci`): bench of both levels, mutants of the top, the partition flow through global placement with its floorplan check, and early sign-off of both levels |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make place-partition` | partition synthesis, floorplan and placement, in `build/orfs` |
| `make abstract-partition` | the partition's LEF and Liberty views (slow, typical, fast) for the top |
| `make place-cluster` | top synthesis, floorplan and placement against the partition's views |
| `make check-partition` | floorplan and scan targets of the placed partition |

A stage is rebuilt only when the content of its inputs changes. `build/` may be a link to a cache folder. From an
empty build folder the CI test took 31 minutes on 15 cores, over the 20 that it aims at: the mutant run (10 minutes)
and the partition's global placement (16 minutes) dominate.
