Run r10: placement of the RTL at TRAP_PAR 48
============================================

``make place THREADS=4`` on the RTL of commit 1fc0bdf (TRAP_PAR 48, the
restructured trapper loop, the per-port gearbox store), with other runs
sharing the machine. The CI steps ran on a clean clone of commit a431e33,
whose RTL is the same, and gave the same figures after global placement.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synth
     - 3 min 47 s
     - 89,646 cells, SLVT 7.6%
   * - floorplan
     - 1 min 30 s
     - die 203.90 x 146.88 um, core 199.58 x 142.56 um, 54.0% of cells and
       macros, 16,692 scan flops
   * - place and reports
     - 23 min 35 s
     - detailed placement, check_placement clean

.. list-table:: Setup WNS at SS, placed, ideal clocks (ps)
   :header-rows: 1

   * - mode
     - WNS
     - TNS
     - target for the first placement
   * - m32, clk_fc32
     - +46.2
     - 0
     - -47
   * - m16, clk_fc16
     - +65.9
     - 0
     - -59
   * - clk_odu (m32)
     - +406.2
     - 0
     - -80
   * - shift
     - +348.4
     - 0
     -

The worst m32 path runs from ``u_ig_gear.last[0]_reg`` to the write pins of
``u_igf1``, the gearbox's per-port turn into the queue macro. The trapper
loop, the worst m16 path of r05 at -65.4 ps, is no longer in the worst
group after the trapper change.

The cell count is 89,646 after synthesis, 79% over the planned 50,000
(r05 gives the units). The CI clean-clone run also passed the function
checks (bench 17 of 17, mutants open at 25 of 30 and on the pending
list), ``signoff --early`` and the floorplan check on a rotated macro.

Unchecked: hold, the fast corner, propagated clocks and parasitics; the
clock tree and routing of r06 and r07 are on the older r04 netlist.
