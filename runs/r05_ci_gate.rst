Run r05: CI gate on the debugged RTL
====================================

The RTL after the gearbox, calendar and descrambler fixes (commit
3c0aaa2) at TRAP_PAR 40 went through the CI steps on 4 threads, while
other runs shared the machine: synthesis, floorplan, global placement
with the mode reports, ``signoff --early`` on the placed database, and
the floorplan check on a copy with ``u_egf0`` turned R90.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synth
     - 2 min 50 s
     - 87,796 cells, SLVT 8.3%
   * - floorplan
     - 1 min 20 s
     - die 203.90 x 146.88 um, core 199.58 x 142.56 um, 53.0% of cells and
       macros
   * - global placement and reports
     - 18 min 21 s
     - 16,424 scan flops in 12 chains of 1,368 and 1,369
   * - ``signoff --early``
     - about 8 min
     - lock, placement, constrained (26 of 26), exceptions (3 of 3), sdc
       (32 of 32) pass; SIGNOFF PARTIAL
   * - floorplan check, rotated macro
     - 1 min
     - fails as it must, on orientation, flush edge, status and halo

The cell count rose from 78,757 (r04) to 87,796, almost all in
``ig_gear``, which now keeps each port's shifted superblock until its
five queue writes are done. Two ports can finish superblocks one to four
cycles apart, and one shared write sequencer had cut the earlier one.

.. list-table:: Cells by unit, mapped on the hierarchical design (flat synthesis merges 4,037 more)
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``ig_fire`` (lock, syndrome, buffer, four trappers, correction)
     - 15,629
     - 1,420
   * - ``ig_gear``
     - 13,756
     - 2,170
   * - ``ig_xcode``
     - 13,524
     - 2,587
   * - ``eg_ungear``
     - 13,109
     - 2,752
   * - ``eg_xcode``
     - 11,574
     - 2,882
   * - ``eg_fenc``
     - 3,962
     - 481
   * - ``core_cnt``
     - 3,171
     - 598
   * - ``ig_dscr``
     - 2,938
     - 504
   * - ``eg_scr``
     - 2,760
     - 493
   * - ``eg_fifo``
     - 2,197
     - 385
   * - ``cfg``
     - 2,170
     - 358
   * - ``eg_out``
     - 1,937
     - 457
   * - ``ig_fifo``
     - 1,791
     - 341
   * - ``ln_tx``
     - 1,536
     - 272
   * - ``ig_in``
     - 1,046
     - 482
   * - others (``ln_rx``, ``mode_ctl``, ``core_ctl``, ``ck_mux``, gates)
     - 730
     - 252
   * - total
     - 91,833
     - 16,434

The five units that hold a superblock or its blocks per port (``ig_gear``,
``ig_xcode``, ``eg_ungear``, ``eg_xcode`` and the trappers' per-port
loops) carry most of the excess over the planned 50,000. Each holds four
port contexts of about 500 bits with their load muxes, which the
time-sliced calendar needs because the ports' superblocks complete at
independent phases.

.. list-table:: Setup WNS at SS after global placement, ideal clocks (ps)
   :header-rows: 1

   * - mode
     - WNS
     - TNS
     - worst path
   * - m32
     - +72.6
     - 0
     -
   * - m16
     - -65.4
     - -373.1
     - ``u_ig_fire.u_trap2.found_reg`` to ``u_trap2.index[5]_reg``
   * - shift
     - +348.4
     - 0
     -

The m16 path spends about 330 ps on the trapper's ``found`` flag, which
selects the operand of the ``x^m`` products through four buffer levels
(fanout 16, 35, 8, 19), before seven XOR levels and the zero tests. The
trapper is being restructured so that only its register feeds the
products. This run stops at global placement, so no repair ran; the full
``make place`` of r04 gave -48 ps on the older RTL.

Unchecked: hold, the fast corner, clocks (ideal) and shift registers
behind clock gates (OpenSTA passes no clock through an ICG whose SE is
held at 1).
