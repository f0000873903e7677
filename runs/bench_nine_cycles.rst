Nine-cycle latency in the bench runs
====================================

Every op to which the partition latency rule applies was measured in the seven runs of the bench, with
``nine_cycle_check`` bound into the four partitions by ``tb/inside/run.sh nine``. The definitions of acceptance, the
first result beat and a bank conflict are those of the Verification chapter, section Partition latency. The RTL was
that of commit 6ef8e86, and the figure of a run is its worst op over the four partitions.

======================  ======  =============  =======
run                     worst   ops measured   verdict
======================  ======  =============  =======
``+test=workload``      9       2,369          pass
``+test=random``        9       1,806          pass
``+test=kernels``       9       1,752          pass
``+test=loads``         9       1,402          pass
``+test=registers``     9       410            pass
``+test=resets``        9       1,754          pass
``+test=backpressure``  9       674            pass
======================  ======  =============  =======

No run gets below 9, because every run has ops whose own slot issued in their cycle 0. The partition then picks
the other slot in cycle 2 and the op in cycle 4, and beat 0 reaches its MRF bank on the ninth edge. A listing of such
an op, from the kernels run with ``+nine_detail=9``::

    nine cycles: exec_cluster_tb.dut.u_part_sw.u_nine_cycle_check.finish op 4c05c180000003c3 warp 2
        accepted 8678 picked +5 e2 +8 written +9

Most ops are not measured, since they arrive behind an older op of their slot. In the kernels run, partition SW
measured 509 ops and left out 1,661 behind an older op, 161 with a bank conflict, 21 with a register pending,
7 flushed and 116 loads and stores.

The failing case is ``tests/cases/nine_cycle_late_pick.patch``, in which an op written to an empty IB waits four
more cycles before its pick. On the patched copy every run stops at its first such op:

::

    %Error: nine_cycle_check.sv:119: Assertion failed in exec_cluster_tb.dut.u_part_ne.u_nine_cycle_check.finish:
        nine cycles: ... op 41bd9bbeab67a6c6 of local warp 4 accepted at edge 1051 wrote its first result beat
        10 cycles later

A first patch that held the pick back by one cycle passed with a worst of 9 in every run, because the op of the
worst case is held back longer by the other slot anyway. The rule is met with no margin. A bank conflict on top of
the worst case takes an op past 9 cycles, which the rule allows, and a stage added after the pick fails it.

The runs were repeated at commit 048ee0a, on the top with its shared return bus and merged load and store streams.
Every run again reached 9, with 394 (registers) to 2,287 (workload) ops measured, since the change
leaves the partitions as they are.

The check runs outside the sign-off bench and is not part of ``make ci``.
