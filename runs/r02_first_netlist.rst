Run r02: first netlist of the real RTL
======================================

The first complete RTL (working tree before the unit commits, with
``rtl/ig_gfmul.v`` added by hand because ``design.json`` did not list it
yet) went through synthesis, floorplan and placement with TRAP_PAR 48.
Floorplan and placement took 11 minutes 20 seconds on 4 threads, most of
it in timing-driven global placement and ``repair_design``.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis
     - 79,465 (14,806 flops, SLVT 8.9%)
   * - core
     - 187.49 x 133.92 um, die 191.81 x 138.24 um
   * - utilization at floorplan
     - 55.4% (cells with scan flops, and macros)
   * - utilization after placement
     - 55% (13,843 um2)
   * - scan chains
     - 12, ten of 1,234 flops and two of 1,233

The block is about 60% larger than the 50,000 instances of the plan, so
the core came out at 187 by 134 um instead of 165 by 118 um.

Cause and fix
-------------

The first reports read all three mode SDCs into one session as OpenSTA
modes. Shift then had no paths at all and m32 showed +226 ps. Timed in a
session of its own, shift has paths and m32 is -165 ps, so each mode is
now reported from a fresh session on the placed database.

The worst paths of both functional modes end on ``SI`` pins, for
example::

    Startpoint: u_eg_fifo.tail[9]_reg (clocked by clk_odu)
    Endpoint: u_eg_fifo.u_tail_sync.meta[10]_reg (clocked by clk_fc32)
    ... u_eg_fifo.tail[9]_reg/QN -> u_eg_fifo.u_tail_sync.meta[10]_reg/SI
    -165.2   slack (VIOLATED)

The kit's SDFH cells keep an unconditional ``SI`` setup check, so
``scan_mode`` at 0 does not remove the shift path, and a chain that passes
from one clock domain to another is timed as a crossing with a 0.1 ps
window. The placement reports therefore add a second file per functional
mode without ``SI`` endpoints. The fix belongs in the mode SDCs.

.. list-table:: Setup WNS at SS, placed, ideal clocks
   :header-rows: 1

   * - mode
     - all endpoints
     - without SI
     - target
   * - m32
     - -165.2 ps
     - +36.7 ps
     - -47 ps
   * - m16
     - -151.7 ps
     - -99.1 ps
     - -59 ps
   * - clk_odu (m32)
     - -105.2 ps
     - +358.0 ps
     - -80 ps
   * - shift
     - +348.4 ps
     -
     -

The m16 misses are all in ``ig_fire``, for example
``u_ig_fire.u_trap1.found_reg`` to ``u_ig_fire.res_pattern[11]_reg``
through 22 cells (-99.1 ps) and ``u_ig_fire.hunt_port[0]_reg`` to
``u_ig_fire.al_data[56]_reg`` through 25 cells (-69.2 ps). The m32 SDC
makes the Fire registers false paths, and placement optimizes against
m32, so these paths got no weight in timing-driven placement.

Unchecked
---------

Clocks are ideal, so insertion, skew and hold are not judged here. Only
setup was reported.
