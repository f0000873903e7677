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
