Seventh pass: scan ports, the staging rows' clocks, the ECO stage and the release run
=====================================================================================

This pass fixed four faults that probe B of the sixth pass showed and then ran ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone as the release run. Figures are at SS with 5% OCV and hold at FF, unless
a line says otherwise.

Scan ports in the functional mode
---------------------------------

Sign-off's worst setup path on probe B ran from ``scan_in[58]`` at the west edge to ``u_part_se/scan_in[2]``, -272.9
ps, and its worst output path from ``u_part_ne/scan_out[2]`` to ``scan_out[106]``, -33.3 ps. The functional
constraints gave every scan port 500 ps of external delay, and a partition's own view asks for most of the cycle at
its scan input, so these paths could not be met by construction. With ``scan_en`` held at 0 they carry nothing: no
scan flop selects its SI input, and a scan output is sampled only in shift, where the ports are timed at 100 MHz.
Their setup is now false in ``func`` and their hold is kept (commit b24a88b, plan section Scan). The flow's own bound
of 9,000 ps on the scan inputs went with it.

The exception holds only while a scan input drives nothing but SI pins. The new check ``scan-ports`` follows each
scan input through buffers, inverters and delay cells on the final database. On probe B's top and the clean build's
partition::

    scan_ports si_only pass  exec_cluster: 128 scan inputs, 128 loads, 0 elsewhere
    scan_ports si_only pass  exec_partition: 24 scan inputs, 24 loads, 0 elsewhere
    damage: g_ret_hold\[0\].u_hold.ret_beat$_DFF_P_/D on scan_in[0]
    scan_ports si_only FAIL  exec_cluster: 128 scan inputs, 129 loads, 1 elsewhere (scan_in[0] reaches ...)

Its first version stopped at the hold repair's delay cells (44 loads reported elsewhere) and now walks through them.

Clocks of the staging rows
--------------------------

The 412 registers with 215 ps of clock-pin slew at TT on probe B are the staging rows' tags. Placement spreads each
row's 12 registers over the tag select's bit columns, and the top's clock script let every gate of at most 20
registers drive them from an ICGx4 without a tree. On probe B's tree stage 116 of those 220 gates spanned more than
30 um, the rows' up to 172 um::

    ICGx4 direct gates by hpwl bin: 0 41 10 40 20 23 30 14 40 16 50 14 60 20 70 14 80 6 ...
    {u_ld_staging.g_macro\[0\].g_row\[31\].u_gate.u_icg} 12 172.379 ICGx4_ASAP7_75t_L

Such long unbuffered nets also defeat the tree stage's estimate. Routed, the row gates' registers arrived anywhere
from 471.5 ps (``g_row[35]`` of the western macro, whose tag path missed by 51.0 ps) to 631.3 ps, while the tree
stage had put every row group within 25 ps of its target. A gate now drives its registers directly only where
their box has a half perimeter of at most 30 um, and the tree builder grows the rest (commit 8c5e7a1, 104 gates
direct and 304 nets grown instead of 220 and 188).

Probe D ran the tree and global-route stages again from probe B's placement with these scripts and the new
constraints, at 4 threads:

==========================================  =====================  =====================
figure                                      probe B                probe D
==========================================  =====================  =====================
group means                                 399 within 55.0 ps     399 within 50.3 ps
latest group mean at SS by the estimate     600.3 ps               595.9 ps (a row)
setup after the tree's repair               -26.7 ps on 5          +0.3 ps
hold buffers at the tree stage              5,568                  5,671
setup after the global-route repair         -15.6 ps on 10         -9.3 ps on 12
                                                                   (``clock_gate_clone_107/ENA``)
hold buffers at global route                446                    323
global-route overflow                       0                      0
==========================================  =====================  =====================

Flat clock figures of probe B
-----------------------------

With the flat scripts stitching SPEF files of different dividers (commit c3fa20c), ``make clock-flat`` ran on
probe B's sign-off parasitics, the first routed top of the current clock scripts to be measured flat::

    clock_flat insertion        FAIL  latest 631.3 ps at u_ld_staging.g_macro[1].g_row[22].row_tag_q[11]$_DFF_P_/CLK,
                                      earliest 459.3 ps at u_part_ne/u_scoreboard.pending[31]$_SDFF_PN0_/CLK (slow)
    clock_flat skew             FAIL  max minus min 106.3 ps late ..., 90.6 ps early, limit 100
    clock_flat insertion        pass  latest 392.9 ps ..., earliest 283.9 ps ... (fast corner)
    clock_flat skew             pass  max minus min 69.7 ps late ..., 60.6 ps early, limit 100

At the slow corner the earliest register is in a partition and the latest is a staging row. Against the routed
parasitics the tree stage's placed estimate (probe D's tree database, the same trunk) is 42 ps late on the pin's own
net and 60 ps late at the partition pins, but only 39 to 48 ps late at the spine taps, so the partitions' registers
come out about 15 ps earlier than the spine's groups::

    pin                               tree estimate   routed
    clock_trunk_0/A                   96.7            54.6
    clock_centre/Y                    247.7           191.3
    u_part_sw/clk                     308.9           248.5
    clock_spine_root/Y                289.7           225.9
    clock_spine_tap_0_registers/Y     417.3           376.0
    clock_spine_tap_7_registers/Y     420.7           382.0

ECO stage
---------

Probe C ran the new ECO stage on probe B's routed database (8 threads). The setup guard kept 555 nets within 10 ps
of setup out of margin repair, and the regression on the load-return gate enables did not happen::

    eco before: setup -51.0 ps on 131 endpoints, hold -1.6 ps on 1 endpoints, 141 slew pins
    eco guard: 555 nets within 10 ps of setup left out of margin repair
    eco repaired: setup -51.0 ps on 131 endpoints, hold 5.1 ps on 0 endpoints, 21 slew pins
    eco route: 1151 s, 0 violations
    eco after: setup -53.1 ps on 123 endpoints, hold -10.2 ps on 1 endpoints, 14 slew pins
    eco dropped: setup -51.0 ps and hold -1.6 ps before it, so 5_3_fillcell.odb stands

The first rule for dropping a round looked at setup and hold alone, and it dropped this one, although the round
took the slew misses from 141 pins to 14 and the failing endpoints from 132 to 124. The rule now counts every
miss, the router's violations included: a round is dropped when it leaves as many misses as it found, or worst
setup more than 10 ps lower. The hold miss that the round leaves, -10.2 ps on the SI pin of
``u_ls_pair_west.g_source[0].u_skid.g_entry[0].data_q[98]``, is the one that probe B's round left. The path runs
from an ingress register's QN straight to that pin, between two clock groups 60 ps apart at FF, and the round's
hold repair had met it by its estimate.

IR drop at the queue macros
---------------------------

The sign-off run on probe B read VDD 18.9 mV (2.70%) at ``g_sched[0]``, against the top's 2.4% share. Its
current and the grid's resistances (``write_pg_spice``) split the drop along the branch of most current::

    VDD: 979087 nodes, 375 feed nodes, worst 18.90 mV at M4 (14.180, 160.752)
    M9 11.84 mV, V8 0.03, M8 1.17, V7 0.17, V6 0.34, M6 0.16, V5 0.22, M5 3.40, V4 0.76, M4 0.80

The mesh is 92% metal on M8 and M9 already. A grid probe with a second pair of M5 straps between each pair over
the queue macros read 21.6 mV against 23.2 mV for the committed grid in the same probe, 1.6 mV less, which would
leave about 17.3 mV (2.47%) in sign-off. That grid was not adopted. At a cell of the top alone no partition drop
adds, and the specification's 3% is met there (2.70% at the queue macro, 2.54% in the spine). Over the partitions
the top's 14.5 mV (2.08%) and the partition's 0.40% add to 2.48%. The locked 2.4% applies to the whole top and is
stricter than the specification at the top's own cells, so the row stays open with that reason (plan section
Power).

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record`` started on a clean clone of commit 8c5e7a1 with an empty build folder, at
the flow's thread counts (the partition at 8, the top's floorplan and placement at 4, its later stages at 8). The
partition's stages gave the sixth build's figures again, and its sign-off ended as before::

    eco after: setup 6.0 ps on 0 endpoints, hold 5.0 ps on 0 endpoints, 0 slew pins
    SIGNOFF PASS exec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ==================================================
top stage                               figure
======================================  ==================================================
placement                               WNS -190.2 ps
clock tree                              404 groups within 45.0 ps; latest group mean
                                        586.6 ps at SS by the estimate; 102 gates drive
                                        their registers directly, 311 nets grown;
                                        5,786 hold buffers; setup -1.1 ps on 1 endpoint
                                        after repair
global route                            0 overflow; setup -2.6 ps on 3 endpoints
                                        (``clock_gate_clone_119/ENA``) after repair, 437
                                        hold buffers
detailed route, 8 threads               17,891, 3,359, 2,289, 138, 30, 15, 15, then 1 for
                                        iterations 7 to 16 and 0 after iteration 17, in
                                        2,103 s
======================================  ==================================================

The ECO stage's extraction read the routed top well below the global-route figure::

    eco before: setup -90.7 ps on 106 endpoints, hold -6.2 ps on 16 endpoints, 69 slew pins
    eco guard: 382 nets within 10 ps of setup left out of margin repair
    eco repaired: setup -90.7 ps on 106 endpoints, hold 5.0 ps on 0 endpoints, 12 slew pins
    eco cells: 0 threshold-voltage swaps, 279 added or resized, 531 nets touched, 315 wires removed

Its incremental global route then ran 48 minutes on one thread and stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: eco.tcl, 225 GRT-0232

The main global route of the top runs with a limit of 10 congestion iterations and leaves what remains to the
detailed router, but the ECO's incremental route had no limit. It now takes the same limit where the level asks
for it, and the top does (commit 856c975). A probe of the same ECO with the limit on a copy of the routed database
finished its incremental route in 92 s. The same commit counts the router's violations among the misses by which a
round is judged.

The partition's ECO stage runs the same script without the limit, so its result does not change. The checkout of
the release run was moved to commit 856c975 and ``make signoff SIGNOFF_FLAGS=--record`` was run again in the same
build folder. Every stage whose inputs were unchanged was kept: the partition's stages up to routing and the top's
up to routing. The partition's ECO, final and view stages ran again, and their results were the same as before
(``eco after: setup 6.0 ps, hold 5.0 ps``; the views unchanged, so the top's stages from synthesis to routing were
kept by their digests). The top's ECO and every later step ran.

The moved checkout's run got through the top's incremental global route in 94 s, and its detailed route then
stopped::

    [ERROR DRT-1231] Pin u_ls_pair_west.g_source\[1\].u_skid.g_entry\[0\].data_q\[91\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 238 DRT-1231

The stage already removes the wire of a pin that lost its access point and routes again, but it looked for the pin
in the error that reaches Tcl, which holds only the message number. It now reads the pins from the stage's log,
removes their nets' wires and tries up to three times. A route that still stops drops the round, and the routed
database with its fill stands (commit 9b1d51e). The checkout moved to that commit and ``make signoff
SIGNOFF_FLAGS=--record`` ran a third time in the same build folder, keeping the same stages as the second.

Routed timing of the release run
--------------------------------

The row tags lead again, by more than in probe B. At the tree stage the same path met with placed parasitics, and
routed it missed by 90.7 ps::

    path to g_macro[0].g_row[62].row_tag_q[9]    tree stage, placed   routed, ECO extraction
    launch clock at input_tag_q[9]/CLK            605.9 ps             579.0 ps
    data arrival                                  1,456.3 ps           1,526.7 ps
    capture clock at the row register             525.1 ps             469.0 ps
    slack                                         +43.7 ps             -90.7 ps

The row's gate now has its tree (two levels of BUFx12), but the row gates of the western macro hang on tap 3 in the
middle of the die, where placement put the tag registers, while the tag register stands at the east edge beside
its pins on tap 7. The routed data path is 70 ps slower than its estimate, since the fan-out of each tag bit runs
about 200 um through eight levels of buffers with up to 239 ps of slew. The cause is the place of the tag array:
1,536 registers and their select, pulled to the middle of the spine by the drain logic toward the partitions'
holding registers. The fix is to hold the tag array beside the staging macros or to register the tag once more near
the rows, which changes the staging unit's write timing and needs review and tests first. Neither was done here.

The ECO stage finds no threshold-voltage swap at the top, where only LVT is loaded. A probe of the stage with the
SLVT Liberty loaded as well (probe E, on probe B's routed database) found none either and was stopped.

The third run's ECO stage found the pin in its log and removed the wire of its net, ``scan_tree_scan_en_0_308_net``,
and its second detailed route then ran all 20 iterations at the 1,988 violations at which the first had stopped::

    eco: scan_tree_scan_en_0_308_net rerouted after DRT-1231
    eco route: 723 s, 1988 violations
    eco after: setup -2386.0 ps on 239 endpoints, hold -4.4 ps on 1 endpoints, 154 slew pins
    eco dropped: 191 misses and setup -90.7 ps before it, so 5_3_fillcell.odb stands

A second ``detailed_route`` in the session that the first left on DRT-1231 starts from the first one's state and does
not recover. The round was dropped by the rule above, as it should be, and the top's final stage, its views and
sign-off ran on the routed database without the ECO's repairs. Running the second route in a session of its own,
from a database written after the wires are removed, is the next fix to the stage.
