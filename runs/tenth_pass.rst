Tenth pass: SLVT at the top, and the clock trunk's spacing
============================================================

This pass took up the top's misses of the ninth pass's run F: setup at the ``ls_`` output register (-52.1 ps on 23
endpoints), slew at its inputs, clock-pin slew at TT on the staging's row registers, and the latest insertion delay
(594.8 ps). Figures are at SS with 5% OCV and hold at FF, unless a line says otherwise. Placement figures have an
ideal clock. The partition was not built again: its results of the ninth pass were copied into each build folder, and
its sign-off run (SIGNOFF PASS, 29 checks) with them.

===  ========  ===========================================================================================
run  commit    change
===  ========  ===========================================================================================
G    5e0e818   repair may use RVT and SLVT at the top (``ASAP7_USE_VT``), as in the partition
H    c56454d   G, the final arbiter (all but its output register) held in a box against the western staging
               macro, and each staging macro's row tags held in a box at the spine's middle
H1   c56454d   the tag boxes alone (the arbiter's box taken out in the run's worktree, not committed)
H2   c56454d   the arbiter's box alone (the tag boxes taken out in the run's worktree, not committed)
I    e6fdf7f   G, the tag boxes east of the channels' mouths, the skid register alone in the arbiter's box,
               ``scan_en`` held through global placement, and a legalizer reach of 400 rows (the tag boxes at
               the middle at 56ffd53, and east of the channels without the reach at e3122c3, stopped earlier)
K    90297fc   G, and the skid register's box alone
J    51ae0ac   G's placement, the trunk's spacing at three times the minimum, and the ECO's second route
J2   27ec650   J's routed database, and an ECO round that routes the trunk's nets again
===  ========  ===========================================================================================

SLVT for repair (G)
-------------------

The plan keeps SLVT for repair, within the specification's 35% of cells, but the top's flow offered LVT only, so the
ECO stage had no threshold-voltage twin to swap to. Commit 5e0e818 offers LVT, RVT and SLVT, as the partition does.
Synthesis, the flops and the clock tree still take LVT, the first flavour named.

Run G went through every stage. The ECO round started from -75.3 ps and its swap passes took it to -19.1 ps::

    eco before: setup -75.3 ps on 36 endpoints, hold 1.9 ps on 0 endpoints, 104 slew pins
    eco swap pass 1: setup -52.3 ps on 16 endpoints, hold 1.9 ps on 0 endpoints, 45 slew pins
    eco swap pass 2: setup -19.1 ps on 4 endpoints, hold 1.9 ps on 0 endpoints, 45 slew pins
    eco cells: 67 threshold-voltage swaps, 185 added or resized, 858 nets touched, 715 wires removed
    eco route: 728 s, 1 violations
    eco after: setup -15.6 ps on 4 endpoints, hold 5.4 ps on 0 endpoints, 21 slew pins

The top's cells were then 18,072 LVT, 23,469 RVT and 3,188 SLVT (7.1%). The RVT cells come from the flow's power
recovery and hold repair. The ``ls_`` output register's inputs, the worst class of run F, no longer miss. The worst
path is now the enable of the skid register's clock gate, which reads ``ls_ready``::

    0.5500    1.1059 ^ input external delay
    ...
              1.3501 v u_ls_arbiter.u_skid_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
    ...
    0.0137    0.0001    1.4062 ^ u_ls_arbiter.u_skid_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
                                       -0.0234   slack (VIOLATED)

The gate stands among its 256 registers, which placement spread over about 180 um of the spine, so ``ls_ready`` runs
about 200 um west to it, and the gate's clock comes 150 ps before the registers' mean arrival, from which the port
budget counts.

The routing check failed on two classes that the ECO round made: seven M6 spacings between the trunk's first net
(``clock_trunk_0_net``) and new nets beside it, and one M3 spacing between ``bus_data[12]`` and the western staging
macro, which the ECO's router had reported and the stage had kept::

    Metal Spacing/M6: clock_trunk_0_net and net13484 at 40.112 153.696 um
    Metal Spacing/M3: bus_data[12] and inst:u_ld_staging.g_macro[0].u_staging.u_macro at 329.013 152.921 um

The trunk's non-default rule gave three times the minimum width (0.096 um) and twice the minimum spacing (0.064 um).
The layers' spacing tables ask 0.072 um beside any wire wider than 0.032 um, and the router kept the rule's spacing.
Commit fb6eab5 sets the rule's spacing to three times the minimum (0.096 um). Commit 4c203b0 routes the ECO again
when its route ends with violations, with the wires of their nets removed as well.

Held boxes (H, H2, I, K)
------------------------

Two placement boxes were tried against the remaining classes. They guide global placement only, like the lane
regions, and are removed before legalization.

The first held the final arbiter's entries, skid register and state against the west side of the western staging
macro, which has no pins there, so that the selects of its and-or (six buffers and 530 ps in run F) stay short. The
second held each staging macro's 768 row tags and their select in a box at the middle of the spine, where the drain
control stands: in run F a row's clock gate drove its 12 flops over about 130 um of wire, which gave the clock-pin
slew at TT (104.8 ps) and the latest insertion delay.

==========================================  =========================================================
run                                         outcome
==========================================  =========================================================
H: both boxes, and H1: the tag boxes alone  timing-driven global placement stopped on
                                            ``[CRITICAL RSZ-2008] buffering pin input752/Y: wire step
                                            options empty``, the port buffer of ``scan_en``
H2: the arbiter's box alone                 placement WNS -168.9 ps (G: -281.2), 4,288 hold buffers at
                                            the tree (G: 5,452), but global routing overflowed by 8,293,
                                            all within x = 280 to 300 um, the box
I: tag boxes at the middle, ``scan_en``     global placement ran, and legalization failed on 90 cells
held, skid register alone in the box        of the register port (DPL-0036), packed at the top of the
                                            north channel
I: tag boxes east of the channels           the same at placement, and with a reach of 400 rows
                                            again in the clock tree stage's legalization (35 cells)
K: the skid register's box alone            placement WNS -104.9 ps, 4,708 hold buffers, and global
                                            routing overflowed by 214, 203 of it on M6 beside the
                                            western staging macro (GRT-0232)
==========================================  =========================================================

Holding ``scan_en``'s net through global placement (the tree is built before repair in any case) let run I place,
but with the tag boxes the register port's cells went to the top of the north channel, where the clock tree's
buffers left no room. Why the boxes at the spine's middle move the register port's cells was not found in this pass.
Every box was withdrawn (commits 90297fc and 51ae0ac), and the flow's placement is again run G's.

Runs J and J2
-------------

Run J repeats G from its placement, with the trunk's new spacing and the ECO's second route. Its detailed route,
the ECO round and the final stage ran at 6 threads (``CLUSTER_ROUTE_CORES=6``), beside the other runs, so the
make default of 8 threads does not reproduce its routing exactly. Its clock tree stage ran again for the new rule
and inserted the same 5,452 hold buffers as G, and global routing ended with no overflow, setup +0.7 ps after
repair and 221 hold buffers. Detailed routing ended with 0 violations. The ECO round::

    eco before: setup -86.4 ps on 46 endpoints, hold -0.1 ps on 1 endpoints, 79 slew pins
    eco swap pass 4: setup -27.9 ps on 7 endpoints, hold -0.1 ps on 1 endpoints, 36 slew pins
    eco repaired: setup -27.9 ps on 7 endpoints, hold 5.1 ps on 0 endpoints, 36 slew pins
    eco cells: 101 threshold-voltage swaps, 270 added or resized, 1281 nets touched, 1049 wires removed
    eco route: 1048 s, 0 violations
    eco after: setup -39.6 ps on 5 endpoints, hold -1.3 ps on 1 endpoints, 24 slew pins

Its sign-off (``signoff run signoff/exec_cluster.toml -j 10``, with the partition's run in the same build folder)
ended::

    SIGNOFF FAIL exec_cluster (not signed off): 24 passed; failed: routing, slack, record; open: ir, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults

The wider spacing did not remove the M6 spacings. The routing check found 12, all between ``clock_trunk_0_net`` and
nets that the ECO round routed (``_08937_``, ``net13502``, ``net13512``), while the ECO's router reported none. The
router spaces a net by its own rule, so a default net routed beside the trunk's existing wire keeps the default
spacing to it. Commit 27ec650 routes the nets with a non-default rule again with the changed ones (run J2 below).

The hold miss is on a scan input, ``g_sched[1].u_scheduler.act_stage_warp_q[0]`` to
``u_ld_staging.g_macro[0].g_row[7].row_tag_q[1]`` SI: -1.3 ps at FF and -0.2 ps at TT, in both modes, which the
ECO's estimate had put at +5.1 ps before its route.

Run J2 repeats J's ECO round on J's routed database, with the nets of the trunk's rule routed again with the
changed ones (three nets, the trunk from the first buffer to the centre). Its route ended with 0 violations, and the
round came out as J's::

    eco rule nets: 3 nets with a non-default rule routed again
    eco cells: 101 threshold-voltage swaps, 270 added or resized, 1284 nets touched, 1052 wires removed
    eco route: 900 s, 0 violations
    eco after: setup -39.6 ps on 4 endpoints, hold -1.3 ps on 1 endpoints, 24 slew pins

Its sign-off's routing check passed, with no spacing to the trunk. Setup, hold, slew, clock-pin slew and IR drop
read as in run J: setup -39.6 ps on 4 endpoints (-65.5 ps in all), hold -1.3 ps at FF on the same scan input, slew
23 pins at SS, 5 at TT and 10 at FF, clock-pin slew 132.65 ps at TT on 29 row registers, VDD 2.71%. Flat timing
read setup -39.6 ps (-65.8 ps in all) and hold -1.3 ps. Routing the trunk's nets again cost the clock-layer rule and
the insertion delay: the top's trunk nets have 374 shapes off M6 and M7 (118 in run J), and the latest register is
clocked 602.9 ps after the corner pin at SS (595.9 ps in run J), with flat skew 68.4 ps at SS and 65.1 ps at FF. DRC and LVS passed, and power read 414.1 mW. The run ended::

    SIGNOFF FAIL exec_cluster (not signed off): 25 passed; failed: slack, record; open: ir, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults

The hold miss and the record check were not in ``signoff/pending`` for that run. They are listed there now.

Run J2 is the design of record of this pass. Against run F it trades 12.5 ps of worst setup and 265 ps of TNS for
one hold miss of 1.3 ps, more slew pins, a worse clock-pin slew at the row registers, 8.1 ps of insertion delay
and 216 more shapes off the clock layers. Run G, with the same
placement and tree, met hold and read -23.4 ps, so the ECO round's route, not the design, decides the last tens of
picoseconds here.

What was not done: the staging's row registers still spread (clock-pin slew at TT), the skid gate's enable from
``ls_ready`` and the final arbiter's select still miss, and no release run was made, so ``runs/signoff.csv`` stays
release 1.1's and the ``record`` check fails.

=====================================  ==================  ==================  ==================
top figure                             run F               run G               runs J and J2
=====================================  ==================  ==================  ==================
setup at SS                            -52.1 ps on 23      -23.4 ps on 6       -39.6 ps on 5
TNS at SS                              -330.4 ps           -38.6 ps            -70.3 ps
worst path                             ``ls_`` output      ``ls_ready`` to     ``ls_`` output
                                       register            the skid gate       register
hold                                   +5.4 ps             +5.4 ps             -1.3 ps at FF on 1
slew pins at SS, TT, FF                16, 3, 3            21, 2, 0            23, 5, 10
routing check                          passed              8 spacings          12 M6 spacings (J),
                                                                               passed (J2)
clock-pin slew at TT                   104.8 ps on 12      124.9 ps on 23      132.6 ps on 29
IR drop, VDD                           2.71%               2.71%               2.71%
power                                  414.4 mW            414.1 mW            414.1 mW
SLVT share                             0%                  7.1%                7.2%
flat setup at SS, hold at FF           -52.1, +5.0 ps      -20.9, +5.0 ps      -39.6, -1.3 ps
insertion delay at SS                  594.8 ps            588.1 ps            595.9, J2 602.9 ps
flat skew at SS                        95.6 ps             65.5 ps             68.4 ps
clock-layer shapes, top                158 on 6 nets       165 on 6 nets       118, J2 374
=====================================  ==================  ==================  ==================

The flat figures are ``make flat-timing`` and ``make clock-flat`` on each run's databases, and the SLVT share and
clock-layer shapes ``make vt-share`` and ``make rule-check``. The worst insertion delay is now at the final arbiter's
``skid_valid_q`` (595.9 ps in run J), not at a staging row register. Run G's flat skew at FF was 61.9 ps.
