Fifth pass: the top's east end routed
=====================================

This pass found why the top's global routing had not converged at the east end of the spine, changed the clock
tree, the power grid and the placement of the ``ld_`` input register there, registered the staging's head tags in
the RTL, and rebuilt the top from synthesis on the partition's fifth build. Figures are at SS with 5% OCV, and hold
at FF, unless a line says otherwise. Probes are global routes with ``-allow_congestion`` and 3 extra iterations
unless a line says otherwise, and the overflow is the router's total.

Cause of the overflow
---------------------

The fourth pass's placed top overflowed 176 times after 3 iterations and 30 times after 20, all over the western
staging macro. Its tree-stage database overflowed about 840 times in the same probe. Probes of that database took
one suspect out at a time:

==================================================================  ========
tree-stage database of the fourth pass                              overflow
==================================================================  ========
as built, non-default rules taken off                               858
6,143 hold buffers removed                                          835
spine clock nets routed as signals, only the trunk on M6 and M7     843
every clock net left out                                            310
the 86 clock nets that span a staging macro left out                448
tree rebuilt with ``-sink_clustering_max_diameter 20``              830
==================================================================  ========

The hold buffers and the clock nets' layer range were not the cause. The clock nets were, and most of their share
came from 86 nets whose sinks stood on two sides of a staging macro: a gated group of up to 48 registers split by
count alone held registers west of the western macro and in the channel between the macros, or under and over a
macro, and its tree crossed the macro on M6, the only layer that runs over it. Their horizontal span inside the
window x = 300 to 345 um came to 1,778 um. The tree builder's sink clustering did not change the trees.

Two changes followed (commit 5f3be9d, plan sections Clocking and Power):

* ``clock_gate_split`` groups a gate's registers by the side of each spine memory on which they stand before it
  splits them by count, so that no gated tree crosses a memory. The partition passes no memories and splits as
  before, so its stage stamps were rewritten without a rerun.
* ``pdn_ends.tcl`` cuts the spine's M6 straps back to the staging macros' ends. The 17 straps that lay wholly over
  the macros were cut and 1,105 vias taken out with them. The macros take their supply from the M5 straps over
  them, which reach the M6 straps in the channels at most 23 um away.

===========================================================  ========  ==========================================
tree-stage database                                          overflow  note
===========================================================  ========  ==========================================
fourth pass                                                  830       clock wires over the window 1,778 um
gated groups split by memory side                            554       731 um; 406 groups within 51.0 ps
the same with the M6 straps cut                              167       5,565 hold buffers, setup -97.4 ps
===========================================================  ========  ==========================================

The last probe matched the placed database without a tree (176). A full rebuild from the floorplan on these
scripts (``build/explore_top8``) read 168 in the probe, 66 of its 72 overflowed edges at x = 303 to 312 um, the
western macro's west end. Its own global route did not clear the overflow: the congestion reports listed 96
overflowed edges after 10 iterations and 162 to 178 after 15 to 25, and after 30 iterations the router began to
take the trunk's non-default rules off one net at a time. It was stopped. A probe that raised M6's capacity over
the macros by region adjustments gave nonsense capacities (M6 resource 134 million) and was dropped.

RTL: registered head tags
-------------------------

The placed top had missed setup by 507.8 ps in the staging's drain choice, where the 64-way selection of the head
row's tag, the busy lookup, the macro choice and the macro's address followed one another in one cycle. Each macro's
head tag is now a register (commit 077336b): a read loads it with the tag of the next row, selected by a one-hot
and-or, and a write into an empty macro loads it from the input register. An assertion checks it against the head
row whenever the macro holds an entry, and it fired on a copy with the write into an empty macro left out
(``+test=loads``, seed 4).

Synthesized flat, the read choice was folded into the and-or, and the placed top missed setup by 693.6 ps into the
new register. The select is now a module of its own (``cluster_tag_select``) that synthesis keeps whole, and the
placed top's worst slack went to -256.2 ps, in the queue macros' write address at the west end (commit 42fb2ae).

The change was reviewed by one reviewer given the requirements, the plan and the interface chapter. Both findings,
H1 and H2 in the design review, hold only if the macro were written a cycle after the input register, and the plan
now states that the write is made in the input register's cycle, as the RTL does. On the final RTL::

    PASS  lock, design (14 of 14), bench (11 of 11), coverage (3 of 3), mutants (2 of 2)
    mutants: all 90 % (27 of 30 caught, at least 85), control 100 % (20 of 20)
    figures: bench_lane_ops_per_cycle=28.04 bench_store_latency_cycles=16 bench_staging_peak_entries=128

The three surviving mutants are in the partition's RTL (``exec_pipeline.sv`` line 92, ``exec_op_decode.sv`` line 24,
``exec_slot.sv`` line 123) and stay open for better tests. ``make inside inside-bad`` passed (the nine-cycle rule
at worst 9 cycles in every bench run, the full staging case of R4) and failed both patched copies, as it must.
``make fourstate`` passed, and the early sign-off of the synthesized top passed (lock, constrained, exceptions,
sdc).

The ``ld_`` input register
--------------------------

Placement had spread the ``ld_`` input register over every channel around the staging macros, including the mouth
of the channel under the western macro. A placement region between the eastern macro and the pins crashed the
legalizer twice (signal 11 in its padding check). The register's 268 flops are now moved there after global
placement, each at its pin's height in four columns, before the scan chains are stitched (commit 8f905ac).

Top rebuild
-----------

The top was rebuilt from synthesis in ``build/orfs`` on the partition's fifth build and the scripts of commits
42fb2ae to 8f81b2e (``make route-cluster``). Global routing needed three more changes before it cleared its
overflow, each found in the run before it:

* With the rules as they stood, the router took the trunk's wide-wire rule off one net at a time after its
  iterations, ten iterations a net, beginning with the H-tree's arms. Its report showed an arm using 200 tracks'
  worth of an edge of capacity 2 at the NW partition's clock pin. The H-tree's arms and the spine distribution now
  route with the default rule, and only the trunk from the pin to the centre keeps the wide-wire rule (commits
  c1f0a7e and 4849a5a).
* Global routing stops after 10 iterations and leaves any overflow to the detailed router, since the rebuild from
  the floorplan (``build/explore_top8``) had its least overflow after 10 (commits 8f905ac and cad89b3).
* With 10% of M6 kept in reserve it overflowed 263 times on M6 after 10 iterations, all over the western staging
  macro, and the router itself proposed a smaller reserve (GRT-0704). M6 has no pins at the top and now keeps no
  reserve (commit 8f81b2e). The next run listed 17 overflowed edges after 5 iterations and none at the end.

==========================================  =====================================================================
step                                        figure
==========================================  =====================================================================
placement                                   setup -255.5 ps (the queue macros' write address at the west end)
clock tree                                  396 groups within 59.2 ps; 240 gate clones; 5,324 hold buffers;
                                            setup -37.8 ps on 10 endpoints after repair
global route                                0 overflow after 10 iterations (5 min 27 s)
global route repair                         setup -23.0 ps on 13 endpoints (``clock_gate_clone_110/ENA``),
                                            265 more hold buffers
==========================================  =====================================================================

The picture ``runs/exec_cluster_place.png`` shows the tree stage's database: the queue macros at the west end of
the spine, the staging macros at its east end, and no cells over the staging macros' channels beyond the pin rows.

Power grid after the M6 cut
---------------------------

The grid of the new scripts was built again on the first pass's routed top (``flow/exec_cluster/pdn_probe.tcl``,
followed by ``pdn_ends.tcl``) and its drop analysed with the first pass's power (407.8 mW) and the committed bump
points (``pdn_drop.tcl``). ``bumps.tcl`` wrote the same bump file from this grid as the committed one.

=====  =======================  ==========================================================================
net    drop                     worst place
=====  =======================  ==========================================================================
VDD    23.0 mV, 3.28% (3.27%)   the west end's queue macros, as before
VSS    17.7 mV, 2.53% (1.96%)   the staging macros, whose current now runs up to 23 um along M5 to the
                                nearest M6 strap
=====  =======================  ==========================================================================

The figures in parentheses are the uncut grid's. The cut took VSS over the top's 2.4% share at the staging macros.
The M6 straps over the channel between the two macros went with the cut, and the hold buffers there are among the
worst cells.

The cut was then made per macro (commit 4a6c3ee): the channel's straps stay, and so does the VDD and VSS pair
nearest each macro's middle, which halves the M5 path to about 12 um. The same probe cut 30 straps and removed 878
vias, and read VSS 1.96% again, the uncut grid's figure, and VDD 3.28% at the queue macros. Global routing of the
fifth pass's tree database with those straps as M6 obstructions ended with 0 overflow after 10 iterations. The
fifth pass's own top was routed on the earlier cut, so its detailed routing was not finished; the sixth pass
rebuilds the top on this grid.

Detailed routing
----------------

Detailed routing of the fifth rebuild started from the global routes without overflow, at 8 threads. Its first
iteration ended with 20,075 violations, and the second had brought them to 5,539 at 90% of its work when the
machine was shut down and the run ended with it. Its end, the ECO stage, the final database, the sign-off run, flat
timing, the flat clock check, the rule check, scan shift and the views on this top did not run, and the fifth pass
has no routed top.
