Run r13: routing, finish and the first whole sign-off run
========================================================

``make route THREADS=6 DRT_THREADS=8`` on r12's database, then ``make
finish ECO_MODES=`` (no ECO round) and ``signoff run signoff/xcdr.toml``
whole, on the flow of commit 86e7311 and the RTL of commit 1fc0bdf. The
verdict was SIGNOFF FAIL (24 checks passed; slack, clocks, electrical and
record failed; mutants open), in 76 min on 6 jobs. The excerpt is in
``r13_signoff.txt``.

Routing
-------

The global step took 19 min 34 s, of which about 5 min is the SDC read.
``scan_se`` got 293 leaf and 20 branch buffers by tiles first. M2 and M3
were held back further than in r07 (adjustments 0.45, 0.35 and 0.2 above),
and global routing finished with no overflow:

.. list-table:: Global route (signals M2 to M7, clocks M4 to M7)
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - M2
     - 58.6%
     - 0
   * - M3
     - 42.3%
     - 0
   * - M4
     - 34.3%
     - 0
   * - M5
     - 7.7%
     - 0
   * - M6
     - 9.5%
     - 0
   * - M7
     - 0.2%
     - 0
   * - total (764 mm of wire)
     - 25.2%
     - 0

m32 setup read -60.6 ps on global-route parasitics, and the repair (26
buffers, 496 cells resized, 3 hold buffers) brought it to +9.4 ps with
hold at +11.8 ps. Detailed routing took 81 min on 8 threads with a peak of
31 GB, and ended with no violation and no antenna violation::

    [INFO DRT-0199]   Number of violations = 31932.   (iteration 0, 25 min)
    [INFO DRT-0199]   Number of violations = 3120.    (iteration 1, 30 min)
    [INFO DRT-0199]   Number of violations = 1753.    (iteration 2, 18 min)
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Holding M2 back did not cut the first pass (31,932 markers against 31,948
in r07), but the whole route converged in 81 min.

Routed timing
-------------

One session per mode and corner, with parasitics extracted from the
routed database:

.. list-table:: Routed database, before any ECO round (ps)
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
     - worst path
   * - m32
     - +18.7
     - +10.1
     -
   * - m16
     - -20.7 (TNS -114.0)
     - +5.0
     - ``es_port[0]_reg`` to ``fe_data[62]_reg``; ``u_ig_fire.hunt_port[1]_reg`` to ``al_data`` at -17.3
   * - shift
     - +339.3
     - -6.8 (TNS -49.5)
     - ``line_port_en[2]_reg`` to ``u_core_ctl.u_port_sync.meta[2]_reg``

The m16 misses were repaired in r12 only up to the last m32 pass, and the
route stage repairs m32 alone. The shift hold misses are functional paths
between the ``clk_odu`` and core registers, which in shift share
``scan_clk`` through trees about 100 ps apart. Both are what the ECO
rounds in m16 and shift are for, and neither was run here.

The routed tree is earlier than its placement estimate: clk_fc32 reaches
its registers in 286.5 to 325.5 ps at SS (mean 305.4), against 303.4 to
341.0 ps in r12. The 350 ps ceiling holds with room, but 1,900 or so
registers fall under the 300 ps floor that the west ports need.

Slew
----

The slew report lists 11,597 scan-enable pins and the test-enable pins of
the clock gates over the 320 ps limit, up to 1.5 ns. ``scan_mode`` reaches
the 72 Fire leaf gates, the DFT muxes and the scan-out gates with no
buffer, and the 293 leaf buffers of ``scan_se`` are BUFx4f on 10 um tiles
with up to 108 pins each. Both nets are held constant in the functional
modes, but the limit holds for them too.

ECO round
---------

A first ``clocks`` round (a buffer ahead of the root gate, then the trim
on the extracted tree) stopped on a name clash: the trim names its new
buffers after the pass, and the tree stage had already used those names
(``odb::dbInst_create`` returned NULL). New buffers now take a free name.
The round was not run again, and the finish stage took the routed
database as it was.

Finish
------

``make finish ECO_MODES=`` placed 368,647 fillers and wrote the
database, DEF, netlist, GDS, SPEF and the layout picture in about 2 min.
The block has 101,203 instances (fill and taps apart), 58.6% of the core
with macros.

Sign-off
--------

``signoff run signoff/xcdr.toml -j 6`` ran whole on the final database and
GDS, in all three modes at SS, TT and FF, alongside the own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, gatesim, size, structure, equiv,
       crossings, placement, grid, macros, routing, parasitics, corners,
       drc, lvs, power
     - pass
   * - ir
     - pass: VDD 2.28%, VSS 2.43% on the m32 workload, fed at the block's
       M9 pins, each register file at 1.5 mW
   * - slack
     - fail: m16 setup -20.7 ps, shift hold -6.8 ps, shift output hold
       -3.0 ps
   * - electrical
     - fail: 11,774 pins over 320 ps of slew at SS, ``scan_mode`` over its
       capacitance limit in shift
   * - mutants
     - open: 25 of 30 (bar 26)
   * - clocks
     - fail: the five clock mux flops have no tree (by design), and 16
       frame-mark register clock pins see 73 ps of slew at TT (limit 60)
   * - record
     - error: no row in ``runs/signoff.csv`` (the run was not made with
       ``--record``)
   * - rtl, constrained, exceptions, sdc, goals
     - pass

DRC ran on 63 of the die's 315 windows, and 30,439 markers in 16 rules
that stock blocks also break were not judged. LVS traced the metal to
the cells' pins (ASAP7 has no device deck), with the register files as
black boxes.

.. list-table:: Own checks on the final database and netlist
   :header-rows: 1

   * - check
     - result
   * - check-scan
     - pass: 12 chains of 1,391 flops shifted
   * - check-xprop
     - pass: no control output unknown after reset
   * - check-switch
     - pass: 20 switches, shortest mux phase 471 ps, worst resume 1,034 ns
   * - check-latency (RTL)
     - pass: 231 cycles against 232
   * - check-cells
     - pass: SLVT 5.7% of cells
   * - check-utilization
     - pass: 54.0% at floorplan, 58.6% routed
   * - check-standby
     - pass: 4.9% of M32 load (2.56 mW against 52.5 mW at TT)
   * - check-clocks
     - fail: core clock from 286.5 ps (floor 300); ceiling and skew met
   * - check-pin-ports
     - fail: ``cl_tx`` hold -4.4 ps (m32), -2.8 ps (m16)

Every planted fault failed its check as expected.

Unchecked: the ECO rounds on this database, and any routed run with the
scan-control nets buffered.
