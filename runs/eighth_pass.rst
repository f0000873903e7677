Eighth pass: the ECO's route in a session of its own, the trunk's width rule and the staging row tags
=====================================================================================================

This pass ran probes on the final databases of release 1.0 (commit 9b1d51e) and changed the ECO stage and the
clock trunk's wide-wire rule. Figures are at SS with 5% OCV and hold at FF, unless a line says otherwise. The
probes' build folders were lost before this record was written, so the lines below are those copied from their
logs while they ran, and no figure of them can be read again.

ECO route in a fresh session
----------------------------

Release 1.0 dropped the top's ECO round because its detailed route stopped twice, first with GRT-0232 and then with
DRT-1231 on a pin of ``u_ls_pair_west``. Its retry, in the same session, stuck at 1,988 shorts. The stage now writes
the repaired database (``5_4_eco_grt.odb``) and runs each detailed route in an ``openroad`` process of its own, with
its log in ``5_4_eco_route_N.log``. After a DRT-1231 the main session starts the incremental global route again,
removes the wires of the nets on the named pins, ends the incremental route with the level's congestion limit and
tries again, three times at most. Fill, extraction and the verdict run in a further session
(``flow/scripts/eco_finish.tcl``). Commit 697095c.

========================================  ============================  ==============================
probe on the release 1.0 database         before                        with the route in its own session
========================================  ============================  ==============================
partition: route                          371 s, 0 violations           502 s, 0 violations
partition: after the round                setup 6.0 ps, hold 5.0 ps     setup 6.0 ps, hold 5.0 ps
top: first route                          DRT-1231                      DRT-1231 on the same pin
top: retry                                1,988 shorts, stuck           7,919, 222, 110 ... 0 violations,
                                                                        760 s
top: after the round                      not reached                   setup -2,386.0 ps on 239, hold
                                                                        -4.4 ps on 1, 154 slew pins
========================================  ============================  ==============================

The top's round routed clean but failed the verdict, and was dropped by rule, so the routed database with its fill
stood. The -2,386 ps path ends at ``u_ls_pair_east.out_data[19]`` through ``_43369_``. Its launch net is a new net
of the round's slew repair, ``net13858`` behind the buffer ``wire13860``, with 26 loads between x 298 and 381 um,
over and around the east staging macros. The round's extraction gave its wire segments resistances of 4.5 to
5.6 kOhm each, 25.9 kOhm in all, which puts 2.6 ns on the path. Release 1.0's dropped round had shown the same
-2,386 ps. The cause of the high resistance, most likely a route held to the lowest layers around the macros, was
not found before the database was lost, so the top's ECO round still leaves its hold (-6.2 ps) and slew (69 pins)
misses in place.

Trunk width
-----------

The clock trunk's wide-wire rule was twice the minimum width on M6 and M7. The deck's M6.W.3 and M7.W.3 rules admit
only odd multiples of the minimum width there, so the rule is now three times the width at twice the spacing
(``flow/exec_cluster/clock_tree.tcl``, plan section Clock). The two pending rows of those rules were removed in
commit ceb78c6. Release 1.1 checked the routed top against the deck, and it marks neither rule
(``runs/release_1.1.rst``).

Row tags in a placement region
------------------------------

The release 1.0 top misses setup by 90.7 ps at the staging rows' tag registers, whose 12-bit row tag comes from
``input_tag_q`` beside the east pins and spreads over 128 rows. A probe placed the staging's row tags and head
logic in an inclusive placement region (``staging_tags``) west of the staging macros, from x 270 to 302 um at 40%
of the spine's height and then wider at 20%. Global placement diverged both times: routability inflation reached
197% and the target density 1.29 against a ceiling of 0.99, and the placer fell back to its iterations 61 to 81 with
an overflow of about 0.2. Detailed placement with the group crashed once (signal 11 in ``checkPadding``) and ran
slowly in the other run. The region was given up and never reached main.

Row tags as copies
------------------

A second probe changed the RTL in a work tree of commit ceb78c6: a 12-bit register per staging macro
(``cluster_tag_copy``, kept as its own hierarchy) loads the arriving tag next to its macro's rows, and each row
takes its tag from its macro's copy. An assertion holds the copy equal to ``input_tag_q`` in every cycle that
writes a row. The top's bench and coverage passed on it, and its mutant run did not finish.

==========================================  =================  =====================  ======================
figure                                      release 1.0        copies, gated clock    copies, free clock
==========================================  =================  =====================  ======================
row tag paths at global route               -89 ps             +408 ps                not reached
setup after the tree's repair               -1.1 ps on 1       not read               -52.7 ps on 24
                                                                                      (``clock_gate_clone_109/ENA``)
setup at global route                       -2.6 ps on 3       -65.7 ps on 14         not reached
                                                                                      (``clock_gate_clone_116/ENA``)
==========================================  =================  =====================  ======================

The copies take the row tags out of the worst paths, but the next class appears at once: paths from the late
inputs (``ls_ready`` at 550 ps, ``ld_valid`` at 500 ps) through two gates to the enable of a clock gate, which is
clocked about 140 ps ahead of its registers. The copies were not committed. They need a fix for those enables first,
such as a register on each input ahead of the gate's enable, which is a further change of the RTL after freeze.

What stands
-----------

=======================================  ====================================  ==================================
miss                                     figure (run)                          state after this pass
=======================================  ====================================  ==================================
top setup, staging row tags              -90.7 ps (release 1.0)                copies probed, not committed
top hold                                 -6.2 ps (release 1.0)                 ECO round still dropped
top slew                                 69 pins (release 1.0)                 ECO round still dropped
M6.W.3 and M7.W.3 on the trunk           DRC (release 1.0)                     none in release 1.1
=======================================  ====================================  ==================================
