Run r12: clock tree with an insertion trim
==========================================

``make cts THREADS=6`` on the placed database of r10's RTL (commit 1fc0bdf,
rebuilt from a clean build folder with the same 89,646 cells and the same
placed slack). The stage now has a trim session between the tree and the
repairs, and repairs m32 twice. Times: tree 1 min 18 s, trim 4 min 37 s,
repairs 11 min 0 s (m32), 5 min 40 s (m16), 5 min 32 s (shift) and
11 min 9 s (m32 again).

Cause and fix
-------------

In r11 the latest registers reached 359.6 ps (m32) and 363.5 ps (m16). A
trace of the tree showed three causes:

- Two BUFx12f sit in series beside the root gate, ahead of its clock pin,
  on the net that also feeds the ungated branch. Every gated register paid
  for both.
- The tree builder balances each Fire leaf gate with delay buffers, and
  overshot on some. The latest registers sat behind ``u_fire_cg.u_icg_57``
  with a delay buffer ahead of it, and the earliest, 57 trapper registers
  at 302 ps, behind a gate that had none.
- Macro clock pins join the leaf net of their nearest register, up to
  33 um of wire from its buffer, and were the latest sinks after the first
  two were fixed.

The tree session now takes out the buffer nearer the root gate. The new
trim session (``trim_insertion`` in ``flow/lib/clock.tcl``) reads the tree
at the slow corner alone, because a session with both corners mixes them
in the path arrivals and reported 218 ps. It then bypasses delay buffers
above late sinks, puts a buffer ahead of the highest clock cell above early
sinks, and gives each late macro pin a BUFx8 of its own fed from the net
above its leaf. Moving macro pins to an earlier leaf net instead was tried
and made that net late (358.8 ps), and upsizing a late leaf buffer
repeatedly made it later, since its input load grew.

::

    trim pass 1: 15526 sinks, 288.8 to 352.9 ps, 7 late, 66 early, 1 buffers bypassed, 1 added, 0 cells resized, 4 macro pins given a buffer
    trim pass 2: 15526 sinks, 305.7 to 344.7 ps, 0 late, 0 early, 0 buffers bypassed, 0 added, 0 cells resized, 0 macro pins given a buffer

The fourth repair session (m32 again) took m32 from +1.7 to +11.4 ps,
against a loss of 37.6 ps in r11 without it.

Results
-------

.. list-table:: Insertion at the registers, from the clock pin, placement parasitics (ps)
   :header-rows: 1

   * - clock (mode)
     - corner
     - mean
     - least
     - most
     - range
     - r11 most
   * - clk_fc32 (m32)
     - SS
     - 324.1
     - 303.4
     - 341.0
     - 37.6
     - 359.6
   * - clk_fc16 (m16)
     - SS
     - 328.0
     - 307.4
     - 344.9
     - 37.6
     - 363.5
   * - clk_odu (m32, m16)
     - SS
     - 228.8
     - 224.2
     - 247.5
     - 23.2
     - 247.5
   * - clk_fc32 (m32)
     - FF
     - 208.7
     - 196.8
     - 217.8
     - 21.0
     - 229.4
   * - scan_clk (shift)
     - SS
     - 329.7
     - 257.6
     - 351.7
     - 94.1
     - 370.3

Register-file clock pins are left out above; with them the trim measured
305.7 to 344.7 ps in m32.

.. list-table:: Worst slack after the repairs, one session per mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
     - r11 setup
   * - m32
     - +11.4
     - +15.1
     - -33.8
   * - m16
     - -5.3 (TNS -5.4)
     - +15.1
     - -5.0
   * - shift
     - +338.8
     - +13.0
     - +338.8

The last m32 pass cost m16 15 ps (+9.8 after its own pass). The route
stage repairs m32 only, and the ECO rounds after routing repair m32, m16
and shift in turn. Shift hold took 8,719 buffers, because in shift the
``clk_odu`` registers are clocked about 100 ps before the core registers
and many chain hops cross between them. The block has 58.8% utilization
with taps after the repairs.


``make check-pin-ports`` on this database (the west ports against a
client clock behind the client bank's 350 ps tree, 225.4 ps at FF) passes.
The earlier tree costs ``cl_tx`` hold margin against r11:

.. list-table:: West ports against the pin clocks (ps)
   :header-rows: 1

   * - mode
     - cl_rx setup
     - cl_rx hold
     - cl_tx setup
     - cl_tx hold
     - r11 cl_tx hold
   * - m32
     - +255.2
     - +54.4
     - +352.5
     - +6.2
     - +14.7
   * - m16
     - +398.8
     - +51.6
     - +488.3
     - +8.2
     - +16.7

Unchecked: extracted parasitics and the routed tree.
