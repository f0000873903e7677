Bench and mutants
=================

The bench was run through ``signoff run signoff/exec_cluster.toml --only lock,design,bench`` as the RTL came in. The
first runs failed on every test, and each failure was traced at the ports to a rule of the Interface chapter.

===================================================  ==================================================================
symptom at the ports                                 cause and fix
===================================================  ==================================================================
store addresses built from the thread ID off by      the partition had no way to know its number; ``cfg_partition``
``0x180`` in warps 8 to 31                           added, tied by the top on each instance
all partitions stop issuing with ops queued and      warps whose programs ended inside a strand kept their slots, as the
all load returns back                                architecture requires; the bench now ends every batch of a warp's
                                                     ops with an ``eos`` op, and the Interface chapter states the rule
both ports stuck after issue restarts, with one      an op whose warp's queue was full held back younger ops of other
warp ignoring ``dec_full``                           warps of its partition; the ingress now lets them pass, and the
                                                     Interface chapter says so
``dec1_ready`` low two cycles with ``dec_full``      both ports streaming to one partition share its queue's single
obeyed                                               write port; the Interface chapter now bounds it at 3 cycles and
                                                     the bench checks that bound
===================================================  ==================================================================

After these fixes all seven runs pass, in about 10 s of simulation:

::

    PASS  bench        11 of 11 items passed, 268 s
    figures: bench_lane_ops_per_cycle=27.67 bench_store_latency_cycles=14 bench_staging_peak_entries=124

The first mutant run missed the bar for mutants over all modules:

::

    FAIL  mutants      1 of 2 items passed, 626 s
            fail all: 80 % (at least 85), 24 of 30 caught

Two survivors showed cases that no phase reached: a slot that is never released while the other slot is busy
(``exec_slot``, the activate term of the release condition) and the ingress rule above (``cluster_dec_ingress``).
Phases were added for both, and a third that reads an ORF entry right after its write, aimed at the ORF bypass
survivor. The second run met both bars:

::

    PASS  mutants      2 of 2 items passed, 790 s

Of the survivors left, the ORF bypass select stuck at 1 and an opcode bit of the ALU decode change no output (the
first loads an operand register that E1 ignores for the LRF, the second changes only reserved opcodes), though the
tool did not prove it within its time. An extra bank-3 read request, an IB shift constant and, in control, the
slot-wait set on a load return remain without a test that shows them.

Not run: coverage (it joins CI at RTL freeze), the partition's own mutant draw, gate-level simulation.

Partition's own draw
--------------------

The partition's function checks (``signoff run signoff/exec_partition.toml -j 2 --only lock,design,bench,mutants``)
on commit 1001c90 met both bars with six survivors:

::

    PASS  mutants      2 of 2 items passed, 641 s
            all: 90 % (at least 85), 27 of 30 caught
            control: 85 % (at least 70), 17 of 20 caught

A phase of the loads run in which a strand reads its own load was added for the survivor of ``exec_slot.sv`` line
116, which left the long-latency bit of the head op's operand B set and held the slot for good. The same checks on
commit ff95ae2 caught it in that phase:

::

    PASS  bench        10 of 10 items passed, 443 s
    PASS  mutants      2 of 2 items passed, 670 s
            all: 93.333 % (at least 85), 28 of 30 caught
            control: 85 % (at least 70), 17 of 20 caught
    figures: bench_lane_ops_per_cycle=28.04 bench_store_latency_cycles=16 bench_staging_peak_entries=128

The top's bench (``--only lock,design,bench``) passed on the same commit with 28.04 lane operations per cycle. The
five survivors left and the reasons why four of them need no test are in the Verification chapter, section Mutant
tests.
