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

First full pass. The RTL is frozen (commit ec41168) with both outlines fixed. Both levels are routed to GDS, and a
whole sign-off run of each is recorded in `runs/signoff.csv`: the partition's on its second pass, built and run at
commit e793cb1, and the top's, built with the scripts of commit f2632e6 and run at commit 3bc0935. Nothing is signed
off: the partition's run ends SIGNOFF OPEN with 25 checks passed (slack and electrical open), and the top's
SIGNOFF FAIL with 20 passed (structure, crossings, macros, IR drop, DRC, slack, clocks and electrical failed; the
first two pass since with a corrected configuration). The top's flow at commit 84cd8b5 adds three changes made after
that run (the synthesis stage follows the partition's LEF, slew is repaired with a 15% margin, and timing is repaired
after global routing). A rebuild with them reached global routing only. Every miss stands in
`signoff/pending` and in the run records in [runs/](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 27.2 lane operations per cycle (85% of 32) | 27.94 | bench `+test=workload`, both sign-off runs |
| partition size | about 28,000 cells (sign-off plan 56,000) | 45,689 cells synthesized, 52,669 placed | partition sign-off run |
| top's own logic | about 14,000 cells (sign-off plan 28,000) | 34,699 cells placed, 6,251 of them hold cells | `vt_share.tcl` on the routed top |
| partition starting utilization | 52% | 51.9% | `make check-partition` on the stitched placement |
| partition outline | fixed at RTL freeze | die 186.84 x 145.8 um, core (2.16, 2.16)-(184.68, 143.64) | partition flow |
| top outline | 1.1:1 rectangle, fixed at RTL freeze | die 387.828 x 352.62 um (1.0998:1), core (1.08, 1.08)-(386.748, 351.54) | `top_floorplan.tcl` on the routed top |
| plain channels | at most 12 um | 11.976 um centre, 1.08 um from each partition to the spine's cells | `top_floorplan.tcl` on the routed top |
| partition setup at SS, 1.0 GHz | no negative slack | -44.3 ps on 208 endpoints (`rst_n` into the scoreboard) | partition sign-off run |
| partition hold at FF | no negative slack | -2.1 ps on 7 endpoints (return queue into bank write data) | partition sign-off run |
| partition slew | Liberty and SDC limits | 109 scan-enable pins over 320 ps at SS, worst 492 ps | partition sign-off run |
| partition DRC, LVS, routing | no violation | 0 DRC, LVS clean, 0 router violations | partition sign-off run |
| partition IR drop | 0.6% share of 3% | 0.37% | partition sign-off run |
| partition register skew | 50 ps share of 100 ps | 74.7 ps, latency 287.5 ps from its pin | partition sign-off run |
| top setup at SS | no negative slack | -125.8 ps on 111 endpoints (load-store arbiter into `ls_data`), -88.9 ps at 4 `ls_data` pins | top sign-off run |
| top hold | no negative slack | -24.6 ps at SS, -14.5 ps at FF on 129 endpoints | top sign-off run |
| top slew | Liberty and SDC limits | 143 pins over 320 ps at SS, worst 455 ps | top sign-off run |
| top IR drop | 2.4% share of 3% | VDD 5.82%, VSS 4.43% at the bump points | top sign-off run |
| top register skew and latency | within the flat limits below | 91.3 ps over the spine's registers, mean latency 721.0 ps at SS | top sign-off run |
| block power | | 407.8 mW (four partitions at 87.2 mW and the top) | top sign-off run |
| top DRC, LVS, routing | no violation | 71 markers of V7 enclosure by M7 at the north edge (281 of 1,404 windows drawn), LVS clean, 0 router violations | top sign-off run |
| flat timing | no negative slack across the hierarchy | setup -125.8 ps at SS on 256 endpoints, hold -41.7 ps at FF on 969 | `make flat-timing` on the routed top |
| insertion delay | at most 590 ps from the corner pin | 607.9 to 832.6 ps at SS, 368.5 to 516.9 ps at FF | `make clock-flat` on the routed top |
| flat skew | at most 100 ps | 142.0 ps at SS, 100.0 ps at FF | `make clock-flat` on the routed top |
| SLVT share | at most 35% of cells | partition 0.9% (485 of 52,669), top 0% | `vt_share.tcl` on both routed levels |
| manufacturability rules | zero violations of each rule | tracks 0 and padding 0 at both levels; clock layers: partition 142 shapes on 57 nets, top 15 shapes on 11 nets | `rule_check.tcl` on both routed levels |
| scan chains | at most 350 flops, none across a partition | partition 24 chains of 295 or 296; top 23 of 312 or 313 and one of 79 on `csr_clk`; all 120 chains shift on the routed netlists | `make scan-partition scan-cluster` |
| four-state simulation | no unknown control output after reset | passes, fails as it must without the `csr_ack` reset | `make fourstate fourstate-bad` |
| coverage | 90% of lines and branches | 100% and 100% | both sign-off runs |
| mutants | 85% of 30 and 70% of 20 in control | both bars met | both sign-off runs |
| sign-off of both levels | SIGNOFF PASS | partition SIGNOFF OPEN, top SIGNOFF FAIL | both sign-off runs |

Closed in this pass: scan replacement and stitching by location at both levels, both levels' clock trees, routing
and GDS, the partition's hand-off views, a whole sign-off run of each level, the four-state and scan shift simulations on the routed
netlists, flat timing and flat clock figures on the routed top, the checks of the project's own, coverage in CI, the
second review's four cases (R16 to R19 in the design review) and RTL freeze.

Open:

- Top timing. The load-store arbiter's paths into the `ls_data` register and the output pins miss setup by up to
  126 ps at the crowded east end of the spine, and 129 hold endpoints remain, mostly `ld_data` into its input
  register ([runs/top_route.rst](runs/top_route.rst)). The first top pass left out repair after global routing.
- Top IR drop: 5.82% on VDD at a queue macro at the west end and 4.43% on VSS, against the top's 2.4% share. The
  top's grid and feed points need to be reworked.
- Insertion delay and flat skew. The trunk reaches the centre at 239 ps at SS, and the spine's gated tree takes
  about 470 ps from there, so the partitions get delay buffers to match it and their registers arrive at about
  710 ps. Without them they would still arrive at about 610 ps. A faster trunk, a shallower gated tree at the top
  and a shorter tree in the partition are needed ([runs/top_clock_tree.rst](runs/top_clock_tree.rst)).
- Partition setup: `rst_n` into the scoreboard misses by 44 ps. Its budget is to come down to 400 ps, as that of
  `mem_ready` did in this pass, since the top drives it from a register with no logic after it.
- Partition hold (-2.1 ps) and the scan-enable slew misses at both levels are for a scripted ECO on the routed
  databases, not written yet.
- Top slew (143 pins), clock-pin slew at TT (34 pins up to 75.5 ps against 60), one port register 56.9 ps from the
  mean against 50, and `scan_in[4]` reaching logic without a buffer.
- The top's database holds the partition master from an earlier view, with obstructions over the partition's core
  only, because the top's synthesis stage did not list the partition's LEF. The stage lists it now; the top is to
  be rebuilt from synthesis.
- The top's own hand-off views (`make views`) have not been built from its routed database, which is to be rebuilt
  first.
- Clock layers: shapes of the clock nets off their layers where the router reaches pins, listed by `rule_check.tcl`.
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
