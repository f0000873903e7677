Design plan
===========

The execution cluster (``exec_cluster``) runs the integer work of one shader core of a mobile GPU. It holds 32 warps
of 16 threads in four identical partitions (``exec_partition``) of 8 warps each. A partition issues one warp
instruction every two cycles to its 8 INT32 lanes, and the instruction runs over two beats of 8 threads. A partition
therefore completes 8 lane operations per cycle and the block 32 at its peak, at 1.0 GHz. The sustained workload
must reach 85% of the peak, which is 27.2 lane operations per cycle.

Operands live in a three-level register hierarchy that the compiler manages through a location tag on each operand.
The last-result file (LRF) sits at each lane output, the operand register file (ORF) of each lane holds values for
the two active warps, and the main register file (MRF) is built from four single-port SRAM banks. The hierarchy
follows "A Compile-Time Managed Multi-Level Register File Hierarchy" (Gebhart, Keckler, Dally, MICRO-44), sections
Microarchitecture and Allocation. Bank reads are queued and granted bank by bank as in the multi-bank register file
of Johguchi et al., section "Access Scheduling Method for Reduced Conflicts". Ports, op format, registers and resets
are specified in the Interface chapter and are not repeated here.

RTL freeze
----------

The RTL was frozen as of commit ec41168, whose last change gave the two west ports one ready. The outlines of both
levels are fixed with it (section Floorplan). Four changes were made to the top's RTL after the freeze, each
because a routed top missed setup, each reviewed like the plan, and the bench, coverage and mutants pass on each:

* the load/store streams are merged by mirrored pair and the load returns share one bus (commit b09dbe3, cases E1
  to E3 in the design review), and the top's scan chains went from 24 to 32 with the flops it added;
* each staging macro's head tag is held in a register (commit 077336b, cases H1 and H2);
* the arriving load-return tag is registered beside each staging macro's row tags on the ungated clock, in place
  of the tag bits of the gated input register at the pins (cases T1 to T3);
* the merge units' entry select is a register loaded from the next state, and the skid entry takes every grant
  (commit 7e355cd, case S1), which adds 12 flops.

The partition's RTL and both outlines are unchanged.

Levels and instances
--------------------

The partition is hardened once and placed four times. The top contains the spine logic, six macros and the four
partition instances. Warp ID bits [4:3] select the partition and bits [2:0] give the local warp.

===========  ==================  ===============  ===========  ===========
level        module              instance         orientation  warps
===========  ==================  ===============  ===========  ===========
partition    ``exec_partition``  ``u_part_sw``    R0           0 to 7
partition    ``exec_partition``  ``u_part_se``    MY           8 to 15
partition    ``exec_partition``  ``u_part_nw``    MX           16 to 23
partition    ``exec_partition``  ``u_part_ne``    R180         24 to 31
top          ``exec_cluster``                                  all
===========  ==================  ===============  ===========  ===========

Clocks, modes and resets
------------------------

===========  ===========  ==========  ==========  ====================================================
clock        port         ``func``    ``shift``   clocks
===========  ===========  ==========  ==========  ====================================================
``clk``      ``clk``      1.0 ns      10 ns       everything except the register port front end
``csr_clk``  ``csr_clk``  5.0 ns      10 ns       the register port front end at the top
===========  ===========  ==========  ==========  ====================================================

``csr_clk`` is asynchronous to ``clk``. The sign-off modes are ``func`` and ``shift``. Scan capture is not a
sign-off mode. Setup is closed at SS, 0.63 V, 100 C and hold at FF, 0.77 V, 0 C, and both modes are timed at both
corners. The clock uncertainty is 30 ps for setup and 8 ps for hold.

Each reset is synchronized in its own domain by a two-flop synchronizer (``reset_sync``), and the flops behind it
have synchronous resets, because no scan flop of the kit has an asynchronous clear. A partition leaves reset one
cycle after the top's logic, because the top drives its ``rst_n`` from a register. No activation, op or load-return
write can reach it earlier, since each needs an op taken on the west ports or a credited return first.

Memories
--------

=========================  ========================  ============  =====  ==============================
use                        kit macro                 size (um)     count  placed in
=========================  ========================  ============  =====  ==============================
MRF bank half              ``fakeram_256x128``       16.72 x 84.0  32     partition, 8 each
decoded-operation queue    ``fakeregfile_128x64``    8.36 x 33.6   4      top spine, west end
load-return staging        ``fakeram7_64x256``       33.25 x 46.8  2      top spine, east end
=========================  ========================  ============  =====  ==============================

Each macro is instantiated through a project wrapper that carries a behavioural model, because the kit's model of
``fakeregfile_128x64`` has other ports and ``fakeram7_64x256`` ships none. All three have a typical Liberty view
only and are timed with a 10% derate. Timing figures that rest on these views are estimates. The signal pins of all
three lie on one vertical edge (the west edge in R0) on M4, and the macros obstruct M1 to M4 only.

MRF bank k of a partition is the macro pair k_lo (bits 127:0, lanes 0 to 3) and k_hi (bits 255:128, lanes 4 to 7)
at the same address. A register of a warp occupies two rows, one per beat. The bank is
(register[1:0] + beat) mod 4 and the row is {local warp, register[5:2], beat}. The two beats of one operand therefore
sit in different banks. The 8 warps, 64 registers and 2 beats fill the 1,024 rows of the four banks. For example,
register 5 of local warp 3 is row 98 of bank 1 for beat 0 and row 99 of bank 2 for beat 1.

Partition pipeline
------------------

Cycles are counted from the cycle in which the partition's op port register holds the operation.

=====  =========  ===========================================================================================
cycle  stage      work
=====  =========  ===========================================================================================
0      accept     op decoded, its registers looked up in the scoreboard, written to its slot's instruction
                  buffer (IB) with its bank requests and rows worked out for the pick
1      pick       slot chosen, bank arbiter grants, bank address, enable and write data driven to the macros
2      collect    beat 0 read data through the crossbar into the operand registers, ORF, immediate and thread-ID
                  operands selected, beat 1 reads issued
3      E1         LRF bypass, add, subtract, shift, logic and select for beat 0
4      E2         compare and result select; result written to the LRF and ORF at the end of the cycle, MRF
                  write and load/store beats queued
5      write      result beat 0 written to its MRF bank, or in cycle 6 when the bank is taken
=====  =========  ===========================================================================================

Beat 1 follows one cycle behind beat 0 in each stage. The plan's separate read and collect stages are merged, since
the operand registers take the crossbar output directly. An op therefore holds the collect stage for two cycles, and
the next pick can come two cycles later. The first result beat is written to the LRF 5 cycles and to the MRF 6 cycles
after an op that is picked at once is accepted. An op whose own slot issued in the cycle in which it arrived waits
for that op and then for the other slot's turn, so it is picked in cycle 4 and its first beat reaches its bank on
the ninth edge: the 9 cycles that the Interface chapter allows are used up, with no margin, and a bank conflict on
top of that case goes past them. The requirement excepts bank conflicts, and the bench measures every op without one
(``runs/bench_nine_cycles.rst``: 9 in every run). When two operands of one op need the same bank, the op slips two
cycles.

Four single-port banks give 8 row accesses in the two cycles of one op. An op with three MRF sources and an MRF
destination needs exactly 8, two for each operand, so the peak rate holds only while most operands come from the LRF,
the ORF or the immediate. The operand mix of the sustained workload and the throughput it reaches are given in the
Verification chapter.

Scheduler and scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~

The active scheduler holds two slots. Each slot has an IB of four ops, for which the top holds four credits. Each op
arrives with its local warp, and the partition drops an op whose warp is not the slot's warp. The pick is made in
one cycle. It reads the head op's scoreboard bits, which are looked up when the op enters the IB and kept up to date
by scoreboard writes, and the collector's free flag, and it drives the bank arbiter in the same cycle. When both
slots can issue they are picked in turn. Beat 0 of a picked op reads its MRF operands (up to three) in cycle 2 and
beat 1 in cycle 3. When two rows of one beat map to one bank, the collector waits for the later grant and dispatch
slips. In the bank arbiter a queued write that has waited one cycle takes its bank ahead of new reads, which keeps
reads from starving writes.

The scoreboard has a pending bit and a long-latency bit for each of the 8 local warps and 64 registers. An MRF
destination is marked pending at pick and cleared only when both of its beats are in their banks. A load destination
is marked long-latency at issue and cleared when both return beats are written. A head op whose source or destination
is marked waits. ``warp_waiting[w]`` is the OR of warp w's long-latency bits in each cycle, with no separate set and
clear, so a return in the cycle of a swap cannot leave a warp waiting for ever.

The LRF holds one 32-bit entry per thread of each slot at each lane, 4 entries per lane. The ALU result register is
the LRF entry being written. E1 takes it through a bypass, and a dependent op reads it in the next cycle.
The ORF is written at the end of E2, one cycle after the next op of the same slot has selected its operands. An ORF
read of the entry that the op in E2 is writing is therefore turned into an LRF read in E1, which takes the same value.
The ORF holds ``ORF_ENTRIES`` entries per thread of each slot (2 x 2 x ``ORF_ENTRIES`` words per lane) with three
read ports and one write port. The crossbar, collectors, LRF and ORF are sliced by lane, because each lane takes
32 bits of each 256-bit row. Loads and stores read their operands like any other op and leave as 256-bit beats
on ``mem_``.

Swap and release
~~~~~~~~~~~~~~~~

Swaps happen only at strand boundaries, because LRF and ORF contents are dead there and nowhere else. When the head
op of a slot begins a strand and its warp has a load outstanding, the slot is vacated. The IB is flushed and the swap
is reported to the top. Inside a strand an op that meets a pending load stalls its slot without a swap. While the top
asks for a slot back with ``act_release``, the partition vacates it at the first strand boundary with an empty IB,
which lets a warp with nothing to issue give its slot to another eligible warp.

Top
---

Decoded-operation queues
~~~~~~~~~~~~~~~~~~~~~~~~

Each west port carries one op per cycle into a skid register. An op is written into the queue macro of its
partition, which holds 16 entries for each of the partition's 8 warps at row {local warp, index[3:0]}. The macro has
one write port. When both ports hold ops for one partition the older one is written first, and of two ops taken in
the same cycle port 0 is the older. A port's ready falls while its skid register cannot drain.

Because one full queue would block a port for all warps, the top drives the registered per-warp status
``dec_full``.
The threshold of four free entries in the Interface chapter follows from the ops that can still arrive after the
status is computed. Two ports can deliver one op each in the cycle in which the status is computed and in the cycle
in which the front end first sees it, four ops in all, so a warp whose bit is clear still has a free entry after them.

Pending-warp scheduler
~~~~~~~~~~~~~~~~~~~~~~

The scheduler keeps a write, a send and a commit pointer for each warp. Ops between commit and send are in flight to
the partition or held in its IB. Each ``op_credit`` pulse advances commit, and an op stays in the macro until it is
committed. A queue is full at 16 entries past commit. On a swap or release report the scheduler moves the warp's
send pointer back to commit and marks the slot empty. In any cycle an empty slot is filled with the eligible warp
of its partition whose slot was vacated longest ago. Warps not vacated since reset come first, in warp order. A warp
is eligible when it holds no slot, has ops queued and has
``warp_waiting`` clear. Slots therefore fill after reset and after loads return with no other trigger. The activation
travels in the same registered pipeline as the ops, ahead of the new warp's first op, and sets the slot's credits to
four. Ops of a vacated slot that are still in that pipeline arrive before the activation and are dropped at the
partition. Each queue macro's read port serves only its partition, at up to one op per cycle.

Load-store arbiter and load-return staging
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beats from the partitions' ``mem_`` registers are merged in two levels, so that two 256-bit streams run along the
spine instead of four. Each mirrored pair of partitions has a merge unit beside its ``mem_`` pins, and a final
arbiter at the east end merges the two pair streams into the ``ls_`` output register. All three are the same module
(``cluster_ls_merge``).

==================  ===============  ===========  ========================================================
instance            sources          output       placed
==================  ===============  ===========  ========================================================
``u_ls_pair_west``  SW, NW           west stream  between SW and NW, each bit beside its ``mem_data`` pins
``u_ls_pair_east``  SE, NE           east stream  between SE and NE, each bit beside its ``mem_data`` pins
``u_ls_arbiter``    the two streams  ``ls_``      east end, beside the staging macros
==================  ===============  ===========  ========================================================

A merge unit holds two boundary entries for each source (``cluster_mem_skid``), whose ready to the source is a
register, then an output register and one skid entry. A source is granted only while the skid entry is empty. The
skid entry takes every granted beat and counts as full only when the output register could not take it, so the
downstream ready (``ls_ready``, or the final arbiter's registered ready for a pair) steers only the clock enable of
the output register and the skid's full flag. The and-or that picks the granted entry's 256 bits is selected by a
one-hot register, loaded each cycle from the unit's next state, so that its select trees start at flops. The two
sources take turns, one instruction each. A grant of a beat without the
last-beat tag bit locks the unit to its source until that source's last beat, so the beats of one load or store stay
together in each stream and at ``ls_``. A pair unit puts the partition's place in the pair (0 for SW and SE, 1 for NW
and NE) on top of the stream's tag, and the final arbiter puts the pair (0 west, 1 east) above that. The ``ls_``
register takes the two bits in partition order, the place in the pair as ``ls_tag[15]`` and the pair as
``ls_tag[14]``, so that ``ls_tag[15:14]`` is the partition number (SW 0, SE 1, NW 2, NE 3).

With all four partitions sending, each gets one instruction in four. With three, the one whose partner is idle gets
one in two. A beat taken from a partition's ``mem_`` port is in the ``ls_`` register three cycles later when nothing
waits ahead of it, two cycles more than with one arbiter for all four partitions.

Load returns are accepted on credit into the 128 entries of the two staging macros. The macros hold the data, the
tag bits 15:4 of each entry are kept in flops beside them, and each macro has a count of its entries and a read and
a write index. The macros are single-port. A beat is written into a macro from the ``ld_`` input register in the
cycle in which that register holds it, and the counts seen in that cycle already include every earlier write. The
steering and the write of a beat happen in the same cycle, so a beat steered in a cycle never finds the write of
the beat before it still pending. The input register holds only the 256 data bits, on a clock gated by
``ld_valid``. Tag bits 15:4 are registered twice, once beside the row tags of each staging macro (``u_input_tag``,
module ``cluster_tag_copy``, 12 flops without reset). Both copies are on the ungated clock and load ``ld_tag[15:4]``
at every edge, whatever ``ld_valid`` is. A beat at the pins in cycle n is written in cycle n+1, because the write
is enabled by a flop that loads ``ld_valid`` and is cleared by ``rst_n``. In cycle n+1 the row tag register at the
chosen macro's write index loads from that macro's copy, and so does the macro's head tag register if the macro is
empty. In no other cycle does a register load from a copy, so the copies' contents, known or not, have no effect.
The beat is known a cycle ahead of the macro's edge, so its write is steered first to a macro with a free row, and a
drain read of that macro waits a cycle. The drain reads one entry per cycle for a partition whose holding
register is free, and the macros take turns. The tag at the head of each macro is held in a register, which a read
loads with the tag of the next row and a write into an empty macro loads from its tag copy. The drain choice
therefore starts at a flop, and the 64-way selection of a row tag is made a cycle ahead, in that register's next value.

The read entry is registered onto one return bus (data, warp, register, beat and a valid for each partition), which
runs west along the spine past all four partitions. Each partition has one holding register (``g_ret_hold[p]``,
module ``cluster_ret_hold``) beside its ``ret_`` pins. It is the partition's ``ret_`` output register and loads from
the bus when its valid is set.

The staging keeps a busy bit for each holding register. The drain read sets it, and the holding register's taken
pulse (``ret_valid`` and ``ret_ready`` both 1) clears it, so the drain never waits for status from the far end of the
spine. A beat whose partition is busy waits at the head of its macro while the other macro drains, so one stalled
partition does not stop the returns of the others as long as the two heads belong to different partitions. When
both heads belong to one busy partition, which a burst of returns for one partition can bring about, the drain
waits for that partition, which takes one beat every four cycles. A holding register takes a new beat four cycles after the last
one at the earliest (the read, the macro output, the bus register and the cycle in which the partition takes it).

=======================================  ====  =====  ====================================================
register                                 bits  reset  meaning
=======================================  ====  =====  ====================================================
``bus_valid``                            4     0      a beat on the return bus, one bit for each partition
``bus_warp``, ``bus_reg``, ``bus_beat``  10    none   the beat's local warp, register and beat number
``bus_data``                             256   none   the beat's data
``busy_q``                               4     0      a holding register full, or a beat on its way to it
``ret_valid`` of a holding register      1     0      the holding register is full
=======================================  ====  =====  ====================================================

A counter of credits owed is loaded with 128 when ``rst_n`` is released and counts up for each drained entry, and
``ld_credit`` pulses once per cycle while it is not zero.

Every wire along the spine between these units starts at a register and ends at a register or a clock-gate enable:
a pair's output register to the final arbiter's boundary entries, the final arbiter's registered ready back to the
pair, and the return bus to the holding registers. The taken pulses are the exception. Each is the AND of a holding
register's valid and the partition's registered ``ret_ready``, and it reaches the busy bit in the same cycle, within
the 550 ps that the top has on a path from a partition port.

Register port
~~~~~~~~~~~~~

The front end captures a request in the ``csr_clk`` domain and crosses it with a four-phase handshake. The request
level goes through a two-flop synchronizer into ``clk`` and the acknowledge level comes back through another. The
``clk`` side of the handshake, including the read-data hold register, is reset by ``csr_rst_n`` synchronized into
``clk``. It performs no access while ``rst_n`` is asserted and holds the request until the reset ends. Read data is
held in a ``clk`` register from the access until the request falls, so it crosses as qualified data. The registers
themselves are in the ``clk`` domain and are reset by ``rst_n``.

Timing budget
-------------

All budgets are at SS, 0.63 V, 100 C, with a 1,000 ps period and 30 ps of setup uncertainty. On-chip variation of
5% is taken as 50 ps on paths inside the block. Port budgets count from the mean clock arrival at the block's
registers, so the insertion delay does not enter them. Paths are planned on LVT cells. SLVT is kept for repair, within
the specification's limit of 35% of cells.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - path
     - budget (ps)
     - margin (ps)
   * - pick (cycle 1)
     - 30 uncertainty + 50 clock-to-output of the IB head + 420 pick and arbiter + 180 wire and buffers to
       8 macros + 60 macro setup (50 derated by 10%, rounded up) + 50 variation
     - 210
   * - bank read (cycle 2)
     - 30 + 240 macro clock-to-output (218 derated by 10%) + 330 crossbar + 30 collector setup + 50 variation
     - 320
   * - E1 with LRF bypass
     - 30 + 50 clock-to-output of the result register + 80 bypass mux + 450 first half of add or shift
       + 30 setup + 50 variation
     - 310
   * - west input (``dec*``)
     - 400 external + 30 + 50 pin buffer and wire + 30 setup of the skid register at the pin
     - 490
   * - west outputs (``dec*_ready``, ``dec_full``)
     - 400 external + 30, leaving 570 for clock-to-output and pin buffer (about 80)
     - 490
   * - load return (``ld_valid``, ``ld_data`` in)
     - 500 external + 30 + 50 pin buffer and wire + 30 setup of the input register at the pin
     - 390
   * - load-return tag (``ld_tag[15:4]`` in)
     - 500 external + 30 + pin buffer and up to 200 um of repeated wire, about 75 um of it over the staging
       macros on M6, to the two tag copies (about 80) + 50 setup of a scan flop + 50 variation
     - 290
   * - ``ld_credit`` out
     - 500 external + 30, leaving 470 for clock-to-output and pin buffer (about 80)
     - 390
   * - load/store out (``ls_*``)
     - 550 external + 30, leaving 420 for clock-to-output and pin buffer (about 80)
     - 340
   * - ``ls_ready`` in
     - 550 external + 30, leaving 420 for the pin buffer, the fan-out to the hold enable of the 273-bit output
       register and its setup
     - set by the fan-out
   * - top flop to partition flop
     - 30 + 550 on the top's side (its clock-to-output, spine wire and up to 40 inter-level skew)
       + 420 on the partition's side (pin to port register)
     - within each side
   * - ``mem_ready`` into a partition
     - 30 + 400 on the top's side (clock-to-output of its skid register and the spine wire) + 570 on the
       partition's side (pin to the enables of the memory queue's clock gates)
     - within each side
   * - ``rst_n`` into a partition
     - 30 + 400 on the top's side (clock-to-output of its reset register and the spine wire) + 570 on the
       partition's side (pin through the reset fan-out to the synchronous resets)
     - within each side
   * - register port (``csr_*``)
     - 2,000 external on ``csr_clk`` + 30, leaving 2,970 of its 5,000 ps period
     - large

The partition is constrained with 550 ps of external delay on all ports but ``mem_ready`` and ``rst_n``, which
leaves it 420 ps. ``mem_ready`` and ``rst_n`` get 400 ps. Each leaves a register of the top with no logic after it.
Inside the partition ``mem_ready`` drives the enables of the memory queue's clock gates, whose clock arrives about
180 ps before the registers' mean, and ``rst_n`` fans out through a buffer tree to every synchronous reset. The
first routed partition missed the 550 ps budget on the ``mem_ready`` path by 29 ps and the second missed it on
``rst_n`` by 44 ps (``runs/partition_route.rst``), while the top's side needs only its clock-to-output and the
wire. The flat timing check covers both sides of these paths. Because both ends
of each partition port are registered, both sides of the boundary carry short paths. The top is timed with the
partition's timing view and sees the whole path. Scan flops cost about 20 ps a path in this kit (setup of
``SDFHx1`` against ``DFFHQNx1`` at SS), and one site of padding on each side of large cells stretches wires. Both
are in from the first placed run and come out of the margins above.

Size
----

The specification estimates about 28,000 cells per partition and 14,000 for the top's own logic. Trial synthesis
with ORFS gave 45,665 cells for the partition at ``ORF_ENTRIES`` 1, 49,273 at 2 and 53,988 at 3, so the operand file
was set to one entry per thread, the setting nearest the estimate. The partition netlist then holds 45,697 cells,
7,099 flops and 110 clock gates, and the top's own logic 24,306 cells and 7,276 flops. The counts run above the
estimate because every flop of the kit has only an inverted output and because synthesis adds about 4,500 buffers
per partition. Each entry per thread adds 1,024 flops per partition (2 slots x 2 beats x 8 lanes x 32 bits) and
about 4,000 cells with its read multiplexers. Throughput holds at one entry (Verification chapter, Sustained
workload).

Floorplan
---------

Starting utilization is the standard-cell area of the netlist after scan replacement (no buffers, no padding) over the
core area that the macros and their keep-outs leave free. It is 52% for the partition.

Partition level
~~~~~~~~~~~~~~~

The eight bank macros stand in one row along the south edge of the partition (R0). The lower halves (lanes 0 to 3)
are in the west half and the upper halves in the east half. Neighbouring macros face each other in MY and R0 pairs,
so each pin edge faces an 8 um channel and no pin faces a macro or the core edge. Back-to-back pairs are 2 um apart.
The logic band along the north edge holds lanes 0 to 3 in the west and 4 to 7 in the east, each with its ORF, LRF and
collector slice above its macros. The scheduler, IBs, scoreboard and bank arbiter sit in the middle of the band at the
pin edge. Crossbar wires run over the macros on M5 and M6. Clock gates stand near their units.

The width is set by the top's 1.1:1 ratio and the height by the free area that the starting utilization needs. The
synthesized cells after scan replacement cover 6,187.6 um2 (7,099 scan flops of 0.3645 um2 among them), so 52% needs
about 11,900 um2 of core free of the macros and their 2 um keep-outs.

==============================  ============  =========================================================
dimension                       value (um)    derivation
==============================  ============  =========================================================
macro pair                      41.44         2 x 16.72 + 8.0 pin channel
gaps between pairs              5.6           (182.52 - 4 x 41.44) / 3, backs of the macros facing logic
core width                      182.52        from the top's ratio, below
macro row height                86.0          84.0 macro + 2.0 keep-out above it
core height                     141.48        area left for 52%, rounded to 524 rows of 0.27 um
die                             186.84 x      core plus 2.16 um on every side
                                145.8
free core                       11,911        measured by the floorplan check
starting utilization            51.9%         6,187.6 / 11,911.4
==============================  ============  =========================================================

The outline is fixed at RTL freeze: die (0, 0) to (186.84, 145.8) um and core (2.16, 2.16) to (184.68, 143.64) um.
The first outline, 170.1 x 153.9 um, followed the macro row alone and gave a top of 0.961:1, which is why the width
is now taken from the top's ratio. The padding of cells with five or more signal
pins adds 0.029 um2 per cell, which is 3 points of placement density for the scan flops alone.

All 687 partition ports sit on the spine-facing edge, north in R0. Signal pins are on M5 at a spacing of two tracks,
which gives about 1,900 slots along 182.5 um, 36% used. They are grouped above the units they serve, with the ``mem_`` and
``ret_`` data bits above their lanes. The ``clk`` pin is on M5 at the middle of the edge.

Top level
~~~~~~~~~

The partitions form a 2x2 array around a horizontal spine that holds all top logic and the six top macros. The
spine's height is set by its tallest macro, the outline's height by the partitions and the spine, and the width by
the 1.1:1 ratio. The centre channel between the two columns is what the width leaves. The outline script reads the
partition's size from its abstract, so the top follows when the partition is sized again.

==============================  ============  =========================================================
dimension                       value (um)    derivation
==============================  ============  =========================================================
spine                           54.8          46.8 staging macro + 2 x 4.0 routing channel
channels beside the spine       2 each        plain channels in front of the partitions' pin edges
core margin                     1.08          on every side
height                          352.62        2 x 145.8 + 54.8 + 2 x 2 + 2 x 1.08, on whole rows
centre channel                  11.99         the 12 um limit, on whole sites
width                           387.83        2 x 186.84 + 11.99 + 2 x 1.08
ratio                           1.100         387.83 / 352.62
die area                        0.1368 mm2
==============================  ============  =========================================================

The outline is fixed at RTL freeze: die (0, 0) to (387.828, 352.62) um and core (1.08, 1.08) to (386.748, 351.54) um.

The partition's width was chosen so that the centre channel meets the ratio at the 12 um limit (see Partition level).
The spine runs from y = 148.88 to 203.68, with the SW and SE partitions below it and the NW and NE partitions above.
The east column starts at x = 199.9.

The four queue macros stand at the west end of the spine near the ``dec`` pins, in MY and R0 pairs that face 8 um pin
channels. The two staging macros face each other across an 8 um channel at the east end, about 10 um back from the
edge, behind the ``ls`` and ``ld`` pins and port registers. The pending-warp scheduler, register port and clock root
are in the middle. The register port's logic is placed in the centre channel below its pins, and the rest of the top's logic in the
spine. SW and NW have the pins of each ``mem_`` and ``ret_`` bit at the same x, and so have SE and NE, so each pair's
merge unit and its two holding registers stand between the pair's pins, bit by bit. The placement holds their data
flops in regions, one for each lane of 32 bits, spanning the lane's pins: the merge units in the middle half of the
spine's height and each holding register in the quarter next to its partition (``flow/exec_cluster/bit_regions.tcl``).
A band across a top macro is left free. The final load/store arbiter stands at the east end beside the staging
macros. Its output register is placed like the ``ld_`` input register, each of its 272 flops at its pin's height in
four columns just east of the staging macros (``ls_tag[0]`` is a constant 0 and has no flop), so that the ``ls_``
output budget holds only clock-to-output and the pin's wire. The flops are locked there before global placement,
which then brings their clock gates and input logic towards the pins. The port buffers of the ``ld_`` and ``ls_``
pins are placed at their pins, since one left in the channel between the staging macros puts its bit across the
eastern macro twice on M6, the only horizontal layer over it. For the same reason the landing multiplexer, whose
cells take both macros' read data, goes into that channel after global placement, each cell at its read pin's
height, so that only its output crosses the western macro. Each merge unit's entry select flop goes to the centre of
the 270 gates that it drives, since placement draws it to the next-state logic that loads it.

======================  ==========================  ==========  ========================  ======  ========
edge                    interface                   layers      span                      pins    slots
======================  ==========================  ==========  ========================  ======  ========
west                    decoded ops, reset, scan    M4, M6      spine, 52.8 um            432     45% used
east                    load/store, load return     M4, M6      spine, 52.8 um            548     57% used
north                   register port               M7          over NW and NE, centre    77      26 um
south, west end         ``clk``                     M7          corner                    1
======================  ==========================  ==========  ========================  ======  ========

West and east pins stay 1 um inside the spine, so that no pin faces a partition. Slots are counted at two tracks per
pin, which gives 550 on M4 and 412 on M6 within the 52.8 um span, 962 in all. M4 alone could not take the 548 east
pins, and the staging macros block M4 behind them, which is why M6 is added. The register port's 77 pins are placed
on M7, one on the middle track of each group of four, skipping every fourth group, which carries an M7 supply line.
They span 26 um centred on the 12 um centre channel, reaching over the NW and NE partitions, and are routed straight
down to the spine. Over a partition the top routes only on M7.

Spine wire budget
~~~~~~~~~~~~~~~~~

The partitions' load/store and load-return data meet the staging macros and the east pins at the east end of the
spine. The budget is taken at a vertical cut at x = 300 um, 3.3 um west of the staging macros, where no macro blocks a
layer. The top routes on M2 to M7, so its horizontal layers are M2, M4 and M6 over the 54.8 um of the spine. Pitches
are those of the kit's technology LEF, the straps those of the top's power grid, and the reserves those of the
top's global routing.

=====  ==========  ================  ==============================  =======  =====
layer  pitch (um)  tracks            taken by supply                 reserve  free
=====  ==========  ================  ==============================  =======  =====
M2     0.036       1,421, 7 per row  203, one under each rail        25%      913
M4     0.048       1,142             none                            10%      1,027
M6     0.064       857               120, 6 under each of 20 straps  10%      663
=====  ==========  ================  ==============================  =======  =====

M4 gives 54.8 / 0.048 = 1,142 tracks and keeps 90% of them. M6 gives 54.8 / 0.064 = 857, of which the VDD and VSS
straps of 0.288 um every 5.4 um take 6 each with their spacing, and 90% of the remaining 737 is 663. M2 is left to the
spine's cells for their own connections, so the supply for buses is 1,027 + 663 = 1,690 tracks. The reserved M7
tracks run north to south and do not cross the cut, and M8 carries only the power mesh.

The demand counts the wires whose ends lie on opposite sides of the cut, from the pin plans of both levels. A
partition's ``mem_data`` and ``ret_data`` bits stand above their lanes along its whole pin edge. In SW and NW all of
them lie west of the cut. In SE and NE (MY and R180) lanes 0 to 3 lie east of it, from x = 307 to 385 um, and lanes
4 to 7 west of it, from x = 203 to 276 um. Their ``mem_`` and ``ret_`` control pins straddle the cut at x = 299 to
306 um. The staging, the final arbiter and the ``ls_`` and ``ld_`` port registers are counted east of the cut.

=========================================================  ===========  ==========
wires across x = 300 um                                    one arbiter  two levels
=========================================================  ===========  ==========
SW and NW ``mem_`` and ``ret_``, 539 each                  1,078        0
SE and NE ``mem_`` and ``ret_`` west of the cut, 260 each  520          0
west stream (valid, ready, tag bits 14:1, data)            0            272
east stream west of the cut (lanes 4 to 7, control)        0            144
return bus (266 bits, 4 valids, 4 taken pulses)            0            274
total                                                      1,598        690
share of the 1,690 free tracks                             95%          41%
=========================================================  ===========  ==========

With one arbiter, a west partition sends 256 + 256 data wires and 27 control wires (``mem_valid``, ``mem_ready``,
``mem_tag[13:1]``, ``ret_valid``, ``ret_ready``, ``ret_warp``, ``ret_reg`` and ``ret_beat``) east, and an east
partition 128 + 128 data wires and 4 control wires. With two levels, the west stream is 256 data, 14 tag, valid and
ready, the east stream crosses with 128 data and its 16 control wires, and the return bus is 256 data, 10 tag, 4
valids and 4 taken pulses. A few dozen clock, reset and scan nets come on top of both columns. The total moves little
if the final arbiter stands west of the cut instead, because the 273 ``ls_`` wires then cross in place of the west
stream.

The area east of the cut does not hold everything counted there. The spine east of x = 300 um covers 4,754 um2, of
which the staging macros take 3,112. The final arbiter, the staging's tag and valid flops, the ``ld_`` and bus
registers and the east lanes of the east pair and of the SE and NE holding registers come to about 4,860 flops, or
1,770 um2 as scan flops before any logic. The placer therefore spreads the final arbiter, the tag store and the bus
register west of the macros, between about x = 230 and 300 um. The cut through the macros
themselves, where M4 is blocked but for the 4 um channels, leaves 150 + 663 = 813 tracks against about 624 wires at
x = 360 um (77%) and 667 at x = 320 um (82%), the narrowest cross-section of the spine.

These counts leave out one crossing. The SE and NE lanes 0 to 3 have their pins under and over the staging macros,
and the east pair unit that merges them stands west of the macros, so their 256 data bits cross the western macro
westward to it and come back eastward in ``ls_data``. Global routing of the placed top, before the clock tree,
overflows there on M6 and M4 (247 edges after 3 extra iterations, all between x = 300 and 350 um), and the top
with its clock tree did not clear its overflow in 30 (``runs/fourth_pass.rst``).

The clock tree added a second crossing. A gated group of up to 48 registers could hold registers on both sides of
a staging macro, and its tree then ran across the macro on M6. In the fourth pass the clock nets over the staging
window (x = 300 to 345 um) spanned 1,778 um horizontally, and global routing of the tree database overflowed 830
times after 3 extra iterations with them and 310 without (``runs/fifth_pass.rst``). Gated groups are therefore
split by the side of each spine memory on which their registers stand (section Clocking). The M6 supply straps
over each staging macro are also cut back to the macro's ends, all but the pair nearest its middle (section Power).
That frees about 84 of the 96 tracks that the straps over the macros held, so the cut through the macros offers
about 900 tracks instead of 813.

Clocking
--------

The ``clk`` pin is on M7 at the west end of the south edge, where the GPU clock spine ends. Every clock sink of the
block, registers and macro clock pins in the top and in the partitions, must see the clock at most 590 ps after that
pin at SS, and all of them within 100 ps of each other at SS and at FF.

Distribution at the top
~~~~~~~~~~~~~~~~~~~~~~~

The distribution above the tree builder's leaf trees is placed by script (``flow/exec_cluster/clock_tree.tcl``) and
routed on M6 and M7. The trunk, the H-tree and the spine distribution take a non-default rule of three times the
minimum width and three times the minimum spacing on M6, but for the pin's own net, whose load the GPU's driver sees
as capacitance. The top's global-route hook (``flow/exec_cluster/global_route.tcl``) takes the rule off the H-tree's
arms and the spine distribution again, so it holds on the trunk's three nets. The kit's deck forbids an even
multiple of the minimum width on M6 and M7 (M6.W.3, M7.W.3), which the wire ends of an earlier doubled rule broke.
The layers' spacing tables ask 0.072 um beside any wire wider than 0.032 um, so the rule's spacing is 0.096 um. At
twice the minimum (0.064 um) the router kept the rule's spacing and left ECO wires too close to the trunk. The rule
leaves M7 and the lower layers at their defaults. On M7 the reserved tracks' blockages stand 0.256 um apart and
leave 0.224 um between them, less than the 0.240 um that a wire of three widths needs with its spacing, so under a
rule on M7 every rise of a trunk net left the clock layers for M5 and below (``runs/fifteenth_pass.rst``). On the
lower layers the default keeps the via stacks down to the trunk buffers' pins rectangular.

* Trunk. The pin drives about 150 um of M7 north over the SW partition, where no buffer can stand, to
  ``clock_trunk_0`` (BUFx12f) at the west end of the spine. From there 215 um of M6 reach ``clock_centre`` at the
  centre of the spine (193.9, 180.3), with ``clock_trunk_1`` (BUFx16f) halfway. Both stand 4 um above the H-tree's
  buffers, so that the net into ``clock_centre`` and the net out of it to the west arm run apart. At one height the
  two wide nets ran side by side on M6, and each change of track crossed the other net on M5 or M4.
* H-tree. ``clock_centre`` drives ``clock_htree_west`` and ``clock_htree_east`` (BUFx16f) 99.4 um away along the
  spine, above the partition pin columns, and each drives the pins of a mirrored pair 29.4 um to the south and to
  the north. The four partition pins are equidistant by construction.
* Spine distribution. ``clock_spine_root`` at the centre drives a balanced binary tree of three levels along the
  spine to eight taps, one for each eighth of the die's width, at x = 24.2 + 48.5 k um. Each tap drives two roots,
  one for the plain registers of its column and one for its clock gates. Where a column holds more than 16 clock
  gates, its gate root (a BUFx16f) drives one BUFx12f for each group of at most 16 gates by location, placed at the
  group's centre, and these drive their gates without a tree. Built by the tree builder, the 142 gates of the
  middle column took five levels, and their registers came 130 ps after the partitions'.
* Clock gates. A gate of at most 20 registers is made an ICGx4 and drives them without a tree, because the tree
  builder puts two levels under even a handful of registers. The tree builder grows a tree below each register
  root, below each larger clock gate and on ``csr_clk``, and nothing above them.

Inside the partition the pin drives the same kind of tree along the logic band, 28 um below the spine-facing edge,
to eight taps 22.8 um apart, each with a root for the plain registers and one for the clock gates of its column.
The tree builder grows trees below them and below each gate, with every clock net held to M5 and M6. A clock gate
whose registers number more than 48 is split into clones with the same inputs, one for each group of at most 48
registers by location, placed at the group's centre. Before this, a memory-queue entry of 256 registers spread
over the partition's width under one gate and came last. At the top a group never spans a spine memory: the
registers on each side of a memory (west, east, below or above it) are grouped apart, so that no gated tree crosses
a memory where only M6 runs over it. At both levels every clock gate stands at the centre of its
registers before the tree is built, because placement leaves a gate beside its enable logic. At the top, once the
tree is built, a leaf whose registers span more than 30 um is split into buffers of its master on the same net, one
for each group by location, and a leaf buffer more than 15 um from its registers moves to them. A staging row's 12
tag registers follow their bits' read multiplexers and spread over up to 107 um, and the tree builder left leaves
of 6 of them over up to 75 um, which missed the clock-pin slew at TT.

Stage budget
~~~~~~~~~~~~

Cell delay dominates at SS over these lengths, so the trunk has few stages: with a repeater every 47 um the
partition pins were reached 61 ps later than with one repeater halfway along the spine. The figures are from the
placed database with the rules' clock wire parasitics (``runs/top_clock_tree.rst``).

==============================================  ========  ========  ==========================================
stage                                           SS (ps)   FF (ps)   covers
==============================================  ========  ========  ==========================================
pin to ``clock_trunk_0``                        82        43        the GPU's driver (modelled as BUFx2) and
                                                                    150 um of M7
``clock_trunk_0`` to ``clock_centre``           130       74        two stages over 243 um of M6
``clock_centre`` to the partition pins          52        34        one stage, 99 um of M6 and 29 um of M7
**partition pin**                               **264**   **151**
partition pin to registers and macro clocks     320                 at most: tap tree, leaf trees, matched gates
margin                                          6
insertion delay limit                           590                 the specification's
==============================================  ========  ========  ==========================================

In the placed partition the group means lie between 289 and 313 ps after its pin and the bank macros between 298
and 309 ps, so the partition takes about the 320 ps of its row and the margin is thin. The spine's taps are reached
about 80 ps after ``clock_centre``, and their leaf trees are shallower than the
partition's, so the spine's registers would arrive well before the partitions'. Delay buffers are added to the
spine's groups after the tree builder, never to the partitions, as described below.

Skew
~~~~

==============================================  ===========  =============================================
share                                           value (ps)   covers
==============================================  ===========  =============================================
within a partition                              50           registers and bank macro clock pins
between the spine's groups and the partitions   40           group means, within half a delay buffer
margin                                          10
skew limit                                      100          the specification's, over every sink
==============================================  ===========  =============================================

The groups are matched after the tree builder at both corners, by ``flow/scripts/clock_levels.tcl``. A group is the
set of registers behind one root or one clock gate, and its arrival is the mean of its registers' arrivals with
placed parasitics. Delay buffers (BUFx4) go behind a group's root or gate while a whole buffer still fits below the
target at both corners, counted in buffers at each corner, since wires and cells scale differently from SS to FF.
No group is moved past its target, so a matched group ends at most one buffer (about 23 ps at SS) early.

* In the partition the target is the latest group. Each gated group and the plain registers are matched to it. Each
  bank macro then hangs on a buffer of its own, fed from the register tree beside it, and moves one level up the
  tree while it arrives more than 10 ps after the registers' mean.
* At the top the target is the partitions' registers, whose arrival is their pin's plus the partition's mean
  register latency, which is written with its timing views at the slow and the fast corner. The taps' plain
  registers are matched first. Each tap's gate root then takes the delay that its latest gated group still lacks,
  and each gate takes the rest on its clock input, so that the gate's clock is as late as its registers allow. With
  that delay behind the gate instead, the gates whose enables came from ``ls_ready`` with 450 ps left (the load/store
  output register's, and the skid's before the skid took every grant) missed setup by up to 22.3 ps after global
  routing. The spine's memories hang on the register trees in the same way as the banks, and
  a memory that arrives before the partitions' registers gets delay buffers up to them, since the time is lost on
  its inputs (a staging macro 40 ps early missed setup on its address by 122 ps).
* At the top, delay buffers only bring a group later, and some gated groups stay late after the match: the eastern
  staging macro's rows, whose tag registers spread from the spine into the SW/SE channel, came 25 to 31 ps after
  the partitions' registers. Once the tree stage's own repair is done, each gated group more than 15 ps after them
  has its gate and the tree builder's buffers under it on SLVT twins, which keep the outline and pins
  (``flow/exec_cluster/clock_tree_post.tcl``); in run Q that took 24 groups 12 to 17 ps earlier by the estimate.
  Global routing repairs the timing that this changes.

Only data registers sit behind clock gates. Every valid, state and reset-carrying flop of both levels is on an
ungated branch, so a synchronous reset acts in every cycle, whatever the enables are doing.

The tree builder balances gated branches against plain ones only coarsely: built as one tree, a partition's gates
landed 126 to 262 ps after its pin and its registers spread over 80 ps. Clock gates are ICGs behind the
``clock_gate`` wrapper, with SE tied to ``scan_en`` so that all flops shift in ``shift`` mode. ``csr_clk`` has a
separate small tree from its north pin to the front end.

Power
-----

The partition uses the kit's M1 and M2 rails and M5 and M6 straps, with its supply pins on the M6 straps (0.288 um
wide, 5.4 um apart for each net). The top adds rails and straps in the spine, M7 lines that join the partitions'
pin straps and the spine's M6 straps to an M8 and M9 mesh over the whole die, and makes the M9 straps its supply
pins. The grid is built by ``flow/exec_cluster/pdn.tcl`` in the floorplan stage. Over each staging macro the
spine's M6 straps are cut back to 1 um past the macro's ends (``flow/exec_cluster/pdn_ends.tcl``), all but the VDD
and VSS pair nearest its middle, since M6 is the only layer on which the east end's buses cross the macros. The macros take
their supply from the M5 straps over them, which reach that pair or the M6 straps in the channels above and below
within about 12 um. Cut at the macro's edge, the straps' ends and the macro's M4 obstruction met the wires that
leave M6 there, and 21 shorts and spacing violations outlasted the detailed router. With every strap over the macros cut, the current ran up to 23 um along M5 and VSS dropped
2.53% there in a probe.

==========================  ===========  ===============
level                       IR share     at 0.70 V
==========================  ===========  ===============
partition                   0.6%         4.2 mV
top                         2.4%         16.8 mV
block                       3.0%         21.0 mV
==========================  ===========  ===============

The specification's 3% per rail is split between the levels because their drops add. The drop inside a
partition is small, while the mesh must carry the whole block from the feed points. Each bank macro is analysed at
6 mW and each top macro at 3 mW on top of its own workload power. The workload's power run gives 408 mW in all, or
583 mA per rail at 0.70 V: 124.6 mA for each partition (87.2 mW), 12.3 mA for each queue macro and 8.3 mA for each
staging macro. The top's feed points stand for the GPU's bump array above the core, a 50 um checkerboard of VDD and
VSS bumps with 16 um pads. Each bump is entered as the points on the M9 straps of its net under its pad, on the
pad's centre line. The partition is analysed fed at its M6 pins.

The sign-off analysis draws each partition's current at one node tied to its pin straps on the partition's
vertical centre line (x = 94.524 um in the west column, 293.34 um in the east). Each pin strap therefore takes about
4.6 mA at one point, and the grid above that line sets the partitions' drop.

The levels' drops add only where a partition's cells are. A cell of the top's own logic, the queue and staging
macros included, sees the top's drop alone, and for it the specification's 3% is the whole limit. The sign-off
configuration holds the whole top to the 2.4% share, which is stricter than the specification there.

===========================  ==================  ==================  ==============================
where (sixth pass, probe B)  top's VDD drop      partition's own     sum against 3%
===========================  ==================  ==================  ==============================
partition pin node           14.5 mV (2.08%)     0.40%               2.48%
spine cells                  17.8 mV (2.54%)     none                2.54%
queue macro ``g_sched[0]``   18.9 mV (2.70%)     none                2.70%
===========================  ==================  ==================  ==============================

The drop at the queue macro splits into 11.8 mV on M9, 1.2 mV on M8, 3.4 mV on M5, 0.8 mV on V4 and 0.8 mV on M4,
traced along the branch that brings it the most current (``ir_layers.py``). The queue macros stand in the spine,
midway between two rows of VDD bumps 100 um apart, and the worst of them lies 30 um west of the first column, so
the mesh takes most of it. A second pair of M5
straps between each pair over the queue macros took 1.6 mV off in a probe of the grid, which would leave about
17.3 mV (2.47%) in sign-off, still above the share.

Top grid
~~~~~~~~

=========  ==========  ==================  ==================================================================
layer      width (um)  pitch per net (um)  placement
=========  ==========  ==================  ==================================================================
M1, M2     0.018       row                 rails on the spine's rows
M5         0.12        2.7                 spine
M6         0.288       5.4                 spine
M7         0.032       2.048               middle track of every fourth group of four, VDD and VSS in turn
M7         0.032       0.256 to 0.768      over the partitions, middle track of every group
M8         0.48        1.04                horizontal, whole core, 0.04 um apart
M9         0.48        1.04                vertical, whole core, 0.04 um apart, supply pins
=========  ==========  ==================  ==================================================================

M8 and M9 carry only supply straps. Below 0.5 um of width the technology's spacing table asks 0.04 um between
straps, so each layer is 92% metal and each net's sheet resistance is 0.401 x 1.04 / 0.48 = 0.87 ohm a square in
the strap direction, against 2.0 with the earlier 1.6 um straps every 8 um. The straps are centred in the core, so
none reaches past it and every M7 line continues through its last V7 via. The V7 arrays under a 0.48 um strap keep
29 nm of M7 at the line ends (V7.M7.EN.1 asks 11 nm). M8 to M9 vias use a cut pitch of 0.114 um.

On M7 every fourth track is reserved, and the grid generator drops a line next to a reserved track. A supply line
can therefore take only the middle track of a group, at 0.032 um, and a wider strap would not keep its spacing to
the reserved tracks. In the spine the top keeps one line on every fourth group, the groups that the pin placement
leaves free. Over each partition a grid of its own puts a line on the middle track of every group, so that the pin
straps get a via of their net at most 0.39 um from any point. Two corridors keep the spine's pattern, 1 um either
side of the M7 pins: the register port on the north edge (x = 179.9 to 207.8 um) and the clock pin on the south edge
(x = 3.7 to 5.8 um), where the pin's own net runs north over the SW partition. V6 vias
use a cut pitch of 0.078 um.

=====================  =============  =============  ==============
M7 tracks (6,060)      reserved       supply lines   left to signals
=====================  =============  =============  ==============
spine                  1,515 (25%)    377 (6.2%)     4,168 (69%)
over the partitions    1,515 (25%)    1,388 (22.9%)  3,157 (52%)
=====================  =============  =============  ==============

Over a partition the top routes only the register port and the clock trunk, both in their corridors, and in the
spine the routed top used 6.3 mm of M7 in all.

Drop by layer
~~~~~~~~~~~~~

The sign-off files give the current in every resistor of the solver's network. With the resistances of the same
network (``write_pg_spice``), each resistor's drop is known, and a shortest-path walk from the feed points over
those drops gives every node its drop (``flow/exec_cluster/ir_layers.py``). The split below is taken along the
branch that feeds the queue macro most current, and above the partition's centre line level by level.

=====================  ===============  ===============  ===============  ===============
level                  VDD, queue       VDD, queue       VSS, SE          VSS, SE
                       macro, before    macro, estimate  partition,       partition,
                                                         before           estimate
=====================  ===============  ===============  ===============  ===============
M9, V8 and M8 mesh     24.3             10.5             19.9             8.6
V7                     0.2              0.2              0.4              0.4
M7                     4.6              0.6              8.7              1.1
V6                     0.2              0.2              1.1              0.5
M6 (pins)              0.4              0.4              0.9              0.4
V5 and M5              6.6              3.3
V4                     1.6              0.8
M4 (macro pins)        3.0              1.5
total (mV)             40.8             17.5             31.0             11.0
=====================  ===============  ===============  ===============  ===============

The estimate scales each part from the sign-off run. The mesh follows its sheet resistance (x 0.43). An M7 line
runs at most 0.52 um to the next M8 strap of its net instead of up to 4 um. Over a partition the pin strap has
four times as many vias, and the nearest one is at most 0.39 um from the feed point instead of 0.69 to 0.85 um for
VDD. Twice as many M5 straps halve the current in each and in each V4 via, and the centre of a queue macro is at
most 1.35 um from a strap instead of 2.7 um.

The VDD estimate at the queue macros stays above the share. The four queue macros draw 49 mA at the west end of the
spine, next to a VSS bump, and the nearest VDD bumps are 35 to 60 um away, so the mesh alone takes about 10.5 mV
there.

Probe of the grid
~~~~~~~~~~~~~~~~~

``flow/exec_cluster/pdn_probe.tcl`` builds the grid again on the routed top (signal wires removed) and runs the
grid generator's own checks and ``check_power_grid`` on both nets. ``bumps.tcl`` writes the feed points of the new
straps, and ``flow/exec_cluster/pdn_drop.tcl`` runs ``analyze_power_grid`` as sign-off sets it up, with the power
run's instance figures plus the macros' own. Run on the routed grid, the probe gives the sign-off figures
(40.8 mV, 5.82% for VDD).

=========  ==================  ==================  ==========================================
net        sign-off, before    probe, new grid     worst place
=========  ==================  ==================  ==========================================
VDD        40.8 mV (5.82%)     22.9 mV (3.27%)     queue macro ``g_sched[0]``, west end
VSS        31.0 mV (4.43%)     13.7 mV (1.96%)     queue macro ``g_sched[0]``, west end
=========  ==================  ==================  ==========================================

Over the partitions the probe reads 14.1 to 16.1 mV on VDD (``u_part_nw`` worst, 2.29%) and 10.4 to 10.9 mV on
VSS, against 31 to 32 mV before. VSS meets the top's share everywhere. VDD meets it over the partitions only
narrowly and misses it at the queue macros.

In the probe with the dense mesh the solver puts every cell of the spine 14 mV lower than the currents of its own
resistors give, by the same amount from one end of the spine to the other. With 0.96 um straps 0.5 um apart the
two agree. The difference is not explained, and the spine's VDD figure of the probe is the one that sign-off will
read.

The partitions' M7 lines end just past the partitions' spine-facing edges, inside an M8 strap, and the grid
generator puts a V7 array flush with many of those ends, whose last cut keeps less than 11 nm of M7 beyond it (342
such cuts in the probe). After the grid is built, ``flow/exec_cluster/pdn_ends.tcl`` removes every V7 array that is
flush with the end of an M7 line. Each line keeps an array at every other M8 strap that it crosses.

Manufacturability rules
-----------------------

One script makes the rules at build time from the installed technology LEF and only tightens the kit. Its output is
read by the floorplan, placement, clock and routing steps of both levels.

* Every fourth M7 track over the whole die is free. Tracks are numbered on the M7 grid from the die's west edge
  (pitch 0.064 um from the LEF, first track at x = 0.016 um as the database's track grid places it), and tracks
  0, 4, 8 and so on get a routing blockage of wire width. The rule binds the top, since the partition routes no M7.
* Every master with five or more signal pins (pins other than power and ground in its LEF) gets one site (0.054 um)
  of placement padding on each side. Scan flops (``SDFH``, five signal pins) are included.
* The clock trunk from the ``clk`` pin to the partition pins is held to M6 and M7, and the clock nets from each
  partition pin to its clock gates to M5 and M6.

A net of the clock trunk leaves its two layers only where it reaches a pin, in an access stub on one of the pin's
own layers and in the via stack from the stub up to the clock layers. The stub stays within 0.5 um of the pin. On
the layers between the stub and the clock layers only the pads of the stack's vias may stand, over the stub and at
most 0.1 um long, which covers the via enclosures and the kit's minimum-area patches (0.083 um on M4). Any other
wire of such a net off its layers is a violation, however short.

The LEF gives the M7 pitch but not its offset, so the script takes the track grid from the database. A check script
reads each routed database and counts the violations of each rule. It must report zero for each.

Scan
----

Scan flops replace all flops after floorplan, and chains are stitched by location after global placement. A chain
holds at most 350 flops and stays within one partition or within the top. ``exec_pkg`` declares 24 chains per
partition and 32 at the top, and the scan ports are declared in the RTL so that LEF and RTL agree. The block
therefore has 128 scan inputs and 128 scan outputs (32 + 4 x 24). The top had 24 chains until the merge units and
holding registers of the east end added about 2,450 flops, after which 9,717 flops needed 28. The staging's head
tag registers brought the top to 9,741, and the copies of the load-return tag to 9,753.

==========  ======  ==============  ================  ===============
level       chains  capacity        flops             flops a chain
==========  ======  ==============  ================  ===============
partition   24      8,400 flops     7,099             295 or 296
top         32      11,200 flops    9,753             312 or 313, and 79 on ``csr_clk``
==========  ======  ==============  ================  ===============

The top's ``csr_clk`` flops go on a chain of their own, so that no chain mixes the two clocks. The stitching script
shares the chains out between the clock domains by their flop counts, cuts each domain's flops into strips by x, and
runs each chain down the west half of its strip and back up the east half, so that both ends lie near the scan pins.
No chain ends on a synchronizer's first stage. The script writes the order of every chain next to the database, and
the scan shift simulation checks each chain's length and polarity against it (every ``SDFH`` inverts).

The scan ports carry data only in ``shift``, where they are timed at 100 MHz. In ``func`` their setup paths are
false and their hold paths stay. With ``scan_en`` at 0 no scan flop selects its SI input, and a scan input drives
nothing else, which the ``scan-ports`` check shows on each routed database. A scan output is sampled only in shift.
Timed in ``func``, the chains that end in the east half of the top missed the 500 ps port delay by up to 273 ps on
their way to the west edge.
