Top placement
=============

``exec_cluster`` placed at SS (0.63 V, 100 C) with 5% OCV, 10% on the typical-only macros and partition views,
30 ps setup uncertainty, scan flops and clock gates in, ideal clock, 4 threads. The partitions are read as the
abstracts of the placed partition (LEF and a Liberty view written in a session with the slow corner alone).

Outline
-------

The outline script derives the die from the partition's LEF. The first top, built on the 170.1 x 153.9 um partition,
came out 354.35 x 368.82 um and warned:

::

    [WARNING FLW-0901] outline: ... the ratio is 0.961

A 1.1:1 outline on that partition would have needed a 63 um centre channel, against the specification's 12 um for a
plain channel. The partition was therefore reshaped (see the partition record) and the top built again:

::

    [WARNING FLW-0901] outline: a 1.1:1 outline needs a 12.04 um centre channel, so the ratio is 1.100
    outline: die 387.828 x 352.620 um, spine 54.80 um from y 148.88, centre channel 11.99 um

=========================  ==================  ==================
figure                     first top           second top
=========================  ==================  ==================
die (um)                   354.35 x 368.82     387.83 x 352.62
ratio                      0.961               1.100
centre channel (um)        12.0                11.99
spine (um)                 54.8                54.8
worst setup slack (ps)     0 (reported as 0)   +38.6
TNS (ps)                   0                   0
=========================  ==================  ==================

The warning remains because the exact 1.1 would need 0.05 um more channel than the 12 um allowed. The outline stays
on the channel limit and the ratio rounds to 1.100.

Timing
------

The worst path ends at the write address of the NW partition's queue macro, 38.6 ps inside the period. The next
are the staging macro's row clock-gate enables at +45 ps. The boundary paths into the partitions have several hundred
picoseconds to spare, since the partition view has its port registers right behind the pins.

::

    g_sched[2].u_scheduler.u_queue.u_macro/waddr_in[3] (fakeregfile_128x64)  920.00  881.37   38.63 (MET)
    u_ld_staging.g_macro[1].g_row[38].u_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)  923.82  878.78   45.04 (MET)

Two faults of the first placement were fixed before it: the kit's adder map had built the register-port counters as
ripple chains (-664 ps), which an empty adder map and ``-noabc`` removed, and the flow's SDC had timed ``scan_en`` at
1 GHz (-136 ps), which is now left free in the flow with its paths bounded at 9 ns. The eight endpoints of the
constant tag bit 0, which the partition view gives no arc, are gone since the top no longer registers that bit.

Not checked here: hold (before the clock tree the worst was -3.9 ps), the clock tree, routing, IR drop. The placed
design reports 87% utilization because the partitions count as placed area.
