Runs
====

Each run that decided something has a record here. Figures are at SS (0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty; hold is at FF. Placement figures have an ideal clock. Hold, global-route overflow and DRC are not
measured before the clock tree and routing, so those columns say so. Sign-off figures are those of the signoff
command on the final database, with extracted parasitics.

=======================  ========  ====================  =========  ========  ===========  =========  =====  ===============================  ==========================
run                      level     stage reached         WNS (ps)   TNS (ps)  hold         overflow   DRC    area                             record
=======================  ========  ====================  =========  ========  ===========  =========  =====  ===============================  ==========================
trial synthesis          part.     synthesis             not timed  \         \            \          \      45,665 / 49,273 / 53,988 cells   ``sizing.rst``
first placement          part.     placement             +14.9      0         not run      not run    \      die 170.1 x 153.9 um             ``partition_placement.rst``
first top placement      top       placement             0          0         -3.9         not run    \      die 354.35 x 368.82 um (0.961)   ``top_placement.rst``
second placement         part.     placement             +9.4       0         not run      not run    \      die 186.84 x 145.8 um, 51.9%     ``partition_placement.rst``
second top placement     top       placement             +38.6      0         not run      not run    \      die 387.83 x 352.62 um (1.100)   ``top_placement.rst``
bench and mutants        both      RTL                   \          \         \            \          \      27.67 lane ops per cycle         ``bench.rst``
partition, stitched      part.     placement             not read   \         not run      not run    \      51.9%, 24 chains                 ``partition_route.rst``
partition, first tree    part.     clock tree            -20.2      -40       +10 margin   not run    \      flops 275 to 359 ps              ``partition_route.rst``
partition, NDR clocks    part.     global route          \          \         \            184        \      stopped after 11 iterations      ``partition_route.rst``
partition, final         part.     GDS                   -32.2 gr.  \         \            0          0      53,512 cells                     ``partition_route.rst``
partition sign-off       part.     sign-off              -29.2      \         -8.4         \          0      IR 0.37%, skew 81 ps             ``signoff.csv``
top, trunk after tree    top       clock tree            -514       \         -132.8       not run    \      RSZ-0060 at 6,733 hold buffers   ``top_clock_tree.rst``
top, trunk before tree   top       clock tree            -84.8      -586      +10 margin   \          \      12,416 hold buffers              ``top_clock_tree.rst``
top, with hold buffers   top       global route          \          \         \            2,348      \      stopped at iteration 13          ``top_clock_tree.rst``
top, setup repair only   top       global route          -84.8 cts  \         not fixed    1,000      \      still running at iteration 15    ``top_clock_tree.rst``
partition, margin 20     part.     clock tree            \          \         DPL-0036     not run    \      3,735 hold buffers unplaced      ``partition_route.rst``
partition, second        part.     GDS                   0 cts      0         +10 cts      0          0      52,669 cells                     ``partition_route.rst``
partition sign-off 2     part.     sign-off              -44.3      -3,660    -2.1         \          0      IR 0.37%, skew 74.7 ps           ``signoff.csv``
top, gate root           top       global route          -66.2 cts  \         +10 cts      0          \      4,677 hold cells, early view     ``top_clock_tree.rst``
top, staging centred     top       global route probe    \          \         \            28,674     \      rejected                         ``top_clock_tree.rst``
top, first route         top       GDS                   -85.3 cts  -512      +10 cts      0          0      6,251 hold cells                 ``top_route.rst``
top sign-off             top       sign-off              -125.8     -1,850    -14.5        \          71     IR 5.82%, see record             ``signoff.csv``
top, rebuild             top       global route          -84.3 cts  -530      +10 cts      0          \      182 setup, 502 hold at repair    ``top_route.rst``
partition, pin roots     part.     clock tree            \          \         \            not run    \      groups up to 400 ps from pin     ``clock_trees.rst``
partition, tap tree      part.     detailed route        +0.02 cts  0         +10 cts      0          0      5,629 hold buffers               ``third_pass.rst``
partition, ECO cells     part.     ECO                   -12.7 RCX  \         -1.7 RCX     \          \      router crashed                   ``third_pass.rst``
top, trunk probes        top       clock tree            \          \         \            not run    \      pins 264 to 326 ps               ``clock_trees.rst``
top, east end            top       global route          \          \         -4.8 cts     2,400      \      9,717 scan flops, 5 iterations   ``third_pass.rst``
top, lane regions        top       global route          \          \         \            712        \      2,752 flops in regions           ``third_pass.rst``
top grid probe           top       IR probe              \          \         \            \          \      VDD 3.27%, VSS 1.96%             ``third_pass.rst``
flat check fixed         both      flat timing           -132.1     -4,627    -13.2        \          \      first pass's databases           ``third_pass.rst``
partition sign-off 4     part.     sign-off              -16.1      -535      +4.2         \          0      skew 33.5 ps, IR 0.40%           ``signoff.csv``
top, gate groups         top       clock tree            \          \         \            not run    \      328 groups within 124.5 ps       ``fourth_pass.rst``
top, tree probe          top       global route probe    \          \         \            1,975      \      6 iterations, no NDR             ``fourth_pass.rst``
partition, fifth         part.     GDS                   +4.1 RCX   0         -0.9 RCX     0          0      52,889 cells                     ``fourth_pass.rst``
partition sign-off 5     part.     sign-off              -0.006     -0.006    -0.9         \          0      skew 38.5 ps, IR 0.40%           ``fourth_pass.rst``
ECO on fourth build      part.     ECO                   +3.3 RCX   0         +1.4 RCX     \          0      32 swaps, 24 buffers             ``fourth_pass.rst``
top, three regions       top       placement             \          \         \            not run    \      350 cells not legalized          ``fourth_pass.rst``
top, two regions         top       placement             \          \         \            not run    \      949 cells not legalized          ``fourth_pass.rst``
top, bus region          top       global route probe    -488       -57,195   \            30,179     \      rejected                         ``fourth_pass.rst``
top, tree on fifth       top       clock tree            -166 cts   -16,631   -0.89 cts    not run    \      groups within 49.3 ps            ``fourth_pass.rst``
top, bus moved           top       global route probe    \          \         \            1,539      \      rejected                         ``fourth_pass.rst``
top, lane regions        top       global route probe    \          \         \            247        \      before the tree, kept            ``fourth_pass.rst``
partition, ECO           part.     GDS                   +6.0 RCX   0         +5.0 RCX     0          0      44 cells, 27 wires rerouted      ``fourth_pass.rst``
partition sign-off 6     part.     sign-off              +1.85      0         +5.0         \          0      SIGNOFF PASS, skew 38.5 ps       ``signoff.csv``
top, tree on ECO views   top       clock tree            -94.6 cts  -8,171    +10 cts      \          \      groups within 51.0 ps            ``fourth_pass.rst``
top, route on ECO views  top       global route          \          \         \            30 iter.   \      not converged, stopped           ``fourth_pass.rst``
top, clock probes        top       global route probe    \          \         \            310-858    \      clock nets over the macros       ``fifth_pass.rst``
top, memory-side groups  top       global route probe    -97.4 cts  \         +10 cts      167        \      M6 straps cut, 5,565 hold        ``fifth_pass.rst``
top, head tag flat       top       placement             -693.6     -45,290   \            not run    \      read folded into the and-or      ``fifth_pass.rst``
top, ld input region     top       placement             \          \         \            not run    \      legalizer crashed (signal 11)    ``fifth_pass.rst``
top, 10% on M6           top       global route          \          \         \            263        \      stopped after 10 iterations      ``fifth_pass.rst``
top, fifth rebuild       top       global route          -23.0 gr.  -4,419    +10 gr.      0          \      5,589 hold buffers               ``fifth_pass.rst``
partition, clean build   part.     sign-off              +1.85      0         +5.0         \          0      SIGNOFF PASS at 1491921          ``sixth_pass.rst``
top, sixth build         top       detailed route        -22.3 gr.  -118      +10 gr.      0          79     stopped at iteration 8           ``sixth_pass.rst``
top, gate delay ahead    top       global route probe    +0.1 gr.   0         +9.0 gr.     0          \      5,377 hold buffers               ``sixth_pass.rst``
top, probe A             top       ECO                   -56.2 RCX  \         +5.1 RCX     0          2      stopped in the ECO stage         ``sixth_pass.rst``
top, probe B             top       ECO                   -51.0 RCX  \         +5.1 RCX     0          0      straps cut 1 um past the macros  ``sixth_pass.rst``
top sign-off, probe B    top       sign-off (part)       -272.9     -5,294    -10.2        \          1      IR 2.70%, 413.6 mW               ``sixth_pass.rst``
partition, release run   part.     sign-off              +1.85      0         +5.0         \          0      SIGNOFF PASS at 8c5e7a1          ``seventh_pass.rst``
top, probe C             top       ECO                   -53.1 RCX  \         -10.2 RCX    0          0      dropped by the first rule        ``seventh_pass.rst``
top, probe D             top       global route probe    -9.3 gr.   \         +10 gr.      0          \      trees past 30 um, 323 hold       ``seventh_pass.rst``
flat, probe B            both      flat timing           -91.6      -2,881    -10.2        \          \      skew 106.3 ps, latest 631.3      ``seventh_pass.rst``
top grid probe, M5       top       IR probe              \          \         \            \          \      VDD 3.09% against 3.31%          ``seventh_pass.rst``
top, release run 1       top       ECO                   -90.7 RCX  \         -6.2 RCX     0          0      GRT-0232 in the ECO's route      ``seventh_pass.rst``
top, release run 2       top       ECO                   -90.7 RCX  \         -6.2 RCX     0          \      DRT-1231 in the ECO's route      ``seventh_pass.rst``
top, release run 3       top       GDS                   -90.7 RCX  \         -6.2 RCX     0          0      ECO dropped, views built         ``release_1.0.rst``
top sign-off, 1.0        top       sign-off              -90.7      -2,127    -6.2         \          8      IR 2.71%, 413.9 mW               ``release_1.0.rst``
flat, release 1.0        both      flat timing           -90.7      -2,088    -6.2         \          \      skew 81.6 ps, latest 603.1       ``release_1.0.rst``
partition, ECO fresh     part.     ECO                   +6.0 RCX   \         +5.0 RCX     0          0      route 502 s in its own session   ``eighth_pass.rst``
top, ECO fresh           top       ECO                   -2386 RCX  \         -4.4 RCX     0          0      dropped, 25.9 kOhm east net      ``eighth_pass.rst``
top, tag region          top       global placement      \          \         \            \          \      diverged, density 1.29           ``eighth_pass.rst``
top, tag copies gated    top       global route probe    -65.7 gr.  \         \            0          \      row tags +408 ps                 ``eighth_pass.rst``
top, tag copies free     top       clock tree probe      -52.7 cts  \         \            \          \      clock_gate_clone_109/ENA         ``eighth_pass.rst``
partition sign-off, 1.1  part.     sign-off              +1.85      0         +5.0         \          0      SIGNOFF PASS at ceb78c6          ``release_1.1.rst``
top, release 1.1         top       GDS                   -90.2 RCX  \         -5.1 RCX     0          0      ECO kept, views built            ``release_1.1.rst``
top sign-off, 1.1        top       sign-off              -89.4      -2,599    -5.1         \          0      IR 2.71%, 413.9 mW               ``release_1.1.rst``
flat, release 1.1        both      flat timing           -84.2      -2,549    -5.1         \          \      skew 79.3 ps, latest 600.0       ``release_1.1.rst``
partition mutants        part.     RTL                   \          \         \            \          \      28 of 30, 17 of 20 at ff95ae2    ``bench.rst``
partition, ninth         part.     sign-off              +1.85      0         +5.0         \          0      SIGNOFF PASS at 1001c90          ``ninth_pass.rst``
top A, ninth             top       GDS                   -83.5 RCX  \         -4.4 RCX     0          0      ECO dropped on DRT-1231          ``ninth_pass.rst``
top B, tag copies        top       clock tree            -80.2 cts  -1,148    not read     not run    \      5,633 hold buffers               ``ninth_pass.rst``
top C, ungated arbiter   top       clock tree            -126 cts   -23,285   +10 cts      not run    \      rejected, 5,209 hold buffers     ``ninth_pass.rst``
top D, ls\_ at pins      top       global route          -3.3 cts   -4.2      +10 cts      202        \      GRT-0116, 5,647 hold buffers     ``ninth_pass.rst``
top E, port buffers      top       GDS                   -49.0 RCX  \         +1.3 RCX     0          0      ECO dropped, 6,129 hold buffers  ``ninth_pass.rst``
top sign-off, E          top       sign-off              -49.0      -160      +1.3         \          0      91 slew pins, 63.7 mW top only   ``ninth_pass.rst``
top F, ECO margin 5      top       GDS                   -52.1 RCX  \         +5.4 RCX     0          0      ECO kept, 208 cells              ``ninth_pass.rst``
top sign-off, F          top       sign-off              -52.1      -330      +5.4         \          0      IR 2.71%, 414.4 mW               ``ninth_pass.rst``
flat, run F              both      flat timing           -52.1      -340      +5.0         \          \      skew 95.6 ps, latest 594.8       ``ninth_pass.rst``
top G, SLVT              top       GDS                   -15.6 RCX  \         +5.4 RCX     0          1      ECO kept, 67 VT swaps            ``tenth_pass.rst``
top sign-off, G          top       sign-off              -23.4      -39       +5.4         \          8      routing: trunk M6, M3 spacings   ``tenth_pass.rst``
flat, run G              both      flat timing           -20.9      -31       +5.0         \          \      skew 65.5 ps, latest 588.1       ``tenth_pass.rst``
top H, two boxes         top       placement             not read   \         \            \          \      RSZ-2008 in global placement     ``tenth_pass.rst``
top H2, arbiter box      top       global route          0 cts      \         +10 cts      8,293      \      4,288 hold buffers               ``tenth_pass.rst``
top I, tag boxes         top       clock tree            \          \         \            not run    \      DPL-0036, register port cells    ``tenth_pass.rst``
top K, skid box          top       global route          0 cts      \         +10 cts      214        \      GRT-0232, M6 at the macro        ``tenth_pass.rst``
top J, trunk spacing     top       GDS                   -39.6 RCX  \         -1.3 RCX     0          0      ECO kept, 101 VT swaps           ``tenth_pass.rst``
top sign-off, J          top       sign-off              -39.6      -70       -1.3         \          12     routing: trunk M6 spacings       ``tenth_pass.rst``
flat, run J              both      flat timing           -39.6      -66       -1.3         \          \      skew 68.4 ps, latest 595.9       ``tenth_pass.rst``
top J2, trunk rerouted   top       GDS                   -39.6 RCX  \         -1.3 RCX     0          0      ECO kept, 3 rule nets rerouted   ``tenth_pass.rst``
top sign-off, J2         top       sign-off              -39.6      -65       -1.3         \          0      routing passed, IR 2.71%         ``tenth_pass.rst``
top L, select register   top       global route          +0.3 cts   \         +10 cts      241        \      GRT-0116, 5,389 hold buffers     ``eleventh_pass.rst``
top L2, gates split      top       global route          0 cts      \         +10 cts      164        \      latest group 606.6 ps            ``eleventh_pass.rst``
top L3, landing locked   top       placement             \          \         \            \          \      GPL-0999, DPL-0036               ``eleventh_pass.rst``
top L4, landing moved    top       global route          -34.7      -35       +7.3         0          \      stopped in detailed route        ``eleventh_pass.rst``
top L5, select flops     top       global route          +0.6       0         +7.3         0          \      55 hold buffers at GRT           ``eleventh_pass.rst``
top L5d, hold swap       top       sign-off              \          \         +4.6 RCX     \          \      LVS: 55 nets open, stopped       ``twelfth_pass.rst``
top L6, slew at 70%      top       global route          +0.1       \         \            GRT-0232   \      711 buffers on 391 nets          ``twelfth_pass.rst``
top L5e, swaps only      top       sign-off              +1.4       0         +4.6         \          1      17 slew pins, M3 spacing         ``twelfth_pass.rst``
flat, run L5e            both      flat timing           +4.8       0         +4.6         \          \      skew 117.5 ps, latest 631.2      ``twelfth_pass.rst``
top L7, by make          top       GDS                   +5.2 RCX   \         +4.6 RCX     \          \      same netlist and DEF as L5e      ``twelfth_pass.rst``
top L8, swaps first      top       sign-off              +4.0       0         +5.3         \          0      2 slew pins, 43 cells by ECO     ``twelfth_pass.rst``
top sign-off, L8         top       sign-off              +4.0       0         +5.3         \          0      OPEN, 27 passed, none failed     ``twelfth_pass.rst``
flat, run L8             both      flat timing           +5.2       0         +5.0         \          \      skew 110.2 ps, latest 622.3      ``twelfth_pass.rst``
partition, run M         part.     sign-off              +2.1       0         +5.0         0          0      SIGNOFF PASS, 28 passed          ``thirteenth_pass.rst``
top M, first route       top       global route          \          \         \            716        \      GRT-0116, reserve 25/10/15%      ``thirteenth_pass.rst``
top M, reserves cut      top       GDS                   +2.8 RCX   \         +4.4 RCX     0          0      ECO kept, 89 cells, 133 swaps    ``thirteenth_pass.rst``
top sign-off, M          top       sign-off              +2.8       0         +2.3         \          0      OPEN, slew 5 pins, IR 2.70%      ``thirteenth_pass.rst``
flat, run M              both      flat timing           +2.8       0         +2.3         \          \      skew 102.7 ps, latest 624.1      ``thirteenth_pass.rst``
top N, trunk apart       top       global route          -17.6      \         \            0          \      5,241 + 660 hold buffers         ``fourteenth_pass.rst``
top N, routed            top       detailed route        -36.5 RCX  \         +1.1 RCX     0          0      46 clock shapes off M6-M7        ``fourteenth_pass.rst``
top N, ECO               top       ECO                   -6.9 RCX   \         +3.2 RCX     \          0      round dropped, swaps only        ``fourteenth_pass.rst``
top P, trunk height      top       global route          -30.5      \         \            0          \      5,318 + 135 hold buffers         ``fourteenth_pass.rst``
top P, routed            top       detailed route        -28.4 RCX  \         -1.9 RCX     0          1      58 clock shapes off M6-M7        ``fourteenth_pass.rst``
top Q, first tree        top       global route          \          \         \            631        \      trim before the tree's repair    ``fifteenth_pass.rst``
top Q, trunk M6 rule     top       global route          +0.8       0         +6.7         0          \      512 slew buffers at 75%          ``fifteenth_pass.rst``
top Q, routed            top       detailed route        -40.0 RCX  \         -3.5 RCX     0          1      19 clock shapes off M6-M7        ``fifteenth_pass.rst``
top Q, ECO               top       ECO                   +6.9 RCX   0         +3.1 RCX     \          1      round dropped, 4 slew pins       ``fifteenth_pass.rst``
top Q, route repair      top       GDS                   +6.9 RCX   0         +3.1 RCX     \          0      DRT-1231 once, 719 s route       ``fifteenth_pass.rst``
top sign-off, Q          top       sign-off              +6.9       0         +3.1         \          0      OPEN, slew 4 pins, IR 2.70%      ``fifteenth_pass.rst``
flat, run Q              both      flat timing           +6.9       0         +3.1         \          \      skew 85.4 ps, latest 603.1       ``fifteenth_pass.rst``
top Q2, slew drivers     top       GDS                   +6.9 RCX   0         +3.1 RCX     \          0      3 BUFx3 to BUFx6f, 1 slew pin    ``fifteenth_pass.rst``
top sign-off, Q2         top       sign-off              +6.9       0         +3.1         \          0      OPEN, slew 1 pin, IR 2.70%       ``fifteenth_pass.rst``
flat, run Q2             both      flat timing           +6.9       0         +3.1         \          \      skew 85.4 ps, latest 603.1       ``fifteenth_pass.rst``
=======================  ========  ====================  =========  ========  ===========  =========  =====  ===============================  ==========================

The pictures are the second placements (``exec_partition_place.png``, ``exec_cluster_place.png``) and the routed
partition and top (``exec_partition_route.png``, ``exec_cluster_route.png``), made by ``flow/scripts/picture.tcl``.
The routed partition is the final database of the thirteenth pass's run M, and the routed top that of the fifteenth
pass's run Q2.
