Run r03: TRAP_PAR at the first synthesis
========================================

We synthesized the block with TRAP_PAR 40, 44 and 48 to set the trapper
width, which the specification (M16 latency) allows from 40 upwards. The
RTL was the working tree of that hour with ``eg_scr`` replaced by a
stand-in, since it did not elaborate then. That changes every total by
the same amount.

.. list-table::
   :header-rows: 1

   * - TRAP_PAR
     - cells, flat
     - one ``ig_trap``, hierarchical
     - four trappers
     - worst M16 word (margin to 232)
   * - 40
     - 77,453
     - 1,341
     - 5,364
     - 224 (8)
   * - 44
     - 78,137
     - 1,386
     - 5,544
     - 219 (13)
   * - 48
     - 78,051
     - 1,476
     - 5,904
     - 215 (17)

The flat totals move by less than 1% and not in order of TRAP_PAR, which
is within the spread of ABC mapping. The trappers themselves grow by 540
cells from 40 to 48. The block is far above its planned 50,000 instances
at any of the three values, so TRAP_PAR cannot bring it back, and the
rule of the specification (latency first, then nearest the planned size)
picks 40, with 8 cycles of latency margin in the cycle table. The RTL
default and the flow's default are both 40.

Unchecked
---------

Timing was not compared between the three values. The path from a
trapper to the result register (``u_ig_fire.u_trap1.found_reg`` to
``u_ig_fire.res_pattern``) is the worst m16 path at 48 (run r02), so a
smaller TRAP_PAR may also shorten it.
