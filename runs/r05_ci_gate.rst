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
