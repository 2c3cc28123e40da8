Run r01: flow on stand-in units
===============================

We ran synthesis through placement with stand-in units (registers and XOR
trees behind the exact port lists of ``rtl/xcdr.v``) in place of the units
that were still being written. The clock cells (``ck_mux``, ``xcdr_cg``,
``xcdr_dft_ckmux``) and the wrappers were the real RTL.

Cause and fix
-------------

The floorplan check failed on the aspect ratio::

    FAIL aspect: core 135.49 x 103.68 um, 1.307

The core height was rounded up to a multiple of 4.32 um (so that macros
flush with the north edge keep their M4 pins on tracks) and the width was
then taken from the area, which moved the ratio. The height is now rounded
to the nearest step and the width follows from the ratio, so utilization
moves a little instead (54.9%).

The first full run also showed ``buffer_ports`` picking ``HB3xp67`` delay
cells for the port buffers, because the synthesis dont_use list was not
given to OpenROAD. ``set_dont_use`` now follows the design read in
``flow/setup.tcl`` and the ports get ``BUFx2``.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - core (um)
     - 135.49 x 103.68
     - 139.10 x 99.36
   * - aspect
     - 1.307
     - 1.400
   * - utilization at floorplan
     - 54.0%
     - 54.9%
   * - port buffers
     - HB3xp67
     - BUFx2

Unchecked
---------

Timing numbers of this run mean nothing, since the stand-ins cross clock
domains freely. The CI gate reported 12 unconstrained endpoints, the first
``SI`` pin of each chain, because the m32 SDC of that time gave
``scan_in`` no bound, and 7,270 registers with two clocks, because its
case analysis named ``u_ck_mux.u_ao22`` while the clock mux calls that
cell ``u_leg_ao22``. Both were fixed in the SDC afterwards.
