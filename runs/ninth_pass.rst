Ninth pass: the load-return tag copies and the east pins
=========================================================

This pass took up the top's two worst classes of release 1.1: setup at the staging's row tags (about -83 ps) and
at the ``ld_`` and ``ls_`` pins (-89.4 ps at ``ld_data[93]``, -42.5 ps of output setup at ``ls_data[169]``). Both
levels were built again from an empty build folder on a new machine. Figures are at SS with 5% OCV and hold at FF,
unless a line says otherwise. Placement figures have an ideal clock, and the clock tree and global route figures
are the flow's own, after its repair.

The runs of the top were these. A is main as it stood (commit 1001c90), the design of release 1.1 with the ECO
changes of commit 847dc4b. B to E change the east end, one step each, and F repeats E's ECO round.

===  ========  ============================================================================================
run  commit    change
===  ========  ============================================================================================
A    1001c90   none (release 1.1's design, ECO port nets kept through repair, top hold margin 10 ps)
B    d3e4e54   the load-return tag registered beside each staging macro's rows (cases T1 to T3)
C    45234f0   B, and the final arbiter's output and skid registers on the ungated clock, withdrawn
D    ab45d4b   B, and the ``ls_`` output register locked beside its pins before global placement
E    94739b2   D, and the port buffers of the ``ld_`` and ``ls_`` pins beside them (ECO stage at 2795db6)
F    1f0f798   E's routed database, and an ECO round with a hold margin of 5 ps instead of 10
===  ========  ============================================================================================

Partition
---------

The partition was built once, at commit 1001c90, and its results were copied into the build folders of the other
runs. Its stages gave the figures of release 1.1 again. The ECO round read setup 4.1 ps and hold -0.9 ps on 1
endpoint before it and 6.0 ps and 5.0 ps after it, with 0 router violations. Its sign-off ended::

    SIGNOFF PASS exec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +1.85 ps and hold +5.03 ps, as in release 1.1.

Row tags as copies (B)
----------------------

The eighth pass had probed a copy of the arriving tag beside each staging macro. Commit d3e4e54 made it part of the
design: each macro has a 12-bit register (``cluster_tag_copy``) on the ungated clock that loads ``ld_tag[15:4]``
beside its rows, and the staging's input register no longer holds the tag. The change was reviewed like the plan
(cases T1 to T3), and the top's bench, coverage and mutants passed on it, with the same three survivors and 28.04
lane operations per cycle. The build folder of run B was lost with its machine, so these figures were copied from
its logs while it ran.

The row tags left the worst paths at placement, and the next class came up at the clock tree. These were the enables
of the final arbiter's clock gates (``u_ls_arbiter.u_out_gate``, ``u_skid_gate`` and their clones, up to -104.8 ps
in a probe), which come from ``ls_ready`` at 550 ps. Placement had moved the arbiter's select logic to x = 225 um,
while ``ls_ready`` enters at x = 387.6 um and the gates' clones stand beside their registers at x = 383 um, so the
enable crossed the staging macros twice.

Final arbiter without gates (C)
-------------------------------

The first fix tried took the two gates out of the final arbiter, so that ``ls_ready`` selected data on the ungated
clock. One reviewer, given the requirements and the plan, worked the change through. The handshake cases passed, and
one serious finding came back with two minor ones on the plan's text. With both registers loading under ``ls_ready``, the removed clock tree would come back
as a buffer tree of the same depth, gaining about 15 ps. The RTL was changed so that only the output register's 271
selects hang on ``ls_ready``, and the bench, coverage, mutants and four-state checks passed on it.

The output register was then moved to its pins, like the ``ld_`` input register. Four placements followed:

==========================================  ===================  =============================================
placement of the ``ls_`` output register    result               cause
==========================================  ===================  =============================================
flops moved after global placement          WNS -320.7 ps,       the load logic stayed about 100 um west, 187 ps
                                            TNS -53,141 ps       of repeated wire to the flops
flops and two cells of logic moved          DPL-0033             the improver of detailed placement moved a cell
                                                                 to the end of a full row and failed its own
                                                                 padding check
the same, without the improver              DPL-0036 in the      the 9 um strip east of the macros was full
                                            clock tree stage
flops locked before global placement        WNS -230.6 ps at     see below
                                            placement, -126.1
                                            ps and 5,209 hold
                                            buffers at the tree
==========================================  ===================  =============================================

A probe of the clock tree database shows why the selects gained nothing::

    550.00 1294.98 v input external delay
                   ...
    1.22   22.48 1691.93 ^ u_ls_arbiter.out_data[102]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                   ...
          0.41 1621.54 ^ u_ls_arbiter.out_data[102]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                -148.50   slack (VIOLATED)

The port budget is timed from the mean clock arrival of the top's registers, here a staging row register at
745.0 ps. The output register, now on tap 7's plain registers, is clocked at 621.5 ps, 124 ps earlier, so the
input lost what a clock gate's enable had lost. The change was withdrawn in commit ab45d4b, with its plan text and review cases, and never reached main as a
design.

Output register at the pins (D, E)
----------------------------------

Run D kept the gates and locked the ``ls_`` output register beside its pins before global placement, so that the
placer brought the gates and their enable logic to the pins. Setup after the tree's repair was -3.3 ps on 2
endpoints. Global routing then overflowed by 202 on M6 and M7 over the eastern staging macro and stopped on
GRT-0116 after the repair. The congested nets were the staging's ``landing_data`` and the ``ld_data`` port nets.
Port buffering had placed 120 of the ``ld_`` input buffers in the channel between the macros, so each of those
bits crossed the eastern macro twice on M6, the only horizontal layer over it.

Run E moves every port buffer of the ``ld_`` and ``ls_`` pins to its pin after global placement (543 buffers).
Global routing then ended with no overflow, and detailed routing with 0 violations after 23 min 54 s at 7 threads.

=================================  ==================  ==================  ==================  ==================
top stage                          A                   B                   D                   E
=================================  ==================  ==================  ==================  ==================
placement WNS                      -190.2 ps           -153.7 ps           -138.7 ps           -138.7 ps
clock tree, setup after repair     -1.06 ps            -80.2 ps            -3.3 ps             0.0 ps
hold buffers at the tree           5,786               5,633               5,647               5,769
global route overflow              0                   not reached         202, GRT-0116       0
setup after global route repair    +0.1 ps             not reached         not reached         -5.4 ps on 3
hold buffers at global route       469                 not reached         not reached         360
setup before the ECO round         -83.5 ps on 108     not reached         not reached         -49.0 ps on 18
hold before the ECO round          -4.4 ps on 9        not reached         not reached         +1.3 ps
slew pins before the ECO round     76                  not reached         not reached         91
ECO round                          dropped, DRT-1231   not reached         not reached         dropped, setup
=================================  ==================  ==================  ==================  ==================

The slew pin counts of the ECO stage are taken at 85% of the limit.

ECO round and pin access
------------------------

Run A's ECO round repaired hold and 47 of the 76 slew pins by its estimate, but its route stopped three times on
DRT-1231, each time at a further untouched pin beside a new or resized cell (``u_ls_pair_west`` data entry SE,
``g_sched[0]`` occupancy D, ``g_sched[3]`` op data SI), and the round was dropped::

    eco before: setup -83.5 ps on 108 endpoints, hold -4.4 ps on 9 endpoints, 76 slew pins
    eco repaired: setup -83.5 ps on 108 endpoints, hold 10.0 ps on 0 endpoints, 29 slew pins
    eco dropped: the router stopped ([ERROR DRT-1231] Pin g_sched\[3\].u_scheduler.op_data\[2\]$_DFF_P_/SI does
    not have access point), so 5_3_fillcell.odb stands

Release 1.1 had kept its round after one such stop. The stage now also removes the wires of every cell within
0.3 um of a changed cell in its row (commit 2795db6), so that their pins are given access points afresh in the
first route.

In run E the round routed with 0 violations at the second attempt, after one DRT-1231 at a scan enable pin of
``u_ls_arbiter``. Its route left setup worse than before it, so the stage dropped it by rule::

    eco before: setup -49.0 ps on 18 endpoints, hold 1.3 ps on 0 endpoints, 91 slew pins
    eco repaired: setup -49.6 ps on 17 endpoints, hold 10.0 ps on 0 endpoints, 34 slew pins
    eco neighbours: 337 cells beside changed ones
    eco cells: 0 threshold-voltage swaps, 324 added or resized, 1364 nets touched, 1074 wires removed
    eco route: 752 s, 0 violations
    eco after: setup -89.6 ps on 17 endpoints, hold 5.8 ps on 0 endpoints, 19 slew pins
    eco dropped: 109 misses and setup -49.0 ps before it, so 5_3_fillcell.odb stands

The new worst path, -89.6 ps at ``u_ls_arbiter.out_data[15]``, was not read before the database was replaced. Hold
met before the round, so its 324 cells were mostly hold margin (10 ps since commit 847dc4b) and slew repair, and with
the cells beside them 1,074 nets were routed again.

Run F repeated the round on run E's routed database with a hold margin of 5 ps, in a build folder of its own, and
its result was then put in run E's build folder for the finish and sign-off. The round was kept::

    eco repaired: setup -49.6 ps on 17 endpoints, hold 5.3 ps on 0 endpoints, 34 slew pins
    eco neighbours: 218 cells beside changed ones
    eco cells: 0 threshold-voltage swaps, 208 added or resized, 795 nets touched, 621 wires removed
    eco route: 1286 s, 0 violations
    eco after: setup -52.1 ps on 23 endpoints, hold 5.4 ps on 0 endpoints, 16 slew pins

Its route also stopped once on DRT-1231, at the same scan enable net, and routed at the second attempt. The margin
is 5 ps again since commit 1f0f798. Run F is the design of record of this pass, and the stages ahead of its ECO
round are those of run E.

Sign-off of run F
-----------------

The partition's sign-off ran again in run F's build folder, so that the top's levels check found it, and passed
with 29 checks. The top's sign-off (``signoff run signoff/exec_cluster.toml -j 10``) ended::

    SIGNOFF FAIL exec_cluster (not signed off): 24 passed; failed: levels, record; open: ir, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults

Its levels check read a copy of the partition's first run of this pass, left in the same folder, whose RTL was
main's, and failed on it. With the copy removed, ``--only levels`` passed. The record check compares with the
figures of release 1.1 in ``runs/signoff.csv`` and fails on setup and wire length, since the design changed.

==============================  =====================  =====================  =====================
top figure                      release 1.1            run E, no ECO round    run F
==============================  =====================  =====================  =====================
setup at SS                     -89.4 ps on 117        -49.0 ps on 15         -52.1 ps on 23
output setup                    -42.5 ps on 1          met                    met
hold                            -5.1 ps at FF on 1     +1.3 ps                +5.4 ps
slew pins at SS, TT, FF         46, 35, 25             91, 1, 0               16, 3, 3
capacitance pins                6                      0                      0
routing check                   one M6 spacing         passed                 passed
IR drop, VDD                    2.71%                  not judged             2.71%
clock-pin slew at TT            127.66 ps on 7         104.9 ps on 12         104.8 ps on 12
flat setup at SS, hold at FF    -84.2 ps, -5.1 ps      -49.0 ps, +1.3 ps      -52.1 ps, +5.0 ps
insertion delay at SS           600.0 ps               593.7 ps               594.8 ps
flat skew at SS, FF             79.3 ps, 68.5 ps       94.7 ps, 82.3 ps       95.6 ps, 82.9 ps
clock-layer shapes, top         42 on 6 nets           158 on 6 nets          158 on 6 nets
power                           413.9 mW               not judged             414.4 mW
==============================  =====================  =====================  =====================

Run E's power and IR drop were not judged, because its levels check found no partition run on the GDS of its
build folder and left the partitions out (63.7 mW). The bad inputs of the flat checks were run on run E's files and
failed as they must; those of ``vt-share``, ``rule-check``, ``scan-ports`` and ``top-floorplan`` were run on run F's.

The worst setup path of run F starts at ``u_ls_arbiter.g_source[1].u_skid.out_index`` and ends at
``u_ls_arbiter.out_data[15]``, and the slew misses are the D inputs of the same register. With its flops at the
pins, the register's load logic and the boundary entries that feed it stay west of the staging macros, so its
inputs cross them. The head tag select of the staging, at -49.0 ps on run E, drives 25.7 fF from an AO22x1 after
detailed routing.

Not run in this pass: ``make signoff`` as one command, the hand-off views and ``--record``. Runs A to F were built
in steps, with the partition's results copied between build folders, and run F's ECO round in a folder of its own,
so their figures are those of this pass's builds and not of a release.

What stands
-----------

=======================================  ====================================  ==================================
miss                                     figure (run)                          state after this pass
=======================================  ====================================  ==================================
top setup, staging row tags              about -83 ps (release 1.1)            met with the tag copies
top setup, ``ld_data`` at the ECO cell   -89.4 ps (release 1.1)                met with the port buffers at pins
top output setup                         -42.5 ps (release 1.1)                met with the register at its pins
top hold, capacitance, M6 spacing        release 1.1                           met
top setup, ``ls_`` register inputs       -52.1 ps on 23 (run F)                open
top slew at the ``ls_`` register         16 pins at SS (run F)                 open
clock-pin slew, insertion delay, IR      run F                                 open, as in release 1.1
clock-layer shapes at the top            158 on 6 nets (run F)                 open, up from 42
=======================================  ====================================  ==================================
