Execution cluster
=================

The execution cluster runs the integer work of one shader core of a mobile GPU. Four SIMT lane partitions of 8 warps
each take decoded warp instructions and run them on 8 INT32 lanes apiece, with a compiler-managed register file
hierarchy. The block is closed in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   verification
   checks
