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

Not signed off. The partition's fourth build (scripts of commit b2f0c77, signed off at commit 99173ed and recorded
in `runs/signoff.csv`) ends SIGNOFF FAIL with 25 checks passed: setup and slew are open, and LVS failed only on a
pending row that the run showed to be fixed (the row is removed since). The top's last whole run is the first full
pass's (scripts of commit f2632e6, run at commit 3bc0935, SIGNOFF FAIL with 20 passed). The table gives the
partition's figures from its fourth build and the top's from the first pass.

The third pass, at commit 6af926e and after, reworked what those runs missed, and none of it is signed off yet
([runs/third_pass.rst](runs/third_pass.rst), [runs/clock_trees.rst](runs/clock_trees.rst)). The clock distribution
of both levels is now a script-built tap tree with matched clock groups, and the top's trunk has one repeater on
the spine. The top's east end merges the partitions' load/store streams by mirrored pair and feeds the load returns
from one shared bus, which takes the wires across the spine's east cut from 1,598 to 690, and the top has 32 scan
chains. The top's power grid is rebuilt, the partition's `scan_en` has a tree built by location, `rst_n` into a
partition has a 400 ps budget, a scripted ECO stage follows routing, and the flat timing check now stitches the
nets that cross a partition port. The partition was routed once with these changes (0 violations) and is being
built again from synthesis; the top has been built through global routing on the earlier partition views only.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 27.2 lane operations per cycle (85% of 32) | 27.94; 28.04 with the reworked east end | bench `+test=workload`, both sign-off runs; `signoff run --only bench` at commit e36b968 |
| first result beat | within 9 cycles of acceptance, barring bank conflicts | 9 in all seven bench runs, no margin | `make inside` (`runs/bench_nine_cycles.rst`) |
| partition size | about 28,000 cells (sign-off plan 56,000) | 45,689 cells synthesized, 52,736 placed | partition sign-off run, fourth build |
| top's own logic | about 14,000 cells (sign-off plan 28,000) | 34,699 cells placed, 6,251 of them hold cells | `vt_share.tcl` on the routed top |
| partition starting utilization | 52% | 51.9% | `make check-partition` on the stitched placement |
| partition outline | fixed at RTL freeze | die 186.84 x 145.8 um, core (2.16, 2.16)-(184.68, 143.64) | partition flow |
| top outline | 1.1:1 rectangle, fixed at RTL freeze | die 387.828 x 352.62 um (1.0998:1), core (1.08, 1.08)-(386.748, 351.54) | `top_floorplan.tcl` on the routed top |
| plain channels | at most 12 um | 11.976 um centre, 1.08 um from each partition to the spine's cells | `top_floorplan.tcl` on the routed top |
| partition setup at SS, 1.0 GHz | no negative slack | -16.1 ps on 104 endpoints (`u_pipeline.execute_beat` into the lanes' E2 registers); -44.3 ps in the second build | partition sign-off run, fourth build |
| partition hold at FF | no negative slack | +4.2 ps (met); -2.1 ps on 7 endpoints in the second build | partition sign-off run, fourth build |
| partition slew | Liberty and SDC limits | 52 pins over 320 ps at SS, worst 394 ps; 109 scan-enable pins in the second build | partition sign-off run, fourth build |
| partition DRC, LVS, routing | no violation | 0 DRC, LVS clean, 0 router violations (the run's LVS verdict failed on a pending row that it showed fixed) | partition sign-off run, fourth build |
| partition IR drop | 0.6% share of 3% | 0.40% | partition sign-off run, fourth build |
| partition register skew | 50 ps share of 100 ps | 33.5 ps, latency 298.6 ps from its pin; 74.7 ps in the second build | partition sign-off run, fourth build |
| top setup at SS | no negative slack | -125.8 ps on 111 endpoints (load-store arbiter into `ls_data`), -88.9 ps at 4 `ls_data` pins | top sign-off run |
| top hold | no negative slack | -24.6 ps at SS, -14.5 ps at FF on 129 endpoints | top sign-off run |
| top slew | Liberty and SDC limits | 143 pins over 320 ps at SS, worst 455 ps | top sign-off run |
| top IR drop | 2.4% share of 3% | VDD 5.82%, VSS 4.43% at the bump points | top sign-off run |
| top register skew and latency | within the flat limits below | 91.3 ps over the spine's registers, mean latency 721.0 ps at SS | top sign-off run |
| block power | | 407.8 mW (four partitions at 87.2 mW and the top) | top sign-off run |
| top DRC, LVS, routing | no violation | 71 markers of V7 enclosure by M7 at the north edge (281 of 1,404 windows drawn), LVS clean, 0 router violations | top sign-off run |
| flat timing | no negative slack across the hierarchy | setup -132.1 ps at SS on 291 endpoints, hold -13.2 ps at FF on 158, with the check corrected in the third pass (-125.8 and -41.7 ps before) | `make flat-timing` on the first pass's routed databases |
| insertion delay | at most 590 ps from the corner pin | 623.3 to 841.8 ps at SS, 377.5 to 516.9 ps at FF (corrected check) | `make clock-flat` on the first pass's routed top |
| flat skew | at most 100 ps | 137.5 ps at SS, 90.5 ps at FF (corrected check) | `make clock-flat` on the first pass's routed top |
| SLVT share | at most 35% of cells | partition 0.9% (485 of 52,669), top 0% | `vt_share.tcl` on both routed levels |
| manufacturability rules | zero violations of each rule | tracks 0 and padding 0 at both levels; clock layers: partition 142 shapes on 57 nets, top 15 shapes on 11 nets | `rule_check.tcl` on both routed levels |
| scan chains | at most 350 flops, none across a partition | partition 24 chains of 295 or 296; top 23 of 312 or 313 and one of 79 on `csr_clk`; all 120 chains shift on the routed netlists | `make scan-partition scan-cluster` |
| four-state simulation | no unknown control output after reset | passes, fails as it must without the `csr_ack` reset | `make fourstate fourstate-bad` |
| coverage | 90% of lines and branches | 100% and 100% | both sign-off runs |
| mutants | 85% of 30 and 70% of 20 in control | both bars met | both sign-off runs |
| sign-off of both levels | SIGNOFF PASS | partition SIGNOFF OPEN, top SIGNOFF FAIL | both sign-off runs |

Closed in the first pass: scan replacement and stitching by location at both levels, both levels' clock trees,
routing and GDS, the partition's hand-off views, a whole sign-off run of each level, the four-state and scan shift
simulations on the routed netlists, flat timing and flat clock figures on the routed top, the project's own checks,
coverage in CI, the second review's four cases (R16 to R19) and RTL freeze.

Closed in the third pass: the flat check's lost boundary parasitics (the first pass's hold misses across the
hierarchy came from them), the review of the reworked clock plan and east end (C1 to C3, E1 to E3), the R4 case in
a bench of its own, the nine-cycle check over every bench run, and the east end's wire budget.

Open (each with its figure in `signoff/pending`):

- The partition misses setup by 16.1 ps on 104 endpoints and has 52 slew pins over the limit at SS, with no repair
  after routing.
- The top has not been rebuilt through routing on the new partition. Its first rebuild crashed in detailed placement
  on the lane regions, which now guide global placement only. Its tree stage then left the spine's gated groups
  spread over 150 ps, the staging's row gates 130 ps after the target, because one gate root served 142 gates.
- Insertion delay. The placed estimates put the partition pins 264 to 273 ps after the corner pin and the
  partition's registers about 300 ps after its pin, which leaves no margin under 590 ps for the latest groups.
- Top IR drop on VDD at the west end's queue macros: 3.27% in a probe of the new grid, against the top's 2.4%.
- Top global routing with the reworked east end: 712 overflowed edges after 5 extra iterations, at the middle of the
  NW and NE edges and beside the staging macros.
- The ECO stage makes no repair. Its form that added cells and routed the touched nets crashed the detailed router,
  and its form that swapped threshold voltages left the swapped cells' nets without wires.
- The tap tree raised the partition's hold buffers from 1,258 to 5,629.
- Clock layers: the rule's allowance where a trunk reaches a pin is not settled, and the check is unchanged.
- CI runs about 27 minutes against the 20 aimed at, and now also runs the checks inside the block.
- The nine-cycle rule is met with no margin, so a bank conflict on top of its worst case goes past 9 cycles; the
  requirement excepts bank conflicts.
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
| `make views` | hand-off views of both levels in `build/views` with a manifest: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, the rule script and the rule check's results |
| `make inside` | the nine-cycle check over the bench runs and the full-staging bench, inside the block |
| `make final-partition`, `make final-cluster` | a level to GDS, in `build/orfs` |
| `make abstract-partition` | the partition's LEF and Liberty views (slow, typical, fast), one corner a session |
| `make scan-partition`, `make scan-cluster`, `make fourstate` | the scan shift and four-state simulations |
| `make check-partition` | floorplan and scan targets of the placed partition |

A stage is rebuilt only when the content of its inputs changes. `build/` may be a link to a cache folder.
