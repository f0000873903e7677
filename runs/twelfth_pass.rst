Twelfth pass: routed swaps that keep their wires, slew swaps and the ECO order
============================================================================

This pass took up the eleventh pass's run L5c, whose hold swap session had stopped on a segmentation fault, and
brought run L5's routed top to sign-off. Figures are at SS with 5% OCV and hold at FF unless a line says otherwise;
ECO figures are on the routed parasitics that the stage extracts. The partition was not built again: its results and
its sign-off from the eleventh pass's rebuild at commit d7a4905 (SIGNOFF PASS, 27 passed) stand in each build folder.
The ECO scripts that both levels share changed in this pass (the routed swap sessions, and the round's second route
of the main route's violation nets; ``ECO_SWAPS_FIRST`` is set for the top only), and the partition was not built
again with them.

===  ========  ===========================================================================================
run  commit    change
===  ========  ===========================================================================================
L5d  0764935   run L5c's routed database with its setup swaps, the hold swap with the path ends' pins taken
               first; final and sign-off by hand in a copy of the build folder
L6   ec702b7   run L5's tree, slew repaired to 70% of the limit after global routing
L5e  79a0ff8   run L5's routed database (its ECO round dropped, as in L5b and L5c), the setup swaps chosen by
               repair_timing and applied by swapMaster, slew swaps, hold swaps; final and sign-off by hand
L7   79a0ff8   the same ECO stage by ``make final-cluster`` in the build folder of run L5
L8   7680169   run L5's routed database, the ECO stage with the swaps first and the round after them, which
               also routes again the nets of the main route's violations
===  ========  ===========================================================================================

The hold swap's crash (L5d)
---------------------------

The hold swap procedure took the path ends of ``find_timing_paths`` and, for each, read the setup slack of the pins
on its path. The first slack query freed the other path ends, and reading the second end stopped the session
(``sta::Path::minMax`` in the stack, ``Signal 11 received``). Commit 0764935 takes every path's pins before any
slack query. On run L5c's database the session then swapped 4 start flops to their slower twins and took hold from
-0.3 ps to +4.6 ps, setup staying at +5.2 ps.

Run L5d finished that database and ran the top's sign-off on it. LVS failed: ``55 of 44977 nets open``, for example
``net6643 (load_slew6645/Y on M1 at 143.163 154.674 um does not reach _37197_/A)``. The open nets were the nets of
the swapped cells, which had wires in ``5_3_fillcell.odb`` and none in ``6_final.odb``. A probe on run L5's routed
database then settled which swap drops wires::

    eco_unrouted_nets at start: 0
    signal nets without wire after start/end incremental: 0
    after _39751_ AND3x1_ASAP7_75t_L net6330:yes _12354_:yes _12357_:yes ...   (odb swapMaster, three cells)
    rt swapped _24466_ net5885:none {u_ls_arbiter.grant_data\[28\]:none} _13573_:none _10960_:none
    repair_timing swapped 13
    eco_unrouted_nets after repair_timing: 47

odb's ``swapMaster`` keeps a cell's wires; the resizer's swap inside ``repair_timing`` destroys the wires of every net
on the cell, and an incremental global route left open drops them as well. Without an incremental route started
first, ``repair_timing`` stopped on a segmentation fault in ``grt::GlobalRouter::addDirtyNet``. Commit 451c459
therefore lets the setup session only choose its swaps with ``repair_timing`` and write them to a list, and a
session of its own applies the list with ``swapMaster``; each session starts and ends an incremental global route
before any swap, which routes nothing; and no session writes a database with a signal or clock net left without
wires (``eco_unrouted_nets``, which counted the 47 nets above on the bad case). Commit 79a0ff8 mends an ``exit``
that the first attempt at run L5e stopped on.

Slew on the routed top (L6, slew swaps)
---------------------------------------

Run L5's routed parasitics put 110 pins over the 320 ps limit, worst ``u_ld_staging.bus_data[229]`` D at 466.4 ps.
They are weak drivers on nets of 80 to 90 um: the landing multiplexer's AO21x1 cells to the bus register, the merge
units' NAND2x1 grant cells to their skid registers, the schedulers' INVx1 operand drivers. The repair after global
routing had passed them at 85% of the limit. A probe compared each pin's routed slew with its placed estimate: 1.15
to 1.84 times, 1.43 on average.

Run L6 (commit ec702b7) repaired slew to 70% after global routing. The repair found 483 pins and inserted 711
buffers on 391 nets (run L5: 124 pins, 173 buffers on 112 nets), setup repair then met (+0.1 ps), and the
incremental global route after it stopped: ``[ERROR GRT-0232] Routing congestion too high``. Commit 8611124 returns
to 85%.

Commit d0d4cb3 adds slew swaps on the routed database instead: a pin over the limit gets a faster twin of its net's
driver (RVT to LVT, LVT to SLVT), which keeps every wire, undone where hold at the driver's output falls under the
3 ps margin. On run L5's database, after the setup swaps, 67 swaps took slew from 110 pins to 17. A probe that also
swapped the cell ahead of a driver already at SLVT swapped 6 more and left the same 17 pins, so it was not kept.

Run L5e and run L7
------------------

Run L5e applies the swaps of commit 79a0ff8 to run L5's routed database, whose ECO round is dropped as in runs L5b
and L5c (its route left two nets of 731 and 741 um)::

    eco standing, setup: setup -24.0 ps on 10 endpoints, hold -0.3 ps on 1 endpoints, 110 slew pins
    eco routed swaps for setup: 16 chosen, applied in a session of their own
    eco after routed setup_apply swaps: setup 5.2 ps on 0 endpoints, hold -0.3 ps on 1 endpoints, 110 slew pins
    eco after routed slew swaps: setup 5.2 ps on 0 endpoints, hold -0.3 ps on 1 endpoints, 17 slew pins
    eco after routed hold swaps: setup 5.2 ps on 0 endpoints, hold 4.6 ps on 0 endpoints, 17 slew pins

Run L7 ran the same ECO stage and the final stage by ``make final-cluster`` in run L5's build folder, from its routed
database, and its final netlist and DEF are the same as run L5e's, byte for byte. The sign-off of run L5e
(``signoff run signoff/exec_cluster.toml -j 6``) read::

    SIGNOFF FAIL exec_cluster (not signed off): 23 passed; failed: routing, slack, clocks, levels; open: ir,
    electrical, record

- setup +1.4 ps at SS (``ls_ready`` into the ``ls_`` output register's clock gates), +117.3 ps at TT, +180.2 ps at
  FF; hold +4.6 ps at FF (staging row registers), +10.8 ps at TT, +17.8 ps at SS, in both modes. The ``slack``
  check fails only because the pending rows for setup and hold found nothing to fail: ``nothing fails under the
  pending row exec_cluster:slack:setup/func/SS: remove the row``.
- clock-pin slew at TT 37.6 ps at most (limit 60, 0 of 9,765 pins over), port skew 32.1 ps at SS: the ``clocks``
  check fails only on its pending row, as above.
- slew: 17 pins at SS, worst ``place4304/A`` at 341.0 ps and ``u_ld_staging.bus_data[229]`` D at 340.3 ps, 11 of them
  the B2 pins of the east pair unit's and-or on one BUFx5 net of 54 loads (327 to 336 ps); 6 pins at TT and 7 at FF,
  up to 325.6 ps.
- routing: one M3 spacing, ``u_ld_staging.g_macro[0].u_staging.u_macro`` and ``net5690`` at (307.305, 199.735) um,
  the one violation that run L5's detailed route left after its 20 iterations.
- IR: VDD 2.71% (18.9 mV at the queue macro ``g_sched[0]``), against the locked 2.4%, as in every run since release
  1.1.
- levels: the partition's sign-off report in that build folder predated the merge units' RTL change; the rebuild's
  report (commit d7a4905) was put there for run L7's sign-off.
- LVS, DRC, power (415.0 mW), gate simulation, crossings, equivalence and the rest passed.

The project's checks on run L5e's databases (with the partition's sign-off of commit d7a4905):

- ``make flat-timing``: setup +4.8 ps at SS and hold +4.6 ps at FF, 0 failing endpoints: passes.
- ``make clock-flat``: fails at SS. Insertion delay 631.2 ps at ``u_ld_staging.g_macro[1].g_row[45].row_tag_q[9]``
  (limit 590), earliest 450.9 ps, and flat skew 117.5 ps late (limit 100). At FF it passes: 385.3 ps and 69.7 ps.
  Row 45 of the eastern staging macro is the group that the eleventh pass's leaf move made the latest (627.8 ps in
  run L4, 626.6 in run L5): its registers run from the channel between the SW and SE partitions into the spine, and
  its gate stands in that channel.
- ``make vt-share``: top 6.2% SLVT (2,654 of 43,046 cells), partition 1.9%: passes.
- ``make rule-check``: tracks and padding pass at both levels; clock layers 36 shapes on 6 top nets (374 in run J2,
  whose ECO round routed the trunk's nets again) and 333 on 53 partition nets.
- ``make top-floorplan`` and ``make scan-ports`` pass.

The ECO order (L8)
------------------

Run L5's ECO round started from 110 slew pins and 10 setup misses, rebuffered 178 nets in the east end (56 over the
limit, 122 under it at the 85% margin) and resized or added 239 cells, and its route left the two long nets. Commit
911f316 runs the swaps first, on the routed database, and the round after them on what they leave, with slew
repaired to 95% of the limit (set on the top's ECO command line, since ``route.mk`` is an input of routing).
Commit 7680169 has the round route again the nets of the violations that the main detailed route left.

Run L8 ran the ECO and final stages by ``make final-cluster`` in run L5's build folder, from its routed database.
The swaps gave the figures of run L5e, and the round then repaired what they left::

    eco after routed hold swaps: setup 5.2 ps on 0 endpoints, hold 4.6 ps on 0 endpoints, 17 slew pins
    eco before: setup 5.2 ps on 0 endpoints, hold 4.6 ps on 0 endpoints, 17 slew pins
    eco repaired: setup 5.2 ps on 0 endpoints, hold 5.3 ps on 0 endpoints, 0 slew pins
    eco route violations: 1 nets of the main route's violations routed again
    eco cells: 0 threshold-voltage swaps, 43 added or resized, 179 nets touched, 138 wires removed
    eco route: 1245 s, 0 violations
    eco after: setup 5.2 ps on 0 endpoints, hold 5.3 ps on 0 endpoints, 2 slew pins

Slew repair inserted 7 buffers on the 7 nets over the limit and 32 on 37 nets over 95% of it, and hold repair 2
buffers; the round was kept, and its route ended with no violation in one attempt. The swaps after the round found
one slew swap, which left the same 2 pins. The sign-off of run L8 (``signoff run signoff/exec_cluster.toml -j 9``, at
commit 7680169) read::

    SIGNOFF FAIL exec_cluster (not signed off): 24 passed; failed: slack, clocks, levels; open: ir, electrical, record

- setup +4.0 ps at SS (``ls_ready`` into the ``ls_`` output register's clock gates), +119.2 ps at TT, +181.3 ps at
  FF; hold +5.3 ps at FF (staging row registers), +13.1 ps at TT, +19.7 ps at SS, in both modes. ``slack`` and
  ``clocks`` failed only on their pending rows (clock-pin slew 37.6 ps at TT), which commit 809cf5b removes.
- slew: 2 pins at SS, none at TT or FF. ``wire13019/A`` at 373.9 ps is a buffer that the round put on the landing
  multiplexer's output ``u_ld_staging.landing_data[223]``; the round's route of the net from the driver to it carries
  27.4 fF, against 22.4 fF for the whole net before the round. Its driver ``_40276_/Y`` reads 320.8 ps.
- routing and DRC pass (the deck ran on 281 of the die's 1,404 windows), and LVS.
- IR: VDD 2.71% (18.9 mV at ``g_sched[0]``), open.
- levels: the check found the partition's sign-off of the eleventh pass's build (``build/signoff``), which was
  run before the merge units' RTL change. The partition's sign-off was run again on the same partition database at
  commit 7680169: ``SIGNOFF PASS exec_partition: 29 passed``.
- power 415.0 mW at TT on the workload; 43,087 cells at the top (6.2% SLVT).

The project's checks on run L8, and the second sign-off with the pending rows removed, are in the section below.

Run L8's checks
---------------

The project's checks on run L8's databases, with the partition's sign-off of commit 7680169:

- ``make flat-timing``: setup +5.2 ps at SS and hold +5.0 ps at FF, 0 failing endpoints: passes.
- ``make clock-flat``: fails at SS. Insertion delay 622.3 ps at ``u_ld_staging.g_macro[1].g_row[45].row_tag_q[9]``
  (limit 590), earliest 449.6 ps, and flat skew 110.2 ps (limit 100); at FF 380.6 ps and 66.7 ps, which pass. Run L8
  reads 8.9 ps less than run L5e, whose tree is the same; its ECO round routed the three nets with a non-default
  rule again, and which change moved the arrival was not traced. Row 45 stays the latest group.
- ``make vt-share``: top 6.2% SLVT (2,655 of 43,087 cells), partition 1.9%: passes; ``make vt-share-bad`` fails the
  bad input, as it must.
- ``make rule-check``: tracks and padding pass at both levels; clock layers 43 shapes on 6 top nets and 333 on 53
  partition nets, so it fails; ``make rule-check-bad`` fails the bad input on all three rules, as it must.
- ``make top-floorplan``, ``make scan-ports`` and ``make scan-cluster`` (128 chains) pass.

Not run on run L8: ``make fourstate``, ``make inside`` and the partition's own checks, whose inputs (the RTL, the
partition's netlist) did not change in this pass; their last results are those the README names.

What is left
------------

- Slew: the 2 pins at SS above. The round's repair placed a buffer on a net whose route it then made longer; the
  swaps after the round had no faster twin left to give.
- Row 45 of the eastern staging macro's tags: its clock group is the latest (622.3 ps at SS) and sets both the
  insertion delay and the flat skew. A probe of run L8's final database traced the group: the spine tap
  ``clock_spine_tap_4_gates_3`` at (219.4, 149.0) um drives the row's gate at (197.7, 118.3), below the spine; the
  gate drives the tree builder's root buffer at (228.1, 148.2), back in the spine, and that drives five leaves, two of
  them at (196.9, 78.8) and (193.3, 78.6) for the row's registers in the channel between the SW and SE partitions
  (the 12 registers span y = 78.3 to 158.2 um). The clock runs about 215 um from the tap to those registers. The
  tree stage has to keep the row's registers in the spine, or place the gate and the root buffer between the
  leaves, so that no net carries that distance twice.
- IR: VDD 2.71% against the locked 2.4%, with the grid unchanged.
- Clock layers: 43 shapes at the top and 333 in the partition.
- ``record``: ``runs/signoff.csv`` holds release 1.1's figures until a release run records the current flow.

Run L8's second sign-off
------------------------

With the pending rows for setup, hold and clock-pin slew removed (commit 809cf5b) and the partition's sign-off of
commit 7680169 in the build folder, ``signoff run signoff/exec_cluster.toml -j 9`` on run L8 read::

    PASS lock, placement, size, grid, structure, design, equiv, coverage, crossings, parasitics, slack, rtl,
         corners, bench, macros, lvs, constrained, clocks, exceptions, sdc, power, gatesim, routing, mutants,
         drc, levels, goals
    OPEN electrical (2 slew pins at SS), ir (VDD 2.71%), record (release 1.1's figures)
    SIGNOFF OPEN exec_cluster (not signed off): 27 passed; open: ir, electrical, record; not applicable: frozen,
    antenna, rebuilt, faults
    SIGNOFF PASS exec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is the first top sign-off of the project with no failed check. The block is still not signed off: the three
open checks stand in ``signoff/pending``, and ``make clock-flat`` and ``make rule-check`` fail as above.
