Integration
===========

``exec_cluster`` is delivered to the GPU top as one hard block. It contains four placed copies of the hardened
``exec_partition`` (``u_part_sw`` R0, ``u_part_se`` MY, ``u_part_nw`` MX, ``u_part_ne`` R180) around a horizontal
spine that holds the top's own logic, the four decoded-operation queue macros (``fakeregfile_128x64``) at its west
end and the two load-return staging macros (``fakeram7_64x256``) at its east end. Each partition holds eight MRF
bank macros (``fakeram_256x128``). Port behaviour is defined in the Interface chapter. This chapter gives what the
GPU top needs to place, clock, supply and time the block, and the views that carry it.

Placement
---------

The outline is fixed at RTL freeze. Figures are in um, with the block in R0.

=====================  =====================================  ==================================================
item                   value                                  note
=====================  =====================================  ==================================================
die                    (0, 0) to (387.828, 352.62)            0.1368 mm2, width over height 1.100
core                   (1.08, 1.08) to (386.748, 351.54)      20 sites in from every edge
partitions             186.84 x 145.8 each                    in the four corners of the core
spine                  y = 148.88 to 203.68                   between the partition rows
east column            from x = 199.9                         11.99 centre channel between the columns
=====================  =====================================  ==================================================

The block is placed in R0. The pin map, the clock corner and the reserved M7 tracks below are given for that
orientation, and the block's origin must lie on the GPU top's M7 track grid (pitch 0.064) so that the two grids
coincide.

Layers
~~~~~~

The top routes signals on M2 to M7 and the partitions on M1 to M6. M8 and M9 carry only the supply mesh. The LEF
abstract obstructs, on every layer that the block uses, the whole extent of that layer's shapes, as
``write_abstract_lef -bloat_occupied_layers`` writes it. On M7 the reserved tracks are cut out of that obstruction
(see Manufacturability rules), and they are the only place where the GPU top may route over the block. The memory
macros obstruct M1 to M4 and the top keeps its own wires out of a ring around each partition on M1 to M6. Over a
partition the top routes only on M7, in two corridors, the register port's (x = 179.9 to 207.8) and the clock trunk's
(x = 3.7 to 5.8).

The kit's memory macros have no layout. Their cells are empty in the GDS of both levels.

Pins
~~~~

Every signal pin is 0.2 um deep at the die edge and as wide as its layer's wire. West and east pins are spread evenly
over the tracks of M4 and M6 and stay 1 um inside the spine, so that no pin faces a partition. They run from north
to south in the order of the table. North pins run from west to east, one on the middle track of a group
of four M7 tracks, skipping each fourth group, which carries an M7 supply line.

==========  ===================================================  ==========  ===========================  =====
edge        ports, in order                                      layers      span                         pins
==========  ===================================================  ==========  ===========================  =====
west        ``dec0_*``, ``dec1_*``, ``dec_full``, ``rst_n``,     M4, M6      y = 149.88 to 202.68         432
            ``scan_en``, ``scan_in``, ``scan_out``
east        ``ls_valid``, ``ls_ready``, ``ls_tag``,              M4, M6      y = 149.88 to 202.68         548
            ``ls_data``, ``ld_valid``, ``ld_tag``, ``ld_data``,
            ``ld_credit``
north       ``csr_clk``, ``csr_rst_n``, ``csr_req``,             M7          x = 180.88 to 206.736        77
            ``csr_ack``, ``csr_write``, ``csr_addr``,
            ``csr_wdata``, ``csr_rdata``
south       ``clk``                                              M7          x = 4.752                    1
==========  ===================================================  ==========  ===========================  =====

The pin counts follow from the port widths of the Interface chapter. The supply pins are the M9 straps (section
Supply).

Clock
-----

The GPU clock spine ends at the ``clk`` pin on M7 at the west end of the south edge. The pin's own net runs about
150 um of M7 north over ``u_part_sw`` to the first trunk buffer at the spine's west end, with the default wire rule,
and the GPU's driver sees it as capacitance. The constraints model that driver as a ``BUFx2_ASAP7_75t_L``, as they do
for every input. Every clock sink of the block, the registers and macro clock pins of the top and of the partitions,
must see the clock at most 590 ps after the pin, and all sinks must lie within 100 ps of each other at SS and at FF.

The budgets of the distribution are those of the Design plan (sections Stage budget and Skew).

==============================================  ===========  ===========
stage                                           SS (ps)      FF (ps)
==============================================  ===========  ===========
pin to ``clock_trunk_0``                        82           43
``clock_trunk_0`` to ``clock_centre``           130          74
``clock_centre`` to the partition pins          52           34
partition pin                                   264          151
partition pin to registers and macro clocks     at most 320
margin                                          6
insertion delay limit                           590
==============================================  ===========  ===========

=============================================  ==========
skew share                                     value (ps)
=============================================  ==========
within a partition                             50
between the spine's groups and the partitions  40
margin                                         10
skew limit, over every sink                    100
=============================================  ==========

The measured insertion delay and skew of the block are taken by ``make clock-flat`` on the routed top, which times
the block as one netlist with the sign-off parasitics of both levels and writes ``build/checks/clock_flat_slow.log``
and ``clock_flat_fast.log``. The Liberty views are written with the propagated clock tree and no source latency, so
their arcs carry the block's insertion delay and the GPU top can balance the block against its neighbours from
them. On run M of the thirteenth pass the check read:

======  ===============================  =================  =====================================
corner  insertion delay from ``clk``     skew over sinks    worst sinks
======  ===============================  =================  =====================================
SS      454.2 to 624.1 ps                102.7 ps           staging rows 3 and 4 of the eastern
                                                            macro
FF      278.4 to 404.2 ps                85.8 ps            the same registers
======  ===============================  =================  =====================================

The latest sink at SS is 34.1 ps over the 590 ps limit, and the skew 2.7 ps over the 100 ps limit (section Open
misses).

In ``func`` mode ``clk`` runs at 1.0 GHz and ``csr_clk`` at 200 MHz, asynchronous to it. In ``shift`` mode both run
at 100 MHz. ``csr_clk`` enters on the north edge and has a small tree of its own to the register port front end.

Supply
------

The supply pins are the M9 straps of VDD and VSS, vertical, 0.48 um wide and 0.04 um apart, one net after the other
at 1.04 um for each net, centred in the core. Below them M8 straps of the same size run horizontally over the whole
core. The block's IR analysis takes the GPU's bumps over the block as its feed points, a 7 x 7 checkerboard at
50 um pitch with 16 um pads, the first bump (VDD) centred at (43.914, 26.31). Each bump enters as the points on the
M9 straps of its net under its pad, on the pad's centre line. The points are in ``signoff/exec_cluster.bumps.toml``,
written by ``flow/exec_cluster/bumps.tcl`` from the top's grid, and ``make bumps-cluster`` checks that the file
still follows the grid. The file in the repository was written from the grid of the last routed top, whose M9
straps were 1.6 um wide and 8 um apart, and it follows the new grid only once the top is rebuilt and the file is
written again. When the GPU top gives its bump places, the file is written from them.

The specification allows a static IR drop of 3% of the supply per rail inside the block, counted from the feed
points. The drop above them, in the package, the bumps and the GPU top's own grid, is not part of that figure and is
the GPU top's to budget.

============================  ===========  ===============
level                         IR share     at 0.70 V
============================  ===========  ===============
partition                     0.6%         4.2 mV
top                           2.4%         16.8 mV
block, from the feed points   3.0%         21.0 mV
============================  ===========  ===============

The workload's power run gives 408 mW for the block, or 583 mA per rail at 0.70 V. Each partition draws 124.6 mA,
each queue macro 12.3 mA and each staging macro 8.3 mA. For the analysis each bank macro is given 6 mW and each
top macro 3 mW on top of its own workload power.

Manufacturability rules
-----------------------

The product's three rules bind both levels.

* Every fourth M7 track over the block is free. Tracks are numbered on the block's M7 grid from its west edge (pitch
  0.064, first track at x = 0.016), and tracks 0, 4, 8 and so on are reserved, at x = 0.016 + 0.256 k um, 1,515 of
  the 6,060 tracks. Inside the block a reserved track is blocked for the wire width of 0.032 um, so the block's own
  wires keep M7's spacing of 0.032 um from it. The GPU top may route vertical M7 wires of 0.032 um width on these
  tracks over the whole height of the block. The abstract leaves each of them open from 0.048 um west to 0.048 um
  east of its centre and obstructs the rest of M7.
* Every master with five or more signal pins, scan flops (``SDFH``) included, keeps one site (0.054 um) of
  placement padding on each side.
* The clock runs from the ``clk`` pin to the partition pins on M6 and M7, and inside each partition from its pin to
  its clock gates on M5 and M6.

``flow/rules/make_rules.tcl`` writes the rule script from the kit's technology LEF and its three cell LEFs::

    tclsh flow/rules/make_rules.tcl rules.tcl TECH_LEF CELL_LEF...

The script sets the ``rules_*`` variables (padded masters, reserved layer, its pitch and wire width, the interval of
reserved tracks and the clock layers of each level) and the procedures ``rules_padding``, ``rules_reserve_tracks`` and ``rules_clock_layers``, which
the floorplan, placement, clock and routing steps of both levels call. ``make rule-check`` checks both routed
databases against it with ``flow/checks/rule_check.tcl``. It prints one verdict line for each rule and each level
into ``build/checks/rule_check_top.log`` and ``rule_check_partition.log``, ends with ``rule_check: PASS`` or
``FAIL``, and exits with status 1 on a violation and 2 when it cannot run. The check does not read metal fill and
stops on a database that holds it. The rules are described in full in the Project checks chapter.

Port budgets
------------

The constraints of the block are ``constraints/exec_cluster.func.sdc`` and ``exec_cluster.shift.sdc``. External
delays count from the mean clock arrival at the block's registers, so the insertion delay does not enter them. Every
input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 4 fF. The minimum delay of every port is 0. The
uncertainty is 30 ps for setup and 8 ps for hold, and on-chip variation is a 5% derate of cell and net delays. The
last column is what a 1,000 ps ``clk`` cycle leaves inside the block after the external delay and the uncertainty.

========================================================  =====  ========  ===========  ===========
ports                                                     mode   clock     external     left inside
                                                                           (ps)         (ps)
========================================================  =====  ========  ===========  ===========
``dec0_*``, ``dec1_*`` in, ``dec*_ready``, ``dec_full``   func   clk       400          570
``ls_ready`` in, ``ls_valid``, ``ls_tag``, ``ls_data``    func   clk       550          420
``ld_valid``, ``ld_tag``, ``ld_data`` in, ``ld_credit``   func   clk       500          470
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``         func   clk       500          470
``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``,  func   csr_clk   2,000        2,970
``csr_ack``, ``csr_rdata``
every ``clk`` port                                        shift  clk       3,000        6,970
every ``csr_clk`` port                                    shift  csr_clk   3,000        6,970
========================================================  =====  ========  ===========  ===========

The chain of ``csr_clk`` flops (``scan_in[31]`` and ``scan_out[31]``) is timed on ``csr_clk`` with 500 ps in
``func`` and 3,000 ps in ``shift``. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. In ``func`` only the
hold of ``scan_in`` and ``scan_out`` is checked, because the scan ports carry data only in shift. The GPU top must
not sample ``scan_out`` in functional operation.

Paths between the two clocks and from ``csr_rst_n`` are bounded to 1,000 ps without clock latency, and their hold is
not checked, because the register port crosses through two-flop synchronizers with its fields held stable. The
memory macros and the partitions are derated by a further 10% (section Hand-off views).

The SDC sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so a tool that reads it needs that file.

Resets
------

``rst_n`` and ``csr_rst_n`` are asynchronous and active low at the pins. Each is synchronized into its own domain by
two flops, and the flops behind them have synchronous resets. Both clocks must run while their reset is asserted and
for 3 cycles after it is released. Each reset must be held low for at least 3 cycles of its own clock. Either reset
can be asserted alone.

Reset of ``clk`` (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All queues, active slots, partitions and staged load returns are emptied, and the registers return to their reset
values. Counted in rising edges of ``clk``, the outputs are held from the fourth edge after ``rst_n`` falls through
the second edge after it rises.

=====================================  ===========================
port                                   while held
=====================================  ===========================
``dec0_ready``, ``dec1_ready``         0
``dec_full``                           0
``ls_valid``                           0
``ld_credit``                          0
``ld_valid``                           ignored
=====================================  ===========================

Inside the block a partition leaves reset one cycle after the top's logic, because the top drives its ``rst_n`` from
a register. No activation, op or load-return write can reach it earlier, since each needs an op taken on the west
ports or a credited return first. After release the block accepts ops and returns 128 credits, one a cycle, then one
for each staged beat that it drains.

The load-store unit must be reset by the same ``rst_n``, because the link is reset from both ends.

* It holds ``ld_valid`` low from the assertion, since the block still takes returns for two cycles.
* It starts from zero credits and sends no load-return beat without a credit.
* It discards any partial group of store beats that it holds.
* It cancels every load that it has accepted, a load of which only address beat 0 was taken included, and never
  returns a beat for a load accepted before the reset. Such a beat carries a tag that names a register of work
  started after the reset.

An access that the ``clk`` side performs by the second ``clk`` edge after ``rst_n`` falls comes before the reset,
so a write is cleared by it, although its ``csr_ack`` can rise up to 3 ``csr_clk`` cycles later. A later access is
held and performed once the reset has ended.

Reset of ``csr_clk`` (``csr_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port front end and the ``clk`` side of its handshake are reset. ``csr_ack`` is 0 from the third
``csr_clk`` edge after ``csr_rst_n`` falls until the first access after the release, and an access in progress is
abandoned, with a write performed or not. The registers keep their values and the ``clk`` domain runs on.
The requester must be reset by the same ``csr_rst_n`` and start a new access only after the release.

Hand-off views
--------------

``make views`` builds the views of both levels from their final databases into ``build/views/``, with a manifest.
The views are built, never committed. The GPU top needs those of ``exec_cluster``. The partition's views serve flat
timing of the block only, because its layout is already inside the top's GDS.

=====================================  ==========================================================================
file, for LEVEL                        contents
=====================================  ==========================================================================
``LEVEL/LEVEL.gds``                    layout, with the partitions merged into the top's
``LEVEL/LEVEL.lef``                    abstract with pins and obstructions
``LEVEL/LEVEL_slow.lib``               timing model at SS, 0.63 V, 100 C
``LEVEL/LEVEL_typ.lib``                timing model at the kit's typical corner
``LEVEL/LEVEL_fast.lib``               timing model at FF, 0.77 V, 0 C
``LEVEL/LEVEL.v``                      final netlist, the partitions as instances at the top
``LEVEL/LEVEL.spef``                   parasitics of the final layout
``LEVEL/LEVEL.func.sdc``               constraints of ``func`` mode
``LEVEL/LEVEL.shift.sdc``              constraints of ``shift`` mode
``LEVEL/LEVEL.rules.tcl``              the rule script that the level was built with
``LEVEL/LEVEL.rule_check.log``         ``make rule-check`` on the level's final database
``MANIFEST``                           what was built, from what, and its checks
=====================================  ==========================================================================

Each Liberty view is written in a session that loads one corner, from the ``func`` constraints without the driving
cells, because a driving cell on ``clk`` would be counted into every arc. ``scan_en`` is left free in them, so that
the GPU top can time shift through the view.

The memory macros have a typical Liberty view only. The constraints derate their delays by 10% at every corner, and
the top's constraints derate the partitions by the same amount, because the partitions' views carry their bank
macros. Every timing figure that rests on these views is an estimate, and the manifest marks each Liberty file
accordingly.

Building the views
~~~~~~~~~~~~~~~~~~

The target first brings both levels to their final databases and views through the flow's own targets
(``abstract-partition``, ``abstract-cluster``), which redo a stage only when the content of its inputs has changed.
It stops unless ``ABSTRACT_STAGE`` is ``6_final``. It then runs ``make rule-check`` on the two final databases and
calls ``flow/scripts/views.sh``, which copies the files, writes the manifest and replaces ``build/views/`` only when
every file is in place. The target fails on any of the following.

* A view or source file is missing or empty.
* A level's rule script differs from the one that the rule check read.
* A rule check log holds no final verdict, or is older than its database, which is what a check that could not run
  leaves.
* The ``func`` constraints of a level do not derate its typical-only macros.
* The top's abstract obstructs a reserved M7 track, or leaves open any other part of M7 that the tool's bloated
  obstruction covers (``make lef-tracks``).

A rule that fails is recorded in the manifest and does not stop the views, because ``make signoff`` judges the rule
check on its own.

Manifest
~~~~~~~~

``build/views/MANIFEST`` is plain text, one record a line, with the record's kind as its first word.

==============  =========================================================================================
record          fields
==============  =========================================================================================
``views``       the levels built
``commit``      the commit checked out when the views were built
``tree``        ``clean``, or ``modified`` followed by one ``change`` line for each path that
                ``git status --porcelain`` lists
``built``       UTC time of the build
``database``    level, size in bytes, sha256 and path of the final database that the views and the rule
                check were taken from
``file``        path below ``build/views/``, size in bytes and sha256
``rule_check``  level and ``result PASS`` or ``FAIL``, then one line for each rule with its verdict and
                figures as the check printed them
``estimate``    a Liberty file, what in it rests on typical-only views, and the derate
==============  =========================================================================================

A copy of the views can be checked against the manifest with ``sha256sum``::

    awk '$1 == "file" { print $4 "  " $2 }' MANIFEST | sha256sum -c

Open misses
-----------

The misses below are those of ``signoff/pending`` for run M of the thirteenth pass (sign-off at commit a6db035),
whose views ``make views`` builds, and that file holds the current list. The partition has none. Figures marked as
estimates rest on the memory macros' typical views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - figure
   * - ``exec_cluster:electrical:slew/*``
     - 5 pins over the 320 ps slew limit at SS (worst 354.5 ps), 2 at TT and 2 at FF (worst 331.9 ps)
   * - ``exec_cluster:ir:drop/VDD``
     - VDD 2.70% at the west end's queue macro against the top's 2.4% share; on the sixth pass's probe B 2.08% at
       the partitions' nodes, 2.48% with a partition's own drop, so the specification's 3% held at every point
       (estimate). The GPU top can count on the block's own drop being at most about 2.7% at its cells and 2.5% in
       its partitions
   * - ``insertion_delay``
     - 624.1 ps at SS from the corner pin (a staging row register), over 590 ps, and 102.7 ps of flat skew at SS,
       over 100 ps; 404.2 ps and 85.8 ps at FF
   * - ``clock_layers``
     - 333 shapes on 53 nets of the partition off M5 and M6, and 297 on 6 nets of the top off M6 and M7, under the
       allowance of section Manufacturability rules of the plan
