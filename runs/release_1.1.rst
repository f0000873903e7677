Release 1.1
===========

Release 1.1 is commit ceb78c6, tagged ``v1.1``. It is not signed off: the partition passes sign-off, and the top
fails it on setup, hold, slew, capacitance and one M6 spacing, with clock-pin slew and IR drop open. The hand-off
views were built by ``make views`` inside the same run, in ``build/views`` with a manifest that names commit
ceb78c6 and a clean tree.

How it was run
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran once on a clean clone of commit ceb78c6 with an empty build folder, from
09:47:54 to 13:00:47 UTC, 3 h 13 min, at the flow's thread counts (the partition at 8, the top's floorplan and
placement at 4, its later stages at 8, the partition's sign-off at 6 beside the top's flow and the top's sign-off
at 10). It ended::

    signoff: failed: clock-flat exec_cluster flat-timing rule-check

Unlike release 1.0, nothing was kept from an earlier run and the checkout did not move.

Flow
----

The partition's stages gave the figures of release 1.0 again, and so did the top's up to the clock tree. The trunk's
wide-wire rule of three times the width (commit 697095c) changed the top from global routing on:

======================================  ================================  ================================
top stage                               release 1.0                       release 1.1
======================================  ================================  ================================
placement                               WNS -190.2 ps                     WNS -190.2 ps
clock tree                              5,786 hold buffers, setup -1.1    5,786 hold buffers, setup -1.06
                                        ps on 1 after repair              ps on 1 after repair
global route                            0 overflow, setup -2.6 ps on 3,   0 overflow, setup +0.1 ps, 469
                                        437 hold buffers                  hold buffers
detailed route, 8 threads               0 violations after iteration 17,  18,406, 3,351, 2,416, 85, 24,
                                        2,103 s                           24, then 0 at iteration 7, 1,408 s
ECO                                     round dropped                     round kept
======================================  ================================  ================================

The ECO stage routed each attempt in a session of its own. The first and second attempts stopped on DRT-1231, on
``u_ls_pair_west...data_q[91]/SE`` and ``g_sched[3].u_scheduler.op_data[2]/SI``, and the third routed clean::

    eco before: setup -83.5 ps on 108 endpoints, hold -4.4 ps on 9 endpoints, 76 slew pins
    eco guard: 386 nets within 10 ps of setup left out of margin repair
    eco repaired: setup -83.5 ps on 108 endpoints, hold 5.1 ps on 0 endpoints, 20 slew pins
    eco cells: 0 threshold-voltage swaps, 248 added or resized, 467 nets touched, 281 wires removed
    eco route: 626 s, 0 violations
    eco after: setup -90.2 ps on 118 endpoints, hold -5.1 ps on 1 endpoints, 47 slew pins

The round took the misses from 193 to 166 and worst setup down by 6.7 ps, within the stage's rule, so it was kept.
Its new worst path is one that it made. Hold repair put a delay cell (``hold14041``, HB4xp67) at the pin
``ld_data[93]``, at x 379 um, ahead of the input buffer ``input729`` at x 343 um, on the far side of the staging
macros. Routed, the delay cell drives 30.0 fF at 578 ps of slew, and the path misses setup by 89.4 ps in sign-off.
Five more delay cells at the ``ld_`` pins break the capacitance limit the same way. The hold repair estimated these
nets on Steiner trees before legalisation, so it saw neither the detour round the macros nor the weak driver.

Sign-off
--------

The partition::

    SIGNOFF PASS exec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of release 1.0: setup +1.85 ps at SS, hold +5.0 ps at FF, 87.66 mW.

The top::

    SIGNOFF FAIL exec_cluster (not signed off): 24 passed; failed: routing, slack, electrical; open: ir, clocks;
    not applicable: frozen, antenna, rebuilt, faults, record

=============  =======  =============================================================================
check          result   figure
=============  =======  =============================================================================
slack          FAIL     setup -89.4 ps at SS on 117 of 22,086 endpoints, ``ld_data[93]`` into
                        ``u_ld_staging.input_data_q[93]`` behind the ECO's delay cell, then the staging's
                        row tags at about -83 ps; output setup -42.5 ps at ``ls_data[169]``; hold -5.1 ps
                        at FF on 1 of 22,212 endpoints in both modes (``u_ld_staging.bus_data[207]`` to
                        the SI pin of ``u_ls_pair_east.out_data[109]``)
electrical     FAIL     slew over 320 ps on 46 pins at SS (worst 598.5 ps at ``input729/A``), 35 at TT
                        and 25 at FF; capacitance over 23.04 fF on 6 pins (worst ``hold14041/Y`` at
                        30.07 fF at FF), all six the ECO's delay cells at ``ld_`` pins
clocks         OPEN     clock-pin slew 127.66 ps at TT on 7 of 9,741 pins (limit 60), staging rows
ir             OPEN     VDD 2.71% (19 mV at the queue macro ``g_sched[0]``) against the top's 2.4% share
routing        FAIL     one M6 spacing violation between ``clock_trunk_0_net`` and ``net13953`` at
                        (57.456, 155.264) um
drc            PASS     3 of 3, in the 281 of 1,404 windows that the deck ran on; the M6.W.3 and M7.W.3
                        markers of release 1.0 are gone with the trunk's odd width
passed         PASS     lock, size, placement, structure, grid, crossings, design, equiv, parasitics,
                        corners, rtl, coverage, power, bench, lvs, constrained, exceptions, sdc, macros,
                        gatesim, mutants, drc, levels, goals
=============  =======  =============================================================================

The row tags lead the misses that the ECO did not make, as in release 1.0 (``runs/eighth_pass.rst``).

Project checks
--------------

================  ======  ====================================================================================
check             result  figure
================  ======  ====================================================================================
fourstate         pass    no control output unknown over 900 cycles after reset, RTL and elaborated netlist
inside            pass    worst 9 cycles from acceptance to the first result beat in all seven bench runs;
                          the full staging memory of case R4 kept its beat
scan-partition    pass    24 chains of 295 or 296 flops, each with its length and polarity
scan-cluster      pass    128 chains, 9,741 flops at the top and 7,099 in each partition
flat-timing       FAIL    setup -84.2 ps at SS on 114 endpoints, hold -5.1 ps at FF on 1
clock-flat        FAIL    insertion 600.0 ps at SS at a staging row register (earliest 455.1 ps in
                          ``u_part_nw``), over 590; 388.4 ps at FF; skew 79.3 ps at SS and 68.5 ps at FF pass
vt-share          pass    top 0% SLVT (45,011 cells), partition 1.9% (984 of 52,933)
rule-check        FAIL    tracks 0 and padding 0 at both levels; clock layers 333 shapes on 53 nets in the
                          partition and 42 on 6 nets in the top
scan-ports        pass    every scan input reaches only SI pins or a partition's scan inputs
top-floorplan     pass    outline 1.0998:1
bumps-cluster     pass    375 VDD and 378 VSS feed points
check-partition   pass    utilization, keep-outs, pin sides, macro orientation, chains and routing layers
================  ======  ====================================================================================

Each check's bad input failed as it must (``fourstate-bad``, ``inside-bad``, ``scan-partition-bad``,
``flat-timing-bad``, ``clock-flat-bad``, ``vt-share-bad``, ``rule-check-bad``, ``scan-ports-bad``,
``top-floorplan-bad``, ``check-partition-bad``).

Against release 1.0
-------------------

==============================  ============================  ============================
figure                          release 1.0 (9b1d51e)         release 1.1 (ceb78c6)
==============================  ============================  ============================
top checks passed               22                            24
top setup at SS                 -90.7 ps on 104               -89.4 ps on 117
top hold at FF                  -6.2 ps on 17                 -5.1 ps on 1
top slew at SS                  69 pins                       46 pins
top capacitance                 0 pins                        6 pins
top DRC                         8 markers                     0
top routing                     0                             1 M6 spacing
insertion delay at SS           603.1 ps                      600.0 ps
flat skew at SS and FF          81.6 and 68.5 ps              79.3 and 68.5 ps
clock layers, top               24 shapes on 6 nets           42 shapes on 6 nets
block power                     413.9 mW                      413.9 mW
==============================  ============================  ============================

Not run
-------

Every check of ``signoff run`` ran at both levels. The deck's DRC ran on the windows that sign-off draws, 57 of 285
in the partition and 281 of 1,404 in the top, not on the whole die.
