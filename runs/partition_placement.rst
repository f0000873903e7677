Partition placement
===================

Two placements of ``exec_partition`` at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty, scan flops and
clock gates in, ideal clock, 6 threads. Both use the final RTL (``ORF_ENTRIES`` 1, 24 scan chains, 45,697 cells after
LVT-only synthesis).

First outline: 170.1 x 153.9 um
-------------------------------

The width followed the macro row with 8 um pin channels and the height the logic band that a starting utilization
of 52% needs. It placed with a worst slack of +14.9 ps. A run with the same RTL, where only the scan pins were spread
differently, ended at -24.1 ps (TNS -124.5 ps), so the margin is thin. Both runs end on the same path:

::

    Startpoint: u_pipeline.execute_slot
    Endpoint:   g_lane[6].u_lane.u_e2.q[31]
     11   34.09   35.11   93.90 ^ place10556/Y (BUFx10_ASAP7_75t_L)
     35   34.30  113.45  321.28 v place10381/Y (BUFx5_ASAP7_75t_L)

About 320 ps go to four buffer levels that fan the slot and beat selects out to all eight lanes, and the rest to
about 16 levels of the upper result bits in E2. A copy of the select register for each lane would remove most of the
fan-out. It was not made in this milestone, because synthesis merges equal registers unless they are kept apart.

The top built on this partition came out 354.3 x 368.8 um, 0.961:1, because two 153.9 um partitions and the spine
are taller than two 170.1 um partitions are wide. The specification wants 1.1:1 with plain channels of at most
12 um, which this outline cannot give.

Second outline: 186.84 x 145.8 um
---------------------------------

The outline was derived again from the top's ratio. With the core 2.16 um inside the die, the top is
2 W + 14.16 wide and 2 H + 60.96 tall (spine 54.8 um, two 2 um channels, the top's margins), so 1.1:1 needs
W = 1.1 H + 26.45. With the core's area held near what 52% needs (about 25,800 um2), this gives
W = 186.84 um and H = 145.8 um, on whole sites and rows. The 16.8 um of extra width go to the three gaps between
the macro pairs, whose backs face each other, so every pin channel stays 8 um wide.

=========================  ==================  ==================
figure                     first outline       second outline
=========================  ==================  ==================
die (um)                   170.1 x 153.9       186.84 x 145.8
core (um)                  165.78 x 149.58     182.52 x 141.48
starting utilization       51.9%               51.9%
worst setup slack (ps)     +14.9               +9.4
TNS (ps)                   0                   0
top outline                354.3 x 368.8       387.84 x 352.56
=========================  ==================  ==================

The second run's worst path starts at ``u_pipeline.execute_beat`` and fans out through four buffers (49 loads on the
last) before the E2 logic of lane 5, the same structure as before.

``check_partition`` passes on the second placement: utilization 51.9% (6,187.6 um2 of cells over 11,911.4 um2
free), halos on all 8 macros, 687 ports on the north edge with the clock pin at its middle, MY and R0 pairs with
8.00 um channels, legal macros, no routing above M6, 7,099 scan flops. Chains are not stitched yet, so their length
was not checked. Hold was not checked before the clock tree.
