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

Not signed off as a block. Release 1.0 is commit 9b1d51e, tagged `v1.0`
([runs/release_1.0.rst](runs/release_1.0.rst)): the figures of the table come from its `make signoff
SIGNOFF_FLAGS=--record` run unless a row names another run, and `runs/signoff.csv` holds its recorded figures. The
partition ends SIGNOFF PASS with 28 checks, as at commits d7705f4 and 1491921. The top ends SIGNOFF FAIL with 22
passed, failing on setup, hold, slew and DRC and on a crossing entry and three pending rows that later commits
settled, with clock-pin slew and IR drop open. The run started from a clean clone of commit 8c5e7a1 with an empty
build folder. The top's ECO stage stopped twice on faults of its own script, and the checkout moved to the fixes
(856c975, then 9b1d51e) while the build folder and every stage with unchanged inputs were kept. The ECO round of the
last run was dropped, so the top's final database carries no ECO repairs.

The third to seventh passes reworked what the first pass missed ([runs/third_pass.rst](runs/third_pass.rst),
[runs/clock_trees.rst](runs/clock_trees.rst), [runs/fourth_pass.rst](runs/fourth_pass.rst),
[runs/fifth_pass.rst](runs/fifth_pass.rst), [runs/sixth_pass.rst](runs/sixth_pass.rst),
[runs/seventh_pass.rst](runs/seventh_pass.rst)). Both levels' clocks are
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
| sustained throughput | at least 27.2 lane operations per cycle (85% of 32) | 28.04 | bench `+test=workload`, sign-off of both levels in release 1.0 |
| first result beat | within 9 cycles of acceptance, barring bank conflicts | 9 in all seven bench runs, no margin | `make inside` in release 1.0 (`runs/bench_nine_cycles.rst`) |
| partition size | about 28,000 cells (sign-off plan 56,000) | 45,689 cells synthesized, 52,933 placed | partition sign-off runs at d7705f4 and 1491921 |
| top's own logic | about 14,000 cells (sign-off plan 28,000) | 44,791 cells routed, 6,223 of them hold buffers (5,786 at the tree stage, 437 at global route); 31,969 synthesized | `make vt-share` and the flow's logs in release 1.0 |
| partition starting utilization | 52% | 51.9% | `make check-partition` on the stitched placement, release 1.0 |
| partition outline | fixed at RTL freeze | die 186.84 x 145.8 um, core (2.16, 2.16)-(184.68, 143.64) | partition flow |
| top outline | 1.1:1 rectangle, fixed at RTL freeze | die 387.828 x 352.62 um (1.0998:1), core (1.08, 1.08)-(386.748, 351.54) | `make top-floorplan` in release 1.0 |
| plain channels | at most 12 um | 11.976 um centre, 1.08 um from each partition to the spine's cells | `make top-floorplan` in release 1.0 |
| partition setup at SS, 1.0 GHz | no negative slack | +1.85 ps (`mem_ready` into the memory queue) | partition sign-off runs at d7705f4 and 1491921 |
| partition hold at FF | no negative slack | +5.0 ps in both modes | partition sign-off runs at d7705f4 and 1491921 |
| partition slew | Liberty and SDC limits | no pin over, worst 270.4 ps at SS against 320 ps | partition sign-off runs at d7705f4 and 1491921 |
| partition DRC, LVS, routing | no violation | 0 DRC, LVS clean, 0 router violations | partition sign-off runs at d7705f4 and 1491921 |
| partition IR drop | 0.6% share of 3% | 0.40% | partition sign-off runs at d7705f4 and 1491921 |
| partition register skew | 50 ps share of 100 ps | 38.5 ps, latency 290.5 ps from its pin, port skew 22.1 ps | partition sign-off runs at d7705f4 and 1491921 |
| top setup at SS | no negative slack | -90.7 ps on 104 of 22,086 endpoints, the staging's row tags (-2.6 ps on 3 after the flow's global-route repair); the first pass read -125.8 ps on 111 | release 1.0; first pass's sign-off run |
| top hold | no negative slack | -6.2 ps at FF on 17 of 22,212 endpoints, scan paths between staging rows, left by the dropped ECO round; the first pass read -24.6 ps at SS on 129 | release 1.0; first pass's sign-off run |
| top slew | Liberty and SDC limits | 69 pins over 320 ps at SS (worst 386.1 ps), 17 at TT and FF, no pin over its capacitance; the dropped ECO round had taken the slew misses to 12; the first pass had 143 pins over | release 1.0; first pass's sign-off run |
| top IR drop | 2.4% share of 3% | VDD 2.71% (19 mV at the west end's queue macro, a cell of the top alone, where the specification's 3% is met), VSS within the share; on the sixth pass's probe B 2.08% at the partitions' nodes, 2.48% with the partition's own; the first pass read VDD 5.82%, VSS 4.43% | release 1.0; sign-off on the sixth pass's probe B (`runs/seventh_pass.rst`); first pass's sign-off run |
| top register skew and latency | within the flat limits below | 91.3 ps over the spine's registers, mean latency 721.0 ps at SS | the first pass's top sign-off run; the release's clock check reports only its misses |
| block power | | 413.9 mW (four partitions at 87.7 mW and the top) | release 1.0 |
| top DRC, LVS, routing | no violation | 0 router violations; LVS clean; the deck, on 281 of the die's 1,404 windows, marks 4 M6.W.3 and 4 M7.W.3 (twice the minimum width, on the clock trunk's wide wires) and no V7.M7.EN.1 (71 in the first pass) | release 1.0 |
| top global routing | no overflow | 0 overflow after 10 iterations | release 1.0 |
| flat timing | no negative slack across the hierarchy | setup -90.7 ps at SS on 100 endpoints, hold -6.2 ps at FF on 22; the first pass read -132.1 ps on 291 and -13.2 ps on 158 | `make flat-timing` on release 1.0; the first pass's routed databases |
| insertion delay | at most 590 ps from the corner pin | 603.1 ps at SS (a staging row register; earliest 456.0 ps in `u_part_nw`), 389.6 ps at FF; the first pass read up to 841.8 ps | `make clock-flat` on release 1.0; the first pass's routed top |
| flat skew | at most 100 ps | 81.6 ps at SS, 68.5 ps at FF; the first pass read 137.5 ps at SS | `make clock-flat` on release 1.0; the first pass's routed top |
| SLVT share | at most 35% of cells | partition 1.9% (984 of 52,933), top 0% (44,791 cells, all LVT) | `make vt-share` in release 1.0 |
| manufacturability rules | zero violations of each rule | tracks 0 and padding 0 at both levels; clock layers: partition 333 shapes on 53 nets, top 24 on 6 nets | `make rule-check` in release 1.0 |
| scan chains | at most 350 flops, none across a partition | partition 24 chains of 295 or 296 (7,099 flops); top 32 chains (9,741 flops) of 311 or 312 and 79 on `csr_clk`; all 128 chains of the block shift with their lengths and polarity | `make scan-partition`, `make scan-cluster` in release 1.0 |
| four-state simulation | no unknown control output after reset | passes, fails as it must without the `csr_ack` reset | `make fourstate fourstate-bad` in release 1.0 |
| coverage | 90% of lines and branches | 100% and 100% | partition sign-off runs at d7705f4 and 1491921 |
| mutants | 85% of 30 and 70% of 20 in control | partition 90% and 85%, with three survivors of 30 (`exec_lane.sv` lines 97 and 107, `exec_slot.sv` line 116) and three of 20 in control (`exec_pipeline.sv` line 172, `exec_slot.sv` lines 179 and 201) that have no better test; top 90% and 100%, three survivors in the partition's RTL, each equivalent | partition sign-off in release 1.0; top sign-off in release 1.0 |
| sign-off of both levels | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF FAIL, 22 passed; failed: crossings, routing, drc, slack, electrical; open: ir, clocks | release 1.0 |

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

- The top is not signed off ([runs/release_1.0.rst](runs/release_1.0.rst)).
- Top setup: -90.7 ps on 104 endpoints in release 1.0, all at the staging's row tags. The tag array (1,536 registers
  and their select) is placed in the middle of the spine, about 200 um from the tag register at the east edge, and
  the rows' gates clock it 110 ps before the tag register. The estimate at the tree stage put the same path at +43.7
  ps. The fix is the tag array's place or one more register stage for the tag, which needs review and tests. The ECO
  stage finds no threshold-voltage swap at the top, with or without the SLVT Liberty loaded.
- Insertion delay at SS: 603.1 ps in release 1.0 at a staging row register, 13 ps over 590 ps. Flat skew passes at
  both corners (81.6 ps at SS). The tree stage's placed estimate is 40 to 60 ps late against the routed clock, more
  at the partition pins than at the spine's taps.
- Top IR drop: VDD 2.71% in release 1.0 at the west end's queue macro (2.70% on probe B, 11.8 mV of its 18.9 mV in
  the M9 mesh). The specification's 3% is met at every point, with the partition's own 0.40% added over the
  partitions, but the locked limit holds the whole top to the 2.4% share. A grid with twice the M5 straps over the
  queue macros would leave about 2.47%.
- Clock layers: 333 shapes on 53 nets in the partition and 24 on 6 nets in the top off their layers in release 1.0
  (34 in the first pass). The detailed router leaves the guides; guides rewritten after global routing took a trial
  only from 337 to 293.
- Hold buffers: 5,028 in the partition and 6,223 in the top of release 1.0 (5,786 at the tree stage, 437 at global
  route), from the tap tree and the gates at their registers.
- The nine-cycle rule is met with no margin, so a bank conflict on top of its worst case goes past 9 cycles; the
  requirement excepts bank conflicts.
- Mutant survivors: the three of the top's draw, in the partition's RTL (`exec_pipeline.sv` line 92,
  `exec_op_decode.sv` line 24, `exec_slot.sv` line 123), are equivalent and have no test. The reasons are in
  [doc/verification.rst](doc/verification.rst). The partition's own draw leaves six survivors (`exec_lane.sv` lines
  97 and 107, `exec_slot.sv` lines 116, 179 and 201, `exec_pipeline.sv` line 172), which pass its score but have
  neither a better test nor an argument of equivalence yet.
- Release 1.0 was built in three invocations of `make signoff` in one build folder across commits 8c5e7a1, 856c975
  and 9b1d51e, not in one run at one commit. Its top carries no ECO repairs, because the ECO stage's second detailed
  route, in the session that the first left on DRT-1231, does not recover.
- Clock trunk width: the wide-wire rule doubles the width on M6 and M7, and the deck forbids even multiples of the
  minimum width there (M6.W.3, M7.W.3).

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
