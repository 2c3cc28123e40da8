Run r11: clock tree on the TRAP_PAR 48 netlist
==============================================

``make cts THREADS=4`` on r10's placed database: the tree session, one
repair session per mode (m32, then m16, then shift) and one report
session per mode and corner, with placement parasitics and clock wires
estimated on M5. It took 32 min 53 s while other runs shared the machine
(tree 1 min 24 s, repairs 12 min 26 s, 5 min 43 s and 5 min 56 s).

The tree builder inserted 2,110 buffers for 16,767 sinks. The block has
101,119 instances after the tree and the repairs, 58.5% of the core.

.. list-table:: Insertion at the registers, from the clock pin (ps)
   :header-rows: 1

   * - clock (mode)
     - corner
     - mean
     - least
     - most
     - range
   * - clk_fc32 (m32)
     - SS
     - 337.4
     - 300.8
     - 359.6
     - 58.8
   * - clk_fc16 (m16)
     - SS
     - 341.4
     - 304.7
     - 363.5
     - 58.8
   * - clk_odu (m32, m16)
     - SS
     - 228.8
     - 224.2
     - 247.5
     - 23.2
   * - clk_fc32 (m32)
     - FF
     - 217.6
     - 196.9
     - 229.4
     - 32.6
   * - scan_clk (shift)
     - SS
     - 342.1
     - 257.5
     - 370.3
     - 112.8

Skew is within 80 ps for every functional clock. The core clock's mean
lies in the 300 to 350 ps window, but its latest registers reach 359.6 ps
(m32) and 363.5 ps (m16), over the 350 ps limit; the tree's far leaves
need one stage less or a faster trunk.

.. list-table:: Worst slack after the repairs, one session per mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
     - worst setup path
   * - m32
     - -33.8
     - +14.7
     - ``u_ig_gear.last[0]_reg`` to the write mask of ``u_igf1``
   * - m16
     - -5.0
     - +14.7
     - ``u_ig_fire.hunt_port[1]_reg`` to ``u_ig_fire.al_data[28]_reg``
   * - shift
     - +338.8
     - +14.3
     -

The m32 repair session ended at +3.8 ps; the m16 and shift repairs that
follow it moved cells on shared paths, and m32 lost 37.6 ps. The repair
order, or a last m32 pass, is the next change. ``scan_se`` is still one
AND2 driving every SE pin (138 ns of slew, held at 0 in the functional
modes); the route stage buffers it by tiles.

``make check-pin-ports`` on this tree (the west ports against a client
clock with the client bank's 350 ps tree, 225.4 ps at FF) passes in both
modes, where r09 on the earlier 307 ps tree missed ``cl_tx`` hold by
0.9 ps:

.. list-table:: West ports against the pin clocks (ps)
   :header-rows: 1

   * - mode
     - cl_rx setup
     - cl_rx hold
     - cl_tx setup
     - cl_tx hold
   * - m32
     - +267.9
     - +45.0
     - +338.0
     - +14.7
   * - m16
     - +411.5
     - +42.2
     - +473.8
     - +16.7

Unchecked: routing, extracted parasitics, signoff's clocks and slack
checks.
