Trial synthesis and operand-file sizing
=======================================

The partition was synthesized with ORFS at each of the three operand-file sizes that the architects accept, with the
same RTL and flow settings (``flow/exec_partition/config.mk``, ASAP7 LVT, RVT and SLVT offered, ``-noabc``, empty
adder map). Only ``ORF_ENTRIES`` in ``exec_pkg`` differed.

===============  ======  ======  ===================================
``ORF_ENTRIES``  cells   flops   note
===============  ======  ======  ===================================
1                45,665  7,099   chosen
2                49,273  8,123   the plan's value
3                53,988  9,147
===============  ======  ======  ===================================

The specification plans about 28,000 cells per partition, and every setting is well above it, so the smallest
setting was taken. Each entry per thread costs about 4,000 cells, of which 1,024 are ORF flops and the rest their
read multiplexers and the scan-ready flop area. At 45,665 cells the partition is within the locked size bar, which is
1.5 times the 56,000 cells that the sign-off limits plan. The ASAP7 count runs high because every flop of this kit has
only an inverted output and because synthesis adds about 4,500 buffers, which the plan's figure does not include.

The final partition netlist, synthesized with LVT cells only, has 45,697 cells, 7,099 flops and 110 clock gates. The
top's own logic has 24,306 cells and 7,276 flops, against the plan's 14,000. Both counts set the scan chains at 24 per
partition (296 flops a chain on average) and 24 at the top (303), within the specification's 350.

Not done: the operand mix of the sustained workload was not re-tuned for one entry. The workload run still reaches
27.67 lane operations per cycle, above the 27.2 required.
