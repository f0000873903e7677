Fourteenth pass: the clock trunk's wide nets apart, gates split at the spine's edges, and the ECO round's slew margin (run N)
===========================================================================================================================

Run M of the thirteenth pass carried the staging write fix and the opened abstract, but left three listed misses of
the top worse than run L8 had: 5 slew pins at SS (2 in run L8), 624.1 ps of insertion delay at SS (622.3 ps) and 297
clock shapes off M6 and M7 (43). Run L8's routed database no longer exists, so this pass mends the top's flow at the
three causes and builds the top again from its placed database as run N. The partition and the RTL are unchanged,
and the partition's stages were kept by their input digests. Figures are at SS with 5% OCV and hold at FF unless a
line says otherwise.

Clock shapes off their layers
-----------------------------

A copy of the rule check that lists every stray, run on run M's databases, gave the count by net:

========================  ==============================  ===============================
net                       after the main route (5_2)      final, after the ECO round
========================  ==============================  ===============================
``clock_centre_net``      85 (64 on M5, 18 on M4)         82
``clock_trunk_1_net``     10                              184 (126 on M5, 56 on M4)
``clock_trunk_0_net``     12                              21
H-tree arms and ``clk``   10                              10
total                     117                             297
========================  ==============================  ===============================

``clock_trunk_1`` and ``clock_centre`` both stood at the spine's middle height, so the net from the repeater to the
centre and the centre's net back west to the H-tree's west buffer ran side by side on M6 over 95 um, both three
minimum widths wide. A picture of x = 102 to 114 um shows the centre's net changing between the tracks above and
below the other net every few um, and each change crosses the other net on M5. The ECO round destroys and routes
again every net with a non-default rule, so that new wires keep the trunk's spacing, and its route of the
repeater's net crossed the centre's net in the same way another 174 times.

Commit 2585511 places ``clock_trunk_1`` and ``clock_centre`` 4 um above the H-tree's buffers. The repeater's net then
runs alone at that height, and the centre's net drops 4 um at the centre to the H-tree's height. Run N's main route
left 46 shapes, against 117 in run M's:

======================  ======================================================================================
net                     strays in run N's main route
======================  ======================================================================================
``clock_centre_net``    23, the drop from ``clock_centre`` to the spine root and to the H-tree's height, on M5
                        and M4 beside the buffers
``clock_trunk_0_net``   7, one run of 30 um on M5 at x = 64.8 um where M7 was not taken
``clock_trunk_1_net``   3
H-tree arms             14, the arms' drops to the partition pins on M5 (29, 25 and 59 um) instead of M7
``clk``                 1
======================  ======================================================================================

Insertion delay
---------------

Row 4 of the eastern staging macro had its tag registers both in the channel between the SW and SE partitions and in
the spine, under one clock gate at their centre, and its clock went from the tap in the channel up to the gate in the
spine and back to a leaf in the channel. The tree stage already splits a gate's registers at each spine memory.
Commit 2585511 adds the spine's two edges as walls, each as the part of the die above it, so that registers below the
spine, in it and above it get gates of their own. The tree stage then split 56 gates into 233 clones, against 28 into
203 in run M. Its own estimate of the group means spread over 64.9 ps against run M's 51.2 ps, and the latest groups
were rows 20, 34 and 41 of the western staging macro at about 611 ps, whose registers lie inside the spine over up
to 54 um. The partition pins came 3.4 ps later than in run M by the same estimate, from the trunk's new height.

Slew
----

Run M's five slew pins at SS were on nets that its ECO round had made: the wire buffers that its repair put on two
staging nets of 90 um drove 41 um each, and their inputs saw 337 and 355 ps once routed, against the 304 ps that the
round's margin of 5% aimed at. Commit 2585511 sets the top's round to 20%.

Run N
-----

Run N is the top of commit 2585511, from the placed database of run M, which the stage digests kept, in the same
clone and build folder. Run M's build folder was copied aside first.

======================  ======================================================================================
stage                   result
======================  ======================================================================================
clock tree              5,241 hold buffers (5,317 in run M), setup met with the placed estimate
global route            0 overflow; repair added 221 slew buffers and 660 hold buffers, as in run M, and left setup
                        at -17.6 ps (run M -1.0 ps), on ``u_ls_arbiter.out_data[110]``, whose launch clock came
                        94 ps after its capture clock
detailed route          20 iterations, 0 violations, 34 min at 8 threads
ECO swaps               setup -36.5 ps on 30 endpoints, hold +1.1 ps, 85 slew pins on the routed database; the swaps
                        left setup at -6.9 ps on 8 endpoints (the enables of the ``ls_`` output gate and its clones,
                        +0.8 ps in run M), hold +3.2 ps and 10 slew pins
ECO round               421 cells added or resized (89 in run M) and 1,659 nets touched at the 20% margin, setup
                        -3.1 ps on the same 8 endpoints by the estimate; its route ended in 1,087 s with no
                        violation, but the routed parasitics read setup -2,849.0 ps on 111 endpoints, hold -5.2 ps
                        and 123 slew pins, so the stage dropped the round and the swaps ran again on the main
                        route's database
======================  ======================================================================================

The stage's own lines::

    eco route: 1087 s, 0 violations
    eco after: setup -2849.0 ps on 111 endpoints, hold -5.2 ps on 2 endpoints, 123 slew pins
    eco dropped: 18 misses and setup -6.9 ps before it, so 5_3_fillcell.odb stands

The round's routed database and its extraction were left in the build folder, and a timing run on them (SS, the
stage's own SDC) gave the worst path. Its clock was normal, with ``clock_centre`` at 186.2 ps. The data ran from
``u_ls_pair_east.entry_select_q[3]`` through the east pair's output multiplexer to ``out_data[6]``, and two steps
took 1,463.3 ps (into ``_26436_``, behind ``load_slew13573``, whose net carried 114.8 fF and 27 loads) and 1,785.4
ps (into ``_26439_``, behind the round's ``wire13452``, 124.9 fF). Nets of that load give tens of ps, so the route or
the extraction of the round's nets was broken there. Which it was was not traced in this pass.

Run P
-----

Run P is the top of commit 6ea68c6, the trunk's new height alone, from the same placed database in the same build
folder, with run N's build folder copied aside first. Its tree stage inserted 5,318 hold buffers and matched 359
groups within 51.2 ps of each other's means, as run M's did, with the partition pins 3.4 ps later by the stage's
estimate. Its global route ended with no overflow and 135 hold buffers (660 in run M), but repair left setup at -30.5 ps on
``u_ls_arbiter.out_data[115]``, launched by ``u_ls_arbiter.skid_valid_q`` as in run N, against -1.0 ps in run M. The
matched delay buffers of that register's tap decide the path, and the trunk's height moves every tap's arrival
by a few ps. Detailed routing (20 iterations, 36 min at 8 threads) ended with 1 violation, and the rule check's
copy counted 58 clock shapes off M6 and M7 on the routed database (30 of them on ``clock_trunk_0_net``, 15 on
``clock_centre_net``), against run M's 117 and run N's 46. The ECO stage read setup -28.4 ps on 32 endpoints, hold
-1.9 ps on 6 and 120 slew pins on the routed database. Its swaps (32 for setup, 78 for slew, 21 for hold) left
setup +5.5 ps, hold +3.1 ps and 8 slew pins by the routed parasitics, against run M's +0.8 ps, +0.2 ps and 61 pins
at the same point. Its round added or resized 91 cells and touched 409 nets, and its route ended after 1,022 s with
1 violation, but the routed parasitics read setup -92.6 ps on 17 endpoints and 32 slew pins, so the stage dropped
the round as in run N and ran the swaps again on the main route's database::

    eco after: setup -92.6 ps on 17 endpoints, hold 5.2 ps on 0 endpoints, 32 slew pins
    eco dropped: 8 misses and setup 5.5 ps before it, so 5_3_fillcell.odb stands

Run P was in those swaps when this was written, so its final figures, its sign-off and the project's checks on it
are not known. Two rounds in a row were dropped on a setup miss found only after their route, which the next pass
has to trace on the rounds' routed databases.

``.ci/run`` on a clean clone of commit 1511e8e, with an empty HOME and held to 6 cores beside run P's tree and global
route, passed in 16 min 43 s.

What is left
------------

Run N is not a better layout than run M, and run M stays the design of record. Its ECO stage ends on the swaps
alone, at setup -6.9 ps on the 8 enables of the ``ls_`` output gate and with 10 slew pins by the stage's own count,
so it misses setup, which run M meets. Neither its sign-off nor ``make clock-flat``, ``make flat-timing``, ``make
rule-check`` or ``make views`` has run on it when this was written.

=====================================  ===================  ===================  ===================  ========
listed miss                            run L8 (7680169)     run M (a6db035)      run N (2585511)      limit
=====================================  ===================  ===================  ===================  ========
slew pins at SS, top                   2                    5                    10 by the ECO stage  0
                                                                                 (no sign-off)
insertion delay at SS                  622.3 ps             624.1 ps             not measured         590 ps
top clock shapes off their layers      43                   297 (117 before      46 after the main    0
                                                            the ECO round)       route, no round
setup at SS, top                       +4.0 ps              +2.8 ps              -6.9 ps by the ECO   0
                                                                                 stage
=====================================  ===================  ===================  ===================  ========

The trunk's new height is the one mend that run N shows to work: the main route's strays fell from 117 to 46, and
those left are vertical drops on M5 where M7 was not taken. The other two are not shown. The gate split at the
spine's edges did not bring the latest groups earlier by the tree stage's estimate, and the latest groups moved to
staging rows whose registers spread inside the spine. The 20% margin made the round rebuffer 421 cells, and its
route was dropped. The setup miss on the ``ls_`` output gate's enables follows the new tree: the launch register
``u_ls_arbiter.skid_valid_q`` arrived 94 ps after the gate's capture clock at global routing.

The flow therefore keeps only the trunk's new height. The split at the spine's edges and the 20% margin are taken out
again (commit 6ea68c6), so the top's flow at the head of main is run M's with the trunk 4 um higher.
That flow has not been built as a whole. The staging rows' insertion delay and the slew of the round's new nets stay
open at run M's figures, and the clock layers at run M's 297 shapes until a build with the new trunk is signed off.
