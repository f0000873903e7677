Verification
============

The block is verified at its top ports by one self-checking testbench, ``exec_cluster_tb``, against a reference
model written from the Interface chapter. Each partition is tested where it stands, inside the whole block, so the
partition's sign-off configuration runs the same bench with ``dut.u_part_sw`` as the instance of interest.

Bench structure
---------------

The front end drives both west ports from random legal programs, one generator state per warp. A program obeys the
rules of the Interface chapter: strands end with an ``eos`` op, LRF and ORF values are read only inside the strand
that wrote them, a load's destination is read only in a later strand, every MRF register is written before it is
read, and each run of a warp's ops ends a strand. The front end presents an op only for a warp whose ``dec_full``
bit is clear, except in the phases that test the opposite. In most phases it puts two consecutive ops of one warp on
the two ports at once only when either order is legal. One phase of the loads run breaks the load rule on purpose,
and the model then takes the value read from the load's register as undefined and checks nothing that depends on
it.

The plain front end of the kernels run works as a real one would. Each warp's ops go out in order, a port holds its
op until it is taken, and when both ports are free the older op goes to port 0. Nothing stops it from presenting a
warp's next op on port 0 while the warp's older op still waits on port 1, which only a shared ready makes safe. The
bench numbers each op as it is presented and checks that every warp's ops are taken in that order, port 0 first
within a cycle.

The load-store unit model takes beats on ``ls_`` with ``ls_ready`` random, toggling every cycle or in random runs of 1
to 6 cycles. It counts credits from 0 at reset, and returns both beats of each load with its tag after a random
latency and in any order. The load data is a fixed hash of the address, so that the model can predict it. When
``rst_n`` is asserted it drops its credits and any partial store, and cancels every load it has accepted, including
one of which only address beat 0 was taken. It reports how many return beats it canceled, so that a test can show
that loads were open at the reset. For the overrun run it can return one partition's beats ahead of the others, and
hold back the beats of one warp until a credited beat has taken its count to 0. It then sends them in the next
cycles without a credit, and its count goes below 0, since every beat spends one.

The reference model (``model/exec_model.sv``) executes each warp's ops in program order as the ports accept them and
predicts every ``ls_`` beat of the warp, tag and data. The bench checks each beat against the model in the warp's
order, checks that the beats of one load or store follow one another, and after each phase reads ``ISSUED0`` to
``ISSUED3`` and ``LOADS`` back against the ops and beats that it sent. Port rules are checked in every cycle once
reset has acted: outputs during and after reset, ``dec0_ready`` equal to ``dec1_ready``, the 128 credits after reset,
no load return without a credit except the two of the overrun run, ``ready`` never low for 4 cycles with
``dec_full`` obeyed, ``ls_`` beats held until taken, and the register port's handshake.

Runs
----

======================  ==========================================================================================
run                     phases
======================  ==========================================================================================
``+test=workload``      the sustained workload below; prints ``FIGURE lane_ops_per_cycle`` and fails below 27.2
``+test=random``        random programs at short and long load latency, few registers for read after write through
                        the banks, wide latency spread with counters read under traffic
``+test=kernels``       latency of a lone store and of a dependent chain, slot release by an idle warp, ALU-only
                        kernel of 48 ops on all 32 warps with no loads, one warp per partition whose reads never
                        share a bank and one whose writes meet no read (``CONFLICTS`` must not move in either),
                        release beside a busy slot in each slot, ORF read right after its write, ORF producers and
                        consumers back to back, one warp alternating over both ports, the plain front end, bank
                        contention, ALU corner values
``+test=loads``         every warp of a partition waiting on a load, return beats around the swap cycle, the next
                        strand's first op 1 to 12 cycles after a load, loads consumed in the next strand after
                        ORF-producing ops (short and long latency), a strand that reads its own load in operand A,
                        B or C, a credit-limited burst of 384 return beats, swaps with ops in flight
``+test=overrun``       192 NE return beats fill the staging memory, two more are sent without a credit, every
                        credited load is stored and checked, then ``rst_n`` and traffic after it
``+test=registers``     reset values, every register with every pattern, unmapped addresses, a write against an
                        event in one cycle, counters under traffic, counter wrap
``+test=resets``        ``rst_n`` with returns staged, with a store half sent, with loads taken and not returned,
                        and with a load of which only address beat 0 was taken, register accesses at each point of
                        ``rst_n`` and ``csr_rst_n``, the first access after each reset, ``rst_n`` alone in
                        mid-traffic
``+test=backpressure``  ``dec_full`` ignored, issue stopped with ``dec_full`` following the queues, an op of a full
                        queue held in port 0 while other warps pass on port 1, then a second one holding both
                        ports, each partition enable, returns with issue stopped, loads and stores of all 32 warps
                        with ``ls_ready`` toggling every cycle and in random runs
======================  ==========================================================================================

The runs take about 11 s of simulation together. The clock ``csr_clk`` runs at 5.0 ns within 0.5% and starts at a
phase offset that is not a multiple of the ``clk`` period, and both change with the seed, so the runs meet the
register port at different phases.

The review findings of the Design review chapter are covered as follows.

=======  ======================  ==================================================================================
finding  run                     phase
=======  ======================  ==================================================================================
R1       loads, resets           every warp of each partition waiting on a load, then resuming, and traffic
                                 presented from the first cycle after each reset
R2       kernels                 ALU-only kernel, 48 ops on each of the 32 warps, no loads
R3       kernels                 one warp alternating over both ports while the other port streams to its
                                 partition, and the plain front end
R4       inside, staging         127 entries held behind two partitions that take no returns, and the last
                                 credited beat against a drain read of the second macro
R5       resets                  ``rst_n`` with returns staged, with a store half sent and with loads open, then
                                 traffic and a register access at once
R6       loads, random           the second return beat swept across the swap cycle, early and late, and random
                                 latency
R7       kernels, random         bank contention with read after write through the MRF, and programs with few
                                 registers
R8       loads                   loads consumed in the next strand after ORF-producing ops, short and long latency
R9       loads, random           strands of one to four ops ending at loads, latency 2 to 40 cycles
R10      resets                  ``rst_n`` at each point of a register read, ``csr_rst_n`` at each point of a write,
                                 the first access after each reset
=======  ======================  ==================================================================================

Cases at the ports
------------------

Five cases at the ports have phases of their own.

=================  ===============================  =================================================================
case               run and phase                    check
=================  ===============================  =================================================================
west port order    kernels, plain front end         ``dec0_ready`` equals ``dec1_ready`` in every cycle, and each
                                                    warp's ops are taken in the front end's order. Warps 8 to 15 get
                                                    60 ops each and warps 0 and 1 get 40, and 70% of the ops for
                                                    port 1 follow the warp on port 0, so a warp's consecutive ops are
                                                    split over both ports while one partition's queue takes one op a
                                                    cycle.
loads across       resets, loads taken and a load   Every warp has two loads taken and held when ``rst_n`` falls, or
``rst_n``          half taken                       twelve or more taken and one with only address beat 0. The new
                                                    work writes the same registers with ALU ops, stores them, loads
                                                    one again and stores it. A return or a scoreboard bit of an old
                                                    load would show in the stores or stop the drain.
ORF timing         kernels, ORF producers and       An op writes each ORF entry and the next op reads it, directly,
                   consumers                        past an LRF read, past a bank conflict, with its own reads in
                                                    conflict, and in operand positions A, B and C. Every result is
                                                    stored, both beats. One warp per partition runs it alone, at the
                                                    full issue rate, then two warps run it in both slots.
``mem_``           backpressure, ``ls_ready``       All 32 warps send four loads and eight stores at once while
handshake          toggling and in random runs      ``ls_ready`` toggles every cycle, then in random runs. Every beat
                                                    must appear once, in its warp's order, with the beats of each
                                                    load or store together.
credit overrun     overrun                          Warps 24 to 29 take 16 loads each and warp 30 one. The load-store
                                                    unit returns the 192 beats of warps 24 to 29 as fast as its
                                                    credits allow while the drain serves NE one beat in four cycles,
                                                    so the staging memory stays within two entries of full. Both
                                                    beats of warp 30 follow the credited beat that takes the count to
                                                    0, without a credit, and the second finds both macros at 64
                                                    entries. Every other load is stored and each data beat checked
                                                    against the data returned for it. One or two credits must stay
                                                    short and only warp 30's store may wait, which ``rst_n`` then
                                                    clears. The uncredited load has a warp of its own because a warp
                                                    that loses a beat never resumes.
=================  ===============================  =================================================================

The backpressure run also checks the rule for a full queue under the shared ready. An op of a warp whose queue is full
waits in port 0 while warps of its own partition and of another pass on port 1. Once a second op of that warp fills
port 0, both ports stay low until issue restarts.

Mutant tests
------------

Some phases exist to show a fault that the mutant check found no other test for.

===========================================  ===================  ===============================================
fault                                        run and phase        how it shows
===========================================  ===================  ===============================================
read stage requests bank 3 in every cycle    kernels, writes      a write to bank 3 is refused once, so
                                             without reads        ``CONFLICTS`` moves where it must not
a load's scoreboard set does not mark the    loads, next strand   the next strand's first op issues instead of
slot waiting                                 after a load         vacating the slot, so ``SWAPS`` counts one too
                                                                  few
a return beat does not clear the             loads, a strand      the op that reads the load never becomes
long-latency bit of operand B in the IB's    reading its own      ready, its slot stays held and the drain
head entry                                   load                 stops
===========================================  ===================  ===============================================

The overrun run is the only one that catches a staging write made without a check of its macro's room. Tried by
hand on either macro's write, the mutant writes the second uncredited beat over the head row of a full macro, and a
credited load of another warp stores warp 30's data.

Three mutants of the top's draw survive, and each is equivalent, so none has a test:

* The IB shift constant of the last entry. Its mutant compares 6 instead of 4 with the IB count, and both are above
  every count that a four-entry IB reaches. The top holds 4 credits a slot, the IB's own assertion against a write
  at position 4 never fires, and the bench's picks reach a count of 4 in every slot and never more.
* Bit 0 of the opcode stuck at 0 in the ALU decode. The decode compares the opcode with 11, and only its two top
  bits decide that comparison, which all 16 opcodes confirm.
* The operand register loaded from the ORF while an ORF read is served from the LRF. E1 then selects the LRF,
  and every later op loads the operand register at collect before E1 reads it, so the extra value is never read.
  A trial monitor bound into the bench's seven runs, not kept in the repository, counted the extra load 14 to 245
  times per operand position and no read of it.

The partition's own draw had six survivors. The phase in which a strand reads its own load catches the one of
``exec_slot.sv`` line 116, and the partition's mutant check on commit ff95ae2 (function checks only) catches 28 of
30 mutants and 17 of 20 in control, against 27 and 17 before. Five survive. Four of them change nothing that a
well-formed program at the block's ports can see, and one is open.

=========================  ======================================  ============================================
mutant                     change                                  verdict
=========================  ======================================  ============================================
``exec_lane.sv`` line 97   hit of lane 5's ORF read port A stuck   equivalent for ops within the op format
                           at 1
``exec_lane.sv`` line 107  hit of lane 0's ORF read port C stuck   equivalent for ops within the op format
                           at 1
``exec_pipeline.sv``       ``orf_dst`` compare of lane 0's ORF     equivalent for ops within the op format
line 172                   write enable stuck at 1
``exec_slot.sv`` line 201  slot 0's ready ignores an activation    equivalent at the block's ports
                           in the same cycle
``exec_slot.sv`` line 179  slot 0's wait flag ignores the pick of  open, a swap one cycle late
                           a load
=========================  ======================================  ============================================

* The ORF read ports. With ``ORF_ENTRIES`` at 1 the hit of entry 0 is a compare of the port's index with 0, and
  stuck at 1 it reads entry 0 whatever the index. The pipeline selects the ORF only for an operand that the op uses,
  that is located in the ORF and that the bypass does not serve, and the index is then the operand's ``idx[1:0]``.
  The op format keeps that index below ``ORF_ENTRIES``, so the hit is 1 in every read that counts. Only an op that
  names ORF entry 1, 2 or 3 would show the mutant, as a read of entry 0 where the design reads 0, and the Interface
  chapter gives such a read no value to check.
* The ORF write select. Stuck at 1, the compare lets an ALU op with ``worf`` write entry 0 whatever its
  ``orf_dst``. The op format keeps ``orf_dst`` below ``ORF_ENTRIES`` whenever ``worf`` is set, and an op without
  ``worf`` or one that is not an ALU op writes no ORF entry either way, so again only a malformed op would show it.
* The ready in an activation cycle. Without the activation term, slot 0's ready in that cycle follows the slot's
  old state. The top activates only a slot that it holds empty, and it marks a slot empty only on the partition's
  swap report. The partition registers that report on the edge at which the vacate clears the slot's valid bit,
  and the activation reaches the slot several cycles after the report. After ``rst_n`` both levels start with empty
  slots, and the top's scheduler leaves reset with the partition. Every activation therefore finds the slot's valid
  bit at 0, and the ready is 0 with or without the term. An activation of an occupied slot at the partition's own
  ports would show the mutant, but no input at the block's ports leads to one.
* The wait flag after a load's pick. Without the pick term, a slot whose load ends a strand, and whose next op is
  already in the IB in the cycle after the pick, swaps one cycle later. No pick falls in that cycle, because the
  read stage holds beat 1 of the load, an op that arrives in it is dropped either way, and the scoreboard set marks
  the slot waiting in the next cycle, which then swaps. The swap report and all that follows it move by a cycle,
  which changes the schedule but no result, count rule or port rule. Neither the Interface chapter nor the Design
  plan gives a swap a cycle, so the mutant stays open until one of them does or a check inside the block covers it.

These verdicts rest on the RTL and on a trial copy of the bench, not kept in the repository, that carried the six
mutants behind a run-time switch and monitors bound into each slot and pipeline. The mutant of line 116 stopped
the loads run in the new phase. The three ORF mutants and the activation mutant printed logs identical to the
design's in all seven runs, where the monitors counted 29,102 ORF operand reads and 35,517 ORF beat writes with
no index above 0, and no activation of an occupied slot. The wait-flag mutant passed all seven runs with a different
schedule in each, with other cycle, ``SWAPS`` and ``CONFLICTS`` figures and 28.22 lane operations per cycle in the
workload against the design's figure (section Sustained workload).

Sustained workload
------------------

The workload keeps all 32 warps busy for 15,000 cycles and measures the last 12,000 from the ``ISSUED`` counters.

=============================  ==========  ===================================================================
parameter                      value       reason
=============================  ==========  ===================================================================
loads                          8% of ops   a shader's global loads, one every dozen ops
stores                         6% of ops
strand length                  6 to 14     strands end at a long-latency load or a backward branch
strand ends at a load          90%         a strand never reads its own loads, so the compiler ends it there
operand from the LRF           30%         the LRF handles about 30% of register traffic
operand from the ORF           25%         values read within a few instructions of being written
operand from the MRF           30%
immediate or thread ID         15%
result written to the MRF      45%         values that cross a strand pass through the MRF
result written to the ORF      35%
registers in use               32 of 64
load latency                   40 to 120   cycles, uniform, hidden by the other warps of the partition
``ls_ready``                   95%         of cycles
=============================  ==========  ===================================================================

The load rate and latency are chosen so that the partition's own warps can hide the latency, which is what the
two-level scheduler is for. While one warp waits, the other seven run strands of about 10 ops at one op every two
cycles, some 140 cycles of issue, so a latency of up to 120 cycles leaves the slots busy. Longer latencies are
tested in the loads and random runs, where they show swaps rather than throughput.

The LRF share follows "A Compile-Time Managed Multi-Level Register File Hierarchy" (Gebhart, Keckler, Dally,
MICRO-44), section Breakdown of Register Accesses, and the strand rules its section Allocation. With one ORF entry
per thread the workload reaches 28.04 lane operations per cycle, 87.6% of the peak, in the top's bench of the
thirteenth pass's sign-off of run M (commit a6db035).

Checks inside the block
-----------------------

The sign-off bench sees the block at its ports only, and the sign-off design check refuses a bench that names a
signal inside ``dut`` or binds a module into it. Two checks need a view inside, so ``tb/inside/run.sh`` builds its
own copy of the bench with them, from the same sources and models. A third argument names a patch that is applied
to a copy of the RTL, and each check must fail on its patch.

======================  ===================================================  ========================================
command                 simulation                                           fails on
======================  ===================================================  ========================================
``run.sh nine OUT``     every run of ``exec_cluster_tb``, with               an op over 9 cycles, or a run that fails
                        ``nine_cycle_check`` bound into every partition
``run.sh staging OUT``  ``staging_full_tb``, the R4 case at the staging      a return lost or wrong, credits short
                        memory, five times
======================  ===================================================  ========================================

===========================================  ============  ==================================================
patch in ``tests/cases``                     check         fault
===========================================  ============  ==================================================
``nine_cycle_late_pick.patch``               nine          an op written to an empty IB waits four more
                                                           cycles before its pick
``staging_drain_first.patch``                staging       the drain read keeps its macro and the arriving
                                                           beat is written to the other one, the fault of R4
===========================================  ============  ==================================================

Partition latency
~~~~~~~~~~~~~~~~~

An op accepted at a partition's op port writes its first result beat within 9 cycles, barring bank conflicts
(Interface chapter, Partition ports). The check measures every op to which the rule applies, in every run.

* An op is accepted on the rising edge at which ``op_valid`` is 1 and after which its slot writes it to the IB. This
  edge starts cycle 0 of the pipeline table in the Design plan. An op for an empty slot or of another warp is dropped
  and is not accepted.
* The op finds its slot free when no older op of its slot is left in the IB at the end of cycle 0, so it is at the
  head in cycle 1.
* No register is pending when no MRF source and no MRF destination of the op is marked pending or long-latency in
  the scoreboard from cycle 0 to its pick.
* The first result beat is written on the edge at which beat 0 enters its MRF bank, for an ALU op with ``wmrf``, and
  otherwise on the edge at which beat 0 enters the LRF. The figure counts rising edges from acceptance to that
  edge, which gives 6 and 5 for an op that meets nothing.
* A bank conflict is a cycle in which the partition's bank arbiter refuses a read or a write, the event that
  ``evt_conflict`` reports one cycle later. An op is not measured when such a cycle falls between its cycle 0 and its
  write, whichever op the refusal hit, since a refused write ahead of it in the write queue delays it as well.

Ops accepted while ``cfg_enable`` is 0, ops flushed by a vacate and loads and stores are not measured either. Loads
and stores write no result in the partition.

Every run reaches 9 cycles. The worst case is an op whose own slot issued in its cycle 0. Its pick waits while the
collector reads beat 1 of that op in cycle 1, the other slot takes its turn in cycle 2 and its beat 1 reads hold the
collector in cycle 3. The op is picked in cycle 4 and writes beat 0 to the MRF in cycle 8. The three spare cycles of
the pipeline table are therefore spent by the alternation of the two slots, and a bank conflict on top of this case
takes the op past 9 cycles. The figures of each run are in ``runs/bench_nine_cycles.rst``.

Full staging memory
~~~~~~~~~~~~~~~~~~~

No traffic at the ports brings the R4 case about. After a drain read its partition's holding register is free
again four cycles later, once the beat has crossed the return bus into the holding register and the partition has
taken it. A partition takes a return in the cycle it is presented unless its two-entry return queue is full, and
that queue does not fill, because a return waits at most two cycles for its bank (an aged return wins its bank)
while the drain brings a partition at most one beat every fourth cycle. While entries wait, a drain read therefore
comes at least every fourth cycle. A credit takes five cycles from the drain read that frees it to the staging write
of the beat that spends it: ``ld_credit`` two cycles after the read, the load-store unit's beat two cycles later at
the earliest and one more cycle in the input register. Another read has therefore freed an entry before the last
credited beat arrives, and at most 126 entries are held at that point. The argument holds while a holding register
is free again within four cycles of its drain read, so one more cycle on the return path would let the ports reach
the case. The bench figure ``staging_peak_entries`` counts the credits that the load-store unit lacks, including
those on their way back, so it can reach 128 while the memory holds fewer entries.

The R4 case needs the drain to stop, which only a partition that takes no returns can cause. ``staging_full_tb``
drives the block at its ports and holds the return queue's ready register low in the SW and SE partitions, which
is within the partition's interface, since ``ret_ready`` may fall while its bank write queue is full. The force is
placed on the register (``u_return_queue.ret_ready``) and not on the partition's port, because a force on the port
would leave the queue accepting the beat that the top keeps presenting. The bench sends one SE beat and one SW beat
into the two holding registers, 64 SW beats into the first macro, the second SE beat to the head of the second
macro and 62 more SW beats behind it. With 127 entries held and one credit left, it lets the SE partition take its
return in the cycle before the last credited beat reaches the staging input register, so the second macro is
wanted by the drain in the cycle in which that beat must be written to it. Every loaded register is then stored and
checked against the model. The release is swept over five cycles around that point, to keep the case when the
drain's timing moves by a cycle or two.

Not covered
-----------

The two checks inside the block are not part of ``make ci``, which runs the sign-off bench and the four-state
simulation only. They must be run by hand after a change of the partition's pipeline or of the staging memory. The
order of ``ls_`` beats between warps is free and is not checked. Scan shift and the four-state simulation are
separate simulations outside this bench. An activation of a slot that still holds a warp, which only the
partition's own ports could receive, is not tested, and neither is an op outside the op format, for which the
Interface chapter gives no result. No check looks at the cycle in which a slot swaps.
