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

Not signed off as a block, and release 1.0 has not been made. The partition is signed off by the command: its build
ends SIGNOFF PASS with 28 checks, first at commit d7705f4 and again, with the same figures, from clean clones at
commits 1491921 (sixth pass) and 8c5e7a1 (seventh pass), recorded in `runs/signoff.csv`. Of the project's own
checks on it only the clock-layer rule fails. The top is not signed off. The seventh pass's release run built it
with `make` from a clean clone of commit 8c5e7a1 and routed it with 0 violations, and its ECO stage then stopped
twice on faults of the stage's own script (GRT-0232, then DRT-1231), each fixed in commits 856c975 and 9b1d51e. The
run continues from the same build folder at commit 9b1d51e ([runs/seventh_pass.rst](runs/seventh_pass.rst)). Its
routed top reads setup -90.7 ps on 106 endpoints and hold -6.2 ps on 16 before the ECO stage, with the stage's own
extraction. The last sign-off figures of a routed top are those of probe B of the sixth pass. Rows of the table that
name the first full pass (scripts of commit f2632e6, run at commit 3bc0935, SIGNOFF FAIL with 20 passed) have no
newer routed figure.

The third to sixth passes reworked what the first pass missed ([runs/third_pass.rst](runs/third_pass.rst),
[runs/clock_trees.rst](runs/clock_trees.rst), [runs/fourth_pass.rst](runs/fourth_pass.rst),
[runs/fifth_pass.rst](runs/fifth_pass.rst), [runs/sixth_pass.rst](runs/sixth_pass.rst)). Both levels' clocks are
script-built tap trees with matched clock groups and clock gates at their registers. At the top no gated tree
crosses a spine memory, a gate's matching delay stands ahead of the gate, and the trunk's wide-wire rule covers M6
and M7 only. The partition's placement repair splits nets of more than 32 loads and its repairs keep 20 ps of setup.
The ECO stage repairs slew, setup and hold on the routed database and routes the nets that it touches again. The
top's east end merges the partitions' load/store streams by mirrored pair and feeds the load returns from one shared
bus. Its staging unit keeps each macro's head tag in a register, the M6 straps over each staging macro are cut back
but for its middle pair, the `ld_` input register stands beside its pins, and global routing keeps no reserve on
M6.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 27.2 lane operations per cycle (85% of 32) | 28.04 | bench `+test=workload`, partition sign-off run at d7705f4 |
| first result beat | within 9 cycles of acceptance, barring bank conflicts | 9 in all seven bench runs, no margin | `make inside` (`runs/bench_nine_cycles.rst`) |
| partition size | about 28,000 cells (sign-off plan 56,000) | 45,689 cells synthesized, 52,933 placed | partition sign-off runs at d7705f4 and 1491921 |
| top's own logic | about 14,000 cells (sign-off plan 28,000) | 34,699 cells placed, 6,251 of them hold cells | `vt_share.tcl` on the first pass's routed top |
| partition starting utilization | 52% | 51.9% | `make check-partition` on the stitched placement |
| partition outline | fixed at RTL freeze | die 186.84 x 145.8 um, core (2.16, 2.16)-(184.68, 143.64) | partition flow |
| top outline | 1.1:1 rectangle, fixed at RTL freeze | die 387.828 x 352.62 um (1.0998:1), core (1.08, 1.08)-(386.748, 351.54) | `top_floorplan.tcl` on the routed top |
| plain channels | at most 12 um | 11.976 um centre, 1.08 um from each partition to the spine's cells | `top_floorplan.tcl` on the routed top |
| partition setup at SS, 1.0 GHz | no negative slack | +1.85 ps (`mem_ready` into the memory queue) | partition sign-off runs at d7705f4 and 1491921 |
| partition hold at FF | no negative slack | +5.0 ps in both modes | partition sign-off runs at d7705f4 and 1491921 |
| partition slew | Liberty and SDC limits | no pin over, worst 270.4 ps at SS against 320 ps | partition sign-off runs at d7705f4 and 1491921 |
| partition DRC, LVS, routing | no violation | 0 DRC, LVS clean, 0 router violations | partition sign-off runs at d7705f4 and 1491921 |
| partition IR drop | 0.6% share of 3% | 0.40% | partition sign-off runs at d7705f4 and 1491921 |
| partition register skew | 50 ps share of 100 ps | 38.5 ps, latency 290.5 ps from its pin, port skew 22.1 ps | partition sign-off runs at d7705f4 and 1491921 |
| top setup at SS | no negative slack | -90.7 ps on 106 endpoints with the ECO stage's extraction, the staging's row tags (-2.6 ps on 3 at global route). Sign-off on the sixth pass's probe B read -272.9 ps on 162 of 22,209 endpoints, worst `scan_in[58]`, whose functional setup is no longer checked. The first pass read -125.8 ps on 111 | release run at 8c5e7a1, routed (`runs/seventh_pass.rst`); run of part of the sign-off checks on the sixth pass's probe B; first pass's sign-off run |
| top hold | no negative slack | -10.2 ps at FF on 1 endpoint (a scan path into the west pair's skid); the first pass read -24.6 ps at SS on 129 | run of part of the sign-off checks on the sixth pass's probe B; first pass's sign-off run |
| top slew | Liberty and SDC limits | 13 pins over 320 ps at SS, worst 817.8 ps, and one pin at 38.8 fF against 23.0 fF; the first pass had 143 pins over | run of part of the sign-off checks on the sixth pass's probe B; first pass's sign-off run |
| top IR drop | 2.4% share of 3% | VDD 2.70% (18.9 mV at the west end's queue macro, a cell of the top alone, where the specification's 3% is met), 2.08% at the partitions' nodes (2.48% with the partition's own); VSS within the share; the first pass read VDD 5.82%, VSS 4.43% | run of part of the sign-off checks on the sixth pass's probe B; first pass's sign-off run |
| top register skew and latency | within the flat limits below | 91.3 ps over the spine's registers, mean latency 721.0 ps at SS | top sign-off run |
| block power | | 413.6 mW (four partitions at 87.7 mW and the top) | run of part of the sign-off checks on the sixth pass's probe B |
| top DRC, LVS, routing | no violation | 1 M3 spacing violation at the eastern staging macro, left by the ECO stage's routing; the deck and LVS not run on it. The first pass had 71 markers of V7 enclosure by M7 at the north edge, LVS clean | run of part of the sign-off checks on the sixth pass's probe B; first pass's sign-off run |
| top global routing | no overflow | 0 overflow after 10 iterations | release run at 8c5e7a1 (`runs/seventh_pass.rst`) |
| flat timing | no negative slack across the hierarchy | setup -91.6 ps at SS on 123 endpoints, hold -10.2 ps at FF on 9; the first pass read -132.1 ps on 291 and -13.2 ps on 158 | `make flat-timing` at commit c3fa20c on the sixth pass's probe B (`runs/seventh_pass.rst`); the first pass's routed databases |
| insertion delay | at most 590 ps from the corner pin | 631.3 ps at SS (a staging row register), 392.9 ps at FF; the seventh pass's latest group mean 586.6 ps with placed parasitics; the first pass read up to 841.8 ps | `make clock-flat` at commit c3fa20c on the sixth pass's probe B; tree stage of the release run; the first pass's routed top |
| flat skew | at most 100 ps | 106.3 ps at SS, 69.7 ps at FF; the seventh pass's 404 group means within 45.0 ps with placed parasitics; the first pass read 137.5 ps at SS | `make clock-flat` at commit c3fa20c on the sixth pass's probe B; tree stage of the release run; the first pass's routed top |
| SLVT share | at most 35% of cells | partition 1.9% (984 of 52,933), top 0% | `make vt-share` on the fifth partition build and the first pass's top |
| manufacturability rules | zero violations of each rule | tracks 0 and padding 0 at both levels; clock layers: partition 333 shapes on 53 nets, top 34 on 11 nets | `make rule-check` on the fifth partition build and the first pass's top |
| scan chains | at most 350 flops, none across a partition | partition 24 chains of 295 or 296, all shift on the fifth build's netlist; top 32 chains (9,741 flops), longest 312, stitched in the fifth pass and not shifted since the east end was reworked | `make scan-partition`; the fifth pass's stitching log |
| four-state simulation | no unknown control output after reset | passes, fails as it must without the `csr_ack` reset | `make fourstate fourstate-bad` |
| coverage | 90% of lines and branches | 100% and 100% | partition sign-off runs at d7705f4 and 1491921 |
| mutants | 85% of 30 and 70% of 20 in control | partition 90% and 85%; top 90% and 100%, three survivors in the partition's RTL, each equivalent | partition sign-off run at d7705f4; `signoff run --only lock,design,bench,coverage,mutants` on the top at commit 42fb2ae |
| sign-off of both levels | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF FAIL in the first pass, and on probe B 5 of the 11 checks run passed (lock, placement, grid, parasitics, power), with ir open and routing, slack, clocks and electrical failed (macros failed only on a pending row that no longer applied, since removed) | partition at d7705f4 and 1491921, top at 3bc0935; run of part of the sign-off checks on the sixth pass's probe B |

Closed in the first pass: scan replacement and stitching by location at both levels, both levels' clock trees,
routing and GDS, the partition's hand-off views, a whole sign-off run of each level, the four-state and scan shift
simulations on the routed netlists, flat timing and flat clock figures on the routed top, the project's own checks,
coverage in CI, the second review's four cases (R16 to R19) and RTL freeze.

Closed in the third pass: the flat check's lost boundary parasitics, the review of the reworked clock plan and east
end (C1 to C3, E1 to E3), the R4 case in a bench of its own, the nine-cycle check over every bench run, and the east
end's wire budget.

Closed in the fourth pass: the partition's sign-off (setup, hold and slew at every corner), the ECO stage's repair
of the routed database, the clock-layer rule's allowance at a pin, which the plan and the check now state, and the
CI time: with its three jobs side by side, `.ci/run` on a clean clone of commit 507b229 passed in 19 min 54 s,
with a global route of the top running beside it (25.8 min before). On commit 82f067d, with an empty HOME and held
to 6 of the 15 cores by `taskset` beside a detailed route of the partition, it passed in 19 min 27 s.

Closed in the fifth pass: the top's global routing (no overflow), the clock trees that crossed the staging
macros, and the staging unit's drain depth (a registered head tag per macro, reviewed as H1 and H2).

Closed in the sixth pass: the partition's sign-off, reproduced from a clean clone; the three mutant survivors,
each shown equivalent; and the top's detailed routing, which a probe of the current scripts finished with 0
violations once the wide-wire rule covered only M6 and M7 and the M6 straps were cut 1 um past the staging macros.
The clock-gate enables that missed setup at global routing met in one probe and missed by 15.6 ps in the other.

Closed in the seventh pass: the scan ports' functional setup, which no design could meet, is false in `func` and
backed by a check that every scan input reaches only SI pins (`make scan-ports`); the flat scripts read SPEF files of
different dividers; the top's clock gates drive their registers without a tree only within 30 um; the ECO stage
keeps setup-critical nets out of margin repair, limits its incremental global route, finds pins without access in
its log and drops a round that leaves more misses than it found. The partition passed sign-off again from a clean
clone, and the top routed with 0 violations from the same clean build.

Open (each with its figure in `signoff/pending`):

- The top is not signed off, and the release run's top has not reached sign-off
  ([runs/seventh_pass.rst](runs/seventh_pass.rst)).
- Top setup with routed parasitics: -90.7 ps on 106 endpoints in the release run before its ECO stage, all at the
  staging's row tags. The tag array (1,536 registers and their select) is placed in the middle of the spine, about
  200 um from the tag register at the east edge, and the rows' gates clock it 110 ps before the tag register. The
  estimate at the tree stage put the same path at +43.7 ps. The fix is the tag array's place or one more register
  stage for the tag, which needs review and tests. The ECO stage finds no threshold-voltage swap at the top, with
  or without the SLVT Liberty loaded.
- Insertion delay and flat skew at SS: 631.3 ps and 106.3 ps on probe B, both set by the staging rows, whose
  clock gates then drove their registers without a tree. The tree stage's placed estimate is 40 to 60 ps late
  against the routed clock, more at the partition pins than at the spine's taps.
- Top IR drop: VDD 2.70% on probe B at the west end's queue macro, 11.8 mV of its 18.9 mV in the M9 mesh. The
  specification's 3% is met at every point, with the partition's own 0.40% added over the partitions, but the
  locked limit holds the whole top to the 2.4% share. A grid with twice the M5 straps over the queue macros would
  leave about 2.47%.
- Clock layers: 333 shapes in the partition (again in the sixth build) and 20 on 6 nets in the top's probe B off
  their layers (34 in the first pass). The
  detailed router leaves the guides; guides rewritten after global routing took a trial only from 337 to 293.
- Hold buffers: 5,028 in the partition and 5,479 in the top's sixth build (5,377 in the probe), from the tap tree
  and the gates at their registers.
- The nine-cycle rule is met with no margin, so a bank conflict on top of its worst case goes past 9 cycles; the
  requirement excepts bank conflicts.
- Mutant survivors: the three of the top's last draw, in the partition's RTL (`exec_pipeline.sv` line 92,
  `exec_op_decode.sv` line 24, `exec_slot.sv` line 123), are equivalent and have no test. The reasons are in
  [doc/verification.rst](doc/verification.rst).
- `make views` has not been run on the final databases, and no release has been made. The release runs of the
  sixth and seventh passes did not reach the top's final database.

## Tools

The flow needs the machine's installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout. The ASAP7 platform is taken from
`$FLOW_HOME/platforms/asap7` and none of its files are copied here.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test (`make ci`), three jobs side by side: bench, coverage and mutants of the top; the partition bench with the four-state and inside checks; the partition flow through global placement with its floorplan check, and early sign-off of both levels |
| `make signoff` | both levels to GDS with their views, `signoff run` at each level and the project's own scripts; the last line names what failed |
| `make views` | hand-off views of both levels in `build/views` with a manifest: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, the rule script and the rule check's results |
| `make inside` | the nine-cycle check over the bench runs and the full-staging bench, inside the block |
| `make final-partition`, `make final-cluster` | a level to GDS, in `build/orfs` |
| `make abstract-partition` | the partition's LEF and Liberty views (slow, typical, fast), one corner a session |
| `make scan-partition`, `make scan-cluster`, `make fourstate` | the scan shift and four-state simulations |
| `make check-partition` | floorplan and scan targets of the placed partition |
| `make scan-ports`, `make flat-timing`, `make clock-flat`, `make rule-check`, `make vt-share` | the project's own checks on the final databases (`doc/checks.rst`) |

A stage is rebuilt only when the content of its inputs changes. `build/` may be a link to a cache folder.
