# dokos-rf execution cluster

`exec_cluster` is the execution cluster of one shader core of a mobile GPU: 32 warps of 16 threads on four
hardened `exec_partition` instances around a central spine, each partition issuing one warp instruction every two
cycles to 8 INT32 lanes, 32 lane operations per cycle for the block. Operands live in a compiler-managed register
hierarchy (last-result file, operand file, and a main register file in four single-port SRAM banks). The block is
implemented in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

![exec_partition after routing](runs/exec_partition_route.png)

The specification is in [doc/](doc/index.rst): the plan, the interface (ports, op format, registers), integration
notes, the design review, the verification plan and the project's own checks.

## Status

First full pass. The RTL is frozen (commit ec41168) with both outlines fixed. The partition is routed to GDS and its
whole sign-off run is recorded, with its misses in `signoff/pending`. The top is placed and its clock tree built,
but it is not routed and has no sign-off run yet. Nothing is signed off. The figures below come from commit
2c2d5f9 and the runs recorded in [runs/](runs/index.rst); the partition's sign-off figures are from its recorded
run in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 27.2 lane operations per cycle (85% of 32) | 27.94 | bench `+test=workload`, partition sign-off run |
| partition size | about 28,000 cells (sign-off plan 56,000) | 45,689 cells synthesized, 53,512 placed | partition sign-off run |
| top's own logic | about 14,000 cells (sign-off plan 28,000) | 23,497 cells, 7,265 flops | top synthesis |
| partition starting utilization | 52% | 51.9% | `make check-partition` on the stitched placement |
| partition outline | fixed at RTL freeze | die 186.84 x 145.8 um, core (2.16, 2.16)-(184.68, 143.64) | partition flow |
| top outline | 1.1:1 rectangle, fixed at RTL freeze | die 387.828 x 352.62 um (1.0998:1), core (1.08, 1.08)-(386.748, 351.54) | `top_floorplan.tcl` on the placed top |
| plain channels | at most 12 um | 11.976 um centre, 1.08 um from each partition to the spine's cells | `top_floorplan.tcl` on the placed top |
| partition setup at SS, 1.0 GHz | no negative slack | -29.2 ps on 225 endpoints (`mem_ready` into the memory queue) | partition sign-off run |
| partition hold at FF | no negative slack | -8.4 ps on 9 endpoints (LRF into bank write data) | partition sign-off run |
| partition slew | Liberty and SDC limits | 22 pins over 320 ps at SS, worst 341 ps | partition sign-off run |
| partition DRC, LVS, routing | no violation | 0 DRC, LVS clean, 0 router violations | partition sign-off run |
| partition IR drop | 0.6% share of 3% | 0.37% | partition sign-off run |
| partition register skew | 50 ps share of 100 ps | 81 ps, latency 284 ps from its pin | partition sign-off run |
| SLVT share | at most 35% of cells | partition 1.4% (765 of 53,512) | `vt_share.tcl` on the routed partition |
| manufacturability rules | zero violations of each rule | partition: tracks 0, padding 0, clock layers 29 shapes | `rule_check.tcl` on the routed partition |
| scan chains | at most 350 flops, none across a partition | partition 24 chains of 295 or 296; top 23 of 312 or 313 and one of 79 on `csr_clk`; all shift in simulation | scan shift simulation |
| four-state simulation | no unknown control output after reset | passes, fails as it must without the `csr_ack` reset | `make fourstate fourstate-bad` |
| coverage | 90% of lines and branches | 100% and 100% | partition sign-off run |
| mutants | 85% of 30 and 70% of 20 in control | both bars met | partition sign-off run |
| insertion delay | at most 590 ps from the corner pin | about 633 ps at SS (placement parasitics) | top clock tree, [runs/top_clock_tree.rst](runs/top_clock_tree.rst) |
| flat skew 100 ps, flat timing, top IR 2.4% | | not run: the top is not routed | |
| sign-off of both levels | SIGNOFF PASS | partition SIGNOFF FAIL (slack, electrical); top not run | |

Closed in this pass: scan replacement and stitching by location at both levels, the partition's clock tree, routing,
GDS and hand-off views, the partition's whole sign-off run, the four-state and scan shift simulations, the checks of
the project's own, coverage in CI, the second review's four cases (R16 to R19 in the design review) and RTL freeze.

Open:

- The top. Its first clock trees missed the insertion-delay target and left the spine's gated registers about 60 ps
  later than its others, so hold against the partitions' outputs and the input pins wanted about 12,000 buffers
  ([runs/top_clock_tree.rst](runs/top_clock_tree.rst)). A pass with setup repair only (-84.8 ps after the tree) was
  still clearing global-route overflow when this pass ended: about 1,000 congested cells at iteration 15, around the
  load-return staging and the load-store arbiter at the east end of the spine. The top's routing, its sign-off run,
  flat timing, flat skew and IR drop at the bump points follow.
- The top's clock tree databases of this pass left the clock pins of the four queue macros unconnected, because
  the script that hangs the spine's memories back on the tree matched the staging macros' name only. The script is
  corrected; no top database has been built with it yet.
- Flat figures on the top's clock-tree database with the partition's sign-off parasitics, estimates only: insertion
  709 to 974 ps and skew 166 ps at SS (the latest sink is a staging macro's clock pin), setup -104 ps at SS, hold
  -105 ps at FF on 2,583 endpoints (`make flat-timing clock-flat` with development inputs, see doc/checks.rst). The
  partition alone, from its pin, spreads by 130 ps with its bank macros' clock pins, up to 367 ps.
- Partition setup: `mem_ready` goes into the clock-gate enables of the memory queue, whose clock arrives about
  180 ps before the registers' mean, against which the 550 ps port budget is counted. The budget is to be revised
  against the top's spine as the plan foresees.
- Partition hold at the bank macros' write data (-8.4 ps) and 22 slew violations, for an ECO on the routed database.
- Clock layers: 29 short shapes of the partition's clock nets to the gates lie on M2 to M4 where the router reaches
  the pins.
- Mutant survivors that no input can reach, listed with reasons in [doc/verification.rst](doc/verification.rst).

## Tools

The flow needs the machine's installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout. The ASAP7 platform is taken from
`$FLOW_HOME/platforms/asap7` and none of its files are copied here.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test (`make ci`): bench, coverage and mutants of the top, the partition bench, the four-state simulation, the partition flow through global placement with its floorplan check, and early sign-off of both levels |
| `make signoff` | both levels to GDS with their views, `signoff run` at each level and the project's own scripts; the last line names what failed |
| `make views` | hand-off views of both levels in `build/views`: GDS, LEF, Liberty by corner, netlist, SPEF, SDC and the rule script |
| `make final-partition`, `make final-cluster` | a level to GDS, in `build/orfs` |
| `make abstract-partition` | the partition's LEF and Liberty views (slow, typical, fast), one corner a session |
| `make scan-partition`, `make scan-cluster`, `make fourstate` | the scan shift and four-state simulations |
| `make check-partition` | floorplan and scan targets of the placed partition |

A stage is rebuilt only when the content of its inputs changes. `build/` may be a link to a cache folder.
