Top clock tree
==============

The first clock tree of ``exec_cluster``, on the placed top against the routed partition's views (partition mean
register latency 266.0 ps at SS and 160.5 ps at FF, written with its timing views). The hooks are
``flow/exec_cluster/clock_tree.tcl`` and ``clock_tree_post.tcl``. Figures are at SS with placement parasitics unless
a corner is named.

First attempt: trunk after the tree
-----------------------------------

The stock tree was built from the ``clk`` pin with the partitions and the spine's memories taken off the net, and
the trunk and H-tree were put in front of its root afterwards. With ``-repair_clock_nets`` the tree builder had
already buffered the long net from the corner pin to its root (four buffers, 176 ps), so the option was dropped.
The tree's root buffers still stood near the corner pin, where the tree builder saw the source, and the spine's
register tree hung on a 108 ps and a 58 ps delay buffer driving long wires back from the centre. Registers behind
the clock gates arrived at about 599 ps and the ungated ones at about 741 ps::

    -132.78   slack (VIOLATED)      rst_n to u_reset_sync.meta$_DFF_P_/D, hold
    [INFO RSZ-0046] Found 5642 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6733 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The same run showed -514 ps of setup from ``scan_in[23]`` into a ``csr_clk`` flop. The top's last scan chain holds
the ``csr_clk`` flops, but its scan pins were timed on ``clk``. Both mode constraints now time them on ``csr_clk``.

Second attempt: trunk before the tree
-------------------------------------

The trunk (``clock_trunk_0`` at the spine's west end, ``clock_trunk_1`` at the centre) and a root buffer for the
spine now stand before the tree is built, so the tree grows from the centre. The tree builder splits the spine into
a tree of the 147 clock gates and one of the 1,348 ungated registers. The levels met within 2 ps at SS::

    clock levels: partition pins 366.8 366.5 366.7 366.4 ps, partition registers 632.6 ps, spine registers 634.7 ps

Hold repair still found 5,587 endpoints and stopped at the buffer limit. The spine's registers spread from about
560 to 737 ps (median 666 ps). The failing endpoints were in the load-return staging (1,659), the load-store arbiter
(1,522) and the west ports (466), which take data from the partitions and from the input pins. The levels had been
matched at SS only, while the trunk's wires scale less than the partition's cells from SS to FF (266 to 161 ps), so
at FF the partitions launch early against the spine's registers.

Third attempt
-------------

The delay buffers are now chosen against the offset at SS and FF together. The levels then met within 2.0 ps at SS
and 4.9 ps at FF::

    clock levels, slow: partition pins 366.5 366.2 366.4 366.2 ps, partition registers 632.3 ps, spine registers 634.4 ps
    clock levels, fast: partition pins 228.1 227.9 228.1 227.8 ps, partition registers 388.5 ps, spine registers 383.5 ps

Hold repair, allowed buffers up to half the cell count, still found 5,210 endpoints and inserted 12,416 buffers, and
setup ended at -84.8 ps. The failures are not between the levels' means but at the spine's gated registers. At FF a
skid register of the load-store arbiter behind its clock gate is clocked at 421 ps, while the partition's
``mem_data`` it takes arrives at 391 ps (pin at 204 ps plus the view's 187 ps clock-to-output)::

    u_part_ne/mem_data[209] to u_ls_arbiter.g_part[3].u_skid.g_entry[0].data_q[209]$_DFF_P_/D   -25.28 (VIOLATED)

The gated branches of the spine's tree end about 60 ps after its ungated registers. Global routing with those
buffers stopped converging at the east end of the spine (2,348 congested cells at iteration 13).

Fourth attempt
--------------

The same tree with setup repair only after the tree and no repair after global routing, so that the top can be
routed and every class of its violations seen: setup -84.8 ps after the tree. Global routing was still clearing
overflow around the load-return staging and the load-store arbiter when the pass ended, with about 1,000 congested
cells at iteration 15. The next pass needs a tree whose gated branches end with the rest, and more room at the east
end of the spine.

Insertion delay
---------------

Both levels' registers arrive about 633 ps after the corner pin at SS, over the specification's 590 ps. The pin's
driver (the specification's ``BUFx2`` at every port) takes 85 to 96 ps to drive the 150 um of M7 to the first trunk
buffer, the spine run to the centre about 150 ps, and the spine's tree about 360 ps. The partition pins are reached
at 367 ps against the planned 250 ps. Shorter paths need a stronger first stage, fewer trunk stages to the H-tree,
and a shallower spine tree.

Fifth attempt: a root for the clock gates
-----------------------------------------

The trunk now drives two roots at the centre, one for the spine's 1,348 plain registers and one for its 147 clock
gates, and the tree builder grows a tree from each. After the tree, three groups are matched at their roots: the
plain registers, the registers behind the clock gates, and the partitions. This pass ran on a partition view
written from the partition's clock-tree database (``estimate_parasitics -placement``, mean register latency
276.6 ps at SS and 175.0 ps at FF), while the partition was being routed. Before the delay buffers::

    clock levels, slow: partition pins 346.8 346.5 346.7 346.4 ps, partitions 623.2, registers 726.3, gates 706.4 ps
    clock levels, fast: partition pins 217.2 216.9 217.1 216.8 ps, partitions 392.0, registers 452.5, gates 426.9 ps
    clock levels: groups within 14.8 ps at both corners

after five delay buffers in front of the H-tree root and one in front of the gate root. The plain registers were
now the latest group. The tree builder had put 81 delay buffers (CTS-0037) ahead of their root to match them to
the gated tree, whose path runs through the gate and a leaf tree of its own. With the HB delay cells freed for the
top, hold repair after the tree fixed 6,244 endpoints with 4,677 cells, against 12,416 buffers on the first tree.
Setup after repair was -66.2 ps, on scan inputs of the partitions (shift paths, timed at 1 ns in the flow, where
``scan_en`` is free) and on the load-store arbiter's clock-gate enable (-34.0 ps).

A probe of the same database gave the arrival at each stage of the trunk at SS::

    clock_trunk_0/Y    149.0 ps   (the pin's BUFx2 driving 150 um of M7, then the BUFx24)
    clock_trunk_1/Y    239.4 ps   (190 um of M6 along the spine)
    partition pins     438.4 ps   (95 ps of delay buffers and the H-tree)
    spine registers    679 to 774 ps, median 724 ps

Without delay buffers the partitions' registers would arrive at about 239 + 105 + 266 = 610 ps, already over the
590 ps limit, and the spine's gated tree takes about 470 ps from the centre. Meeting the limit needs a faster trunk
and a shallower gated tree at the top, and a shorter tree inside the partition.

Global routing of this database, with the platform's 25% reserve on every layer, still had 832 congested cells at
iteration 15 (a probe on the placed top), all at the east end of the spine (x 280 to 360 um) where the partitions'
memory buses and the load/store ports pass the staging macros on M4 and M6. With 10% on M4 and M6 and 15% on the
vertical layers (``flow/exec_cluster/global_route.tcl``), the overflow was 0 at iteration 12 with the hold cells in.
A probe with the staging pair moved to the centre of the spine doubled the congestion (28,674 against 16,695
horizontal overflow at iteration 5, with a 50% reserve), so the staging macros stay at the east end.
