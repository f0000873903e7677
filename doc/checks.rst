Project checks
==============

Sign-off times each level on its own and leaves several targets of the block unmeasured. Seven scripts in
``flow/checks/`` cover them: flat timing across the hierarchy, the clock tree of the whole block, the SLVT share, the
manufacturability rules, the reserved tracks in the top's abstract, the top's floorplan and the loads of the scan
inputs. Each script prints its figures and
one verdict line per limit, ends with ``PASS`` or ``FAIL`` and exits with status 1 when a limit is missed. A missing
input, a report section that is not found or a report line that cannot be parsed ends the run with status 2, so a
check that cannot run never passes.

Every check has a bad input in ``tests/cases/`` and a make target ``NAME-bad``. That target passes only when the check
ends with status 1 and reports the expected verdicts as failed. Logs and reports are written to ``build/checks/``.

=================  =====================  ==========================================================
target             script                 reads
=================  =====================  ==========================================================
``flat-timing``    ``flat_timing.tcl``    netlists and parasitics of both levels from sign-off
``clock-flat``     ``clock_flat.tcl``     the same flat view
``vt-share``       ``vt_share.tcl``       final database of each level
``rule-check``     ``rule_check.tcl``     routed database of each level
``lef-tracks``     ``lef_tracks.tcl``     the top's abstract and final database
``top-floorplan``  ``top_floorplan.tcl``  the top's database
``scan-ports``     ``scan_ports.tcl``     final database of each level
=================  =====================  ==========================================================

The inputs are make variables, which default to the final results of the flow and to the default output folders of
sign-off.

===========================  =====================================================================
variable                     default
===========================  =====================================================================
``CHECK_TOP_ODB``            ``build/orfs/results/asap7/exec_cluster/base/6_final.odb``
``CHECK_PARTITION_ODB``      ``build/orfs/results/asap7/exec_partition/base/6_final.odb``
``CHECK_TOP_LEF``            ``build/orfs/results/asap7/exec_cluster/base/exec_cluster.lef``
``CHECK_TOP_SIGNOFF``        ``build/signoff/exec_cluster``
``CHECK_PARTITION_SIGNOFF``  ``build/signoff/exec_partition``
``CHECK_TOP_NETLIST``        ``layout/final.v`` under ``CHECK_TOP_SIGNOFF``
``CHECK_PARTITION_NETLIST``  ``layout/final.v`` under ``CHECK_PARTITION_SIGNOFF``
``CHECK_SDC``                ``constraints/exec_cluster.func.sdc``
``CHECK_SPEF``               ``read``, or ``none`` to time the netlists without parasitics
===========================  =====================================================================

Flat timing
-----------

``flat_timing.tcl`` times the block as one netlist in OpenSTA. It reads the netlists that sign-off writes for the top
and for the partition, links ``exec_cluster``, reads the top's parasitics and then the partition's once for each
instance (``read_spef -path u_part_sw`` and so on). The parasitics are those of the corner, ``SS.spef`` or ``FF.spef``
in the ``parasitics`` folder of each level. Standard cells are timed with the kit's NLDM views of all three
threshold flavours, the SS files at the slow corner and the FF files at the fast one. The memories have a typical view
only.

OpenSTA finds the parasitics of a net through the highest net that its driver reaches, so a net that crosses a
partition port would keep the wire of the top only. ``flat_boundary.tcl`` therefore writes every such net once more as
one net of the top, with the partition's nodes renamed under the instance and its port node merged into the partition
pin, and this file (``flat_boundary_SS.spef`` or ``flat_boundary_FF.spef`` in the reports folder) is read last. The
coupling capacitors of these nets are grounded at full value, as ``read_spef`` does by default. Every port of every
instance must be stitched, apart from ports whose top net reaches nothing else (``mem_tag[0]``, tied low inside),
which are counted and named in the log. Any other gap, a warning while the file is read or a driver that OpenSTA
still finds partially annotated ends the run with status 2.

Only the top's functional constraints are read. They derate the top's memories by 10%, and the script gives the bank
macros inside the partitions the same derate, because the partition's constraints are not read in a flat run. The
clock tree is taken as built, so the port budgets refer to the mean clock arrival over all registers of the block, the
partitions' included. Clocks are propagated. Each session loads one corner.

===========================  =============  ==============================================
figure                       corner         limit
===========================  =============  ==============================================
worst setup slack            SS             at least 0
worst hold slack             FF             at least 0
unconstrained endpoints      SS and FF      none, as ``check_setup`` lists them
===========================  =============  ==============================================

OpenSTA's ``check_setup`` also lists endpoints that only a path delay exception times, such as the synchronizers
behind ``csr_rst_n``. The script counts such an endpoint as constrained when a timed path ends there.

The ``shift`` mode and the typical corner are not timed flat. Paths through the memories rest on typical views, so
their slack is an estimate. A run without parasitics (``CHECK_SPEF=none``) prints its figures and always ends in
``FAIL``. The bad input cuts the clock of ``u_part_ne`` at its port and gives the last cell of the worst remaining
setup path a delay of 1.5 ns.

Clock tree
----------

``clock_flat.tcl`` loads the same flat view. It can also be sourced after ``flat_timing.tcl`` has passed, in the same
session, and then uses the view already loaded. Its sinks are the clock pins of every register and memory macro of
both levels. Clock gates pass the clock on and are not sinks. The insertion delay of a sink is the late arrival of
``clk`` at its clock pin, counted from the ``clk`` port, which has no source latency. The skew is the latest minus the
earliest arrival over all sinks, taken once for late and once for early arrivals. It bounds the skew of every pair of
sinks. The script also prints what OpenSTA's ``report_clock_skew`` gives for setup and hold, the worst launch and
capture pair of a timed path, with its latency difference apart from the uncertainty. That figure is not judged,
because it takes in the enable checks of the clock gates, whose clock pins sit ahead of their branches.

===========================  ==========================================  =========
figure                       measured over                               limit
===========================  ==========================================  =========
insertion delay              every sink of ``clk``, SS and FF            590 ps
skew, latest minus earliest  every sink of ``clk``, SS and FF            100 ps
unclocked sinks              registers and macros that no clock reaches  none
===========================  ==========================================  =========

Sinks of ``csr_clk`` are counted and not judged. The position of the clock port is fixed by the top's pin script and
is not checked here, nor is the clock slew, which sign-off judges. The bad input adds 300 ps at the first buffers of
the clock tree of ``u_part_ne``.

SLVT share
----------

``vt_share.tcl`` counts the standard cells of one database by threshold flavour, from the suffix of the master name
(``_L``, ``_R`` or ``_SL``). Fill, decap and tap cells are counted apart and do not enter the share. A cell of no known
flavour stops the run. The share must be at most 35% of the logic cells at each level. Because both levels are held to
the limit, the whole block, with four partitions and the top, is held to it as well. The bad input swaps 40% of the
partition's logic cells for their SLVT twins.

Manufacturability rules
-----------------------

``rule_check.tcl`` reads one routed database and the rule file that ``flow/rules/make_rules.tcl`` writes from the
kit's LEF. The make target writes its own copy of that file under ``build/checks/rules/``. ``RULE_LEVEL`` is ``top`` or
``partition``. The script counts and prints the violations of each rule, and each count must be zero.

Reserved tracks
  At the top the reserved tracks are those of the database's M7 track grid with the indices 0, 4, 8 and so on,
  counted from the west. A shape violates the rule when it reaches into the wire width of a reserved track (0.032 um
  centred on the track). Every M7 shape is read: routed wires and their vias, supply stripes and vias, pins, and the
  M7 geometry of the memories and partitions. In the partition every M7 shape counts, because the four orientations
  place the partition's origin at different offsets from the top's grid. A database with metal fill stops the run,
  because the script does not read fill.

Padding
  The padding is read from the rule file as the flow applies it (one site on the left and one on the right). The
  padded masters are those of the database with five or more signal pins, and a master that the rule file does not
  list counts as a violation. In each row, two neighbours must stand at least as far apart as the padding that faces
  between them, so one site beside a padded cell and two sites between two padded cells. Fill and decap cells (class
  ``CORE SPACER``) may stand in the padding. Tap cells may not, because the placer keeps them out of it as well.

Clock layers
  The nets checked run from the ``clk`` port through buffers and inverters to the partition clock pins at the top and
  to the clock pins of the clock gates in the partition. Their metal must lie on M6 and M7 at the top and on M5 and M6
  in the partition. A shape on another layer is accepted only within 0.5 um of a pin of its net, which holds the via
  stack at that end and the short jogs that reach the pin. A global routing cell of the flow is 0.57 um wide. An
  unrouted net on the way fails the rule.

The nets behind the clock gates are not checked. The bad input adds an M7 stripe on a reserved track, pushes a padded
cell against its neighbour and adds 10 um of M3 to the ``clk`` net.

Reserved tracks in the abstract
-------------------------------

``lef_tracks.tcl`` reads the top's abstract, its final database and the rule file. The reserved tracks are taken from
the database's M7 track grid as in the rule check, and each must stay open in the abstract for its wire width and M7's
spacing on either side, 0.048 um each way from its centre. No M7 rectangle of the design's macro, pin or obstruction,
may reach into that opening (verdict ``tracks``). The script also writes the abstract again with
``write_abstract_lef -bloat_occupied_layers`` under ``build/checks/`` and requires every part of that abstract's M7
obstruction between the openings to be obstructed in the checked abstract as well (verdict ``cover``), so that the
GPU top sees every M7 shape of the block. ``make views`` runs the check on the abstract that it delivers and stops when
it fails. The bad input checks the bloated abstract itself in place of the delivered one.

Top floorplan
-------------

``top_floorplan.tcl`` reads the top's database, which may be placed or final. The outline ratio is the die's width
over its height and must be within 1% of 1.1. The centre channel is the gap between the two partitions of each row.
Along the spine the plain channel in front of a partition reaches from its spine-facing edge to the nearest placed cell
or macro of the spine across the partition's width, fill and tap cells aside. Each channel must be at most 12 um
wide. The height of the spine between the partition rows is printed and not judged, because the spine holds logic.

The partition's starting utilization of 52% is checked by the partition's floorplan check (``make check-partition``),
which CI also runs. The bad input moves the west partitions 0.5 um to the west, stretches the die by 10 um and removes
the spine cells in front of ``u_part_nw``.

Scan inputs
-----------

The functional constraints take setup off the scan ports (plan section Scan). ``scan_ports.tcl`` follows each
``scan_in`` port through buffers, inverters and delay cells and lists every load that is neither an ``SDFH`` SI pin
nor a partition's ``scan_in`` pin (verdict ``si_only``). The bad input moves one register's D pin onto
``scan_in[0]`` at the top.
