Release 1.0
===========

Release 1.0 is commit 9b1d51e, tagged ``v1.0``. It is not signed off: the partition passes sign-off, and the top
fails it on setup, hold, slew, clock-pin slew and IR drop, with the figures below. The hand-off views were built
by ``make views`` inside the same run, in ``build/views`` with a manifest that names commit 9b1d51e and a clean
tree.

How it was run
--------------

``make signoff SIGNOFF_FLAGS=--record`` started on a clean clone of commit 8c5e7a1 with an empty build folder. The
top's ECO stage stopped twice on faults of its own script, and each time the checkout moved to the commit with the
fix and ``make signoff SIGNOFF_FLAGS=--record`` ran again in the same build folder:

=========  ========  ==========================================  ===========================================
run        commit    ended                                       kept from the run before
=========  ========  ==========================================  ===========================================
first      8c5e7a1   top ECO, GRT-0232 after 48 minutes of its   nothing, empty build folder
                     incremental global route
second     856c975   top ECO, DRT-1231 on a scan enable pin      every stage up to routing at both levels
third      9b1d51e   the end of ``make signoff``                 the same
=========  ========  ==========================================  ===========================================

A stage runs again only when the content of its inputs or its command changes, and the fixes touched only the ECO
script and the top's ECO command. The partition's ECO, final and view stages ran again in each later run and gave
the same figures and byte-identical views, so the top's synthesis, floorplan, placement, tree and routing stages
were kept by their digests. No run of ``make signoff`` at one commit from an empty folder to the end has been made.
The thread counts were the flow's own: 8 for the partition, 4 for the top's floorplan and placement and 8 after.

In the third run the top's ECO round was dropped: its second detailed route, in the session that the first left
on DRT-1231, stayed at 1,988 violations for 20 iterations, and the stage kept the routed database with its fill
(``runs/seventh_pass.rst``). The top's final database therefore carries no ECO repairs.

Sign-off
--------

The partition::

    SIGNOFF PASS exec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top, on the final database of the third run:

=============  =======  =============================================================================
check          result   figure
=============  =======  =============================================================================
slack          FAIL     setup -90.7 ps at SS on 104 of 22,086 endpoints, the staging's row tags; hold
                        -6.2 ps at FF on 17 of 22,212 endpoints in both modes, scan paths between
                        staging rows; a pending row for output setup that no longer fails
electrical     FAIL     slew over 320 ps on 69 pins at SS (worst 386.1 ps at
                        ``u_ld_staging.input_data_q[174]``) and 17 at TT and FF; a pending row for
                        capacitance that no longer fails
clocks         OPEN     clock-pin slew 128.95 ps at TT on 6 of 9,741 pins (limit 60), staging rows
ir             OPEN     VDD 2.71% (19 mV at the queue macro ``g_sched[0]``) against the top's 2.4% share
crossings      FAIL     the scan inputs, which have no functional setup since commit b24a88b, counted as
                        asynchronous inputs with no crossing entry (96 crossings into the partitions'
                        scan inputs)
routing        FAIL     a pending row for an M3 spacing violation that no longer occurs
lvs            PASS     7 of 7
drc            FAIL     4 M6.W.3 and 4 M7.W.3 markers (twice the minimum width, on the clock trunk's wide
                        wires) in the 281 of 1,404 windows that the deck ran on; no V7.M7.EN.1; a pending
                        row for V7.M7.EN.1 that no longer fails
passed         PASS     lock, size, placement, structure, grid, design, equiv, parasitics, corners, rtl,
                        exceptions, constrained, sdc, coverage, macros, bench, power, gatesim, mutants
=============  =======  =============================================================================

The crossing entry for the scan inputs (a static crossing in the functional mode, with its reason) and the removal
of the three pending rows that no longer fail came after the release, in commits that change only
``signoff/exec_cluster.toml`` and ``signoff/pending``. The crossings check run alone with the new entry on the
release's database passes (``signoff run --only crossings`` into its own folder)::

    PASS  crossings    6 of 6 items passed, 31 s
            note: listed with a reason, and not verified: static/scan_in

Project checks
--------------

``make signoff`` then ran the project's own checks on the release's databases and ended::

    signoff: failed: clock-flat exec_cluster flat-timing rule-check

================  ======  ====================================================================================
check             result  figure
================  ======  ====================================================================================
fourstate         pass    no control output unknown over 900 cycles after reset, RTL and elaborated netlist
inside            pass    worst 9 cycles from acceptance to the first result beat in all seven bench runs;
                          the full staging memory of case R4 kept its beat
scan-partition    pass    24 chains of 295 or 296 flops, each with its length and polarity
scan-cluster      pass    128 chains: the top's 32 (311 or 312 flops, 79 on ``csr_clk``) and the four
                          partitions' 24 each
flat-timing       FAIL    setup -90.7 ps at SS on 100 endpoints, hold -6.2 ps at FF on 22
clock-flat        FAIL    insertion 603.1 ps at SS, over 590; skew 81.6 ps at SS and 68.5 ps at FF pass
vt-share          pass    top 0% SLVT (44,791 cells), partition 1.9% (984 of 52,933)
rule-check        FAIL    tracks 0 and padding 0 at both levels; clock layers 333 shapes on 53 nets in the
                          partition and 24 on 6 nets in the top
scan-ports        pass    every scan input reaches only SI pins or a partition's scan inputs
top-floorplan     pass    outline 1.0998:1, channels 11.976 um, 1.08 um from each partition to the spine
bumps-cluster     pass    375 VDD and 378 VSS feed points, the same as ``signoff/exec_cluster.bumps.toml``
check-partition   pass    utilization, keep-outs, pin sides, macro orientation, chains and routing layers
================  ======  ====================================================================================

Each check's bad input failed as it must (``fourstate-bad``, ``inside-bad``, ``scan-partition-bad``,
``flat-timing-bad``, ``clock-flat-bad``, ``vt-share-bad``, ``rule-check-bad``, ``scan-ports-bad``,
``top-floorplan-bad``, ``check-partition-bad``).

The flat clock figures are the first routed ones of the block within the flat skew limit at both corners::

    clock_flat insertion        FAIL  latest 603.1 ps at u_ld_staging.g_macro[1].g_row[22].row_tag_q[11]$_DFF_P_/CLK,
                                      earliest 456.0 ps at u_part_nw/u_scoreboard.pending[31]$_SDFF_PN0_/CLK, limit 590
    clock_flat skew             pass  max minus min 81.6 ps late, 72.1 ps early, limit 100 (slow corner)
    clock_flat insertion        pass  latest 389.6 ps, earliest 281.4 ps, limit 590 (fast corner)
    clock_flat skew             pass  max minus min 68.5 ps late, 60.4 ps early, limit 100 (fast corner)
    flat_timing setup           FAIL  worst -90.7 ps, total -2087.8 ps, 100 failing endpoints (slow corner)
    flat_timing hold            FAIL  worst -6.2 ps, total -44.3 ps, 22 failing endpoints (fast corner)

Not run
-------

Every check of ``signoff run`` ran at both levels. The top's ECO round, which had repaired 57 slew pins and every
hold miss by its estimate, did not reach the final database.
