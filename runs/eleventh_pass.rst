Eleventh pass: the merge units' registered select, the landing multiplexer and the routed swaps
================================================================================================

This pass took up the top's misses of the tenth pass's run J2: setup at the final arbiter (-39.6 ps, the select of
its and-or and ``ls_ready`` into the skid's clock gate), the hold miss that its ECO round's route made (-1.3 ps),
and the clock-pin slew at TT on the staging row registers (132.65 ps). Figures are at SS with 5% OCV and hold at FF,
unless a line says otherwise. Placement and clock tree figures have placed parasitics, global route figures the
global router's. The partition was not built again: its results of the ninth pass and its sign-off run (SIGNOFF
PASS, 29 checks) stand in each build folder.

===  ========  ===========================================================================================
run  commit    change
===  ========  ===========================================================================================
L    7e355cd   the merge units' entry select is a register loaded from the next state, and the skid entry
               takes every grant (RTL); flow as in run J
L2   ecb1f23   L's placement, and clock gates split to groups of at most 30 um
L3   baed99f   L2's flow without the gate split, and the landing multiplexer locked between the staging macros
               through global placement
L4   b084818   the landing multiplexer moved between the staging macros after global placement, the tree
               builder's leaves split to 30 um and moved to their registers, and the ECO stage's routed swaps
L5   d7a4905   L4, and each merge unit's entry select flop moved to the centre of the gates that it drives
L5b  e5622aa   L5's routed database, the ECO stage with its swaps in a session of their own
L5c  07e24bb   L5's routed database, the ECO stage with setup and hold swaps in sessions of their own
===  ========  ===========================================================================================

The merge units' select (L)
---------------------------

In run J2 the and-or that picks one of a merge unit's four entries was selected by logic that decoded the current
state (the skid's read index, the head valid flags, the lock and turn flags) and the grant, about 200 ps ahead of the
six buffers that spread the select to the 256 data bits. The skid's clock gate was enabled by a grant that found the
output register full, so ``ls_ready`` reached the gate, which stands among the skid's 256 registers::

    u_ls_arbiter.g_source[1].u_skid.out_index$_SDFF_PN0_/QN  0.6127
    _26157_/Y (INVx11_ASAP7_75t_SL)                           0.8124
    u_ls_arbiter.out_data[107]$_DFF_P_/D                      1.5121   slack -0.0396

Commit 7e355cd registers the one-hot select. It is loaded every cycle from the next values of the lock, owner and
turn flags and of each source's head index and valid flag, none of which depends on the downstream ready, so each
select tree starts at a flop. The skid takes every granted beat and counts as full only when the output register
could not take it, so its gate opens on the grant alone. The behaviour at every port is unchanged, cycle by cycle.
The change adds 12 flops, and the skids now clock on every grant.

Before layout the change was run against the previous RTL in a random co-simulation of one unit: 400,000 cycles
and 207,096 beats out, with no mismatch at any port. Two deliberate errors were run the same way. The skid's gate
opened only while ``out_ready`` is high was caught at the sixth cycle. The turn flag updated on locked grants as well
was not caught, and it cannot be, since the owner flag already equals the turn flag whenever the unit is locked.
One reviewer who had no part in the change ran 1.2 million cycles of the three units against the previous RTL,
found no functional fault, and found one stale sentence in the plan (case S1 in the design review). A bounded proof
of the unit against the previous RTL with SymbiYosys had not finished 17 steps after 20 minutes and was stopped, so
it decided nothing. ``signoff run signoff/exec_cluster.toml --only lock,design,bench,coverage,mutants`` passed on
the new RTL (bench 11 of 11, coverage 3 of 3, mutants 2 of 2, with the three known survivors in the partition's
RTL).

Run L placed and built its tree as run J did (setup +0.3 ps after the tree's repair, 5,389 hold buffers), but global
routing overflowed by 241, 155 of it on M6 and 86 on M7 over the western staging macro, and the flow stopped at the
incremental route after repair (``[ERROR GRT-0116] Global routing finished with congestion``). The overflowed edges
carried the landing multiplexer's nets (``u_ld_staging.landing_data``) and both macros' read data.

The landing multiplexer (L3, L4)
--------------------------------

The two staging macros face each other across an 8 um channel, the western one mirrored, so both macros' read data
pins are on the channel's sides. The landing multiplexer, two cells a bit, takes both. Where placement puts a bit
west of the western macro, both of its read wires cross that macro on M6, the only layer there, and where it puts it
in the channel only its output does. Run J2's placement had 38 of the 256 output cells outside the channel, run L's
68.

Run L3 locked every cell on a read data net in the channel, at its pin's height, through global placement. The
placer then reverted to its 63rd iteration (``[WARNING GPL-0999] Revert to iter: 63 overflow: 0.171``), and 4,257
cells failed legalization (``[ERROR DPL-0036] Detailed placement failed``). Commit b084818 moves the cells after
global placement instead, as the flow already does for the ``ld_`` input register. In run L4 global placement ended
normally (iteration 342), all 256 output cells were legalized in the channel, and global routing ended with no
overflow.

The clock-pin slew of the row registers (L2, L4)
------------------------------------------------

A staging row's 12 tag registers follow their bits' read multiplexers, and placement spreads them over up to 107 um.
The tree builder gave each row two leaves of 6 registers, and in run J2 the worst leaf buffer stood 70 um from its
registers, which gave 132.65 ps of clock-pin slew at TT. A probe of the tree stage on run J2's placement, with
placed parasitics at SS, counted 28 register clock pins over 60 ps.

Run L2 split the clock gates themselves to groups of at most 30 um (commit ecb1f23). The probe then counted none
over 60 ps, but the split added 325 gates, most of them to the spine's middle taps, and their latest groups came 19
ps later (606.6 ps against 587.5 in run J). Its global route overflowed by 164 over the western staging macro, for
the reason above. Commit fdf4644 withdraws the gate split and instead splits each leaf of the tree builder whose
registers span more than 30 um, with buffers of the same master on the same net, and moves a leaf buffer that stands
more than 15 um from its registers to them. On run J2's placement the probe counted no pin over 60 ps (worst 47.9
ps). In run L4 the step moved 119 leaf buffers and split 86 leaves with 166 buffers::

    clock leaves: 119 leaf buffers moved to their registers, 86 of them over 30.0 um split with 166 buffers added
    clock levels: 362 groups within 82.1 ps of each other's means
    clock levels: u_ld_staging.g_macro\[1\].g_row\[45\].u_gate.u_icg at 627.8 ps slow, 375.3 fast

The matched groups spread over 82.1 ps, against 44.1 ps in run J. The latest, row 45 of the eastern macro, has its
registers from y = 78 um in the channel between the SW and SE partitions to y = 158 um in the spine, and its gate
in that channel, so moving its leaves to their registers put the distance on the net above them.

The routed swaps (L4)
---------------------

In run J the ECO round's route moved setup by -11.7 ps and hold by -6.4 ps from the estimates of its repair passes.
Commit f475fb8 adds passes after the route, on the extracted parasitics, that swap threshold voltages only, so that
no wire changes: setup swaps by the repair command, and a hold swap of one cell of each missing path to its slower
twin, the cell with the most setup slack at its output, start flop included. A swap marks its nets for the global
router, whose estimate then replaced the routed parasitics of unrelated paths (-1,452.6 ps on the worst path), so the
parasitics are read again after each round. On run J2's routed top the passes took hold from -1.3 ps to +3.2 ps with
one start flop to RVT, left setup at -39.6 ps and took the skid gate's enable from -15.1 ps to -6.5 ps.

The select flops' place (L4, L5)
--------------------------------

Run L4 met setup after the tree's repair (+0.5 ps, 5,374 hold buffers) and routed globally with no overflow, but
after global routing's repair one endpoint missed setup by 34.7 ps, with 584 hold buffers added there. The path
starts at the east pair unit's select flop and takes 500 ps through eight buffers to its and-or::

    u_ls_pair_east.entry_select_q[1]$_SDFF_PN0_/QN   700.74
    wire6371, wire6370, place5295 (56 loads), place5294, load_slew12169, place5293, load_slew5880, wire5879
    _26374_/A1 (OA22x2_ASAP7_75t_R)                 1198.89
    u_ls_pair_east.out_data[7]$_DFF_P_/D            1529.01   slack -34.71

Placement had drawn each select flop to the next-state logic that loads it: the east pair unit's stood at x = 225 um,
at the west end of its data (x = 192 to 295 um), and the final arbiter's at x = 193 um, 185 um west of its output
register and 20 to 40 um from the gates it drives. Commit d7a4905 moves each of the 12 select flops to the centre of
the gates that it drives (270 to 272 each), after global placement. Run L4 was stopped in its detailed route.

Run L5 repeats L4 with the move. Its tree's repair met setup with 5,495 hold buffers, and global routing ended with no
overflow, setup +0.6 ps and hold +7.3 ps after repair, with 55 hold buffers added there. The matched clock groups
spread over 80.9 ps as in run L4, with row 45 of the eastern staging macro again the latest (626.6 ps).

Run L5's route and ECO stage (L5, L5b, L5c)
-------------------------------------------

Detailed routing of run L5 (8 threads) ended after its 20 iterations with 1 violation. The ECO stage found::

    eco before: setup -24.0 ps on 10 endpoints, hold -0.3 ps on 1 endpoints, 110 slew pins
    eco swap pass 2: setup 5.2 ps on 0 endpoints, hold -0.3 ps on 1 endpoints, 48 slew pins
    eco repaired: setup 5.2 ps on 0 endpoints, hold 5.3 ps on 0 endpoints, 48 slew pins
    eco cells: 17 threshold-voltage swaps, 239 added or resized, 956 nets touched, 752 wires removed
    eco route: 965 s, 1 violations
    eco after: setup -3273.7 ps on 99 endpoints, hold -8.1 ps on 1 endpoints, 265 slew pins

Each of its three routes left one violation on a further net, which the stage routed again (``net5690`` and
``net13169`` after DRT-1231). After them two nets that the round's slew repair had made were routed over 731 um and
741 um, against 35 to 80 um between their pins, along the top edge of the spine above the western staging macro,
and the east pair unit's paths through them missed setup by up to 3.27 ns::

    wire13032/Y (BUFx16f_ASAP7_75t_R)    123.0 fF     868.2
    _26382_/Y (OA22x2_ASAP7_75t_R)       1717.3 ps    2585.5
    u_ls_pair_east.out_data[6]$_DFF_P_/D               4722.7   slack -3273.71

Why the router took those paths was not found in this pass. In run L5 the stage then stopped before its guard
could drop the round, because the new routed swaps called a procedure that only the first session had
(``invalid command name "eco_same_outline"``). Commit e5622aa moved it to the shared procedures and runs the swaps
in a session of their own on whichever database stands. In run L5b the guard dropped the round (``eco dropped: 121
misses and setup -24.0 ps before it, so 5_3_fillcell.odb stands``), and the swaps on the routed database met setup
in one pass::

    eco standing: setup -24.0 ps on 10 endpoints, hold -0.3 ps on 1 endpoints, 110 slew pins
    eco routed swap pass 1: setup 5.2 ps on 0 endpoints, hold -0.3 ps on 1 endpoints, 110 slew pins

The hold swap that followed in the same session stopped on a segmentation fault in the global router's callback
(``Signal 11 received``). Commit 07e24bb runs the setup and the hold swaps in sessions of their own, and run L5c
repeats the ECO stage with it.
