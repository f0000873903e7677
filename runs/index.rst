Runs
====

Each run that decided something has a record here. Figures are at SS (0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty, after placement with an ideal clock. Hold, global-route overflow and DRC are not measured before the
clock tree and routing, so those columns say so.

=======================  ========  ====================  =========  ========  ===========  =========  =====  ===============================  ==========================
run                      level     stage reached         WNS (ps)   TNS (ps)  hold         overflow   DRC    area                             record
=======================  ========  ====================  =========  ========  ===========  =========  =====  ===============================  ==========================
trial synthesis          part.     synthesis             not timed  \         \            \          \      45,665 / 49,273 / 53,988 cells   ``sizing.rst``
first placement          part.     placement             +14.9      0         not run      not run    \      die 170.1 x 153.9 um             ``partition_placement.rst``
first top placement      top       placement             0          0         -3.9         not run    \      die 354.35 x 368.82 um (0.961)   ``top_placement.rst``
second placement         part.     placement             +9.4       0         not run      not run    \      die 186.84 x 145.8 um, 51.9%     ``partition_placement.rst``
second top placement     top       placement             +38.6      0         not run      not run    \      die 387.83 x 352.62 um (1.100)   ``top_placement.rst``
bench and mutants        both      RTL                   \          \         \            \          \      27.67 lane ops per cycle         ``bench.rst``
=======================  ========  ====================  =========  ========  ===========  =========  =====  ===============================  ==========================

The pictures are the second placements: ``exec_partition_place.png`` and ``exec_cluster_place.png``, made by
``flow/scripts/picture.tcl``.
