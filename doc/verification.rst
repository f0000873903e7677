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
bit is clear, except in the phases that test the opposite.

The load-store unit model takes beats on ``ls_`` with a random ``ls_ready``, counts credits from 0 at reset, and
returns both beats of each load with its tag after a random latency and in any order. The load data is a fixed hash
of the address, so that the model can predict it.

The reference model (``model/exec_model.sv``) executes each warp's ops in program order as the ports accept them and
predicts every ``ls_`` beat of the warp, tag and data. The bench checks each beat against the model in the warp's
order, checks that the beats of one load or store follow one another, and after each phase reads ``ISSUED0`` to
``ISSUED3`` and ``LOADS`` back against the ops and beats that it sent. Port rules are checked in every cycle: outputs
during and after reset, the 128 credits after reset, ``ready`` with ``dec_full`` obeyed, ``ls_`` beats held until
taken, and the register port's handshake.

Runs
----

======================  ==========================================================================================
run                     phases
======================  ==========================================================================================
``+test=workload``      the sustained workload below; prints ``FIGURE lane_ops_per_cycle`` and fails below 27.2
``+test=random``        random programs at short and long load latency, few registers for read after write through
                        the banks, wide latency spread with counters read under traffic
``+test=kernels``       latency of a lone store and of a dependent chain, slot release by an idle warp, ALU-only
                        kernel of 48 ops on all 32 warps with no loads, release beside a busy slot in each slot, ORF
                        read right after its write, one warp alternating over both ports, bank contention, ALU
                        corner values
``+test=loads``         every warp of a partition waiting on a load, return beats around the swap cycle, loads
                        consumed in the next strand after ORF-producing ops (short and long latency), a
                        credit-limited burst that fills all 128 staging entries, swaps with ops in flight
``+test=registers``     reset values, every register with every pattern, unmapped addresses, a write against an
                        event in one cycle, counters under traffic, counter wrap
``+test=resets``        ``rst_n`` with returns staged and with a store half sent, register accesses at each point
                        of ``rst_n`` and ``csr_rst_n``, the first access after each reset, ``rst_n`` alone in
                        mid-traffic
``+test=backpressure``  ``dec_full`` ignored, issue stopped with ``dec_full`` following the queues, a warp holding a
                        port with its queue full while other warps pass, each partition enable, returns with issue
                        stopped
======================  ==========================================================================================

The review findings R1 to R10 are covered by the phases named in the Design review chapter. The runs take about 10 s
of simulation together.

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
load latency                   40 to 120   cycles, uniform; ``ls_ready`` high 95% of cycles
=============================  ==========  ===================================================================

The LRF share follows "A Compile-Time Managed Multi-Level Register File Hierarchy" (Gebhart, Keckler, Dally,
MICRO-44), section Breakdown of Register Accesses, and the strand rules its section Allocation. With one ORF entry
per thread the workload reaches 27.67 lane operations per cycle, 86.5% of the peak.

Not covered
-----------

The bench does not reach inside the block, so the nine-cycle latency from a partition's op port to its first result
beat is not measured directly. The nearest check is the lone store, which takes 14 cycles from the west port to
``ls_`` and must take at most 24. The order of ``ls_`` beats between warps is free and is not checked. Scan shift and
the four-state simulation are separate scripts of the next milestone.
