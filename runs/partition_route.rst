Partition clock tree and routing
================================

The first full pass of ``exec_partition`` from the stitched placement to GDS, at commit a26cbda and the hooks after
it (``flow/exec_partition/clock_tree.*``, ``flow/scripts/macro_clocks.tcl``). Stage logs are under
``build/orfs/logs/asap7/exec_partition/base``.

Clock tree
----------

The first tree hung each bank macro's clock pin straight on the nearest leaf net of the register tree. Measured at
SS on the placed tree (``estimate_parasitics -placement``), the flops arrived between 275 and 359 ps and the macro
pins between 360 and 469 ps, because four macro pins with up to 72 um of wire loaded one leaf net. The tree was
rebuilt with ``-balance_levels`` and with a buffer of its own beside each macro pin, fed from the parent of the
nearest leaf buffer.

==========================  ===================  ===================  ===================
tree                        flops (ps)           clock gates (ps)     macro pins (ps)
==========================  ===================  ===================  ===================
first, pins on leaf nets    275 to 359           140 to 273           360 to 469
second, as built            270 to 343           129 to 258           374 to 390
==========================  ===================  ===================  ===================

The flops' spread of 73 ps is over the partition's share of the skew (50 ps). The gated branches end up to 40 ps
early, since the tree builder balances them coarsely. The macro pins arrive about 60 ps after the registers' median,
which costs the bank read paths and helps the address paths.

After the tree and timing repair the worst setup slack was -20.2 ps (TNS -40 ps), on two paths only: ``mem_ready``
into the clock-gate enables of the memory queue's entries. The gate's clock pin arrives about 180 ps before the
registers' mean, against which the port budget is counted, so the gating check loses that much.

Global route
------------

The first global route held every clock net to M5 and M6 with the tree builder's non-default rule (double width and
spacing). It did not converge: after 11 extra iterations in 15 minutes the congestion report still showed cells in
the lanes with a capacity of 22 and a usage of 206, all of them clock nets of the lanes' gated registers::

    violation type: Horizontal congestion
        srcs: net:clknet_0_g_lane\[2\].u_lane.u_c_in.gated_clk net:clknet_0_g_lane\[2\].u_lane.u_a_in.gated_clk ...
        comment: capacity:22 usage:206 overflow:184

Two probes on the same placement, global route only: with the clock nets free on M2 to M6 the overflow was 0 after 5
extra iterations, and with the clock nets on M5 and M6 but no non-default rule it was 0 after 4. The tree is now
built with ``-apply_ndr none``, which keeps the manufacturability rule for the clock layers.

The global route of the flow then had no overflow. After repair at global route the worst setup slack was -32.2 ps
with 1,183 violating endpoints, the memory queue's gate enables still worst.

Detailed route
--------------

Detailed routing took 63 minutes on 6 threads. Violations fell over the iterations from 21,153 to 3,419, 2,728, 81,
5, 5 and 0.

======================  ==========  ==========  ==========  ==========
stage                   WNS (ps)    TNS (ps)    overflow    DRC
======================  ==========  ==========  ==========  ==========
placement               +9.4        0           not run     \
clock tree, repaired    -20.2       -40         not run     \
global route, repaired  -32.2       -520        0           \
detailed route          -29.2       \           0           0
======================  ==========  ==========  ==========  ==========

The routed figures are those of the partition's sign-off run, with extracted parasitics. Its other misses are
9 hold endpoints at FF (-8.4 ps, LRF entries into bank write data) and 22 pins over the 320 ps slew limit at SS.

The routed picture is ``exec_partition_route.png``.

Second pass
-----------

The second pass rebuilt the partition from synthesis at commit e793cb1 with three changes drawn from the first
pass's sign-off run. ``mem_ready`` has a budget of 400 ps in place of 550, since it leaves a top register with no
logic after it (``doc/plan.rst``, timing budget). Slew is repaired to 85% of the limit (``SLEW_MARGIN = 15``). A
hold margin of 20 ps was tried at the tree, to cover the bank write-data paths that sign-off found 18 ps worse than
the flow. It failed::

    [INFO RSZ-0046] Found 8609 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3735 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

The buffers piled up beside the input pins around the return queue, where the legalizer found no room. The margin
is back at 10 ps, set with the clock tree's settings where it is used. The placement was kept, since no placement
step reads the margin. The pass then ran on 8 threads:

======================  ==========  ==========  ==========  ==========  ===================================
stage                   WNS (ps)    TNS (ps)    hold (ps)   overflow    notes
======================  ==========  ==========  ==========  ==========  ===================================
clock tree, repaired    0           0           +10.0       not run     1,258 hold buffers on 4,768 endpoints
global route, repaired  \           \           \           0           120 hold buffers, 30 buffers
detailed route          \           \           \           0           53 minutes, 0 violations
======================  ==========  ==========  ==========  ==========  ===================================

Detailed routing violations fell over the iterations from 21,805 to 3,510, 2,912, 86, 15, 15 and 0. The flow's
final report is skipped (``SKIP_REPORT_METRICS``), so the routed figures are those of the sign-off run below.

The whole sign-off run of this database (``signoff run signoff/exec_partition.toml --record``, recorded in
``signoff.csv``) ended ``SIGNOFF OPEN`` with 25 checks passed and slack and electrical open:

=============================  =======================  =======================
figure                         first pass               second pass
=============================  =======================  =======================
setup at SS                    -29.2 ps, 225 endpoints  -44.3 ps, 208 endpoints
worst setup path               ``mem_ready`` to gates   ``rst_n`` to scoreboard
hold at FF                     -8.4 ps, 9 endpoints     -2.1 ps, 7 endpoints
pins over the slew limit (SS)  22                       109, all ``SE``
register skew                  81 ps                    74.7 ps
mean register latency (SS)     284 ps                   287.5 ps
port skew                      \                        40.5 ps
IR drop                        0.37%                    0.37%
power                          87.3 mW                  87.2 mW
DRC, LVS, router violations    0, clean, 0              0, clean, 0
=============================  =======================  =======================

The ``mem_ready`` paths now meet. The worst setup path is the reset, whose input delay reference register arrives
at 308 ps while the scoreboard's registers arrive at 271 ps::

    0.5500    0.8580 v input external delay
    0.0516    0.9478 v input373/Y (BUFx12_ASAP7_75t_R)       fanout 45
    0.1076    1.0554 v place10651/Y (BUFx10_ASAP7_75t_L)     fanout 68
    0.1249    1.1803 v place10642/Y (BUFx10_ASAP7_75t_L)     fanout 84
    0.0861    1.2664 v _48845_/Y (AND2x2_ASAP7_75t_L)
             -0.0443   slack (VIOLATED)   u_scoreboard.long_latency[287]$_SDFF_PN0_/D

``rst_n`` leaves the top's reset synchronizer with no logic after it, as ``mem_ready`` leaves a skid register, so its
budget can come down in the same way in the next partition pass. Every slew miss is on a scan-enable pin of the
scoreboard and the port registers (worst 492 ps against 320 ps). Both these and the hold misses are for a
scripted ECO on the routed database, which has not been written yet.
