Thirteenth pass: the staging write fix and the hand-off LEF, built from synthesis (run M)
=========================================================================================

Two faults of the laid-out block were mended in this pass, and both levels were built again from an empty build
folder as run M. Figures are at SS with 5% OCV and hold at FF unless a line says otherwise.

Load returns beyond the credits
-------------------------------

The staging unit steered a load-return beat with ``write[1] = input_valid_q && (!room[0] || (room[1] && want[0] &&
!want[1]))`` and ``write[0] = input_valid_q && !write[1]``. When macro 0 was full the beat went to macro 1 without a
check of ``room[1]``. A beat sent without a credit while both macros held 64 entries was therefore written at macro
1's write index, which then equalled its read index, and overwrote the head row's data. ``head_tag_q`` kept the old
head's tag, so the drain sent the overrun data under a credited load's tag, and the count reached 65. In the case
at the ports, warp 27's r8 was stored with 0x80000000 in thread 0 where the load-store unit had returned
0x866923a7.

Commit 8d870c3 writes a macro only when it has room and drops the beat when neither has any, so that only a beat
sent without a credit can be lost, as the Interface chapter (East edge) allows. Commit 9526912 adds the bench run
``+test=overrun``: warps 24 to 29 take 16 loads each and warp 30 one, the load-store unit returns the 192 beats as
fast as its credits allow while the drain serves NE one beat in four cycles, and warp 30's two beats follow the
credited beat that takes the count to 0, without a credit. Every other load is stored and each data beat checked.
On the staging unit of commit 8d870c3's parent the run fails and the other seven pass::

    [760000] %Error: cluster_ld_staging.sv:227: Assertion failed in exec_cluster_tb.dut.u_ld_staging: 'assert' failed.

and, run on past the assertion, the bench's own check::

    BENCH FAIL 2005.5 ns: warp 28 op 29 (st r1 imm r20) tag e00c, thread 0 8da6db06, expected 75c71706

where 0x8da6db06 is the word that warp 30's second uncredited beat carried for thread 8. On the mended unit all
eight runs pass, and the overrun run prints ``overrun: 2 beats sent without a credit, 1 lost, 4 beats of warp 30
left``. The uncredited beats belong to a warp of their own, because a warp that loses a beat never resumes and its
other loads could then not be stored and checked. Tried by hand, a mutant that drops the room check from either
macro's write is caught by the overrun run alone. The inside check's patch of the drain-first fault no longer
applied to the mended lines, and CI on commit a6db035 stopped there; commit eb64c3d makes the same fault against
the new lines.

The top's abstract over the reserved tracks
-------------------------------------------

``write_abstract_lef -bloat_occupied_layers`` obstructs, on each layer the block uses, the whole extent of its
shapes, M7 included, so the GPU top's router saw no free M7 track over the block although the layout keeps the 1,515
reserved tracks free. Commit 6d53974 cuts each reserved track out of the M7 obstruction for its wire width and M7's
spacing on either side, from 0.048 um west to 0.048 um east of its centre, and adds ``make lef-tracks``, which
``make views`` runs on the delivered abstract. On run M's top::

    abstract: 1515 openings over the reserved M7 tracks in .../exec_cluster.lef
    lef_tracks tracks pass  0 of 1515 reserved M7 tracks obstructed in exec_cluster.lef
    lef_tracks cover  pass  0 of 1515 spans of the bloated M7 obstruction left open between the reserved tracks
    lef_tracks tracks FAIL  1515 of 1515 reserved M7 tracks obstructed in exec_cluster_bloated.lef   (make lef-tracks-bad)

The openings are only true if the block's own M7 metal keeps that spacing from the reserved wires. The rule check,
run once more on run M's final database with a rule file whose reserved width was set to 0.096 um, found none of
the 492,344 M7 shapes inside an opening, so the router's blockages of wire width kept the spacing as well.

Run M
-----

Both levels were built from an empty build folder in a clone of the repository, by the flow's make targets in one
folder. The checkout moved forward while it ran, and a stage ran again only when the content of its inputs changed:

==========================================  ========  ==========================================================
step                                        commit    result
==========================================  ========  ==========================================================
``make abstract-partition``                 6d53974   the partition's stages and views; the run started at
                                                      1f22fc4, and its stages before the views have the same
                                                      inputs at the three commits
``make views``, first                       6d53974   the top from synthesis to the tree, then global routing
                                                      stopped on GRT-0116
``make views``, second                      b2205b8   the top from global routing to the views and
                                                      ``make lef-tracks``; the checkout moved to a6db035 (bench
                                                      and documents only) during global routing, and the
                                                      manifest names a6db035
``make signoff-exec_partition``             a6db035   ``--record``
``make signoff-exec_cluster``               a6db035   ``--record``, at 9 cores
own checks                                  a6db035   and ``inside-bad`` at eb64c3d
==========================================  ========  ==========================================================

The partition's flow gave release 1.1's figures again within a few um of wire: 45,689 cells synthesized, its ECO
round ended at setup +5.9 ps and hold +5.0 ps with no slew pin, and its sign-off passed.

The top placed at WNS -189.5 ps with an ideal clock, and its tree's repair met setup with 5,317 hold buffers. Its
first global route overflowed by 716 after 10 iterations (597 on M6, 118 on M7, 1 on M4), and the incremental route
after ``repair_design`` stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A probe of the same stage wrote the route guides, whose densest M6 tiles lay in the south half of the spine from
x = 300 to 350 um, west of the staging macros. Commit b2205b8 gives the horizontal layers beside the macros more
capacity (M2 keeps 20% instead of 25%, M4 5% instead of 10%) and M7 10% instead of 15%, and the same placement then
routed globally with no overflow. Repair there added 221 buffers for slew and 660 hold buffers and left setup at
-1.0 ps and hold at +8.4 ps.

Detailed routing (8 threads, 37 min 53 s) ended its 20 iterations with 1 violation. The ECO stage read setup -39.4
ps on 53 endpoints, hold -7.0 ps on 17 and 142 slew pins on the routed database. The swaps took setup to +0.8 ps (39
cells), slew to 61 pins (54) and hold to +0.2 ps (33), and the round then added or resized 89 cells, touched 406
nets and routed the net of the main route's violation and 3 nets of the trunk's rule again. Its route stopped once
on DRT-1231 at ``scan_tree_scan_en_0_658_net``, routed that net again and ended in 900 s with no violation. The swaps
after the round took the slew pins from 8 to 5, with setup +2.8 ps and hold +4.4 ps.

Sign-off of run M
-----------------

``make signoff-exec_partition SIGNOFF_FLAGS=--record`` at commit a6db035 ended::

    SIGNOFF PASS exec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_lane_ops_per_cycle=28.04 ... synth_cells=45689 ... power_mw=87.661 period_ns=1
             setup_slack_ns=0.002058 hold_slack_ns=0.005034 timed_endpoints=31560

``make signoff-exec_cluster SIGNOFF_FLAGS=--record SIGNOFF_TOP_CORES=9`` at the same commit ended::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 5 pins over; worst wire13199/A 0.3545 ns (at most 0.32), place4260/A 0.3438 ns
    OPEN  ir           1 of 2 items passed
          fail drop/VDD: 2.7004 % (at most 2.4), 18.9 mV at g_sched[0].u_scheduler.u_queue.u_macro (14.18, 176.496)
    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row exec_cluster:record: remove the row
    SIGNOFF FAIL exec_cluster (not signed off): 27 passed; failed: record; open: ir, electrical

The record check failed only because its pending row had nothing left to cover once the run had recorded its
figures. Commit 63fcabe commits the recorded ``runs/signoff.csv``, removes that row and names run M's figures in the
other rows, and the top's sign-off ran again without ``--record`` on the same build folder::

    PASS  record       18 of 18 items passed
    SIGNOFF OPEN exec_cluster (not signed off): 28 passed; open: ir, electrical; not applicable: frozen, antenna,
    rebuilt, faults

with the same slew and IR figures. No ECO script or patch of the earlier layout was specific to it, so nothing was
set aside; the ECO stage's scripts served run M as they stand.

=====================================  ===================  ===================  =========================
top, sign-off                          run L8 (7680169)     run M (a6db035)      limit
=====================================  ===================  ===================  =========================
setup at SS                            +4.0 ps              +2.8 ps              0
hold at FF                             +5.3 ps              +2.3 ps              0
slew pins at SS, TT, FF                2, 0, 0              5, 2, 2              0
IR drop, VDD                           2.71%                2.70%                2.4%
power                                  415.0 mW             414.9 mW
cells synthesized                      29,588               29,626
wire length                            663,270 um           674,180 um
DRC, LVS, routing                      pass                 pass
=====================================  ===================  ===================  =========================

The project's own checks on run M:

=========================  ======================================================================================
check                      result
=========================  ======================================================================================
``flat-timing``            PASS, setup +2.8 ps at SS, hold +2.3 ps at FF; the bad input fails as it must
``clock-flat``             FAIL at SS: insertion 624.1 ps (limit 590), flat skew 102.7 ps (limit
                           100); FF passes at 404.2 ps and 85.8 ps; the bad input fails as it must
``rule-check``             FAIL on clock layers (297 shapes on 6 top nets, 333 on 53 partition nets); tracks and
                           padding pass; the bad input fails as it must
``lef-tracks``             PASS, 0 of 1,515 tracks obstructed; the bloated abstract fails as it must
``vt-share``               PASS, top 6.3% SLVT, partition 1.9%
``scan-ports``             PASS; the bad input fails as it must
``top-floorplan``          PASS; the bad input fails as it must
``check-partition``        PASS (51.9%); the bad floorplan fails as it must
``bumps-cluster``          PASS, the feed points equal ``signoff/exec_cluster.bumps.toml``
``scan-partition``         PASS, 24 chains; the bypassed flop of chain 7 is caught
``scan-cluster``           PASS, 128 chains
``fourstate``, ``inside``  PASS; ``inside-bad`` at commit eb64c3d and ``fourstate-bad`` fail the patched RTL as they
                           must
=========================  ======================================================================================

``.ci/run`` on a clean clone of commit eb64c3d, with an empty HOME and held to 6 cores, passed in 16 min 23 s, beside
the top's ECO stage. The same on commit a6db035 had stopped at the inside check's old patch.

What is left
------------

- Slew: 5 pins at SS, 2 at TT and FF, on nets that the ECO round did not reach or lengthened; run L8 left 2.
- Insertion delay and flat skew at SS: the latest register is ``row_tag_q[11]`` of row 4 of the eastern staging
  macro (624.1 ps) and the earliest a register of row 3 of the same macro (454.2 ps). Row 3's twelve registers and its
  gate stand together in the channel between the SW and SE partitions (x = 189 to 195 um, y = 101 to 118 um). Row
  4's registers run from that channel (x = 189.7 um, y = 99.9 um) to the spine at x = 278 um, and its clock goes
  from the spine tap at (197.8, 129.3) to its gate in the spine at (234.1, 149.8), to the tree builder's root buffer
  beside it and back to a leaf at (189.7, 103.4) in the channel. This is the pattern of the twelfth pass's row 45:
  placement spreads a staging row's tag registers over the channel and the spine, and the tree carries the distance
  twice. It needs the row's registers held together or the gate and root placed among them, at placement or the
  tree stage.
- IR drop: VDD 2.70% against the locked 2.4%, the grid unchanged.
- Clock layers: the ECO round routed 3 of the trunk's nets again, and the top's count rose from 43 to 297 shapes.
