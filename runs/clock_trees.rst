Clock trees, third pass
=======================

The first routed top put its clock sinks 607.9 to 832.6 ps after the corner pin at SS, with 142.0 ps of flat skew,
against the specification's 590 ps and 100 ps. The trunk reached the centre of the spine at 239 ps, the spine's gated
tree took 360 to 470 ps more, and the partitions were padded with delay buffers to match it. Inside the partition
the registers spread over 80 ps and the bank macros came up to 110 ps after the earliest register. This record
follows the clock structure through its rework. Figures are placed estimates (placement parasitics, the rules'
clock wire layer) unless a line says otherwise.

Top trunk
---------

The trunk was rebuilt before the tree builder on the placed top of the earlier pass (``build/explore_top``), and the
arrival at the partition pins read with both corners loaded.

=====================================================  ==========  ==========  ===================================
trunk                                                  pin (SS)    pin (FF)    note
=====================================================  ==========  ==========  ===================================
BUFx8 first, BUFx16f every 47 um, arm buffers          325.5       185.7       five stages to the centre
BUFx8 at the spine, one repeater halfway, no arm       283.2       159.7
BUFx4 at the spine, one repeater halfway               304.4       168.0       small input, weak on 215 um
BUFx16f at the spine, one repeater halfway             267.3       153.4
BUFx12f at the spine, one repeater halfway             263.8       151.0       kept
=====================================================  ==========  ==========  ===================================

Of the 264 ps, 82 ps are the GPU's driver (the constraints model it as a BUFx2) charging 150 um of M7 over the SW
partition, where no buffer can stand. Cell delay outweighs wire delay over these lengths at SS, which is why fewer,
longer stages won.

Partition tree
--------------

Each attempt ran the partition's clock-tree stage from the same placement.

===========================================  ==================  =============  =================================
structure                                    group means (SS)    latest group   note
===========================================  ==================  =============  =================================
one tree from the pin (second pass)          registers 265-345   \              gates 126 to 262 ps after the pin
register and gate roots at the pin           up to 400           lane ORF       memory-queue entries of 256
                                                                                registers span the whole width
same, gates over 48 registers split          60 ps apart         399            the delay of one buffer behind a
                                                                                gate read -1 ps at SS (it also
                                                                                unloads the gate), so no group
                                                                                was matched
tap tree along the band, gates split         289-313             313            168 groups within 23.8 ps, bank
                                                                                macros 298 to 309 ps
===========================================  ==================  =============  =================================

With the tap tree the clock-tree stage inserted 5,629 hold buffers on 4,412 endpoints at a 10 ps margin, against
1,258 on 4,768 in the second pass. The worst endpoints that the repair reported were scan inputs (``SI``), whose
chain neighbour hangs on another tap or another gate. The endpoints were not broken down further.

The gate matching rounded to the nearest whole buffer in this run. It now adds a buffer only while a whole one still
fits below the target (design review C1), so the partition is being built again with that rule.

Top tree
--------

The top was built through its clock-tree stage with the reworked east end (commit b09dbe3 and 32 scan chains) on
the earlier partition views, whose mean register latency is 264.7 ps at SS and 160.7 ps at FF
(``build/explore_top2``). The target was therefore 537.4 ps at SS and 319.7 ps at FF, not the one that the new
partition will give.

=========================================  ===================================================================
step                                       figure
=========================================  ===================================================================
gates split                                28 gates over 48 registers, 172 clones
sinks on the eight taps                    37, 428, 400, 187, 298, 311, 25 and 16 clock pins
partition pins                             272.6 to 272.8 ps at SS, 158.9 to 159.1 ps at FF
taps' register groups after matching       6 groups within 49.7 ps of each other's means
gated groups after matching                328 groups within 45.2 ps; the latest gates of taps 1 to 6 were
                                           already one or two buffers after the target before any was added
spine memories                             507 to 557 ps at SS after one round of raising
hold at the tree, 10 ps margin             7,320 endpoints found, one left at -4.75 ps
=========================================  ===================================================================

With the new partition's latency the target moves later, so the spine's late gated groups fall below it. The
insertion delay is the open question: the partition pins come 273 ps after the corner pin and the partition's
registers about 300 ps after its pin, which leaves no room under 590 ps for the spread of the latest groups.

On the partition's fourth views (mean register latency 281.2 ps at SS, 170.6 ps at FF) the top's tree stage gave
the partitions' registers a target of 552.9 ps at SS and 329.0 ps at FF, with the partition pins at 271.5 to 271.8
ps. The taps' register groups ended within 37.9 ps of each other. The gate root of tap 3 serves 142 clock gates, the
staging's row gates among them, and its latest gated group was already six buffers after the target; after matching,
the 328 groups spread over 150 ps, with the staging's row gates at 679 to 684 ps at SS. A gate root that serves that
many gates is too deep for the target. The run was stopped there, because the partition's views were written again.
