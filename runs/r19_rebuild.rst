Run r19: release 1.0 rebuilt on a third machine
===============================================

Release 1.0 (tag ``v1.0``, commit fbbe2a9) was built again from an empty
build folder with ``make finish THREADS=8 DRT_THREADS=14`` on a clean
clone, on a 15-core machine that had not built the design before. The run
serves three purposes: to see where a rebuild parts from r17 and r18, to
time the stages of 1.0 on this machine, and to give the power of each
instance of 1.0 for the gating choice of release 1.1 (runs/r20_power.rst).

The machine ran other jobs beside r19 (release 1.1's run r20, probes and
checks), so its stage times are upper bounds. Two detailed routes at once
needed more memory than the machine's 48 GB: the kernel stopped r19's
first ECO route and r20's first detailed route. From then on a lock let
only one detailed route run at a time. The ECO stage then ran again from
its stamps with nothing changed.

Where it parts
--------------

Every figure that r18 recorded came out the same in r19:

.. list-table::
   :header-rows: 1

   * - stage
     - r18
     - r19
   * - synthesis
     - 89,142 cells
     - 89,142 cells
   * - tree stage reports, setup / hold in m32, m16, shift (ps)
     - +10.8 / +13.3, +10.4 / +12.6, +342.1 / +4.6
     - the same
   * - global route after repair, m16 / shift / m32
     - +6.8 / +10.1, +339.4 / +11.8, +14.7 / +12.9
     - the same
   * - router markers after the first pass
     - 29,176
     - 29,176
   * - routed, setup m32 / m16 / shift
     - +23.4 / -1.3 / +340.1
     - the same
   * - routed, hold m32 / m16 / shift
     - +11.8 / +8.8 / +5.3
     - the same
   * - ECO clock round
     - 301.9 to 350.6 ps read, 5 nets
     - the same
   * - ECO m16 and shift rounds
     - 47 and 24 nets
     - the same
   * - closing shift round
     - hold -7.2 ps read, 44 nets
     - the same

The other build of 1.0 (SIGNOFF PASS with m32 setup +22.2 ps, m16 setup
+13.1 ps and m32 hold +12.2 ps) touched 7 nets in the ECO stage's m16
round, so it had parted by then. A detailed route of r19's global-route
database at 4 threads, stopped after the first pass, gave the same 29,176
markers as at 14 threads, so the router's thread count does not move that
pass. Without the other build's logs the cause is not found.

Global route against extraction
-------------------------------

Core clock insertion at SS on the same placed tree, clk_fc32 in m32, over
15,467 register and register-file clock pins:

.. list-table::
   :header-rows: 1

   * - parasitics
     - earliest
     - latest
     - mean
   * - global route (r19's last global-route database)
     - 324.0
     - 364.2
     - 346.9
   * - extracted (r19's routed database)
     - 301.9
     - 350.6
     - 325.5

Pin by pin, extraction reads 13.2 to 26.7 ps earlier than global route,
21.5 ps on average with a standard deviation of 1.7 ps. This is the basis
for trimming the tree at global route in place of the ECO stage (see
runs/r20_power.rst, Run time).
