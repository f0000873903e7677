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

Not signed off as a block. The current design is run Q2 of the fifteenth pass
([runs/fifteenth_pass.rst](runs/fifteenth_pass.rst)), and the table's figures come from it unless a row names
another run. Its partition is run M's of the thirteenth pass ([runs/thirteenth_pass.rst](runs/thirteenth_pass.rst)),
built from an empty build folder at commits 6d53974 and b2205b8 and signed off at commit a6db035, and kept since by
its stages' input digests. Run Q's top was built from run M's placed database by `make final-cluster`, at commit
ad23961 up to the ECO stage (run Q), and at commit 2e05783 for the route repair and final stages (run Q2), and
signed off with `--record` at commit 2e05783, whose recorded figures `runs/signoff.csv` holds. The partition ends SIGNOFF PASS (28
passed, run M). The top ends SIGNOFF OPEN with 27 passed and none failed: it meets setup (+6.9 ps at SS), hold
(+3.1 ps at FF), routing, DRC and LVS, while slew (1 pin at SS by 1.0 ps, none at TT or FF) and IR drop (VDD 2.70%
against the locked 2.4%) stay open. `make flat-timing` passes (+6.9 ps, +3.1 ps); `make clock-flat` passes flat skew at
both corners (85.4 ps at SS, 68.7 ps at FF) and insertion delay at FF (382.2 ps), and fails insertion delay at SS
(603.1 ps at row 40 of the eastern staging macro's tags, limit 590); `make rule-check` fails on the clock layers
(19 shapes on 6 top nets, 333 on 53 partition nets) and passes tracks and padding; `make views` wrote the views of
both levels and `make lef-tracks` passes. `.ci/run` on a clean clone of commit f56a0a5, with an empty HOME and held
to 12 cores, passed in 13 min 47 s (on commit ad23961, held to 6 cores, in 17 min 20 s).

Against run L8 of the twelfth pass, the best run before the staging and abstract mends (issue 28), run Q2 is better
on slew (1 pin at SS against 2, none at TT or FF), insertion delay at SS (603.1 against 622.3 ps), flat skew (85.4
against 110.2 ps) and the top's clock shapes off their layers (19 against 43), and its IR drop equals run M's
(2.70%). Run Q, signed off first at commit 1ef668a, left 4 slew pins at SS: the inputs of placement buffers at the
spine's west end, each the one load of a BUFx3 about 170 um away, which the route repair stage of run Q2 gives a
BUFx6f.

The fourteenth pass ([runs/fourteenth_pass.rst](runs/fourteenth_pass.rst)) raised the clock trunk's repeater and
centre buffer 4 um above the H-tree's buffers (run N and run P, neither signed off). The fifteenth pass keeps that,
takes M7 out of the trunk's wide rule, puts the latest gated groups' clock cells on SLVT after the tree stage's
repair, repairs slew after global routing to 75% of the limit, and routes again the nets of the violations that the
standing database carries when the ECO stage drops its round, with its slew pins' buffer drivers at twice the drive.

Release 1.1 is commit ceb78c6, tagged `v1.1` ([runs/release_1.1.rst](runs/release_1.1.rst)): one
`make signoff SIGNOFF_FLAGS=--record` run on a clean clone with an empty build folder, 3 h 13 min. The partition
ended SIGNOFF PASS with 28 checks, as in release 1.0. The top ended SIGNOFF FAIL with 24 passed, failing on setup,
hold, slew, capacitance and one M6 spacing, with clock-pin slew and IR drop open. Release 1.0 (commit 9b1d51e, tag
`v1.0`, [runs/release_1.0.rst](runs/release_1.0.rst)) was built in three invocations across three commits and
carried no ECO round.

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
database from the eleventh pass's build, the ECO and final stages by `make final-cluster` in that build folder) was
the design of record until the thirteenth pass. It was not built by one `make signoff`, and the partition was not built again with this pass's ECO scripts. The top's sign-off on run
L8 ended SIGNOFF OPEN with 27 checks passed and none failed, the first without a failure: it meets setup (+4.0 ps),
hold (+5.3 ps), clock-pin slew, routing, DRC and LVS, while 2 slew pins at SS and IR drop stayed open and `record`
held release 1.1's figures. The partition's sign-off on the same build folder at commit 7680169 passed (29). `make flat-timing` passed (+5.2 ps, +5.0 ps); `make clock-flat` failed at SS on
insertion delay (622.3 ps) and flat skew (110.2 ps) at row 45 of the eastern staging macro's tags. `.ci/run` on a clean clone of commit
7680169, with an empty HOME and held to 6 cores, passed in 13 min 22 s.

The third to tenth passes reworked what the first pass missed ([runs/third_pass.rst](runs/third_pass.rst),
[runs/clock_trees.rst](runs/clock_trees.rst), [runs/fourth_pass.rst](runs/fourth_pass.rst),
[runs/fifth_pass.rst](runs/fifth_pass.rst), [runs/sixth_pass.rst](runs/sixth_pass.rst),
[runs/seventh_pass.rst](runs/seventh_pass.rst), [runs/eighth_pass.rst](runs/eighth_pass.rst),
[runs/ninth_pass.rst](runs/ninth_pass.rst), [runs/tenth_pass.rst](runs/tenth_pass.rst)). Both levels' clocks are
script-built tap trees with matched clock groups and clock gates at their registers. At the top no gated tree
crosses a spine memory, a gate's matching delay stands ahead of the gate, gated groups still more than 15 ps late
after the match get SLVT clock cells, and the trunk's wide-wire rule, three times the minimum width, covers M6 only. The partition's placement repair splits nets of more than 32 loads and its repairs keep 20 ps of setup.
The ECO stage repairs slew, setup and hold on the routed database, with SLVT at both levels, and routes the nets
that it touches again, with the clock trunk's nets, and once more if its route ends with violations. At the top,
the repair after global routing aims at 75% of the slew limit, and a stage after the ECO stage routes again the nets
of the violations that the standing database carries. The
top's east end merges the partitions' load/store streams by mirrored pair and feeds the load returns from one shared
bus. Its staging unit keeps each macro's head tag in a register and a copy of the arriving tag beside each macro's
rows, the M6 straps over each staging macro are cut back but for its middle pair, the `ld_` input register, the
`ls_` output register and the port buffers of both stand beside their pins, and global routing keeps no reserve on
M6.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 27.2 lane operations per cycle (85% of 32) | 28.04 | bench `+test=workload`, sign-off of both levels in run M (commit a6db035), as in release 1.1 |
| first result beat | within 9 cycles of acceptance, barring bank conflicts | 9 in all eight bench runs, no margin | `make inside` in run M (commit eb64c3d; `runs/bench_nine_cycles.rst`) |
| partition size | about 28,000 cells (sign-off plan 56,000) | 45,689 cells synthesized, 52,933 placed | partition sign-off and `make vt-share` in run M |
| top's own logic | about 14,000 cells (sign-off plan 28,000) | 43,366 cells routed (17,825 LVT, 22,666 RVT, 2,875 SLVT), 29,626 synthesized; 5,318 hold buffers at the tree stage, whose late gated groups got 152 SLVT clock cells, and 512 slew buffers at global route; the ECO stage swapped 38 cells for setup, 19 for slew and 31 for hold, and dropped its round; run M had 43,321, twelfth pass run L8 43,087 | `make vt-share`, sign-off and the flow's logs on run Q2 (commit 2e05783); run M; twelfth pass run L8 |
| partition starting utilization | 52% | 51.9% | `make check-partition` in run M |
| partition outline | fixed at RTL freeze | die 186.84 x 145.8 um, core (2.16, 2.16)-(184.68, 143.64) | partition flow |
| top outline | 1.1:1 rectangle, fixed at RTL freeze | die 387.828 x 352.62 um (1.0998:1), core (1.08, 1.08)-(386.748, 351.54) | `make top-floorplan` in run M |
| plain channels | at most 12 um | 11.976 um centre, 1.08 um from each partition to the spine's cells | `make top-floorplan` in run M |
| partition setup at SS, 1.0 GHz | no negative slack | +2.1 ps; release 1.1 and the ninth and twelfth passes read +1.85 ps (`mem_ready` into the memory queue) | partition sign-off in run M (commit a6db035); release 1.1 |
| partition hold at FF | no negative slack | +5.0 ps in both modes | partition sign-off in run M (commit a6db035) |
| partition slew | Liberty and SDC limits | no pin over | partition sign-off in run M (commit a6db035) |
| partition DRC, LVS, routing | no violation | DRC, LVS and the routing check pass | partition sign-off in run M (commit a6db035) |
| partition IR drop | 0.6% share of 3% | VDD 0.40%, VSS 0.38% | partition sign-off in run M (commit a6db035) |
| partition register skew | 50 ps share of 100 ps | within the share (38.5 ps, port skew 22.1 ps) | partition sign-off in run M (commit a6db035) |
| top setup at SS | no negative slack | +6.9 ps, +111.3 ps at TT, +165.3 ps at FF. Run M read +2.8 ps, twelfth pass run L8 +4.0 ps, tenth pass run J2 -39.6 ps on 4 of 22,067 endpoints, release 1.1 -89.4 ps on 117, release 1.0 -90.7 ps on 104, the first pass -125.8 ps on 111 | run Q2 (commit 2e05783); run M (commit a6db035); twelfth pass run L8; tenth pass run J2; release 1.1; release 1.0; first pass's sign-off run |
| top hold | no negative slack | +3.1 ps at FF, +7.9 ps at TT, in both modes; run M +2.3 ps, run L8 +5.3 ps, tenth pass run J2 -1.3 ps at FF on 1, release 1.1 -5.1 ps at FF on 1, release 1.0 -6.2 ps on 17, the first pass -24.6 ps at SS on 129 | run Q2 (commit 2e05783); run M; twelfth pass run L8; tenth pass run J2; release 1.1; release 1.0; first pass's sign-off run |
| top slew and capacitance | Liberty and SDC limits | 1 pin over 320 ps at SS (`u_ld_staging.bus_data[137]$_DFF_P_/D` at 321.0 ps), none at TT or FF; no capacitance miss. Run Q had 4 at SS, run M 5, 2 and 2, run L8 2, 0 and 0, run J2 23, 5 and 10, release 1.1 46 slew pins and 6 capacitance pins, release 1.0 69 slew pins, the first pass 143 | run Q2 (commit 2e05783); run Q2 (commit 2e05783); run M (commit a6db035); twelfth pass run L8; tenth pass run J2; release 1.1; release 1.0; first pass's sign-off run |
| top IR drop | 2.4% share of 3% | VDD 2.70% (18.9 mV at the west end's queue macro, a cell of the top alone, where the specification's 3% is met), VSS within the share; on the sixth pass's probe B 2.08% at the partitions' nodes, 2.48% with the partition's own; the first pass read VDD 5.82%, VSS 4.43% | run Q2 (commit 2e05783), as in run M and twelfth pass run L8; sign-off on the sixth pass's probe B (`runs/seventh_pass.rst`); first pass's sign-off run |
| top register skew and latency | within the flat limits below | 91.3 ps over the spine's registers, mean latency 721.0 ps at SS | the first pass's top sign-off run; the release's clock check reports only its misses |
| block power | | 415 mW (four partitions at 87.7 mW and the top); run M 414.9 mW | run Q2 (commit 2e05783); run M (commit a6db035) |
| top DRC, LVS, routing | no violation | DRC passes in the 281 of 1,404 windows that the deck ran on, LVS clean, routing check passed; run Q's main route left one M3 spacing, which the route repair stage routed away; run L5e had one M3 spacing that run L5's detailed route had left, run L5d 55 open nets from the resizer's swaps, runs G and J of the tenth pass 8 and 12 spacings to the clock trunk, release 1.1 one | run Q2 (commit 2e05783); twelfth pass runs L5e and L5d; tenth pass runs G and J; release 1.1 |
| top global routing | no overflow | 0 overflow after 10 iterations with M2 at 20%, M4 at 5% and M7 at 10% reserve, setup +0.8 ps and hold +6.7 ps after repair; with the SLVT clock cells swapped ahead of the tree stage's repair, 631 overflow (run Q's first tree); run M: with 25%, 10% and 15% the same placement overflowed by 716 and stopped on GRT-0116 | run Q (commit ad23961); run M (commits b2205b8 and 6d53974) |
| flat timing | no negative slack across the hierarchy | setup +6.9 ps at SS, hold +3.1 ps at FF, no failing endpoint; run M read +2.8 ps and +2.3 ps, run L8 +5.2 ps and +5.0 ps, run J2 -39.6 ps on 4 and -1.3 ps on 1, release 1.1 -84.2 ps on 114 and -5.1 ps on 1, the first pass -132.1 ps on 291 and -13.2 ps on 158 | `make flat-timing` on run Q2 (commit 2e05783); run M; twelfth pass run L8; tenth pass run J2; release 1.1; the first pass's routed databases |
| insertion delay | at most 590 ps from the corner pin | 603.1 ps at SS (a tag register of row 40 of the eastern staging macro; earliest 453.3 ps), 382.2 ps at FF; run M read 624.1 ps, run L8 622.3 ps, run J2 602.9 ps, run G 588.1 ps, run F 594.8 ps, release 1.1 600.0 ps, the first pass up to 841.8 ps | `make clock-flat` on run Q2 (commit 2e05783); run M; twelfth pass run L8; tenth pass runs J2 and G; ninth pass run F; release 1.1; the first pass's routed top |
| flat skew | at most 100 ps | 85.4 ps at SS (a scheduler register of the west end to row 40 of the eastern staging macro), 68.7 ps at FF; run M read 102.7 ps at SS, run L8 110.2 ps, run J2 68.4 ps, run F 95.6 ps, release 1.1 79.3 ps, the first pass 137.5 ps | `make clock-flat` on run Q2 (commit 2e05783); run M; twelfth pass run L8; tenth pass run J2; ninth pass run F; release 1.1; the first pass's routed top |
| SLVT share | at most 35% of cells | partition 1.9% (984 of 52,933), top 6.6% (2,875 of 43,366) | `make vt-share` on run Q2 (partition of run M) |
| manufacturability rules | zero violations of each rule | tracks 0 and padding 0 at both levels; clock layers: partition 333 shapes on 53 nets, top 19 on 6 nets (run M 297, run L8 43, run J2 374, whose ECO rounds also routed the trunk's nets again); the top's abstract obstructs none of the 1,515 reserved M7 tracks | `make rule-check` and `make lef-tracks` (by `make views`) on run Q2 (commit 2e05783); run M; twelfth pass run L8; tenth pass run J2 |
| scan chains | at most 350 flops, none across a partition | partition 24 chains of 295 or 296 (7,099 flops); top 32 chains (9,765 flops), 31 of 312 or 313 and one of 79 on `csr_clk`; all 128 chains of the block shift with their lengths and polarity | `make scan-partition` and `make scan-cluster` on run M |
| four-state simulation | no unknown control output after reset | passes, fails as it must without the `csr_ack` reset | `make fourstate fourstate-bad` in run M (commit a6db035) |
| coverage | 90% of lines and branches | passes at both levels | sign-off of both levels in run M (commit a6db035) |
| mutants | 85% of 30 and 70% of 20 in control | partition catches 28 of 30 and 17 of 20 in control (27 and 17 before the loads phase that catches `exec_slot.sv` line 116). Five survive. `exec_lane.sv` lines 97 and 107 and `exec_pipeline.sv` line 172 are equivalent for ops within the op format, `exec_slot.sv` line 201 is equivalent at the block's ports, and `exec_slot.sv` line 179, a swap one cycle late, is open. The top passes with three survivors in the partition's RTL, each equivalent | partition's function checks on commit ff95ae2; top's sign-off in run M (commit a6db035) |
| sign-off of both levels | SIGNOFF PASS | partition SIGNOFF PASS, 28 passed; top SIGNOFF OPEN, 27 passed, none failed; open: electrical (1 slew pin at SS) and ir (VDD 2.70%) | the partition's sign-off of run M (commit a6db035); run Q2's top with `--record` at commit 2e05783 |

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
`runs/signoff.csv` stayed those of release 1.1 until run M recorded its own.

Closed in the tenth pass: the top's repair reaches SLVT, as the plan allows (7.2% of its cells); the `ls_` output
register's inputs no longer make the top's worst class alone; the ECO round routes the clock trunk's nets with the
changed ones and routes again after violations, so the spacings to the trunk are gone, and none of its three rounds
in this pass stopped on DRT-1231. CI on a clean clone of commit
51ae0ac, with an empty HOME and held to 6 cores, passed in 16 min 24 s.

Closed in the twelfth pass (run L8, commit 7680169): the top's setup at SS (+4.0 ps) and hold (+5.3 ps at FF) in
sign-off, so their pending rows are gone; the clock-pin slew at TT (37.6 ps at most, against 60), whose row is gone
too; the top's routing check, with the violation that run L5's route had left routed again by the ECO round; and the
ECO stage's routed swaps, which keep every wire and write no database with an unrouted net.

Closed in the thirteenth pass (run M): a load return sent without a credit into a full staging memory no longer
overwrites a staged beat, so only that beat can be lost, with the bench's overrun run to show it; the top's
hand-off LEF leaves the 1,515 reserved M7 tracks open and `make views` stops when one is obstructed; both levels
were built again from an empty build folder and the top's setup, hold, routing, DRC and LVS met in sign-off, with
`runs/signoff.csv` recorded from that run.

Closed in the fifteenth pass (run Q2): issue 28's bar of run L8's figures, which run Q2 meets on every listed miss;
flat skew at both corners (85.4 ps at SS, 68.7 ps at FF); and a stage that routes again the violations that the
standing database carries when the ECO stage drops its round, and gives its slew pins' buffer drivers twice the
drive. The top's clock shapes off their layers fell from 297 to 19 once the trunk's wide rule left M7, whose
reserved-track blockages left no room for it, and stay open.

Open (each with its figure in `signoff/pending`):

- The top is not signed off ([runs/fifteenth_pass.rst](runs/fifteenth_pass.rst)).
- Slew: 1 pin at SS in run Q2, `u_ld_staging.bus_data[137]$_DFF_P_/D` at 321.0 ps (limit 320), behind a logic
  cell, which the route repair stage does not resize; none at TT or FF.
- Insertion delay at SS: 603.1 ps at a tag register of row 40 of the eastern staging macro (limit 590) in run Q2
  (`make clock-flat`; FF passes at 382.2 ps, and flat skew passes at both corners, 85.4 and 68.7 ps). The staging
  rows' registers spread from the spine into the SW/SE channel, and the latest groups still stood about 570 to 584 ps
  after the SLVT clock cells by the tree stage's estimate, against the partitions' registers at 570.1 ps; the
  routed arrival adds about 20 ps to them.
- Top IR drop: VDD 2.70% in run Q2 at the west end's queue macro, as in run M, release 1.1 and runs F, J2 and L8 (11.8
  mV of 18.9 mV in the M9 mesh on probe B). The specification's 3% is met at every point, with the partition's own
  0.40% added over the partitions, but the locked limit holds the whole top to the 2.4% share. A grid with twice the
  M5 straps over the queue macros would leave about 2.47%.
- Clock layers: 333 shapes on 53 nets in the partition and 19 on 6 nets in the top off their layers in run Q2. At the
  top, 9 are the H-tree arms' drops to the partition pins, which run on M5, the pins' layer, under M7 guides; the
  rest are pads and stubs of the trunk buffers' via stacks beyond the plan's allowance. The partition's detailed
  router leaves the guides; guides rewritten after global routing took a trial only from 337 to 293.
- Hold buffers in run Q2's top: 5,318 at the tree stage and 1 at global route; in run M's partition 5,134 (5,028 at
  the tree stage, 106 at global route), from the tap tree and the gates at their registers.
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
