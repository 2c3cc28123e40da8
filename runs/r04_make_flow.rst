Run r04: committed RTL through make
===================================

The committed RTL, with ``ig_gfmul`` now in ``design.json``, went through
``make place`` and ``make ci-place`` at TRAP_PAR 48 and 4 threads each.
The two ran side by side, which slowed each.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synth
     - 1 min 57 s
     - 78,757 cells, 14,809 flops, SLVT 8.0%
   * - floorplan
     - 48 s
     - core 187.49 x 133.92 um, 55.1% of cells and macros
   * - place
     - 10 min 28 s (7 min 55 s when run alone)
     - 75,399 cells (3,868 taps and end caps apart), 54.4%
   * - mode reports
     - 3 min
     - one session per mode
   * - ci-place
     - 10 min 55 s for the gate (7 min 47 s alone)
     - failed on 14 unconstrained endpoints per functional mode

Placement removed some of the synthesis buffers during timing-driven
global placement and added 545 repair and 427 port buffers, so the cell
count fell from 78,751 at floorplan to 75,399.

Cause and fix
-------------

Two ``make`` runs started together raced on the stage stamps (``mv:
cannot stat .../inputs.md5.new``). Each stamp now writes a temporary file
named after its shell's process, so parallel targets no longer collide.

The CI gate first read ``check_setup`` of all three modes. Shift listed
18,115 unconstrained endpoints because OpenSTA passes no clock through an
ICG whose SE is held at 1, so every register behind ``u_root_cg`` is
unclocked there. The gate now judges unconstrained endpoints in m32 and
m16 only. Both still list 14::

    Warning: There are 14 unconstrained endpoints.
      cl_tx_valid_reg/SI
      u_core_ctl.u_por_sync.meta_reg/D
      ...
      u_mode_ctl.u_rst_sync.meta_reg/D

These are the first flop of each chain behind ``scan_in`` and the two
reset synchronizers behind ``rst_n``. Both inputs carry only a
``set_max_delay``, which ``check_setup`` does not count as a constraint.

.. list-table:: Setup WNS at SS, placed, ideal clocks (ps)
   :header-rows: 1

   * - group
     - r02
     - r04, all endpoints
     - r04, without SI
     - target
   * - m32, clk_fc32
     - +36.7
     - -160.0
     - +52.1
     - -47
   * - m16, clk_fc16
     - -99.1
     - -118.0
     - -47.6
     - -59
   * - clk_odu
     - +358.0
     - -133.8 (m16)
     - +369.9
     - -80
   * - shift
     - +348.4
     - +348.4
     -
     -

Without the ``SI`` endpoints every functional mode is within its target.
The worst m32 path runs from ``ds_data[2]_reg`` (``ig_dscr``) to
``u_ig_xcode.store[1476]_reg`` through 21 cells (+52.1 ps). The worst m16
path is ``u_ig_fire.u_trap1.found_reg`` to ``u_ig_fire.u_trap1.index[1]_reg``
through 21 cells (-47.6 ps), and the ``hunt_port`` paths of r02 are gone
after the RTL changes.

Unchecked
---------

Hold, clock insertion and skew are not judged before the clock tree. The
shift figure covers only the ungated registers, for the ICG reason above.
``check_power_grid`` ran at floorplan and in the CI gate, not after
``repair_design``.
