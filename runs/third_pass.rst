Third pass: closure work on both levels
========================================

This pass reworked the clock structure of both levels, the east end of the spine, the top's power grid, the scan
enable distribution and the flat timing check, and added a scripted ECO stage. It did not reach a sign-off run of
either level. The clock trees and their figures are in ``clock_trees.rst``. Figures are at SS with 5% OCV, and hold
at FF, unless a line says otherwise.

Partition
---------

The partition's third build (scripts of commit aafba7f, ``build/orfs``) ran from synthesis to detailed routing.

* ``rst_n`` now has the 400 ps input budget of ``mem_ready``, since the top drives it from a register with no logic
  after it (the second pass missed 550 ps by 44.3 ps on 208 endpoints into the scoreboard).
* ``scan_en``: timing-driven placement had left 236 buffers on the net, driving about a hundred pins each, and the
  routed nets missed the slew limit by up to 172 ps. ``flow/scripts/scan_enable_tree.tcl`` now takes them off after
  stitching and builds a tree by location, 7,209 pins behind 512 BUFx4f, 64 BUFx6f and 8 BUFx12f.
* Clock tree: a tap tree along the logic band, clock gates over 48 registers split into 58 clones, and gated and
  plain groups matched by delay buffers (``clock_trees.rst``). 168 groups ended within 23.8 ps of each other's
  means, the bank macros within 10 ps of the registers' mean. The tree stage inserted 5,629 hold buffers, against
  1,258 in the second pass, and setup met after it (+0.022 ps).
* Global routing ended with no overflow after 5 extra iterations, and detailed routing with 0 violations after
  36 minutes.

The ECO stage then read the routed database with the flow's extraction rules::

    eco before: setup -12.7 ps on 27 endpoints, hold -1.7 ps on 1 endpoints, 56 slew pins

Those figures agree with sign-off's on the second pass to within 2 ps (-42.6 against -44.3 ps, -2.1 against
-2.1 ps, 110 against 109 slew pins), which is why the stage relies on them. Its first form repaired with new cells
(22 slew buffers, 2 clones, 26 resized cells and 39 hold buffers) and routed the touched nets again after an
incremental global route. On the second pass's database the detailed router routed every net again, and on the
third it stopped with a segmentation fault::

    Error: checkConnectivity break, net mem_data[48]
    Segmentation fault

The stage now swaps threshold voltages only, which keeps every cell's outline and leaves the routed wires as they
are. Hold and slew misses that need new cells are not repaired by it. Two more faults were met on the way: a swap
crashed in the global router's database callback while the router held no routes (it is now started, and nothing
is routed again), and repair limited to matching footprints still grew 11 cells, which overlapped their neighbours
at filler placement (DPL-0033), so only the threshold-voltage move is allowed.

The partition's synthesis stage then ran again, because ``exec_pkg`` gained the top's larger scan chain count,
which the partition does not use but whose file is among its inputs. The fourth build, with the scripts of commit
715725a, ran from synthesis to its views:

==========================================  =====================================================
step                                        figure
==========================================  =====================================================
clock tree                                  target 299.8 ps at SS, 180.7 ps at FF from the pin;
                                            168 groups within 23.8 ps; 5,483 hold buffers
global route                                0 overflow
detailed route                              0 violations
ECO, before (flow's extraction)             setup -16.1 ps on 104 endpoints, hold +4.2 ps,
                                            63 slew pins
ECO, after 38 threshold-voltage swaps       setup +2.4 ps, hold -3.4 ps on 1 endpoint,
                                            63 slew pins; 119 nets open at sign-off
views                                       mean register latency 281.2 ps at SS, 170.6 ps at FF
==========================================  =====================================================

One swap made a path fast enough to miss hold by 3.4 ps, since the stage does not check hold after a swap. Worse,
the sign-off run on that database found the layout open::

    fail opens: 119 of 53549 nets open: _26367_ (_41738_/A on M1 at 100.197 89.450 um does not reach _41702_/A),
    ...

The cells named are not the swapped ones. The run was stopped, and the stage now makes no repair. A sign-off run
on the database without swaps then found 10 shapes of the database missing from the GDS and 14,371 M2 minimum-area
faults, with the note that no wire had a patch::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The stage had extracted the parasitics before it wrote the database, which drops the router's patches. The open
nets of the swapped database may have the same cause as well as the swaps; that was not settled. The stage now
writes the database first, and the partition's views and sign-off are made again on that one.

The sign-off run of this database (``--record``, commit 99173ed) ended SIGNOFF FAIL with 25 checks passed:

==========================  ======================================================================
check                       figure
==========================  ======================================================================
setup at SS                 -16.1 ps on 104 of 15,470 endpoints (open), -44.3 ps in the second build
hold at FF                  +4.2 ps, met
slew                        52 pins over 320 ps at SS, 40 at TT, 48 at FF (open), 109 before
clock skew, latency         33.5 ps, 298.6 ps from the pin; 74.7 ps and 287.5 ps before
port skew                   16.2 ps
IR drop                     0.40% on VDD, 0.38% on VSS (share 0.6%)
power                       87.5 mW
DRC, routing, LVS           pass; LVS failed only on the pending row of the missing GDS shapes,
                            which this run showed fixed
mutants, coverage, gatesim  pass
==========================  ======================================================================

The project's own checks on the same database: reserved tracks 0 and padding 0, 120 clock shapes off M5 and M6 on
53 nets, SLVT 0.9% of cells, and the scan shift through all 24 chains passes.

Top
---

The top was built on the earlier partition views, for the east end and the flow changes before the real run
(``build/explore_top2``, commit b09dbe3 with 32 scan chains).

* The reworked east end raised the top to 9,717 scan flops, which needed 28 chains of at most 350, so the top now
  has 32 (``exec_pkg``). ``scan_chains.txt``: 32 chains, the longest 311 flops, one chain of 79 on ``csr_clk``.
* All 128 scan inputs get a buffer beside their pins after stitching. ``scan_in[4]`` had reached logic without one.
* ``scan_en`` reaches 9,877 pins through a tree of 1,024, 128, 16 and 2 buffers.
* Global routing without placement regions did not clear its overflow in 30 extra iterations. The congestion
  reports put about 2,200 of 2,400 overflowed edges at x = 75 to 100 um, y = 200 to 225 um, between the SW and NW
  pins, where placement had pulled the west pair unit together. With the data flops of the pair units and holding
  registers held in lane regions (``flow/exec_cluster/bit_regions.tcl``), the report after 5 extra iterations had
  712 overflowed edges: 206 at the middle of the NW edge, 206 at the middle of the NE edge and about 270 at the
  east end beside the staging macros, the narrowest cut of the spine that review case E3 points to.

The top's rebuild on the partition's fourth views, with the new grid, stopped in detailed placement::

    dpl::PlacementDRC::checkPadding(...)
    dpl::Opendp::placeGroups()
    Command terminated by signal 11

The same regions had placed in the trial on the earlier views. The crash was not traced further in this pass.

Power grid
----------

The top's grid was rebuilt (``flow/exec_cluster/pdn.tcl``, plan section Power) and checked with a probe on the
routed top of the first pass (``flow/exec_cluster/pdn_probe.tcl`` and ``pdn_drop.tcl``), which gives sign-off's
figures on the old grid:

=====  ================  ===============  ==================================
net    before            probe            worst place
=====  ================  ===============  ==================================
VDD    40.8 mV (5.82%)   22.9 mV (3.27%)  queue macro ``g_sched[0]``, west end
VSS    31.0 mV (4.43%)   13.7 mV (1.96%)  queue macro ``g_sched[0]``, west end
=====  ================  ===============  ==================================

In the flow the grid builds without errors, ``pdn_ends.tcl`` removes 6,623 V7 arrays that are flush with the ends
of M7 lines, and ``bumps.tcl`` gives 375 VDD and 378 VSS feed points. VDD at the west end stays over the top's
2.4% share in the probe. Neither the deck nor sign-off has run on the new grid.

Flat timing
-----------

The flat check lost one side of every net that crosses a partition port: OpenSTA keys parasitics by the top-level
net of a driver, so the partition's port nets and the top's nets never met, and 2,731 drivers were partly
annotated. ``flow/checks/flat_boundary.tcl`` now writes those nets stitched across the port, and the check reads
them last. On the first pass's routed databases:

==============================  ============================  ============================
figure                          before                        after
==============================  ============================  ============================
setup at SS                     -125.8 ps, 256 endpoints      -132.1 ps, 291 endpoints
hold at FF                      -41.7 ps, 969 endpoints       -13.2 ps, 158 endpoints
insertion delay at SS           607.9 to 832.6 ps             623.3 to 841.8 ps
flat skew at SS / FF            142.0 / 100.0 ps              137.5 / 90.5 ps
==============================  ============================  ============================

The worst five hold endpoints now agree with the top timed alone on the partition's views within 1.35 ps, which is
the mean-arrival reference of the input delay. The hold misses of the first pass came from the missing wire, not
from the views.

Bench
-----

The nine-cycle check (``tb/inside``) measured every op without a bank conflict in the seven bench runs: the worst
is 9 cycles in every run, on both the earlier and the reworked RTL (``bench_nine_cycles.rst``). The full staging
case of review R4 runs in a bench of its own with two partitions held not ready, and passes; its fault as a patch
fails it. The sign-off bench, coverage and mutants pass on the reworked top: 28.04 lane operations per cycle,
lines and branches 100%, mutants 27 of 30 and 20 of 20 in control.

Not run in this pass
--------------------

Sign-off of either level, the rule check, the flat checks on new databases, scan shift and the four-state
simulation on new netlists, and ``make views``.
