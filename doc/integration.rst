Integration notes
=================

The execution cluster is delivered as one hard block, ``exec_cluster``, which contains four placed copies of the
hardened ``exec_partition``. Its outline is a 1.1:1 rectangle, 387.84 x 352.56 um after trial synthesis, with
each partition 186.84 x 145.8 um. The outline is fixed at RTL freeze and the LEF gives the final figure. The block routes signals on M1 to M7 and its power
mesh on M8 and M9.

Hand-off views
--------------

The views below are built from the final databases into ``build/handoff/exec_cluster/`` and
``build/handoff/exec_partition/``. The ``make handoff`` target that builds them comes with the routed databases, so
the current placed databases give none of them yet. The partition's views are needed only for flat timing of the block, because its
layout is already inside the top's GDS.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - view
     - files
     - contents
   * - GDS
     - ``NAME.gds``
     - full layout, macros and partitions merged
   * - LEF
     - ``NAME.lef``
     - abstract with pins and obstructions
   * - Liberty
     - ``NAME_ss.lib``, ``NAME_ff.lib``
     - SS 0.63 V 100 C and FF 0.77 V 0 C, one corner per file
   * - netlist
     - ``NAME.v``
     - final netlist, with the partitions as instances at the top
   * - SPEF
     - ``NAME.spef``
     - parasitics of the final layout, from the kit's one RC set
   * - SDC
     - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - constraints of each mode
   * - rules
     - ``rules/``
     - output of the manufacturability rule script and its check results

Each Liberty view is written in a session that loads one corner only, from an SDC without a driving cell on ``clk``,
because a driving cell on the clock port would be counted into every arc. The block's timing figures rest on the
kit's typical-only macro views with a 10% derate and are estimates.

Pins
----

==============  ======================================  ========  =====================================
edge            ports                                   layers    span
==============  ======================================  ========  =====================================
west            ``dec0_*``, ``dec1_*``, ``dec_full``    M4, M6    spine, 1 um inside its edges
west            ``rst_n``, ``scan_en``, ``scan_in``,    M4, M6    spine, 1 um inside its edges
                ``scan_out``
east            ``ls_*``, ``ld_*``                      M4, M6    spine, 1 um inside its edges
north           ``csr_*``                               M7        about 20 um centred on the block
south           ``clk``                                 M7        west end, at the corner
==============  ======================================  ========  =====================================

The spine lies from y = 131 to 186 um above the block's south edge. Port directions and widths are those of the
Interface chapter. The block's SDC assumes the following conditions outside, counted from the mean arrival of
``clk`` at the block's registers. Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 4 fF.

======================  ========  ==================  ==========================================
ports                   mode      external delay      clock
======================  ========  ==================  ==========================================
``dec*``                func      400 ps              ``clk``
``ld_*``                func      500 ps              ``clk``
``ls_*``                func      550 ps              ``clk``
``csr_*``               func      2.0 ns              ``csr_clk``
other ports             func      500 ps              ``clk``
all ports               shift     3.0 ns              10 ns clocks
======================  ========  ==================  ==========================================

Clock
-----

The GPU clock spine ends at the ``clk`` pin in the south-west corner. From that pin the block presents an insertion
delay of at most 590 ps to every register and macro clock pin, and a skew of at most 100 ps over all of them. The
Liberty view carries the latency in its arcs, so the GPU top can balance the block against its neighbouring cores. In
``func`` mode ``clk`` runs at 1.0 GHz and ``csr_clk`` at 200 MHz, asynchronous to it. In ``shift`` mode both run at
100 MHz.

Resets
------

``rst_n`` and ``csr_rst_n`` are asynchronous and active low at the pins, and the block synchronizes each in its
domain. What each reset does alone, and how long the clocks must run around it, is defined in the Interface chapter,
section Clocks and resets.

The load/store link is reset from both ends by ``rst_n``. The GPU top must therefore reset the load-store unit with
the same ``rst_n`` as the block, and the load-store unit must behave as follows.

* It starts from zero credits after reset and sends no load-return beat without a credit.
* It discards any partial group of store beats that it holds when reset is asserted.
* It cancels every load that it has accepted, a load cut off after its first address beat included, and never
  returns a beat for a load accepted before the reset. Such a beat would carry a valid tag and overwrite a register
  that new work has written since.

While ``rst_n`` is asserted the block ignores ``ld_valid`` and holds ``ls_valid`` and ``ld_credit`` low. After
release it returns 128 credits, one per cycle, and then one for each staged beat that it drains.

Front end
---------

The block keeps a 16-op queue for each warp and reports it on ``dec_full``. The front end must present an op only for
a warp whose ``dec_full`` bit is 0 in the cycle in which the op is first presented. Such an op always finds room. A
front end that presents ops of a warp whose bit is 1 can hold its port until that warp's queue drains, which can stall
every other warp behind it and deadlock the core. ``dec0_ready`` and ``dec1_ready`` are one signal, and can still
fall for a few cycles while the ports carry ops for one partition. Of two ops of one warp presented in one cycle, the
one on port 0 must be the older.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on ``csr_clk``. The requester raises ``csr_req``
with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, holds them until ``csr_ack`` rises, then drops
``csr_req`` and waits for ``csr_ack`` to fall before its next request. ``csr_rdata`` is valid while ``csr_ack`` is 1.
An access takes about 3 ``csr_clk`` and 3 ``clk`` cycles in each direction. An access made while ``rst_n`` is asserted
is held and performed after the reset ends. ``csr_rst_n`` abandons an access in progress, and the requester must be
reset by the same ``csr_rst_n``.

Power
-----

The supply pins are the block's M9 straps (VDD and VSS), which the GPU top feeds from its bump array above the
core. The GPU top team supplies the bump positions over the block, because the block's analysis enters each bump as
the points on the M9 straps under its pad. The static IR drop inside the block is at most 3% of the supply per rail,
measured from those feed points, with 2.4% in the top's mesh and 0.6% inside a partition. The drop above the feed
points, in the package and bumps, is the GPU top's. For analysis each bank macro draws 6 mW and each top macro 3 mW.

Manufacturability rules
-----------------------

The routed block keeps the product's three rules, and the hand-off includes the script that makes them and the check
results, zero violations of each.

* Every fourth M7 track over the block is free, numbered on the block's M7 grid from its west edge (tracks 0, 4, 8
  and so on, pitch 0.064 um, first track at x = 0.016 um).
* Every cell with five or more signal pins, scan flops included, has one site of padding on each side.
* The clock runs from the corner pin to the partitions on M6 and M7, and inside each partition from its pin to its
  clock gates on M5 and M6.

The rule on M7 holds for the finished chip. The GPU top must keep the same tracks free over the block, and its M7 grid
must line up with the block's, so the block is placed with its origin on the 0.064 um M7 pitch.
