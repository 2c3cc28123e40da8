Run r07: routing
================

The route stage (``flow/route.tcl``) took r06's database (m32 repair only)
through global routing, repair on global-route parasitics and detailed
routing, run by hand with the commands of ``make route``.

Cause and fix
-------------

The first global route, on an earlier tree of r06, was stopped after ten
minutes in its third overflow iteration. The likely cause is ``scan_se``.
One AND2 drives all 14,810 SE pins (15 pF, 123 ns of slew at the slow
corner), and
``repair_design`` left the net alone, even with the case analysis on
``scan_mode`` lifted and a fanout limit of 40 set (345 other nets were
buffered in that trial). The route stage now splits the loads by 10 um
tiles onto 240 BUFx4f, drives those from 15 BUFx12f by 45 um tiles, and
makes the AND2 an AND2x6 before pin access::

    scan_se buffers: 240 leaves, 15 branches
    [WARNING DRT-0120] Large net scan_se_scan_se_leaf_57 has 104 pins ...

Global routing then took 59 s with no overflow. Pin access before it took
7 min 45 s on 4 threads, and the whole global step 17 min 53 s, of which
about 6 min is the SDC read after the tree.

.. list-table:: Global route, m32 (signals M2 to M7, clocks M4 to M7, adjustment 0.25)
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - M2
     - 53.5%
     - 0
   * - M3
     - 37.7%
     - 0
   * - M4
     - 26.7%
     - 0
   * - M5
     - 5.1%
     - 0
   * - M6
     - 10.9%
     - 0
   * - M7
     - 0.2%
     - 0
   * - total (678 mm of wire)
     - 24.6%
     - 0

.. list-table:: m32 on global-route parasitics (ps)
   :header-rows: 1

   * - point
     - setup at SS
     - hold at FF
   * - after the tree (placement parasitics)
     - +9.4
     - +13.5
   * - global route
     - -22.7
     - +11.2
   * - after repair (28 buffers, 79 resized)
     - +10.1
     - +11.2

Detailed routing started on 6 threads at 07:09. Its pin access took 4 min
22 s, and the first pass (iteration 0) 29 min 44 s with a peak of 25 GB::

    [INFO DRT-0199]   Number of violations = 31948.
    Viol/Layer          M1     M2     V2     M3     V3     M4 ...
    Short                0   2812    113    553     14    118
    eolKeepOut           0  10266      0    910      0    410

Most markers are on M2 (10,266 end-of-line keep-out, 2,812 shorts, 7,105
to recheck), where global routing had put 53.5% of its demand. The router
was still in its later passes when this record was written.

The finish stage was tried on the global-route database, which has no
wires, to check fill and streaming before the routed one is ready. It
placed 330,617 fillers and wrote the database, DEF, netlist and GDS in 36
s. The KLayout layer file names the LEFs relative to the DEF's folder, and
with the folder given through the ``build`` link every cell came out
empty with only a warning (``Macro not found in LEF file``). The stage
now passes the real path of the folder, and the merge then reports no
missing cell apart from the register files, which have no layout.

Unchecked
---------

Routed timing, the router's final marker count, fill on the routed
database, the final GDS and SPEF, and the ECO stage were not reached. The
route stage repairs in m32 only, so the m16 and shift misses of r06 are
still in this database. For the next run, a higher global-route
adjustment on M2 than the kit's 0.25 should shorten detailed routing, and
the m16 and shift repair sessions of the tree stage will be in place.
