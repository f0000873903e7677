Sixth pass: a clean build, the top's clock gates and its detailed routing
=========================================================================

This pass ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 1491921 with an empty build
folder, meant as the release run. The partition was signed off again. The top's detailed routing stopped improving
at 79 violations, so the run was stopped there, and two faults that it showed were fixed in probes from its placed
database. Figures are at SS with 5% OCV and the flow's placed or global-route parasitics, and hold at FF, unless a
line says otherwise.

The clean build
---------------

The partition's stages gave the same figures as its fifth build, to the last digit of the ECO stage's report::

    eco before: setup 4.1 ps on 0 endpoints, hold -0.9 ps on 1 endpoints, 0 slew pins
    eco after: setup 6.0 ps on 0 endpoints, hold 5.0 ps on 0 endpoints, 0 slew pins

Its sign-off ran beside the top's flow at 6 cores and ended::

    SIGNOFF PASS exec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that it recorded equal ``runs/signoff.csv`` (setup +1.85 ps, hold +5.0 ps, IR 0.40%, 87.7 mW), so the
partition's rows there now stand for commit 1491921 as well as d7705f4.

======================================  ==================================================
top stage                               figure
======================================  ==================================================
placement                               WNS -271.8 ps, 88% of the core's free area
clock tree                              396 groups within 60.1 ps; latest group mean 582.2
                                        ps at SS, 332.7 ps at FF; 5,479 hold buffers;
                                        setup -40.2 ps on 8 endpoints after repair
global route                            0 overflow after 10 iterations; setup -22.3 ps on
                                        12 endpoints after repair, 286 hold buffers
detailed route, 8 threads               19,507, 3,607, 2,635, 174, 109, 82, 79, 79
                                        violations after iterations 0 to 7
======================================  ==================================================

Iterations 6 and 7 took about 5 minutes each and left 79, and the flow's limit is 64 iterations, so the run was
stopped during iteration 8, about 75 minutes into detailed routing. The ECO stage, the top's final database and
sign-off run, the views and the project's own checks did not run, and this run is not a release.

The router's report after iteration 5 lists 82 violations:

======================================================  ======  ===========================================
kind                                                    count   where
======================================================  ======  ===========================================
Rect Only on M2, M4 and M5                              57      via pads of ``clock_trunk_0_net``,
                                                                ``clock_trunk_1_net`` and
                                                                ``clock_centre_net`` at their buffers' pins
shorts (9), spacing on M6 (9), end-of-line keep-out     21      x = 303.0 to 303.35 um, the western staging
(2) and cut spacing on V5 (1)                                   macro's west edge
spacing on M3                                           3       the same macro's north and south edges
spacing on M4                                           1       (199.9, 115.6) um, at ``u_part_se``'s west
                                                                edge
======================================================  ======  ===========================================

The first kind came from the trunk's wide-wire rule, which doubled width and spacing on every layer, so the via
stack down to each trunk buffer's M1 pin got wide pads that are not rectangles where they meet the default-width
pin shapes. The plan asks for the wide rule on M6 and M7 only. The rule now names those two layers (commit
260bff5), and the other layers take their default width and spacing.

The second kind lies where the M6 straps over the western staging macro are cut back, exactly at the macro's west
edge. Signal wires that cross the macro on M6 drop to M5 and M4 right at that edge, and their shapes overlap the
ends of the remaining straps by 7 nm, or the macro's M4 obstruction by 19 nm::

    violation type: Short
        srcs: net:ls_data[161] net:VSS
        bbox = (303.2050, 185.4330) - (303.3280, 185.4400) on Layer M6
    violation type: Short
        srcs: inst:u_ld_staging.g_macro\[0\].u_staging.u_macro net:u_ld_staging.landing_data\[211\]
        bbox = (303.3280, 163.7760) - (303.3470, 163.8000) on Layer M4

Clock gate enables
------------------

After the global-route repair of the sixth build twelve endpoints missed setup, all but one of them clock-gate
enables of the load-store arbiter::

    final | 9 | 80 | 152 | 6 | 8 | +0.0% | -22.266 | -4403.5 | -117.9 | 12 | u_ls_arbiter.u_out_gate.u_icg/ENA

The path starts at ``ls_ready``, whose external delay is 550 ps after the mean register arrival, and passes an
input buffer, one OA21 and one repeater into the enable of the gate that loads the 272 bits of the ``ls_`` output
register::

    595.3  1145.3 ^ input external delay
    ...
     24.0  1355.1 ^ u_ls_arbiter.u_out_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
    419.0  1419.0   clock network delay (propagated)
    -56.2  1332.8   library setup time
                     -22.3   slack (VIOLATED)

The gate's clock pin arrived 176 ps before the registers' mean. The group matching of ``clock_levels.tcl`` had put
one BUFx4 behind the gate, between its output and the registers' tree, because the gated group came out one buffer
early. That buffer set the group right and took its delay out of the enable's time. Of the 396 gates, 209 had one
such buffer behind them and 24 had two.

``clock_match_taps`` now takes a flag, set by the top, with which a gate's own matching delay goes on the gate's
clock input instead (commit b2fe701, plan section Clocking). The registers' arrival stays where the matching puts
it, and the gate's clock moves later by the delay. The partition passes the flag unset and builds as before.

A probe ran the top's clock tree and global-route stages again with the new scripts from the sixth build's placed
database, in a work folder of its own outside the checkout, at the flow's 8 threads.

====================================  ===============================  ===============================
figure                                sixth build                      probe
====================================  ===============================  ===============================
group means                           396 within 60.1 ps               396 within 58.2 ps
latest group mean at SS, FF           582.2 ps, 332.7 ps               582.2 ps, 332.7 ps
hold buffers at the tree stage        5,479                            5,377
setup after the tree's repair         -40.2 ps on 8 endpoints          -34.5 ps on 3 endpoints
                                      (``scan_out[29]``)               (``scan_out[29]``)
setup after the global-route repair   -22.3 ps on 12 endpoints         +0.1 ps
hold after the global-route repair    +10.0 ps, 286 buffers            +9.0 ps, 3 buffers
global-route overflow                 0 after 10 iterations            0 after 10 iterations
====================================  ===============================  ===============================

Probes to detailed routing
--------------------------

Two probes then went through detailed routing from the sixth build's databases, each in a work folder of its own
outside the checkout, with the partition of the clean build:

* probe A, the scripts of commit 260bff5 (gate delay ahead, wide-wire rule on M6 and M7 only) from the sixth build's
  placed database, at 8 threads, with detailed routing held to 12 iterations;
* probe B, the same scripts with the M6 straps cut 1 um past each staging macro's ends (``pdn_ends.tcl``), from the
  sixth build's synthesized netlist through floorplan and placement at 4 threads, and from the tree stage on at
  6 threads, with detailed routing held to 7 iterations.

========================================  ======================  ======================  ======================
detailed route, violations by iteration   sixth build             probe A                 probe B
========================================  ======================  ======================  ======================
0 to 2                                    19,507, 3,607, 2,635    19,755, 3,268, 2,468    18,833, 3,173, 2,331
3 to 5                                    174, 109, 82            179, 52, 50             62, 13, 13
6 and on                                  79, 79 (stopped)        50, 7, 7, 3, 3, 2, 2    0
Rect Only after iteration 5               57                      0                       0
left at the end                           \                       2 shorts on M6 at the   none
                                                                  western macro's west
                                                                  edge
========================================  ======================  ======================  ======================

Probe A's 50 violations after iteration 5 lay at the western macro's west edge (36) and in the pin channel between
the two staging macros (14), where the kept channel straps end at the macros' edges. With the cut 1 um past the
macros' ends, probe B had none left after iteration 6, and the cut went into the scripts (commit ae2d5bb, plan
section Power). It cut the same 30 straps and removed 915 vias instead of 878.

Both probes also showed that the narrower wide-wire rule moves the tree stage's estimate of the partitions' clock
pins from 270.5 ps to 291.5 ps at SS. The flow's placed parasitics give clock wires the platform's M5 values, and
with the rule on every layer the estimate had used a doubled M5 width for the trunk. The matching then aims every
spine group at the partitions' registers at 566.8 ps instead of 545.7 ps, and the latest group mean rose to 601.2
ps in probe A and 600.3 ps in probe B, over the 590 ps limit by that estimate. The trunk itself runs on M6 and M7
with the wide rule in both cases, so the routed figure is expected near the earlier one, but it was not measured.

==========================================  =====================  =====================
figure                                      probe A                probe B
==========================================  =====================  =====================
placed WNS                                  -271.8 ps (sixth       -188.3 ps
                                            build's placement)
partitions' registers by the tree estimate  566.8 ps at SS         566.6 ps at SS
group means, latest                         396 within 56.5 ps,    399 within 55.0 ps,
                                            601.2 ps               600.3 ps
hold buffers at the tree stage              5,490                  5,568
setup after the tree's repair               -34.2 ps on 5          -26.7 ps on 5
setup after the global-route repair         -0.7 ps on 1           -15.6 ps on 10
                                            (``u_skid_gate``)      (``clock_gate_clone_115``)
hold buffers at global route                407                    446
global-route overflow                       0                      0
routed setup, the ECO stage's extraction    -75.0 ps on 134        -51.0 ps on 131
==========================================  =====================  =====================

Routed timing
-------------

The ECO stage's extraction of probe A read setup -75.0 ps on 134 endpoints, against -0.7 ps on 1 with
global-route parasitics. Its threshold-voltage swaps took it to -56.2 ps on 111 endpoints, and the probe was
stopped there in favour of probe B. Two paths lead:

* ``scan_out[29]``, -75.0 ps. The chain ends at a flop of ``g_ret_hold[3]`` in the east half of the spine, and four
  repeaters and the pin's buffer carry it to the west edge, the last stage with 198 ps of slew into the buffer
  (242.9 ps through it). The functional constraints give the scan outputs 500 ps of output delay.
* the staging's row tags, -60.6 ps at ``g_macro[0].g_row[8].row_tag_q[9]``. Each bit of ``input_tag_q`` drives
  all 128 rows: four repeaters (219 ps) bring it from the register to an INVx11 and a buffer tree of five more
  levels (about 560 ps) to the rows. The row's clock gate drives its 16 registers directly and reaches them at
  462.1 ps, 105 ps before the tag register's clock (567.5 ps).

Probe B's ECO stage made its timing worse. Its threshold-voltage swaps found nothing to swap, slew repair added or
resized 232 cells on Steiner estimates, and the 286 nets that it touched were routed again (1,097 s, 1 violation
left). Its own extraction afterwards::

    eco before: setup -51.0 ps on 131 endpoints, hold -1.6 ps on 1 endpoints, 141 slew pins
    eco repaired: setup -51.0 ps on 126 endpoints, hold 5.1 ps on 0 endpoints, 7 slew pins
    eco route: 1097 s, 1 violations
    eco after: setup -105.1 ps on 138 endpoints, hold -10.2 ps on 1 endpoints, 13 slew pins

The new worst endpoints are the enables of the eight clones of the load-return input register's clock gate
(``u_ld_staging.u_input_gate``), -92.5 to -105.1 ps, which had not been among the misses before the stage. The stage
keeps its result whatever it measures afterwards. It should compare its final figures with its starting ones and
keep the better database, and its slew repair should leave nets with little setup slack to sizing. Neither has
been written.

Sign-off checks on probe B
--------------------------

Part of the sign-off checks ran on probe B's final database (``signoff run signoff/exec_cluster.toml -j 14 --only
lock,placement,macros,grid,routing,parasitics,slack,clocks,electrical,power,ir``, started at commit
9cb85cb, with the clean build's partition). The RTL checks, equivalence, crossings, the deck, LVS, the
exceptions and constraint checks, and the project's own flat, clock, rule and scan checks did not run on it::

    SIGNOFF FAIL exec_cluster (not signed off): 5 passed; failed: macros, routing, slack, clocks, electrical;
    open: ir; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen,
    antenna, drc, lvs, corners, sdc, constrained

==============================  ==================================================================================
check                           probe B
==============================  ==================================================================================
setup at SS                     -272.9 ps on 162 of 22,209 endpoints, worst ``scan_in[58]`` into
                                ``u_part_se/scan_in[2]`` in the functional mode
output setup at SS              -33.3 ps on 7 of 468 ports, ``u_part_ne/scan_out[2]`` to ``scan_out[106]``
hold at FF                      -10.2 ps on 1 endpoint, a scan path into ``u_ls_pair_west``'s skid
slew, capacitance               13 pins over 320 ps at SS (worst 817.8 ps), one pin at 38.8 fF against 23.0 fF
clock-pin slew at TT            215.1 ps on 412 of 9,741 pins, the staging's row registers; port skew passes
routing                         1 M3 spacing violation at the eastern staging macro, left by the ECO stage
power                           413.6 mW
IR drop                         VDD 2.70% (18.9 mV) at the west end's queue macro ``g_sched[0]``, against 2.4%;
                                VSS within the share
macros                          all items but the pending row of the partition's master, which no longer applied
                                and came out of ``signoff/pending``, as did the port-skew row
==============================  ==================================================================================

Against the first pass's sign-off run, IR drop fell from 5.82% to 2.70% on VDD and below the share on VSS, the
slew misses from 143 pins to 13, and the port skew passes. Setup is worse, and its worst paths are new: scan inputs
that cross the die to a partition's scan port in the functional mode, the load-return gate enables that the ECO
stage slowed, and the staging's row tags. The clock-pin slew at the staging's rows is new as well.

Of the project's own checks, the rule check ran on probe B's top: tracks 0 and padding 0, and 20 clock shapes off
M6 and M7 on 6 nets (34 on 11 in the first pass). ``make clock-flat`` stopped at once::

    flat: the two SPEF files differ in *DIVIDER

Sign-off wrote the top's SPEF with the divider ``|`` and the clean build's partition SPEF with ``/``, and the flat
scripts refuse different dividers, so neither the flat clock figures nor flat timing were measured on it.
