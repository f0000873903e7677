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

Not signed off as a block. Release 1.1 is commit ceb78c6, tagged `v1.1`
([runs/release_1.1.rst](runs/release_1.1.rst)): one `make signoff SIGNOFF_FLAGS=--record` run on a clean clone
with an empty build folder, 3 h 13 min, and the figures of the table come from it unless a row names another run.
`runs/signoff.csv` holds its recorded figures. The partition ends SIGNOFF PASS with 28 checks, as in release 1.0.
The top ends SIGNOFF FAIL with 24 passed, failing on setup, hold, slew, capacitance and one M6 spacing, with
clock-pin slew and IR drop open. Its ECO round was kept this time, and its hold repair made the worst setup path and
the capacitance misses. Release 1.0 (commit 9b1d51e, tag `v1.0`, [runs/release_1.0.rst](runs/release_1.0.rst))
was built in three invocations across three commits and carried no ECO round.

The ninth pass ([runs/ninth_pass.rst](runs/ninth_pass.rst)) changed the east end after release 1.1. Its run F
(commit 1f0f798 for the ECO round, the earlier stages as at commit 2795db6) was the design of record until the tenth
pass, built from an empty build folder in steps. The partition passed sign-off again there. The top's sign-off
failed on setup (-52.1 ps on 23 endpoints) and slew (16 pins at SS), with clock-pin slew open.

The tenth pass ([runs/tenth_pass.rst](runs/tenth_pass.rst)) let the top's repair reach SLVT and tried placement
boxes for the east end, which were withdrawn. Its run J2 (commit 27ec650, run J's routed database with the ECO round
of that commit) was the design of record until the twelfth pass. It was built in steps in one build folder, with detailed routing and the ECO
round at 6 threads, not by one `make signoff`. The top's sign-off fails on setup (-39.6 ps on 4 endpoints) and hold
(-1.3 ps at FF on one scan input), with slew, clock-pin slew and IR drop open. Routing, DRC, LVS and capacitance pass.

The eleventh pass ([runs/eleventh_pass.rst](runs/eleventh_pass.rst)) changed the merge units' RTL so that the
select of each 256-bit and-or is a register and `ls_ready` no longer reaches the skid's clock gate (design review case
S1; bench, coverage and mutants pass on it), moved the landing multiplexer between the staging macros and each
merge unit's select flops to the gates they drive after global placement, split the tree builder's widely spread
leaves, and added threshold-voltage swaps after the ECO stage's route. Its run L5 (commit d7a4905) routed globally
with no overflow and setup +0.6 ps, and entered the ECO stage at -24.0 ps on 10 endpoints after detailed routing.
On the way the partition was rebuilt from an empty build folder at commit d7a4905 and passed sign-off again
(SIGNOFF PASS, 27 passed, setup +2.1 ps, hold +5.0 ps).

The twelfth pass ([runs/twelfth_pass.rst](runs/twelfth_pass.rst)) brought run L5's routed top to sign-off. The
routed swaps now keep their wires: the resizer's swaps had dropped the wires of every net on a swapped cell, which
left 55 nets open in run L5d's LVS, so `repair_timing` only chooses the setup swaps and odb's `swapMaster` applies
them, and no database with an unrouted net is written. Slew misses get a faster twin of their driver, and the swaps
run before the ECO round, which then repairs only what they leave. Its run L8 (commit 7680169: run L5's routed
database from the eleventh pass's build, the ECO and final stages by `make final-cluster` in that build folder) is
the current design, and the table's top figures come from it unless a row names another run. It was not built by
one `make signoff`, and the partition was not built again with this pass's ECO scripts. The top's sign-off on run
L8 ends SIGNOFF OPEN with 27 checks passed and none failed, the first without a failure: it meets setup (+4.0 ps),
hold (+5.3 ps), clock-pin slew, routing, DRC and LVS, while 2 slew pins at SS and IR drop stay open and `record`
holds release 1.1's figures. The partition's sign-off on the same build folder at commit 7680169 passes (29). `make flat-timing` passes (+5.2 ps, +5.0 ps); `make clock-flat` fails at SS on
insertion delay (622.3 ps) and flat skew (110.2 ps) at row 45 of the eastern staging macro's tags. `.ci/run` on a clean clone of commit
7680169, with an empty HOME and held to 6 cores, passed in 13 min 22 s.

The third to tenth passes reworked what the first pass missed ([runs/third_pass.rst](runs/third_pass.rst),
[runs/clock_trees.rst](runs/clock_trees.rst), [runs/fourth_pass.rst](runs/fourth_pass.rst),
[runs/fifth_pass.rst](runs/fifth_pass.rst), [runs/sixth_pass.rst](runs/sixth_pass.rst),
[runs/seventh_pass.rst](runs/seventh_pass.rst), [runs/eighth_pass.rst](runs/eighth_pass.rst),
[runs/ninth_pass.rst](runs/ninth_pass.rst), [runs/tenth_pass.rst](runs/tenth_pass.rst)). Both levels' clocks are
script-built tap trees with matched clock groups and clock gates at their registers. At the top no gated tree
crosses a spine memory, a gate's matching delay stands ahead of the gate, and the trunk's wide-wire rule, three times the
minimum width, covers M6 and M7 only. The partition's placement repair splits nets of more than 32 loads and its repairs keep 20 ps of setup.
The ECO stage repairs slew, setup and hold on the routed database, with SLVT at both levels, and routes the nets
that it touches again, with the clock trunk's nets, and once more if its route ends with violations. The
top's east end merges the partitions' load/store streams by mirrored pair and feeds the load returns from one shared
bus. Its staging unit keeps each macro's head tag in a register and a copy of the arriving tag beside each macro's
rows, the M6 straps over each staging macro are cut back but for its middle pair, the `ld_` input register, the
`ls_` output register and the port buffers of both stand beside their pins, and global routing keeps no reserve on
M6.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 27.2 lane operations per cycle (85% of 32) | 28.04 | bench `+test=workload`, sign-off of both levels in release 1.1 |
| first result beat | within 9 cycles of acceptance, barring bank conflicts | 9 in all seven bench runs, no margin | `make inside` in release 1.1 (`runs/bench_nine_cycles.rst`) |
| partition size | about 28,000 cells (sign-off plan 56,000) | 45,689 cells synthesized, 52,933 placed | partition sign-off in release 1.1 |
| top's own logic | about 14,000 cells (sign-off plan 28,000) | 43,087 cells routed (17,886 LVT, 22,546 RVT, 2,655 SLVT), 5,495 hold buffers at the tree stage and 55 at global route; the ECO stage swapped 16 cells for setup, 67 for slew and 4 for hold, and its round added or resized 43; 29,588 synthesized; tenth pass run J2 had 44,778 | `make vt-share` and the flow's logs on twelfth pass run L8 (commit 7680169); tenth pass run J2 |
| partition starting utilization | 52% | 51.9% | `make check-partition` on the stitched placement, release 1.1 |
| partition outline | fixed at RTL freeze | die 186.84 x 145.8 um, core (2.16, 2.16)-(184.68, 143.64) | partition flow |
| top outline | 1.1:1 rectangle, fixed at RTL freeze | die 387.828 x 352.62 um (1.0998:1), core (1.08, 1.08)-(386.748, 351.54) | `make top-floorplan` in release 1.1 |
| plain channels | at most 12 um | 11.976 um centre, 1.08 um from each partition to the spine's cells | `make top-floorplan` in release 1.0 |
| partition setup at SS, 1.0 GHz | no negative slack | +1.85 ps (`mem_ready` into the memory queue) | partition sign-off in release 1.1, in the ninth pass and in the twelfth pass (commit 7680169) |
| partition hold at FF | no negative slack | +5.0 ps in both modes | partition sign-off in release 1.1, in the ninth pass and in the twelfth pass (commit 7680169) |
| partition slew | Liberty and SDC limits | no pin over | partition sign-off in release 1.1 |
| partition DRC, LVS, routing | no violation | 0 DRC in the 57 of 285 windows that the deck ran on, LVS clean, 0 router violations | partition sign-off in release 1.1 |
| partition IR drop | 0.6% share of 3% | within the share (0.40% at d7705f4 and 1491921) | partition sign-off in release 1.1 |
| partition register skew | 50 ps share of 100 ps | within the share (38.5 ps, latency 290.5 ps from its pin, port skew 22.1 ps at d7705f4 and 1491921) | partition sign-off in release 1.1 |
| top setup at SS | no negative slack | +4.0 ps (`ls_ready` into the `ls_` output register's clock gates), +119.2 ps at TT, +181.3 ps at FF. Run L5e, the swaps without a round, read +1.4 ps; tenth pass run J2 -39.6 ps on 4 of 22,067 endpoints, run F -52.1 ps on 23, release 1.1 -89.4 ps on 117, release 1.0 -90.7 ps on 104, the first pass -125.8 ps on 111 | twelfth pass run L8 (commit 7680169); run L5e; tenth pass run J2; ninth pass run F; release 1.1; release 1.0; first pass's sign-off run |
| top hold | no negative slack | +5.3 ps at FF, +13.1 ps at TT, in both modes; run L5e +4.6 ps, tenth pass run J2 -1.3 ps at FF on 1, release 1.1 -5.1 ps at FF on 1, release 1.0 -6.2 ps on 17, the first pass -24.6 ps at SS on 129 | twelfth pass run L8 (commit 7680169); run L5e; tenth pass run J2; release 1.1; release 1.0; first pass's sign-off run |
| top slew and capacitance | Liberty and SDC limits | 2 pins over 320 ps at SS (worst 373.9 ps, a buffer that the ECO round put on the landing multiplexer's output), none at TT or FF; no capacitance miss. Run L5e had 17, 6 and 7, run J2 23, 5 and 10, run F 16, 3 and 3, release 1.1 46 slew pins and 6 capacitance pins, release 1.0 69 slew pins, the first pass 143 | twelfth pass run L8 (commit 7680169); run L5e; tenth pass run J2; ninth pass run F; release 1.1; release 1.0; first pass's sign-off run |
| top IR drop | 2.4% share of 3% | VDD 2.71% (18.9 mV at the west end's queue macro, a cell of the top alone, where the specification's 3% is met), VSS within the share; on the sixth pass's probe B 2.08% at the partitions' nodes, 2.48% with the partition's own; the first pass read VDD 5.82%, VSS 4.43% | twelfth pass run L8 (commit 7680169), as in tenth pass run J2; sign-off on the sixth pass's probe B (`runs/seventh_pass.rst`); first pass's sign-off run |
| top register skew and latency | within the flat limits below | 91.3 ps over the spine's registers, mean latency 721.0 ps at SS | the first pass's top sign-off run; the release's clock check reports only its misses |
| block power | | 415.0 mW (four partitions at 87.7 mW and the top) | twelfth pass run L8 (commit 7680169) |
| top DRC, LVS, routing | no violation | 0 DRC markers in the 281 of 1,404 windows that the deck ran on, LVS clean, routing check passed; run L5e had one M3 spacing that run L5's detailed route had left, run L5d 55 open nets from the resizer's swaps, runs G and J of the tenth pass 8 and 12 spacings to the clock trunk, release 1.1 one | twelfth pass run L8 (commit 7680169); runs L5e and L5d; tenth pass runs G and J; release 1.1 |
| top global routing | no overflow | 0 overflow after 10 iterations, setup +0.6 ps and hold +7.3 ps after repair; slew repair to 70% of the limit there stopped on GRT-0232 (run L6); placement boxes at the east end overflowed by 8,293 and 214 and were withdrawn | eleventh pass run L5 (commit d7a4905), the global route of run L8; run L6; tenth pass runs H2 and K |
| flat timing | no negative slack across the hierarchy | setup +5.2 ps at SS, hold +5.0 ps at FF, no failing endpoint; run L5e read +4.8 ps and +4.6 ps, run J2 -39.6 ps on 4 and -1.3 ps on 1, run F -52.1 ps and +5.0 ps, release 1.1 -84.2 ps on 114 and -5.1 ps on 1, the first pass -132.1 ps on 291 and -13.2 ps on 158 | `make flat-timing` on twelfth pass run L8 (commit 7680169), with the partition's sign-off of the same commit; run L5e; tenth pass run J2; ninth pass run F; release 1.1; the first pass's routed databases |
| insertion delay | at most 590 ps from the corner pin | 622.3 ps at SS (a tag register of row 45 of the eastern staging macro; earliest 449.6 ps), 380.6 ps at FF; run L5e read 631.2 ps, run J2 602.9 ps, run G 588.1 ps, run F 594.8 ps, release 1.1 600.0 ps, the first pass up to 841.8 ps | `make clock-flat` on twelfth pass run L8 (commit 7680169); run L5e; tenth pass runs J2 and G; ninth pass run F; release 1.1; the first pass's routed top |
| flat skew | at most 100 ps | 110.2 ps at SS, 66.7 ps at FF; run L5e read 117.5 ps at SS, run J2 68.4 ps, run F 95.6 ps, release 1.1 79.3 ps, the first pass 137.5 ps | `make clock-flat` on twelfth pass run L8 (commit 7680169); run L5e; tenth pass run J2; ninth pass run F; release 1.1; the first pass's routed top |
| SLVT share | at most 35% of cells | partition 1.9% (984 of 52,933), top 6.2% (2,655 of 43,087) | `make vt-share` on twelfth pass run L8 (commit 7680169) |
| manufacturability rules | zero violations of each rule | tracks 0 and padding 0 at both levels; clock layers: partition 333 shapes on 53 nets, top 43 on 6 nets (374 in run J2, whose ECO round routed the trunk's nets again, 36 in run L5e, 42 in release 1.1) | `make rule-check` on twelfth pass run L8 (commit 7680169); run L5e; tenth pass run J2; release 1.1 |
| scan chains | at most 350 flops, none across a partition | partition 24 chains of 295 or 296 (7,099 flops); top 32 chains (9,753 flops) of 312 or 313 and 79 on `csr_clk`; all 128 chains of the block shift with their lengths and polarity | `make scan-partition` in release 1.1, `make scan-cluster` on twelfth pass run L8 (commit 7680169) |
| four-state simulation | no unknown control output after reset | passes, fails as it must without the `csr_ack` reset | `make fourstate fourstate-bad` in release 1.1 |
| coverage | 90% of lines and branches | passes at both levels | sign-off of both levels in release 1.1 |
| mutants | 85% of 30 and 70% of 20 in control | partition catches 28 of 30 and 17 of 20 in control (27 and 17 before the loads phase that catches `exec_slot.sv` line 116). Five survive. `exec_lane.sv` lines 97 and 107 and `exec_pipeline.sv` line 172 are equivalent for ops within the op format, `exec_slot.sv` line 201 is equivalent at the block's ports, and `exec_slot.sv` line 179, a swap one cycle late, is open. The top passes with three survivors in the partition's RTL, each equivalent | partition's function checks on commit ff95ae2; top's sign-off in release 1.1 |
| sign-off of both levels | SIGNOFF PASS | partition SIGNOFF PASS, 29 passed; top SIGNOFF OPEN, 27 passed, none failed; open: electrical (2 slew pins at SS), ir (VDD 2.71%) and record, whose figures are release 1.1's | twelfth pass run L8 (commit 7680169, pending rows of commit 809cf5b), with the partition's sign-off of commit 7680169 on the eleventh pass's partition database in the same build folder |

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

Closed in the eighth pass: the top's ECO round routes in a session of its own and recovers from DRT-1231 (its
round was kept in release 1.1), the clock trunk's wide wires at three times the minimum width pass the deck, and one
`make signoff` run at one commit from an empty build folder made release 1.1.

Closed in the ninth pass: the staging's row tags, now fed from a copy of the arriving tag beside each macro
(reviewed as T1 to T3); the `ld_data` setup path, the capacitance misses and the hold miss that the ECO's delay
cells had made at the `ld_` pins, now that the port buffers stand at their pins; output setup at `ls_data`; the M6
spacing; and the partition's mutant at `exec_slot.sv` line 116, caught by a new bench phase. CI on a clean clone of
commit 022f556, with an empty HOME and held to 6 cores, passed in 13 min 9 s. The top's own sign-off figures of
`runs/signoff.csv` are still those of release 1.1, which fails the `record` check until the next release run.

Closed in the tenth pass: the top's repair reaches SLVT, as the plan allows (7.2% of its cells); the `ls_` output
register's inputs no longer make the top's worst class alone; the ECO round routes the clock trunk's nets with the
changed ones and routes again after violations, so the spacings to the trunk are gone, and none of its three rounds
in this pass stopped on DRT-1231. CI on a clean clone of commit
51ae0ac, with an empty HOME and held to 6 cores, passed in 16 min 24 s.

Closed in the twelfth pass (run L8, commit 7680169): the top's setup at SS (+4.0 ps) and hold (+5.3 ps at FF) in
sign-off, so their pending rows are gone; the clock-pin slew at TT (37.6 ps at most, against 60), whose row is gone
too; the top's routing check, with the violation that run L5's route had left routed again by the ECO round; and the
ECO stage's routed swaps, which keep every wire and write no database with an unrouted net.

Open (each with its figure in `signoff/pending`):

- The top is not signed off ([runs/twelfth_pass.rst](runs/twelfth_pass.rst)).
- `runs/signoff.csv` still holds release 1.1's figures, so the top's `record` check fails until a release run
  records the current design; run L8 was built in steps from run L5's routed database.
- Slew: 2 pins at SS in run L8, none at TT or FF: `wire13019/A` at 373.9 ps, a buffer that the ECO round put on the
  landing multiplexer's output `u_ld_staging.landing_data[223]`, whose route the round made longer (27.4 fF against
  22.4 fF), and that net's driver at 320.8 ps. The swaps alone (run L5e) left 17 pins at SS.
- Insertion delay and flat skew at SS: 622.3 ps at a tag register of row 45 of the eastern staging macro (limit
  590) and 110.2 ps of flat skew (limit 100) in run L8 (`make clock-flat`; FF passes at 380.6 ps and 66.7 ps; run
  L5e, with the same tree and no ECO round, read 631.2 ps and 117.5 ps). The eleventh pass's leaf move made that
  row's clock group 37 ps later than the rest: its registers run from the channel between the SW and SE partitions
  into the spine, and its gate stands in that channel. The tree has to be built again for it; no run of this pass
  changed the tree.
- Top IR drop: VDD 2.71% in run L8 at the west end's queue macro, as in release 1.1, run F and run J2 (11.8 mV of 18.9 mV in the M9
  mesh on probe B). The specification's 3% is met at every point, with the partition's own 0.40% added over the
  partitions, but the locked limit holds the whole top to the 2.4% share. A grid with twice the M5 straps over the
  queue macros would leave about 2.47%.
- Clock layers: 333 shapes on 53 nets in the partition and 43 on 6 nets in the top off their layers in run L8
  (374 in run J2, whose ECO round routed the trunk's nets again, 36 in run L5e without a round). The detailed router
  leaves the guides; guides rewritten after global routing took a trial only from 337 to 293.
- Hold buffers: 5,028 in the partition and 5,550 in the top's flow in run L8 (5,495 at the tree stage, 55 at global route),
  from the tap tree and the gates at their registers.
- The nine-cycle rule is met with no margin, so a bank conflict on top of its worst case goes past 9 cycles; the
  requirement excepts bank conflicts.
- Mutant survivors: the three of the top's draw, in the partition's RTL (`exec_pipeline.sv` line 92,
  `exec_op_decode.sv` line 24, `exec_slot.sv` line 123), are equivalent and have no test. The reasons are in
  [doc/verification.rst](doc/verification.rst). The partition's own draw leaves five survivors after the loads
  phase that catches `exec_slot.sv` line 116. Four are equivalent for well-formed programs at the block's ports
  (`exec_lane.sv` lines 97 and 107, `exec_pipeline.sv` line 172 and `exec_slot.sv` line 201). The fifth,
  `exec_slot.sv` line 179, delays a swap by one cycle, which no check can see, and stays open.

## Tools

The flow needs the machine's installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout. The ASAP7 platform is taken from
`$FLOW_HOME/platforms/asap7` and none of its files are copied here.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test (`make ci`), three jobs side by side: bench, coverage and mutants of the top; the partition bench with the four-state and inside checks; the partition flow through global placement with its floorplan check, and early sign-off of both levels |
| `make signoff` | both levels to GDS with their views, `signoff run` at each level and the project's own scripts; the last line names what failed |
| `make views` | hand-off views of both levels in `build/views` with a manifest: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, the rule script and the rule check's results; stops when the top's LEF obstructs a reserved M7 track |
| `make inside` | the nine-cycle check over the bench runs and the full-staging bench, inside the block |
| `make final-partition`, `make final-cluster` | a level to GDS, in `build/orfs` |
| `make abstract-partition` | the partition's LEF and Liberty views (slow, typical, fast), one corner a session |
| `make scan-partition`, `make scan-cluster`, `make fourstate` | the scan shift and four-state simulations |
| `make check-partition` | floorplan and scan targets of the placed partition |
| `make scan-ports`, `make flat-timing`, `make clock-flat`, `make rule-check`, `make lef-tracks`, `make vt-share` | the project's own checks on the final databases (`doc/checks.rst`) |

A stage is rebuilt only when the content of its inputs changes. `build/` may be a link to a cache folder.
