Top routing and first sign-off run
==================================

The first routed ``exec_cluster``, built at commit f2632e6 on the routed partition's views (second partition pass,
mean register latency 264.7 ps at SS and 160.7 ps at FF). Stage logs are under
``build/orfs/logs/asap7/exec_cluster/base``.

Clock tree
----------

The clock levels before and after the delay buffers, with placement parasitics::

    clock levels, slow: partition pins 350.2 349.9 350.1 349.9 ps, partitions 614.7, registers 714.4, gates 702.9 ps
    clock levels, fast: partition pins 219.6 219.4 219.5 219.3 ps, partitions 380.2, registers 439.4, gates 424.1 ps
    clock levels: groups within 15.3 ps at both corners

Hold repair after the tree fixed 5,733 endpoints with 6,251 cells, 6,095 of them HB4xp67. Setup after repair was
-85.3 ps in the flow's constraints, on shift paths into the partitions' scan inputs (timed at 1 ns because the flow
leaves ``scan_en`` free; sign-off times them at 10 ns) and -10.7 ps on the load-store arbiter's clock-gate enable.

Routing
-------

Global routing, with 10% of M4 and M6 and 15% of the vertical layers reserved, reached 0 overflow in 15 extra
iterations (10 minutes). The most used layers were M6 (42.7%) and M4 (40.3%). Detailed routing took 43 minutes on
8 threads, with violations falling from 13,274 to 1,849, 1,125, 65, 13, 13 and 0. Repair after global routing was
left out in this pass.

Sign-off
--------

The whole sign-off run of this database (``signoff run signoff/exec_cluster.toml --record``, at commit 3bc0935) is
recorded in ``signoff.csv``. It ended ``SIGNOFF FAIL`` with 20 checks passed, among them LVS, routing, power
(407.8 mW for the block), gate-level simulation, coverage (100% of lines and branches) and mutants. The register
skew among the top's own registers was 91.3 ps and their mean latency 721.0 ps at SS. Its misses:

==============================  ===========================================================================
check                           result
==============================  ===========================================================================
slack, setup at SS              -125.8 ps on 111 of 17,005 endpoints, the load-store arbiter's skid entries
                                into the ``ls_data`` output register
slack, output setup at SS       -88.9 ps on 4 ``ls_data`` pins
slack, hold                     -24.6 ps at SS, -14.4 ps at TT, -14.5 ps at FF on 129 endpoints (``ld_data``
                                into its input register, and scan inputs of the staging's holding registers)
electrical                      143 pins over the 320 ps slew limit at SS (worst 455 ps); ``scan_in[4]`` reaches
                                logic with no buffer
clocks                          one port register 56.9 ps before the mean (limit 50); clock-pin slew at TT up
                                to 75.5 ps on 34 pins (limit 60)
IR drop                         VDD 5.82% at a queue macro at the west end, VSS 4.43% over ``u_part_se``,
                                against the top's 2.4% share
DRC                             71 markers of V7 enclosure by M7 at the north edge, in the 281 of 1,404
                                windows that the run drew, at the grid's vias where a 32 nm VSS M7 stripe
                                ends under the M8 edge strap
macros                          the partition master in the top's database has the obstructions of the view
                                written from the partition's clock-tree database
structure, crossings            ``ls_tag[0]`` and ``ld_tag[3:0]`` not listed, and a shift-mode reset crossing
                                that matched nothing; the configuration is corrected and both checks pass on
                                the same database (``--only structure,crossings``)
==============================  ===========================================================================

On VDD the drop, binned by 50 um of the die, is 5 to 11 mV along the centre column (x 150 to 250 um) and 24 to 41
mV over the partitions and at the west end of the spine, where the queue macros read 40.8 mV
(``build/signoff/exec_cluster/ir/VDD.voltage.csv``). The grid and its feed points are the next work there.

The macros miss comes from the way this pass started. The top was synthesized while the partition was still being
routed, on a view written from its clock-tree database, and the synthesized database keeps the partition master that
it read. The top's synthesis stage did not list the partition's LEF among its inputs, so it was not redone when the
routed view replaced it, and the top's obstructions cover the partition's core only, not the routing out to its
edge. The top's own blockages keep its wires out of that ring, so the layout is not affected, but the view and the
database differ. The synthesis stage now lists the LEF.

The flat checks on this database, with the sign-off parasitics of both levels: setup -125.8 ps at SS on 256
endpoints, hold -41.7 ps at FF on 969 endpoints, clock insertion 607.9 to 832.6 ps and skew 142.0 ps at SS (the
latest sink is a staging macro's clock pin), 368.5 to 516.9 ps and 100.0 ps at FF.

Changes after this run
----------------------

Commit 84cd8b5 lists the partition's LEF among the top's synthesis inputs, repairs slew with a 15% margin as in the
partition, and repairs timing again on global-route parasitics, since hold repair after the tree no longer crowds
the spine. None of the figures above reflect them.

A rebuild with these changes had reached global routing when this record was written. After the tree it had 6,271 hold
cells and -84.3 ps of setup in the flow's constraints. Global routing again reached 0 overflow, and repair on its
parasitics found 182 setup and 502 hold endpoints and left some of each (RSZ-0062, RSZ-0064), with 39 buffers and
3 hold cells added. Its detailed routing had not finished, so it has no sign-off figures.
