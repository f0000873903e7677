Fifteenth pass: the trunk's wide rule on M6 alone, SLVT clock cells for late gated groups, slew repair (runs Q, Q2)
===================================================================================================================

The fourteenth pass left the top's flow as run M's with the clock trunk 4 um higher (run P), and run P's ECO stage
had not ended when that pass closed. This pass reads the causes of the three listed misses of issue 28 on run P's
and run M's databases, mends the top's flow at each, and builds the top again from run M's placed database as run Q,
then runs the route repair and final stages again with the slew pins' drivers resized as run Q2. The partition and
the RTL are unchanged, and the partition's stages were kept by their input digests. Figures are at SS with 5% OCV
and hold at FF unless a line says otherwise.

Causes, read on run P's and run M's databases
---------------------------------------------

Clock shapes off their layers. The rule check's copy that lists every stray (the fourteenth pass) counted 58 on run
P's main route: 30 on ``clock_trunk_0_net``, 15 on ``clock_centre_net``, 3 on ``clock_trunk_1_net``, 9 on the
H-tree's arms and 1 on ``clk``. All of the trunk's strays were rises between heights: the first buffer's net went
from the buffer at the spine's lower edge (y = 149.0 um) up to the repeater (y = 180.4 um) on M5 and M3 at x = 4.9
and 61.9 um, and the centre's net dropped from the centre buffer to the spine root on M5 and M4 at x = 194 um. The
global route's guides had those rises on M7. The trunk's wide rule took three widths and three spacings on M6 and
M7, and M7 carries a blockage of wire width on every fourth track of the die (the reserved tracks), 0.256 um apart,
which leaves 0.224 um between blockages. A wire of 0.096 um needs 0.240 um with the layer's spacing of 0.072 um to
a wide wire on either side, so no wire under the rule fits on M7 anywhere, and the detailed router took every rise
of a wide net to M5 and below. The H-tree's arms, of the default rule, ran their 29 um drops to the partition pins
on M5, the pins' own layer, straight under the guides' M7.

Insertion delay. A timing run of the project's flat clock loading (``flow/checks/flat_load.tcl``) on run M's
sign-off netlists and parasitics listed the latest clock sinks at SS: 7 sinks over 620 ps, all the tag registers of
row 4 of the eastern staging macro (624.1 to 622.6 ps), then rows 56 (619.3 ps), 8 (618.6 ps) and 58 (615.1 ps) of
the same macro, and 202 sinks over 590 ps, nearly all staging rows. Row 4's clock ran from the tap's gate buffer
(78.2 ps into 10 gates) through the row's gate (44.4 ps) and the tree builder's two buffers (38.2 and 71.8 ps, the
second behind a wire from the spine into the SW/SE channel). The tree stage's estimate had these gates' groups at
595 to 601 ps against the partitions' registers at 570.1 ps, and its matching can only add delay.

Slew. Run P's routed database read 120 slew pins after a global-route repair at 85% of the limit, and its ECO
swaps left 8 (the test enables of four clock-gate clones at up to 346.7 ps, and the inputs of four placement
buffers). Its ECO round added or resized 91 cells, and its route put setup at -92.6 ps on
``u_ls_pair_east.out_data[14]``: the round's repair had split the 37 loads of ``place5335`` (net5333, x = 281 to
371 um) and put the new buffer ``load_slew13068`` at x = 297 um, 70 um west of the 14 loads under the eastern
staging macro that it drove, so its net took 47.8 fF and about 200 ps of wire delay to ``_26391_``. Run N's
dropped round (1,463 and 1,785 ps on nets of the east pair's output multiplexer) was not traced further.

Mends
-----

- ``flow/exec_cluster/clock_tree.tcl``: the wide rule covers M6 alone, so that the trunk's nets rise on M7 at the
  default width (commit 74446ad). The same commit moved the first buffer to the trunk's height, so that its net
  would run level, but the tree stage's estimate then put every partition pin 12.5 ps later (307.6 against
  295.1 ps at SS), since the pin's own net, driven by the GPU's driver, grew by 31 um; commit b1571b7 put the
  buffer back at the spine's lower edge.
- ``flow/exec_cluster/clock_tree_post.tcl``: a gated group that the tree stage's matching leaves more than 15 ps
  after the partitions' registers has its gate and the tree builder's buffers under it on SLVT twins, which have
  the same outline and pins (``eco_faster_twin`` of ``flow/scripts/eco_procs.tcl``, now an input of the tree
  stage). On run Q's tree, 24 groups over 585.1 ps got 152 cells on SLVT; row 4 went from 596.3 to 579.3 ps by the
  estimate, and the latest group, row 35, from 600.6 to 584.6 ps. Made ahead of the stage's repair, the swaps
  changed its 5,309 hold buffers and moved 5,231 cells, and the global route then overflowed 631 times (M6 539, M7
  92). A probe of the global route on both trees showed that the overflow came only with the detailed router's pin
  access, which the stage runs, and that neither the wide rule's layers, M7's reserve nor 20 congestion iterations
  changed it. Commit ad23961 makes the swaps after the repair, so that the tree stage places what run P's did.
- ``flow/exec_cluster/global_route.tcl``: the repair after global routing aims at 75% of the slew limit instead of
  placement's 85%. A probe of the global-route stage on run P's tree with run Q's swaps inserted 512 buffers on
  294 nets at 75% (352 on 225 at 80%) and routed them with no overflow.
- ``flow/exec_cluster/route_repair.tcl``, a stage of its own between the ECO stage and the final one
  (``make repair-cluster``): the nets of the routing violations that the standing database carries lose their
  wires and are routed again, globally and then in detail in a session of its own, and the result is kept only
  with fewer violations. When the ECO stage drops its round, the main route's database stands with that route's
  violations, which the round would otherwise have routed again. Run Q's main route left one, an M3 spacing
  between ``bus_data[35]`` and the western staging macro.

Run Q
-----

Run Q is the top of commits ad23961 (tree, global and detailed route, ECO stage) and 1ef668a (route repair
and final stage), from run M's placed database, in the clone and build folder of the fourteenth pass; run P's build
folder was copied aside first.

======================  ======================================================================================
stage                   result
======================  ======================================================================================
clock tree              5,318 hold buffers; 359 groups within 51.2 ps of each other's means, as in run P; then
                        24 gated groups over 585.1 ps on SLVT (152 cells), the latest group (row 35) at
                        583.8 ps by the estimate; setup -0.5 ps and hold +6.2 ps by the placed estimate
global route            0 overflow; repair at 75% of the slew limit found 369 slew misses and inserted 512
                        buffers on 294 nets (run P: 216 at 85%), then setup repair 58 buffers and 54 resized
                        cells; setup +0.8 ps, hold +6.7 ps (run P: -30.5 ps)
detailed route          20 iterations, 1 violation (M3 spacing of ``bus_data[35]`` to the western staging macro),
                        37 min at 8 threads; the rule check's copy counted 19 clock shapes off M6 and M7 (run P
                        58, run M 117): 7 and 2 on the H-tree's arms, 5 on ``clock_centre_net``, 3 on
                        ``clock_trunk_1_net``, 1 each on ``clock_trunk_0_net`` and ``clk``, all pads and stubs
                        beside buffer pins but the arms' drops to the partition pins on M5
ECO stage               the routed database read setup -40.0 ps on 32 endpoints, hold -3.5 ps on 6 and 23 slew
                        pins (run P: -28.4 ps, -1.9 ps, 120); the swaps (38 for setup, 19 for slew, 31 for
                        hold) left setup +6.9 ps, hold +3.1 ps and 4 slew pins; the round added or resized 62
                        cells and touched 335 nets, and its route ended after 885 s with no violation and read
                        setup +7.7 ps, hold +3.9 ps and 7 slew pins, so the stage dropped it on its count of
                        misses and ran the swaps again on the main route's database, to the same figures
route repair            the main route's M3 spacing of ``bus_data[35]``; the first route stopped after 2 min on
                        DRT-1231 at the scan-enable pin of ``g_ret_hold[3].u_hold.ret_data[253]``, a net it had
                        not touched, so that net was routed again too, and the second route ended after 719 s
                        with no violation (commit af9ad9b had kept no such retry, and its stage left the
                        violation in place)
final                   ``make final-cluster``, 6_final.odb and GDS
======================  ======================================================================================

The route repair's own lines::

    route repair: 5_4_eco.odb carries 1 violations of 5_route_drc.rpt on 1 nets
    route repair: scan_tree_scan_en_0_881_net routed again after DRT-1231 at g_ret_hold\[3\].u_hold.ret_data\[253\]$_DFF_P_/SE
    route repair: 2 wires removed, route 719 s, 0 violations left

Run Q's sign-off and the project's checks
-----------------------------------------

``signoff run signoff/exec_cluster.toml -j 10 --record`` at commit 1ef668a (39 min)::

    SIGNOFF OPEN exec_cluster (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup +6.9 ps at SS, +111.3 ps at TT and +165.3 ps at FF; hold +3.1 ps at FF and +7.9 ps at TT, in both modes.
Routing, DRC (281 of 1,404 windows) and LVS pass. The open items are slew (4 pins at SS: ``place4253/A`` at
341.0 ps, ``place4287/A`` at 336.5 ps and two more; none at TT or FF) and VDD drop (2.7004%, 18.9 mV at the queue
macro ``g_sched[0]``, as in run M). The partition was not signed off again: it is run M's, kept by its stages'
input digests, and run M's partition sign-off (SIGNOFF PASS, 28 passed) and parasitics serve the flat checks.

=========================  ==========================================================================================
check                      run Q
=========================  ==========================================================================================
``make flat-timing``       pass: setup +6.9 ps at SS, hold +3.1 ps at FF, no failing or unconstrained endpoint
``make clock-flat``        SS: insertion FAIL, latest 603.1 ps at ``u_ld_staging.g_macro[1].g_row[40].row_tag_q[11]``,
                           earliest 453.3 ps (a west-end scheduler register), limit 590; skew pass, 85.4 ps late and
                           74.8 ps early, limit 100. FF: insertion pass (382.2 ps), skew pass (68.7 ps)
``make rule-check``        top: tracks pass, padding pass, clock FAIL with 19 shapes off M6-M7 on 6 nets (the same
                           19 as on the main route's database); partition as in run M (333 on 53 nets)
``make views``             22 files; the rule check in the manifest fails on the clock layers at both levels, as
                           above; ``make lef-tracks`` passes (0 of 1,515 reserved tracks obstructed)
``make vt-share``          top 6.6% SLVT (2,875 of 43,366 cells), partition 1.9%
=========================  ==========================================================================================

The four slew pins are the inputs of placement buffers at the spine's west end (``place4253``, ``place4287``,
``place4065``, ``place4117``), each the one load of a BUFx3 that the ECO stage's swaps had already put on SLVT,
170 to 180 um east of it along the spine's lower edge. The ECO stage's round rebuffered them, but its route left 7
other pins over the limit, more than the 4 it started from, so the stage dropped it.

Run Q2: the slew pins' drivers
------------------------------

Commit 2e05783 lets the route repair stage mend the slew pins that the standing database carries: each one's
driver, where it is a buffer, takes the first buffer of the same threshold voltage with at least twice its drive,
read with the routed parasitics that the ECO stage left, and is kept only where the pin then meets the limit and the
driver's hold slack keeps the ECO stage's 3 ps. The resized cells are legalised with every other cell held, and the
nets of the resized cells and of the cells within 0.3 um of them in their rows are routed again with the
violation's. Run Q2 is run Q's build with that stage and the final one run again::

    eco repair before: setup 6.9 ps on 0 endpoints, hold 3.1 ps on 0 endpoints, 4 slew pins
    route repair: place4254 from BUFx3_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, place4253/A at 296.1 ps by the routed parasitics
    route repair: place4288 from BUFx3_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, place4287/A at 293.8 ps by the routed parasitics
    route repair: place4066 from BUFx3_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, place4065/A at 292.3 ps by the routed parasitics
    eco repair resized: setup 6.9 ps on 0 endpoints, hold 3.1 ps on 0 endpoints, 1 slew pins
    route repair: 3 drivers resized, 3 cells changed, 16 beside them
    route repair: scan_tree_scan_en_0_881_net routed again after DRT-1231 at g_ret_hold\[3\].u_hold.ret_data\[253\]$_DFF_P_/SE
    route repair: 16 wires removed, route 688 s, 0 violations left

The fourth pin, ``u_ld_staging.bus_data[137]$_DFF_P_/D`` at 321.0 ps, is driven by a logic cell, which the stage
leaves. Sign-off of run Q2 at commit 2e05783 (``--record``)::

    SIGNOFF OPEN exec_cluster (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup +6.9 ps at SS, +111.3 ps at TT and +165.3 ps at FF; hold +3.1 ps at FF and +7.9 ps at TT; routing, DRC (281 of
1,404 windows) and LVS pass; VDD drop 2.70%, as in run Q; one slew pin at SS
(``u_ld_staging.bus_data[137]$_DFF_P_/D``, 321.0 ps), none at TT or FF. ``make flat-timing`` passes (+6.9 ps, +3.1
ps); ``make clock-flat`` reads the same as on run Q (603.1 ps and 85.4 ps at SS, 382.2 ps and 68.7 ps at FF), since
no clock cell changed; ``make rule-check`` counts the same 19 top clock shapes; ``make views`` wrote its 22 files
and ``make lef-tracks`` passes.

Before and after
----------------

=====================================  ===================  ===================  ===================  ========
listed miss or figure                  run L8 (7680169)     run M (a6db035)      run Q2 (2e05783)     limit
=====================================  ===================  ===================  ===================  ========
slew pins at SS, TT, FF, top           2, 0, 0              5, 2, 2              1, 0, 0              0
insertion delay at SS                  622.3 ps             624.1 ps             603.1 ps             590 ps
flat skew at SS                        110.2 ps             102.7 ps             85.4 ps              100 ps
top clock shapes off their layers      43                   297                  19                   0
top VDD drop                           2.71%                2.70%                2.70%                2.4%
setup at SS, top                       +4.0 ps              +2.8 ps              +6.9 ps              0
hold at FF, top                        +5.3 ps              +2.3 ps              +3.1 ps              0
=====================================  ===================  ===================  ===================  ========

What is left
------------

Run Q2 is the design of record. Against run L8 it is better on slew (1 pin at SS against 2, none at TT or FF),
insertion delay (603.1 against 622.3 ps), flat skew (85.4 against 110.2 ps, now within the limit) and the top's
clock shapes (19 against 43), and against run M equal on IR drop (2.70%) and better on skew, which is what issue 28
asks. Run Q (commit 1ef668a), with 4 slew pins at SS, was the first sign-off of this pass. Still over their limits:
slew on one pin by 1.0 ps at SS, behind a logic cell; insertion delay at SS (603.1 ps, the staging rows' tag
registers); VDD drop (2.70% against the locked 2.4%); and the clock layers, 19 shapes in the top (9 of them the
H-tree arms' drops on M5) and 333 in the partition.

``.ci/run`` on a clean clone of commit ad23961, with an empty HOME and held to 6 cores beside run Q's detailed
route, passed in 17 min 20 s.
``.ci/run`` on a clean clone of commit f56a0a5, with an empty HOME and held to 12 cores with nothing else running,
passed in 13 min 47 s.
