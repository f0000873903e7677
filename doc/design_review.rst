Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and
the plan. They worked concrete cases through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the design's own hazards. They recomputed its
budgets and reported only faults that they could show with a failing case. Every finding was fixed in the plan, and
the Design plan chapter describes the fixed design. A later change of the architecture is reviewed in the same way. The rows C1 to C3 come from the review of the
reworked clock plan (taps, stage budget, matching of clock groups), E1 to E3 from the review of the east end's
merge units and shared return bus, H1 and H2 from the review of the staging's registered head tags, and T1 to T3
from the review of the load-return tag copies, and S1 from the review of the merge units' registered entry select
and skid load, each by one reviewer given only the requirements and the plan.

A serious finding makes the block fail a requirement (a wrong result, a deadlock or a missed target). A minor one
fails in a narrower case and has a local fix. Bench runs are named by their ``+test`` argument and the phase
within the run. Flow runs and checks
are named by the step or the sign-off check that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A slot is vacated while every other warp of its partition waits on loads. No activation is sent then, and
       nothing refills the slot when the loads return. After reset no slot is ever filled.
     - In every cycle the top fills an empty slot with the eligible warp (holds no slot, has ops queued,
       ``warp_waiting`` clear) whose slot was vacated longest ago. Warps not vacated since reset come first, in warp
       order.
     - ``+test=loads`` (every warp of a partition waits on a load, then all resume), ``+test=kernels`` (a slot released by a warp that has run out of ops), traffic from reset in every run
   * - R2
     - serious
     - An ALU-only kernel of more than 16 ops per warp on all 8 warps of a partition. A warp without a slot fills its
       queue, its next op holds port 0 and another holds port 1, the active warps run dry and the block deadlocks.
     - Registered per-warp status ``dec_full``, and the front end presents only ops of warps whose bit is clear. A
       slot whose warp has nothing to issue at a strand boundary is released to an eligible warp.
     - ``+test=kernels`` (ALU-only kernel of 48 ops per warp, all 32 warps, no loads)
   * - R3
     - serious
     - Port 0 wins every tie for one partition. Op k of a warp waits in port 1 while port 0 takes op k+1 of the same
       warp, so the queue holds k+1 before k. Port 1 can also starve.
     - The older held op is written first, and within one cycle port 0 is the older.
     - ``+test=kernels`` (one warp alternates over both ports while the other port streams to its partition)
   * - R4
     - serious
     - Staging holds 127 entries, the only free row is in macro B, and the drain reads B in the cycle in which the last
       credited beat arrives. The beat is written to macro A, which is full, and is lost.
     - The arriving beat is steered first to a macro with a free row, and a drain read of that macro waits a cycle.
     - ``tb/inside/run.sh staging`` (127 entries held while the SW and SE partitions take no returns, the last
       credited beat against a drain read of macro B, swept over five cycles). The case cannot arise from the
       ports (Verification chapter, Full staging memory)
   * - R5
     - serious
     - ``rst_n`` alone with 40 beats staged and a store half sent. The credits of the staged entries never return,
       stale tags write registers of new work, and the load-store unit takes later beats as the rest of the store.
     - ``rst_n`` resets both ends of the link. The block ignores ``ld_valid`` in reset, drops staged entries and
       returns 128 credits after it. The load-store unit starts from zero credits and drops partial store groups.
     - ``+test=resets`` (``rst_n`` with returns staged and with a store half sent, each followed by traffic from the first cycle)
   * - R6
     - serious
     - The second return beat clears a load's bit in the cycle in which the pick reads the old copy and swaps. The
       warp is then marked waiting for a write that has already happened and never runs again.
     - ``warp_waiting`` is derived in every cycle from the warp's long-latency bits, with no separate set and clear.
     - ``+test=loads`` (return beats around the swap cycle, either beat late), ``+test=random``
   * - R7
     - serious
     - Beat 1 of an MRF result is written while beat 0 still waits behind reads of its bank. The pending bit clears,
       the next op reads the register and threads 0 to 7 see the old value. Reads can also hold a queued write back
       without limit.
     - The pending bit clears only when both beats are in their banks. A write that has waited one cycle takes its
       bank ahead of new reads.
     - ``+test=random`` (few registers, read after write through the banks), ``+test=kernels`` (bank contention)
   * - R8
     - serious
     - A strand reads two earlier loads. Its first add writes r3 to the ORF, the next op finds the other load pending
       and the slot swaps in mid-strand. The next warp overwrites the ORF, and r3 is wrong on resume.
     - Ops carry the end-of-strand mark. A slot swaps only when its head op begins a strand and its warp has a load
       outstanding. Inside a strand an op that meets a pending load stalls without a swap.
     - ``+test=loads`` (loads consumed in the next strand after ORF-producing ops, short and long latency)
   * - R9
     - minor
     - An op of the old warp, read from the queue in the cycle in which the swap is processed, reaches the partition
       after the activation and runs as the new warp's op.
     - Every op carries its local warp, and the partition drops an op whose warp is not the slot's.
     - ``+test=random`` (long latency), ``+test=loads`` (swaps with ops in flight)
   * - R10
     - minor
     - A register read has raised the acknowledge when ``rst_n`` clears it and the read data. The ``csr_clk`` side
       still sees the acknowledge, samples changing data and repeats the access.
     - The ``clk`` side of the handshake is reset by ``csr_rst_n`` synchronized into ``clk``. No access is performed
       while ``rst_n`` is asserted.
     - ``+test=resets`` (``rst_n`` at each point of a register read, ``csr_rst_n`` at each point of a write, the first access after each reset)
   * - R11
     - serious
     - The macros alone draw 210 mW, about 1.9 W/mm2 of the die. A mesh to M9 at 1.6 W/mm2 drops 1.3% to 2.7% at the
       top in this kit, above the top's first share of 1.5%, while a partition's own drop is about 0.2%.
     - IR drop split as 0.6% in the partition and 2.4% at the top. The M8 and M9 straps are sized for the whole
       block, and each bump is entered as points on the straps under its pad.
     - sign-off check ``ir``: the partition drops 0.37% (both partition sign-off runs). The top, fed at the bump
       points of ``signoff/exec_cluster.bumps.toml``, drops 5.82% on VDD and 4.43% on VSS in its first sign-off
       run, over its 2.4% share, so the fix is not yet enough and the top's grid is to be reworked
   * - R12
     - serious
     - A hand-built trunk to the clock gates leaves the gated branches unbalanced (84 ps on a block of 72 gates in
       this kit), and the latencies of the two levels differ by 40 to 85 ps, so 100 ps of skew over the block
       cannot close as one figure.
     - Skew split as 50 ps in a partition, 40 ps between levels and 10 ps of margin. The tree builder balances the
       gated branches with the pin-to-gate nets held to M5 and M6, the macros' clock pins hang on the register tree,
       and the top is balanced against the routed partition's views.
     - flat skew and insertion-delay script (``make clock-flat``), sign-off check ``clocks`` at both levels. The
       partition's own registers spread by 74.7 ps (second partition sign-off run), over its 50 ps share. On the
       first routed top the flat skew is 142.0 ps at SS and 100.0 ps at FF, and the insertion delay 607.9 to
       832.6 ps at SS (``runs/top_route.rst``), so the fix is not yet enough
   * - R13
     - serious
     - An outline sized at 52% before scan replacement reaches 57.5% to 59% once the flops become scan flops, so the
       placed partition misses its starting utilization.
     - Starting utilization is measured on the netlist after scan replacement. After trial synthesis the partition
       is 186.84 x 145.8 um at 51.9% and the top 387.83 x 352.62 um.
     - ``flow/checks/check_partition.tcl`` in CI (utilization after scan replacement)
   * - R14
     - minor
     - The 77 register-port pins need the north centre channel, which is about 5 um wide with 58 of its 78 M7
       tracks free to use.
     - Register-port pins on M7 on the north edge over NW and NE next to the centre, routed straight down to the
       spine.
     - top pin placement (second top placement); global route not run yet, and no CI check holds the top's pins
   * - R15
     - minor
     - The 548 east pins on M4 within the 55 um spine span take 96% of the slots, and the staging macros block M4
       behind them.
     - East pins on M4 and M6, 57% of the slots. The staging macros stand about 10 um back from the edge.
     - top pin placement (second top placement); global route not run yet, and no CI check holds the top's pins
   * - R16
     - serious
     - With a ready for each west port, C0 is taken on port 0 while C1 waits on port 1. In the next cycle the front
       end puts C2 of the same warp on port 0, both ports take their ops together, and C2 is queued before C1 because
       port 0 counts as the older within a cycle.
     - The two ports share one ready (``dec0_ready`` equals ``dec1_ready``), so ops presented together transfer
       together and port 0's op really is the older.
     - ``+test=kernels`` (the plain front end, which presents each port independently and checks program order),
       an assertion in every run that the two readies are equal
   * - R17
     - serious
     - A load is taken by the load-store unit, ``rst_n`` pulses, and new code of the same warp writes the load's
       destination register. The old load's beats then return with a valid tag and overwrite the new value, or clear
       a new load's scoreboard entry early.
     - The specification and the integration notes require the load-store unit to cancel every load it has taken at
       ``rst_n``, a load cut off after its first address beat included, and never to return a beat for it.
     - ``+test=resets`` (reset with loads taken and not returned, and with only address beat 0 taken, then new code
       on the same warps and registers)
   * - R18
     - serious
     - Op A writes ORF entry 0 and op B of the same warp, picked two cycles later, reads it. B selects its operand one
       cycle before A's result is written to the ORF, so without a bypass B computes with the old value.
     - No change. The partition's pipeline takes an ORF read of the entry that the op in E2 writes from that op's
       LRF entry in E1, matched on slot, beat and entry, and reads the ORF itself once the write has happened.
     - ``+test=kernels`` (ORF producers and consumers back to back, both beats, every entry, with an LRF read and a
       bank conflict in between)
   * - R19
     - serious
     - The case assumes that the partition registers ``mem_ready`` before use. It would then see the top's ready a
       cycle late, and a beat would be lost or taken twice when the top's arbiter turns to another partition.
     - No change. The partition samples ``mem_ready`` in the same cycle as the top, since the ready goes straight
       into the enables of its memory queue, and both sides count a beat on the same edge. The path is timed by the
       partition's port budget.
     - ``+test=backpressure`` (loads and stores of all 32 warps with ``ls_ready`` toggling every cycle and in random
       runs, every beat checked once and in order at ``ls_``)
   * - C1
     - serious
     - The stage budget held only the partitions' sinks to 590 ps. The spine's groups were matched to the
       partitions' registers (264 ps at the pin plus the partition's mean) by rounding to the nearest whole delay
       buffer, so a spine group could pass its target by half a buffer, and a spine memory 10 ps more.
     - Groups are matched from below: a buffer goes in only while a whole one still fits below the target at both
       corners, so no spine group passes the partitions' mean. Every sink of the block is checked by the flat clock
       script at SS and FF.
     - ``make clock-flat`` on the routed top (insertion delay and skew over every sink, top and partitions)
   * - C2
     - serious
     - A flop with a synchronous reset behind a clock gate gets no edge while its enable is low, for example
       ``ls_valid`` behind the ``ls_ready`` enable with the load-store unit holding ``ls_ready`` low in reset.
     - None needed in the RTL, which keeps every reset, valid and state flop on ungated branches; the gated
       registers hold data only. The plan now states the rule.
     - ``+test=resets``, and the four-state simulation (no control output unknown after reset)
   * - C3
     - minor
     - The partition's clock pin is on M5, while the trunk is held to M6 and M7 up to the partition pin.
     - The rule allows the via stack where a trunk reaches its pin. The top's trunk lands on the pin from M6.
     - ``make rule-check`` on the routed top
   * - E1
     - serious
     - The plan put the place in the pair into ``ls_tag[14]`` and the pair into bit 15, which numbers NW and SE the
       wrong way round, so their returns would go to each other.
     - The RTL puts the place in the pair into ``ls_tag[15]`` and the pair into bit 14; the plan's text was
       corrected to match.
     - ``+test=loads`` and ``+test=random`` (returns of all 32 warps checked against the model)
   * - E2
     - minor
     - A burst of returns for one partition puts both staging heads on that partition. While it is busy no other
       partition gets a return, so the block drains a quarter of a beat a cycle.
     - None in the RTL. The plan's claim is narrowed to heads of different partitions. The stalled partition's own
       bank writes always drain, so there is no deadlock, and the sustained workload keeps its throughput.
     - ``+test=workload`` (lane operations per cycle), ``+test=loads`` (credit-limited burst)
   * - E3
     - minor
     - About 4,860 flops are counted east of the cut at x = 300 um, where 1,642 um2 is free beside the staging
       macros, and the narrowest cut is through the macros.
     - The final arbiter, the tag store and the bus register stand west of the macros, and the budget counts the
       cut through the macros as well (77% and 82%).
     - top placement and global route (overflow at the east end)
   * - H1
     - serious
     - The plan did not say in which cycle a beat is written into a staging macro. Were it written a cycle after
       the ``ld_`` input register, a beat steered to a macro whose last entry is being read would leave the head
       register holding a stale row's tag, and two beats steered in turn to an empty macro would give the first
       beat the second one's tag, so a beat would go to the wrong partition or to a busy holding register.
     - The plan now states that the write is made from the input register in that register's own cycle, which is
       what the RTL does, and that the counts seen then include every earlier write. A read loads the head register
       with the next row's tag and a write into an empty macro loads it from the input register.
     - the staging's assertion that each macro's head register equals its head row's tag whenever the macro holds
       an entry, in every bench run and the four-state run; seen to fire with the write into an empty macro left out
   * - H2
     - serious
     - Under the same reading, the free-row test would miss a write in flight when the 128th entry arrives, and the
       beat would overwrite a full macro's oldest row.
     - As for H1: no write is in flight when the next beat is steered, because the write is made in the input
       register's cycle.
     - the staging's assertion that no write reaches a full macro, in every bench run; ``tb/inside/run.sh
       staging`` (127 entries held, the only free row in macro B, a drain read of B in the cycle of the last
       credited beat)
   * - T1
     - minor
     - The timing budget still gave the load-return tag 50 ps of pin buffer and wire to an input register at the
       pin. The copies stand beside the row tags, up to 200 um from the pins with about 75 um over the staging
       macros, so the stated purpose of the change could not be checked against the budget.
     - The budget has a row of its own for ``ld_tag[15:4]``: 80 ps of repeated wire to the copies, 290 ps of
       margin.
     - the top's setup in sign-off, at the copies' D pins
   * - T2
     - minor
     - The RTL freeze section named one change after the freeze, and the scan section's flop counts came from the
       netlist before the copies (24 flops added, 12 removed).
     - The freeze section lists the three changes with their review cases, and the scan counts come from the
       netlist with the copies.
     - ``make scan-cluster`` on the routed top
   * - T3
     - minor
     - The text beside the change said that the counts seen when a beat is written include every earlier write,
       but not whether the write being steered in the same cycle is counted. Read as a write one cycle after its
       steering, a beat steered to a macro holding 63 entries while the previous beat's write to it is still
       pending would overwrite its oldest entry.
     - None in the RTL, which steers and writes a beat in the same cycle (case H2). The plan now says so.
     - as H2
   * - S1
     - minor
     - The clock section still said that the enables of both the load/store output register's gate and the skid's
       gate come from ``ls_ready``. The skid's gate now opens on every grant, so a reader would look for an
       ``ls_ready`` path that no longer exists.
     - The clock section names only the output register's gate. The reviewer found no functional fault in the
       change, in 1.2 million simulated cycles of the three units against the previous RTL.
     - the top's setup in sign-off, at the two gates' enable pins
