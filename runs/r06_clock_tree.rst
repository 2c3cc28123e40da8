Run r06: clock tree
===================

The clock tree stage (``flow/cts.tcl``) was built on the placed database of
r04's flow (``build/xcdr/place/xcdr.odb`` of 05:40, TRAP_PAR 40) and run
by hand with the commands of ``make cts``, since the stamps would have
rebuilt synthesis and placement from the RTL that is being changed. The
tree session took 1 min 16 s and the m32 repair session 11 min 11 s on
4 threads.

The tree is built on the clock path of the specification (Clocks). The
clock mux, both DFT muxes and the root gate are fixed under the clock pins,
the root gate is an ICGx4, and the Fire gate is copied into 63 leaf gates
(ICGx2, about 30 registers each) by k-means on its loads. Buffers are SLVT
(BUFx12f at the root, BUFx4 to BUFx12f in the tree) and clock wires are
estimated on M5 (``set_wire_rc -clock -layer M5``). The 14 register-file
clock pins are detached before the tree and join the leaf net of their
nearest register after it.

Cause and fix
-------------

The first tree came out at 399 ps of mean insertion. The tree builder had
moved the DFT mux and the root gate to the centre of their loads, which
left 70 um of unbuffered wire on the leg AO22 (82 ps of slew at its
output)::

    12.7   82.1   42.1   86.2 ^ u_ck_mux.u_leg_ao22/Y (AO22x2_ASAP7_75t_SL)
     7.6   89.9   58.9  145.0 ^ u_ck_mux.u_dft.u_ao22/Y (AO22x2_ASAP7_75t_SL)

The clock cells are now placed under the pins and set FIRM before the tree
is built, and the root gate is an ICGx4 instead of an ICGx1.

The clock mux flops sit on the raw client clocks beside the leg AO22, and
the tree builder delayed them by a chain of 44 buffers (432 ps) to match
the core registers. That would move the enable flops' edges past the
AO22's gating window. They are now detached before the tree and
reconnected to the pin nets after it, so the raw nets carry no buffer at
all.

The SDC read again in the tree session took over ten minutes in m32,
because the at_mean_arrival measurement then walks path tags that carry
the 1,900 Fire registers of the m32 false paths. Timing repair therefore
runs in a session of its own, which reads the SDC once.

.. list-table:: clk_fc32 insertion at SS in m32, tree registers, placement parasitics (ps)
   :header-rows: 1

   * - tree
     - mean
     - least
     - most
     - range
   * - cells where the tree builder put them, ICGx1
     - 399.1
     - 372.5
     - 445.6
     - 73.1
   * - clock cells under the pins, ICGx4
     - 340.5
     - 318.6
     - 405.4
     - 86.8 (mux flops at 432)
   * - mux flops on the pin nets (this run, after repair)
     - 307.2
     - 285.1
     - 328.2
     - 43.1

The m32 repair took setup from -732.3 ps (the Fire enable, one INVx1
driving the 63 leaf gates) to +9.4 ps and hold at the fast corner from
-50.1 ps to +13.5 ps with 1,486 hold buffers. Utilization rose from 54.4%
to 57.0%.

.. list-table:: After the tree, one session per mode and corner
   :header-rows: 1

   * - mode
     - core clock insertion at SS (ps)
     - clk_odu insertion at SS (ps)
     - setup at SS (ps)
     - hold at FF (ps)
   * - m32
     - 307.2 (285.1 to 328.2)
     - 217.1 (212.1 to 250.7)
     - +9.4
     - +13.5
   * - m16
     - 310.7 (288.7 to 331.8)
     - 217.1 (212.1 to 250.7)
     - -434.9
     - -51.5
   * - shift
     - 311.0 (scan_clk, 244.5 to 337.4)
     -
     - +336.4
     - -61.9

The m16 and shift misses are paths that the m32 repair does not see. The
Fire registers (``u_ig_fire.hunt_port[1]_reg`` to
``u_ig_fire.al_data[49]_reg`` through 22 cells, -434.9 ps) are false paths
in m32, and in shift the scan clock reaches the core and line trees 93 ps
apart, so many chain links miss hold. The stage now repairs in one session
per mode, m32, m16 and shift in that order. We ran the m16 and shift
sessions on a copy of this run's database:

.. list-table:: Repair per mode on a copy (ps)
   :header-rows: 1

   * - session
     - time
     - setup at SS
     - hold at FF
     - cells added
   * - m16
     - 7 min 2 s
     - -434.9 to +1.0
     - -51.5 to +15.0
     - 36 buffers, 63 hold buffers, 432 resized
   * - shift
     - 6 min 9 s
     - +336.4
     - -61.9 to +14.4
     - 8,349 hold buffers (+4.2% area)

Utilization after the three sessions is 59.6%. The routed run (r07) was
started from this run's database before those sessions existed, so it
carries the m16 and shift misses.

Unchecked
---------

OpenSTA's ``report_clock_skew`` gives 259.9 ps for clk_fc32, which is the
gating check from ``root_en_reg`` to the root gate's clock pin, and 147.8
ps for clk_odu, which is ``u_igf0/rclk`` at 312 ps. The register files add
load to the leaf buffers that they join, and their pins are not balanced.
``scan_se`` still drives all 14,810 SE pins from one AND2 (15 pF) after
this stage, because ``repair_design`` leaves it alone. Clock insertion
here uses placement parasitics, with clock wires on M5.
