Fourth pass: partition repair and ECO, top clock groups and east end
====================================================================

This pass rebuilt the partition from placement with two repair settings and routed it clean, made the ECO stage
repair the routed database, matched the top's clock groups within 50 ps, and tried five placements of the top's east
end. The top was not routed. Figures are at SS with 5% OCV, and hold at FF, unless a line says
otherwise.

Partition, fifth build
----------------------

The fourth build's sign-off misses both came from nets of many loads: ``u_pipeline.execute_beat`` reached 76 loads
through one BUFx10 (setup -16.1 ps into the lanes' E2 registers), and a repeater drove 82 loads spread over the bank
channels (394 ps of slew with routed parasitics, 52 pins). Both met with placed estimates. Two settings went in
(commit 01d5551):

* placement repair splits every net over 32 loads (``set_max_fanout 32`` in ``flow/exec_partition/resize.tcl``),
  which found 385 such nets and inserted 555 buffers;
* the repairs after the clock tree and after global routing keep 20 ps of setup (``SETUP_SLACK_MARGIN``).

The clock scripts of commit fc5305c (clock gates at their registers' centre, below) ran in the same build.

==========================================  =====================================================
step                                        figure
==========================================  =====================================================
clock tree                                  target 295.7 ps at SS, 176.3 ps at FF from the pin;
                                            168 groups within 25.1 ps; 5,028 hold buffers
global route, repair                        626 endpoints from -38.2 ps to +20.2 ps, 106 hold
                                            buffers; 0 overflow
detailed route                              0 violations, 56 minutes at 8 threads
routed, the flow's extraction               setup +4.1 ps, hold -0.9 ps on 1 endpoint, 0 slew pins
views                                       mean register latency 275.3 ps at SS, 166.8 ps at FF
==========================================  =====================================================

Its sign-off run (commit fc5305c, the ECO stage making no repair yet) ended SIGNOFF FAIL with 27 checks passed::

    fail hold/func/FF: -0.000882 ns (at least 0), u_return_queue.u_head.q[247]$_DFF_P_/QN to
         g_bank[2].u_high.u_macro/wd_in[119]; 1 of 15470 endpoints miss
    fail setup/func/SS: -6e-06 ns (at least 0), mem_ready to u_memory_queue.g_entry[1].u_entry.q[242]$_DFF_P_/D;
         1 of 15470 endpoints miss
    fail pending/slew/*: nothing fails under the pending row exec_partition:electrical:slew/*: remove the row

==========================  ======================================================================
check                       fourth build          fifth build
==========================  ======================================================================
setup at SS                 -16.1 ps, 104         -0.006 ps, 1 endpoint
hold at FF                  +4.2 ps               -0.9 ps, 1 endpoint
slew over 320 ps            52 pins               0
clock skew, latency         33.5 ps, 298.6 ps     38.5 ps, 290.5 ps from the pin
port skew                   16.2 ps               22.1 ps
IR drop, power              0.40%, 87.5 mW        0.40%, 87.7 mW
placed cells                52,736                52,889
DRC, LVS, routing           pass                  pass
==========================  ======================================================================

The slew row came out of ``signoff/pending``.

ECO stage
---------

The ECO stage (``flow/scripts/eco.tcl``, commit f836cc0) now repairs the routed database. It was developed on a copy
of the fourth build's routed database (``build/explore_eco2``). Its first form had crashed the detailed router
after new cells were legalized among routed ones. The stage now locks every cell it did not add or resize during
legalisation, removes the wires only of nets whose pins changed or that reach a new cell, routes incrementally and
writes the database before extracting. The cause of the earlier crash was not traced.

* The routed parasitics are extracted in a child session, since extraction in the working session drops the
  router's patches (94,430 before, 0 after in the probe).
* Slew: ``repair_design`` with the 15% margin, on Steiner estimates, because it fails (RSZ-0074) on the global
  routes read back from the database.
* Setup: threshold-voltage swaps only, in up to four passes with 5 ps of margin, reading the routed parasitics again
  after each pass. ``repair_timing``'s own estimate read +5.8 ps where the routed parasitics gave -11.4 ps, and a
  first run that let it buffer and resize freely, routing every net of a resized cell again, ended at -22.1 ps.
* Hold: ``repair_timing -hold`` with 5 ps of margin.

On the fourth build, measured with OpenSTA on the flow's extraction, one corner a session:

==========================  ====================  ========================
figure                      before                after
==========================  ====================  ========================
setup at SS                 -16.1 ps, 104         +3.3 ps
hold at FF                  +4.2 ps               +1.4 ps
slew pins, SS and FF        52 and 48             0 and 0
cells                                             32 swaps, 22 slew buffers, 2 hold buffers
detailed route                                    0 violations, 33 minutes at 4 threads
==========================  ====================  ========================

Sign-off did not judge that database. The retry path for a router stop on a pin without access (DRT-1231) has
not run, since the stop did not occur.

The stage then ran in the fifth build (``make abstract-partition``, the scripts of commit d7705f4), from its routed
database::

    eco before: setup 4.1 ps on 0 endpoints, hold -0.9 ps on 1 endpoints, 0 slew pins
    eco repaired: setup 6.2 ps on 0 endpoints, hold 5.1 ps on 0 endpoints, 0 slew pins
    eco cells: 1 threshold-voltage swaps, 44 added or resized, 71 nets touched, 27 wires removed
    eco route: 974 s, 0 violations
    eco after: setup 6.0 ps on 0 endpoints, hold 5.0 ps on 0 endpoints, 0 slew pins

Sign-off's slack and electrical checks alone then passed every item (``signoff run --only slack,electrical``) but
the pending setup row, which had nothing left to mark, and the row came out. The views were written again from the
repaired database, with the same mean register latency (275.3 ps at SS, 166.8 ps at FF).

The whole sign-off run of that database, recorded in ``runs/signoff.csv`` (``signoff run -j 10 --record`` at
commit d7705f4), ended::

    SIGNOFF PASS exec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ======================================================================
check                       figure
==========================  ======================================================================
setup at SS                 +1.85 ps (``mem_ready`` into the memory queue), output setup +227.9 ps
hold at FF                  +5.0 ps, in both modes
slew, capacitance           no pin over; worst slew 270.4 ps at SS against 320 ps
clock skew, latency         38.5 ps, 290.5 ps from the pin; port skew 22.1 ps at SS
clock-pin slew at TT        31.5 ps against 60 ps
IR drop, power              0.40% on VDD, 0.38% on VSS (share 0.6%); 87.7 mW
placed cells                52,933
DRC, LVS, routing           pass, 0 router violations
bench, coverage, mutants    28.04 lane operations per cycle; 100% lines and branches; 90% and 85%
==========================  ======================================================================

The project's own checks on the same database: scan shift passes through all 24 chains, SLVT is 1.9% of cells
(984 of 52,933), reserved tracks 0, padding 0, and the clock-layer rule fails with 333 shapes on 53 nets (section
Clock layers). The partition is therefore signed off by the command and not yet by the project's rule check.

Top clock tree
--------------

The top's tree on the partition's fourth views had left its gated groups spread over 150 ps, the staging rows'
gates 130 ps after the target. The clock path to a late row register showed where the time went, with placed
parasitics: the tap's gate root drove a tree of five levels over 142 gates, the gate's line of the report took
131 ps with the wire into it, and the tree builder put two levels under each gate of about 16 registers. Four changes
followed (commit fc5305c, plan section Clocking):

* every clock gate stands at the centre of its registers before the tree is built;
* a tap with more than 16 gates drives one buffer per group of 16 by location, and these drive their gates without
  a tree;
* a gate of at most 20 registers becomes an ICGx4 and drives them without a tree (128 gates at the top);
* a spine memory that arrives before the partitions' registers gets delay buffers, since a staging macro 40 ps early
  missed setup on its address by 122 ps.

======================================  ===================  ===================  ===================
figure, placed parasitics, SS           before               gate groups          all four
======================================  ===================  ===================  ===================
partition pins                          271.7 ps             271.7 ps             270.2 ps
target (partitions' registers)          552.9 ps             552.9 ps             545.5 ps
spread of the 328 group means           150.0 ps             124.5 ps             49.3 ps
latest group                            683.5 ps             658.0 ps             574.2 ps
======================================  ===================  ===================  ===================

The last column is on the partition's fifth views. The latest group, a staging row, is 29 ps after the partitions'
registers, which leaves 16 ps under 590 ps for the spread of that group's registers about its mean. The same tree
on the placement with lane regions only and on the views of the repaired partition matched the groups within
51.0 ps, the latest at 573.0 ps against the partitions' registers at 545.8 ps; its repair left setup at -94.6 ps
and hold met with 6,143 hold buffers. The gates' move has a cost: an enable now
travels to its gate at the registers, and the staging rows' gate enables missed setup by up to 750 ps before the
tree stage's repair and 166 ps after it. The top's hold repair at that stage left -0.89 ps with 43 buffers.

Top east end
------------

The routed top has not been rebuilt since the east end was reworked. The tree stage's database of the gate-group
run above, on the third pass's placement (lane regions only), went to global routing, which had not cleared its
overflow after 30 extra iterations and was stopped when it began to take the non-default rules off the clock nets
one at a time. A probe of that database (``global_route -allow_congestion``, non-default rules taken off, 6 extra
iterations) read 1,975 overflowed edges, and the 430 that its congestion report lists lie between x = 300 and
350 um, over the western staging macro. The nets there were the staging's landing and read data, the east pair
unit's inputs from the SE and NE lanes 0 to 3, ``ls_data`` and the return bus. Placement had put the staging's read
multiplexer and return-bus register west of the macros, whose pins face the channel between them, and the
load/store output register 110 um from its pins.

Four placements tried to keep those cells at the macros. The last two were probed alike: global routing of the
placed database, before the clock tree, with 3 extra iterations and the congestion report.

===========================================================  ======================================  ==========
placement                                                    result                                  decision
===========================================================  ======================================  ==========
regions: bus register in the channel, ``ls`` and ``ld``      350 cells not legalized (DPL-0036),     rejected
port registers at the edge, staging registers west of the    mostly the arbiter and the east pair
macros                                                       unit
the same without the input register and the row tags         949 cells not legalized                 rejected
bus register region only                                     legalized, placed setup -488 ps,        rejected
                                                             30,179 overflows
bus register and its multiplexer moved into the channel      legalized, 1,539 overflows              rejected
after global placement (``build/explore_top5``)
lane regions only, as before (``build/explore_top6``)        legalized, 247 overflows                kept
===========================================================  ======================================  ==========

With a region the placer kept every other cell out of the region's area, so the multiplexer in front of the bus
register stayed west of the macros and the read data crossed the western macro twice. Moving the register and the
multiplexer after global placement did worse than leaving them: the move was first judged against the probe of a
clock-tree database (1,975), committed in fe16cd1, and taken out again in 98de4a3 once the same probe of the
placement without it read 247. In the kept placement all 247 overflows lie between x = 300 and 350 um, on M6
(157), M4 (69) and M2 (21), from the staging's landing data, the east pair unit's inputs, ``ls_data`` and the
return bus. The SE and NE lanes 0 to 3 have their pins under and over the staging macros, so their load/store data
go west to the pair unit and come back east in ``ls_data``, both over the western macro, where only M6 runs
across. The spine wire budget in the plan did not count that crossing. With the clock tree stage's nets and buffers
added, global routing did not converge.

The top's placed timing in these runs was also far from closure: -488 ps with the bus region and -507.8 ps with lane
regions only, before any repair, both in the staging unit's drain selection (read index to the eastern macro's
address and to the landing tag through about fifteen cells, the unit's control placed near the die's centre). Its
depth is a matter for the RTL: in one cycle the read index selects the head row's tag out of 64 by an and-or, the
tag's partition bits select a holding register's busy flag, and from that come ``want``, the write and read choice
between the two macros, the macro's address and enables, and the landing tag. Holding each macro's head tag in a
register, loaded as the read index moves, would take the 64-way selection out of that cycle; it is an RTL change
after freeze and needs its review. Global routing of the last tree stage's database (lane regions only, repaired
partition views) did not clear its overflow in 30 extra iterations either, began to take the non-default rules
off the spine's clock nets, and was stopped. The same probe of that database read 792 overflows after 3 iterations
with the clock nets' non-default rules and 858 without them, all between x = 300 and 350 um (529 on M6), so the
rules are not the cause; the tree stage's repairs add to the same crossing over the western macro.

Clock layers
------------

The plan now states what the clock-layer rule allows where a trunk net reaches a pin: an access stub on one of the
pin's own layers within 0.5 um of it, and the pads of the via stack from the stub up to the clock layers, at most
0.1 um long. ``rule_check.tcl`` applies exactly that (commit 4061aba), and its failing case gained an M4 jog beside
a partition clock pin, which the old allowance of any shape within 0.5 um of a pin had passed. Under it the last
databases read more than before: 337 shapes in the fourth partition build (120 before) and 34 in the first pass's
top (15 before).

The causes, from the guides and the routes:

* In the partition, global routing's overflow iterations reroute in three dimensions without the clock layer range:
  with none, 0 of 53 trunk nets left M5 and M6 outside their pins' gcells; with the flow's iterations 6 nets took
  115 gcells on M4.
* At the top, the two H-tree nets into the partition clock pins took signal layers (205 gcells off M6 and M7).
* The detailed router leaves clean guides as well: M4 runs of 1 to 3 um and M3 stubs between neighbouring gate
  pins, and up to 9.1 um of M4 on one net. Only 51 of the first 120 shapes were inside guides.

A trial hook that moves every trunk guide onto the clock layers after global routing cleared the guides at both
levels (115 and 205 gcells to 0) and routed the partition clean, but the routed partition still had 293 shapes
(``build/explore_clk``, fourth build). The router offers one layer range for all nets, and the database none per
net, so the hook was not taken into the flow. The fifth build with the ECO stage reads 333 shapes on 53 nets.

Not run
-------

The top was not routed in this pass, so there is no new top sign-off, flat timing, flat clock or rule check of the
top. The partition's rule check and scan shift on the fifth build are in the table of the README with their
runs.
