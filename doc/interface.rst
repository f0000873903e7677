Interface
=========

The execution cluster (``exec_cluster``) takes decoded warp instructions on its west edge, runs them on four
partitions (``exec_partition``) of 8 warps each, and exchanges load and store beats with the load-store unit on its
east edge. A register port on the north edge holds enables and event counters. This chapter defines everything that
can be seen at the ports, so that the block can be verified from it. Package ``exec_pkg`` holds the same field
positions and codes.

Warps, threads and registers
----------------------------

The block holds 32 warps of 16 threads. Warp ID bits [4:3] select the partition (0 SW, 1 SE, 2 NW, 3 NE) and bits
[2:0] give the local warp within it. Each thread has 64 registers of 32 bits in the main register file (MRF). A warp
instruction runs over two beats: beat 0 carries threads 0 to 7 and beat 1 threads 8 to 15. Lane ``l`` of a partition
serves thread ``l`` in beat 0 and thread ``l + 8`` in beat 1. A 256-bit beat holds thread ``8 * beat + l`` in bits
``32 * l + 31`` to ``32 * l``.

Besides the MRF each thread sees two small files while its warp holds one of the partition's two active slots:

* the last-result file (LRF), one entry, which every ALU op writes with its result;
* the operand register file (ORF), ``ORF_ENTRIES`` entries (1 in this build), written by an ALU op whose ``worf``
  bit is set.

LRF and ORF contents are valid only inside the strand that wrote them. A strand is a run of ops of one warp that
ends with an op whose ``eos`` bit is set. The compiler passes every value that crosses a strand boundary through the
MRF, and a strand never reads the destination of a load issued inside itself. A program that breaks either rule gets
undefined values from the LRF, ORF or that register, and nothing else in the block is affected.

A warp keeps its active slot while it is inside a strand, since the slot's LRF and ORF contents are live. A front end
must therefore end each run of a warp's ops that may be followed by a pause with an op whose ``eos`` bit is set.
Otherwise the warp holds its slot until its strand goes on, and other warps of its partition may wait for it.

Op format
---------

An op is 64 bits.

============  ===========  =========================================================================
bits          field        meaning
============  ===========  =========================================================================
63:60         ``opcode``   operation, see the next table
59            ``eos``      last op of a strand
58            ``wmrf``     ALU ops: write the result to MRF register ``dst``
57            ``worf``     ALU ops: write the result to ORF entry ``orf_dst``
56:55         ``orf_dst``  ORF entry written, below ``ORF_ENTRIES``
54:49         ``dst``      MRF destination register (ALU ops with ``wmrf``, and loads)
48:47         ``s0_loc``   location of operand A
46:41         ``s0_idx``   index of operand A
40:39         ``s1_loc``   location of operand B
38:33         ``s1_idx``   index of operand B
32:31         ``s2_loc``   location of operand C
30:25         ``s2_idx``   index of operand C
24:0          ``imm``      immediate, sign-extended to 32 bits
============  ===========  =========================================================================

========  ======  =======================================================
``loc``   name    value of the operand for each thread
========  ======  =======================================================
0         MRF     MRF register ``idx``
1         ORF     ORF entry ``idx[1:0]``, below ``ORF_ENTRIES``
2         LRF     the LRF entry, ``idx`` ignored
3         IMM     ``imm`` when ``idx[5]`` is 0; the thread ID ``{warp[4:0], thread[3:0]}`` when ``idx[5]`` is 1
========  ======  =======================================================

==========  ======  ===================================================================================
``opcode``  name    operation (A, B, C are the operands; shifts use ``B[4:0]``)
==========  ======  ===================================================================================
0           ADD     A + B
1           SUB     A - B
2           AND     A & B
3           OR      A | B
4           XOR     A ^ B
5           SLL     A << B
6           SRL     A >> B, logical
7           SRA     A >> B, arithmetic
8           SLT     1 when A < B as signed numbers, else 0
9           SLTU    1 when A < B as unsigned numbers, else 0
10          SEQ     1 when A equals B, else 0
11          SEL     B when A is not 0, else C
12          LD      load: address A + B, result to MRF register ``dst`` on return
13          ST      store: address A + B, data C
14, 15      none    reserved, never sent; the block's behaviour is undefined
==========  ======  ===================================================================================

Opcodes 0 to 11 are ALU ops. Every ALU op writes its result to the thread's LRF, and also to the ORF and the MRF
when ``worf`` and ``wmrf`` are set. Loads and stores write neither file, and their ``wmrf``, ``worf`` and ``eos``
rules are the same as for ALU ops except that ``wmrf`` and ``worf`` are ignored. Operands that an op does not use
(C for ops other than SEL and ST) are not read, and their locations place no constraint on the op.

Within one warp the result of every op is the one that sequential execution in program order gives. Program order
is the order in which the west ports accept the warp's ops. An op may read any location written by the op just
before it.

West edge: decoded operations
-----------------------------

==================  =====  =====  ===========================================================
port                dir    width  meaning
==================  =====  =====  ===========================================================
``dec0_valid``      in     1      an op is presented on port 0
``dec0_ready``      out    1      port 0 accepts it
``dec0_warp``       in     5      warp ID of the op
``dec0_op``         in     64     the op
``dec1_*``          \      \      the same for port 1
``dec_full``        out    32     registered per-warp queue status
==================  =====  =====  ===========================================================

An op transfers on a rising edge of ``clk`` at which ``valid`` and ``ready`` are both 1. Once ``valid`` is raised,
warp and op are held until the transfer. ``ready`` does not depend on ``valid`` in the same cycle.

The two ports share one ready. ``dec0_ready`` and ``dec1_ready`` are equal in every cycle, and are 1 only when both
ports can take an op, so two ops presented in one cycle always transfer together. This keeps program order for a
front end that presents a warp's older op on port 0 and the next on port 1. With separate readies, an op left
waiting on port 1 could transfer in the same cycle as a newer op of its warp on port 0 and be queued after it.

Each port holds up to two ops that wait for their partition's queue.

Program order. Ops of one warp are queued in the order of transfer. Two ops of one warp that transfer in the same
cycle are queued port 0 first. Of the ops held in the two ports for one partition, the oldest that can be
written goes first, and of two ops that transferred in the same cycle port 0 is the older. An op whose warp's queue
is full holds back later ops of its own warp and any op behind it in the same port. Ops of other warps in the other
port pass it, until its port holds two ops and the shared ready stops both ports.

Queue status. Each warp has a queue of 16 ops at the top. ``dec_full`` is registered: ``dec_full[w]`` is 1 in a
cycle when warp ``w``'s queue had 4 or fewer free entries, counting ops held in the port registers.
``dec_full[w]`` counts the ops as they stood just before the rising edge that starts the cycle, so an op that
transfers at that edge is counted from the next cycle. An op first presented in a cycle in which
``dec_full`` of its warp is 0 always finds room, and a front end that presents ops only in such cycles never sees
``ready`` held low by a full queue. ``ready`` can still fall while a port holds two ops for one
partition, because each partition's queue takes one op per cycle, oldest first. With ``dec_full`` obeyed
``ready`` is never low for more than 3 consecutive cycles, since a port's oldest op waits for at most the two older
ops of the other port. A front end must present an op only in a cycle in which ``dec_full`` of its warp is 0.
Ignoring it can stop both ports for good.

East edge: load and store beats
-------------------------------

==================  =====  =====  ===========================================================
port                dir    width  meaning
==================  =====  =====  ===========================================================
``ls_valid``        out    1      a load or store beat is presented
``ls_ready``        in     1      the load-store unit takes it
``ls_tag``          out    16     tag, see below
``ls_data``         out    256    eight 32-bit addresses or data words
``ld_valid``        in     1      a load-return beat is presented
``ld_tag``          in     16     tag of the beat, as sent with the load
``ld_data``         in     256    eight 32-bit data words
``ld_credit``       out    1      one credit returned to the load-store unit
==================  =====  =====  ===========================================================

``ls_`` follows the rules of the west ports: once ``ls_valid`` is 1, ``ls_tag`` and ``ls_data`` are held until
``ls_ready`` takes the beat.

A load sends two address beats, beat 0 and then beat 1. A store sends four beats: address beat 0, data beat 0,
address beat 1, data beat 1. The beats of one load or store follow one another on ``ls_`` with no beat of another
instruction between them, though ``ls_valid`` may fall between them. The beats of one warp leave in program order.
Between warps the order is free. Partitions are served in two levels of turns, one instruction at a time. SW and NW
take turns, SE and NE take turns, and the two pairs take turns. With beats waiting in all four partitions each sends
one instruction in four, and a partition whose pair partner has none waiting sends one in two.

==========  ==========================================================================
tag bits    meaning
==========  ==========================================================================
15:14       partition
13:11       local warp
10:5        destination register of a load; 0 for a store
4           beat (threads 0 to 7 or 8 to 15)
3           1 for a store
2           1 for a store data beat
1           1 on the last beat of the load or store
0           0
==========  ==========================================================================

Load returns are sent on credit. The load-store unit holds a credit count that starts at 0 when ``rst_n`` is
asserted. Each ``ld_credit`` pulse (1 for one cycle) adds one credit, and each beat sent with ``ld_valid`` spends
one. Sending without a credit is a protocol error. Only the beat so sent may be lost, and a load that loses a beat
never completes, so its destination register stays pending until the next reset. A load-return beat carries the tag
of the load's address beat of the same beat number, and the block uses bits 15:4 of it. Returns may come in any
order, interleaved between loads, at any latency. A return beat may come as soon as its own address beat has been
taken, so beat 0 can return before address beat 1 leaves. After ``rst_n`` is released the block returns 128 credits, one each cycle.
It returns one more for each staged beat that leaves the staging memory for its partition. Beats for one partition
leave at most one every four cycles, and beats for different partitions up to one a cycle. Each load's two return beats
write its destination register for threads 0 to 7 and 8 to 15.

North edge: register port
-------------------------

==================  =====  =====  ===========================================================
port                dir    width  meaning
==================  =====  =====  ===========================================================
``csr_clk``         in     1      register port clock, 200 MHz, asynchronous to ``clk``
``csr_rst_n``       in     1      register port reset, asynchronous, active low
``csr_req``         in     1      request level
``csr_ack``         out    1      acknowledge level
``csr_write``       in     1      1 for a write
``csr_addr``        in     8      register address
``csr_wdata``       in     32     write data
``csr_rdata``       out    32     read data, valid while ``csr_ack`` is 1
==================  =====  =====  ===========================================================

All register port signals are sampled and driven on rising edges of ``csr_clk``. An access is a four-phase
handshake. The requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, and holds them
until ``csr_ack`` rises. The block performs the access once and raises ``csr_ack``, with ``csr_rdata`` stable for a
read. The requester then drops ``csr_req``, and the block drops ``csr_ack``. A new request may start once
``csr_ack`` is 0. An access takes about 3 ``csr_clk`` and 3 ``clk`` cycles each way.

=======  =============  ======  ===========  ============================================================
address  name           access  reset        meaning
=======  =============  ======  ===========  ============================================================
0x00     ``CTRL``       RW      0x0000_00F1  bit 0 ``ENABLE``, bits 7:4 ``PART_ENABLE``; other bits read 0
0x01     ``CYCLES``     RW      0            ``clk`` cycles since ``rst_n`` was released
0x02     ``ISSUED0``    RW      0            warp instructions issued by partition 0 (SW)
0x03     ``ISSUED1``    RW      0            the same for partition 1 (SE)
0x04     ``ISSUED2``    RW      0            the same for partition 2 (NW)
0x05     ``ISSUED3``    RW      0            the same for partition 3 (NE)
0x06     ``CONFLICTS``  RW      0            bank-conflict cycles, summed over the partitions
0x07     ``SWAPS``      RW      0            slots swapped out on an outstanding load, all partitions
0x08     ``LOADS``      RW      0            load-return beats taken on ``ld_``, a lost beat included
=======  =============  ======  ===========  ============================================================

Other addresses read 0 and ignore writes. A partition issues ops only while ``ENABLE`` and its ``PART_ENABLE`` bit
are both 1. With issue stopped, the west ports still accept ops into the queues, and beats of ops already issued
still leave and return. Counters wrap at 2^32. A write loads the written value, and a write wins over an event in the
same cycle. ``ISSUEDp`` counts each op once, when it is issued to the lanes, so at rest it equals the number of ops
that partition ``p``'s warps have taken on the west ports. A bank-conflict cycle is a cycle in which a partition's
bank arbiter refuses a ready read or write; the counter adds one for each partition in each such cycle. A swap counts
only a slot vacated for an outstanding load, not a slot released to another warp.

Clocks and resets
-----------------

``clk`` (1.0 GHz) clocks everything except the register port front end. ``csr_clk`` is asynchronous to it. In scan
shift both are driven at 100 MHz. ``rst_n`` and ``csr_rst_n`` are asynchronous, active low, and each is synchronized
into its own domain with two flip-flops. Both clocks must run while their reset is asserted and for 3 cycles after
it is released. Each reset must be held low for at least 3 cycles of its own clock.

Reset of ``clk`` alone (``rst_n``).
  All queues, active slots, partitions and staged load returns are emptied, and ops in them are lost. The registers
  return to their reset values. ``dec0_ready``, ``dec1_ready``, ``ls_valid`` and ``ld_credit`` are 0 and
  ``ld_valid`` is ignored from the third ``clk`` cycle after ``rst_n`` is asserted until the third cycle after it is
  released, the delay of the synchronizer and the output registers. Counted in rising edges of ``clk``, the outputs
  are at these values from the fourth edge after ``rst_n`` falls through the second edge after it rises.
  ``dec_full`` is 0 over the same cycles. The load-store unit is reset by the same ``rst_n``. It holds
  ``ld_valid`` low from the assertion, since the block still takes returns for two cycles, drops its credits and any
  partial group of store beats, and cancels every load it has accepted, including a load of which only address beat 0
  was taken. It never returns a beat for a load accepted before the reset, because such a beat carries a tag that
  names a register of work started after it. After release the block returns 128 credits and accepts ops. An
  access that the ``clk`` side performs by the second ``clk`` edge after ``rst_n`` falls comes before the reset, so a
  write is cleared by it, although its ``csr_ack`` can rise up to 3 ``csr_clk`` cycles later. A later access is held
  and performed once the reset has ended.

Reset of ``csr_clk`` alone (``csr_rst_n``).
  The register port front end and the ``clk`` side of its handshake are reset. ``csr_ack`` is 0 from the third
  ``csr_clk`` edge after ``csr_rst_n`` falls until the first access after the release, and an access in progress is
  abandoned, with a write performed or not. Registers keep their values and the ``clk`` domain runs on.
  The requester is reset with the same ``csr_rst_n`` and starts a new access only after release.

Reset and test
--------------

==================  =====  ======  ===========================================================
port                dir    width   meaning
==================  =====  ======  ===========================================================
``clk``             in     1       main clock, southwest corner
``rst_n``           in     1       main reset, asynchronous, active low
``scan_en``         in     1       scan shift enable
``scan_in``         in     128     scan chain inputs: 32 for the top, 24 for each partition
``scan_out``        out    128     scan chain outputs
==================  =====  ======  ===========================================================

``scan_en`` is 0 in functional operation. Chains are stitched after placement. In the RTL ``scan_out`` is 0.
Chain ``32 + 24 * p + c`` is chain ``c`` of partition ``p``.

Partition ports
---------------

``exec_partition`` sits with all its ports on its spine-facing edge. Every port is registered inside the partition,
and the top registers both ends. The top drives ``rst_n`` from a register, synchronous to ``clk``.

==================  =====  =====  ======================================================================
port                dir    width  meaning
==================  =====  =====  ======================================================================
``clk``             in     1      main clock
``rst_n``           in     1      synchronous reset, active low
``op_valid``        in     1      an op for a slot
``op_slot``         in     1      slot of the op
``op_warp``         in     3      local warp of the op
``op_data``         in     64     the op
``op_credit``       out    2      per slot: one IB entry freed by an issue (1 for a cycle)
``act_valid``       in     1      a slot activation
``act_slot``        in     1      slot activated
``act_warp``        in     3      local warp that takes the slot
``act_release``     in     2      per slot: the top asks for the slot back (level)
``swap_valid``      out    1      a slot was vacated
``swap_slot``       out    1      slot vacated
``warp_waiting``    out    8      per local warp: a load of the warp is outstanding
``mem_valid``       out    1      a load or store beat
``mem_ready``       in     1      the top takes it
``mem_tag``         out    14     bits 13:0 of the east tag
``mem_data``        out    256    addresses or data
``ret_valid``       in     1      a load-return write
``ret_ready``       out    1      the partition takes it
``ret_warp``        in     3      local warp
``ret_reg``         in     6      destination register
``ret_beat``        in     1      beat
``ret_data``        in     256    data
``cfg_enable``      in     1      issue allowed
``cfg_partition``   in     2      partition number, tied by the top (0 SW, 1 SE, 2 NW, 3 NE)
``evt_issue``       out    1      an op was issued (1 for a cycle)
``evt_conflict``    out    1      a bank-conflict cycle
``evt_swap``        out    1      a slot was vacated for an outstanding load
``scan_en``         in     1      scan shift enable
``scan_in``         in     24     scan chain inputs
``scan_out``        out    24     scan chain outputs
==================  =====  =====  ======================================================================

Slots. A slot is empty after reset. ``act_valid`` gives it a warp, empties its instruction buffer (IB) and marks it
at a strand start. An op arriving for an empty slot, or whose ``op_warp`` is not the slot's warp, is dropped. When
``act_valid`` and ``op_valid`` come in one cycle the activation acts first. The top holds 4 credits for each slot,
sets them to 4 at activation, spends one for each op sent, and gets one back with each ``op_credit`` pulse. An issue
frees one IB entry and pulses ``op_credit`` of its slot, and the top then advances the warp's commit pointer. An
``op_credit`` pulse of a slot never comes later than the ``swap_valid`` that vacates the slot.

Swap. When the head op of a slot is at a strand start and its warp has a load outstanding, the slot is vacated: the
IB is flushed and ``swap_valid`` and ``evt_swap`` pulse. Inside a strand, an op that needs a register with a load
pending waits in place.

Release. While ``act_release`` of a slot is 1, the partition vacates the slot at the first cycle in which it is at a
strand start with an empty IB, and pulses ``swap_valid`` without ``evt_swap``. The top then treats it as a swap. ``act_release`` of an empty slot
is ignored, since it can stay 1 for a few cycles after the slot is vacated.

On every vacate the top sets the warp's send pointer back to its commit pointer, so every flushed or dropped op is
sent again, and the warp becomes eligible again once it has ops queued and ``warp_waiting`` is 0.
``warp_waiting[w]`` is derived each cycle from the scoreboard and is 1 while any load of warp ``w`` has a return
beat outstanding.

Latency. An op accepted at ``op_`` that finds its slot free and no register pending writes its first result beat
within 9 cycles, barring bank conflicts.

``mem_`` and ``ret_`` are valid/ready ports with the rules of the west ports. ``ret_ready`` can fall while the
partition's bank write queue is full. A beat taken on ``mem_`` is presented on ``ls_`` three cycles later at the
earliest, and a load-return beat accepted on ``ld_`` is presented on its partition's ``ret_`` port four cycles later at
the earliest.

Requests that meet
------------------

=============================================================  ============================================================
case                                                           outcome
=============================================================  ============================================================
both west ports presented in one cycle                         both transfer or neither; ``dec0_ready`` equals ``dec1_ready``
both west ports, one partition, one cycle                      both transfer when there is room; port 0 is queued first
both west ports, one warp, one cycle                           port 0's op comes first in program order
an op waits in one port while the other port takes a newer     the older op is written to the queue first, unless its
op for the same partition                                      warp's queue is full and the newer op is of another warp
``dec_full`` of a warp rises while its op is presented         the op is taken; the threshold leaves room for it
a load return and an operand read on one MRF bank              the partition's arbiter orders them; results are as in
                                                               program order, the return write within a few cycles
a queued MRF write against new reads of its bank               a write that has waited one cycle goes first
an op in flight to a slot that is vacated                      dropped at the partition and sent again later
an activation and an op for one slot in one cycle              the activation acts first
staging write and drain read of one staging macro, one cycle   the write goes to the other macro, or the read waits a cycle
a load return beat in the cycle its warp is swapped            ``warp_waiting`` follows the outstanding beats every cycle,
                                                               so the warp becomes eligible once both beats are written
a register access during ``rst_n``                             performed before the reset if the ``clk`` side performs
                                                               it by the second ``clk`` edge after ``rst_n`` falls,
                                                               otherwise held and performed after the reset ends
a register access during ``csr_rst_n``                         abandoned; the requester is reset too
a register write and a counter event in one cycle              the write wins
=============================================================  ============================================================

No port takes a transfer while the logic behind it is in reset.
