Integration notes
=================

``xcdr`` is one flat ASAP7 block of 203.904 by 146.880 um, and the
mapper's top level places four of them, one per client quad. The block
runs its core on ``clk_fc16`` or ``clk_fc32`` through a clock mux
and its line side on ``clk_odu``. Signals use M1 to M7, and M8 and M9
carry the block's power mesh.

Figures below come from run r25 (TRAP_PAR 40), unless another run is
named: ``make signoff`` from an empty build folder on the build inputs of
commit ce33dff, the design with the store gates and the five repairs,
read SIGNOFF PASS. Release 1.0's builds (r17, r18, r19) repeated to the
tenth of a picosecond on one machine, and a rebuild on another machine
moved setup and hold by a few picoseconds (release notes, Repeatability);
r25 has not been repeated.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/xcdr/views``, and a fresh session then reads the abstract and the
timing models back.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``xcdr.gds``
     - the final GDS, register-file cells empty
   * - abstract
     - ``xcdr.lef``
     - signal pins on M5 and M6, supply pins on M9, obstructions over the
       whole outline on M1 to M8
   * - netlist
     - ``xcdr.v``
     - the final netlist without taps and fillers
   * - parasitics
     - ``xcdr_slow.spef``, ``xcdr_fast.spef``
     - the kit has one extraction rule set, so both files carry the same RC
   * - timing models
     - ``xcdr_m32_slow.lib``, ``xcdr_m32_fast.lib``, ``xcdr_m16_slow.lib``,
       ``xcdr_m16_fast.lib``
     - one per functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - constraints
     - ``xcdr_m32.sdc``, ``xcdr_m16.sdc``, ``xcdr_shift.sdc``
     - the mode SDCs that sign-off reads

Each timing model was written in a session with only its corner
loaded, because with both corners loaded the fast model gets the slow
clock-to-output. The models come from copies of the mode SDCs without
``set_driving_cell``, since the model generator would otherwise count the
clock port's driver into each arc. The generator also sets the SDC's port
delays, loads and derates aside, so the arcs carry no OCV and the top
derates the model as it does a cell.

The setup and hold arcs are taken at the clock pin and include the block's
insertion. Note that the minimum clock-tree path of ``clk_fc16`` and
``clk_fc32`` is short, because the five flops of each clock mux leg sit on
a local buffer beside the clock pins, outside the balanced tree (under 1 ps
in r13, where they were on the pins). A top that balances its tree against
the models must use the maximum clock-tree path (345.0 ps for the rising
core clock in ``xcdr_m32_slow``).

The mode SDCs are the block's sign-off constraints, and they source the
sign-off command's SDC helper for ``at_mean_arrival`` from its
installation. The top reads the block through its Liberty models, or flat
with the netlist and one SPEF per instance.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position (um)
   * - west
     - M6
     - ``cl_rx_data[65:0]``, ``cl_rx_tag[1:0]``, ``cl_rx_valid``
     - y 3.5 to 70.0
   * - west
     - M6
     - ``cl_tx_data[65:0]``, ``cl_tx_tag[1:0]``, ``cl_tx_valid``
     - y 76.9 to 143.4
   * - east
     - M6
     - ``ln_tx_data[127:0]``, ``ln_tx_ready``, ``ln_tx_sof``,
       ``ln_tx_tag[2:0]``, ``ln_tx_valid``
     - y 3.2 to 70.3
   * - east
     - M6
     - ``ln_rx_data[127:0]``, ``ln_rx_ready[7:0]``, ``ln_rx_sof``,
       ``ln_rx_tag[2:0]``, ``ln_rx_valid``
     - y 76.6 to 143.7
   * - north
     - M5
     - ``rst_n``, ``scan_en``, ``scan_in[11:0]``, ``scan_mode``
     - x 62.1 to 88.8
   * - north
     - M5
     - ``clk_fc16``, ``clk_fc32``, ``clk_odu``, ``scan_clk``
     - x 97.4 to 106.6
   * - north
     - M5
     - ``scan_out[11:0]``
     - x 115.4 to 141.6

The 444 signal pins are 0.128 by 0.032 um on M6 and 0.024 by 0.096 um on
M5, each flush with its edge. Client buses leave the west edge, so the
client PCS bank sits west of each block, and the line buses leave the east
edge toward the mapper core.

Power
-----

VDD and VSS are the block's vertical M9 straps, 1.6 um wide, from y = 2.151
to 144.729 um. VSS has ten straps at x = 5.36 + 21.6k um (k = 0 to 9) and
VDD nine at x = 8.56 + 21.6k um (k = 0 to 8), the left edges given. M8 is
obstructed over the block, so the top reaches these pins on M9 at the same
21.6 um pitch. Nothing else of the block is on M9.

Sign-off on r25 read a static drop of 2.12% on VDD and 2.27% on VSS with
the block fed at its M9 pins, on the M32 workload and with each register
file taken at 1.5 mW. The specification's limit is 2.5% per rail, and the
top's drop to these pins comes on top of these figures, because the drops
of the two levels add. How the 2.5% is shared between the levels is not settled
yet (see Open items).

Clocks
------

.. list-table:: Clocks and insertion from the pin (ps)
   :header-rows: 1

   * - clock
     - period
     - mode
     - registers at SS
     - macros at SS
     - registers at FF
     - macros at FF
   * - ``clk_fc32`` (core)
     - 941.18
     - m32
     - 326.4 (306.6 to 342.0)
     - 333.9 to 348.2
     - 207.9 (194.4 to 224.5)
     - 211.2 to 222.4
   * - ``clk_fc16`` (core)
     - 1176.47
     - m16
     - 328.1 (308.2 to 343.7)
     - 335.6 to 349.9
     - 209.2 (195.6 to 225.7)
     - 212.5 to 223.7
   * - ``clk_odu``
     - 1600
     - m32, m16
     - 185.2 (181.4 to 192.7)
     - 206.3 to 208.8
     - 116.8 (114.3 to 122.5)
     - 130.4 to 132.3
   * - ``scan_clk``
     - 10000
     - shift
     - 338.4 (303.2 to 356.3)
     - 328.2 to 362.5
     - 215.9 (188.6 to 234.3)
     - 204.8 to 232.2

Register figures are the mean over the registers with the range in
brackets, each register taken midway between its early and late arrival
with OCV (``check-clocks``). The clock mux flops are left out. Insertion is
counted from the pin with the mux, the DFT mux and the clock gates
included.

* ``clk_fc16`` and ``clk_fc32`` are related (8 and 10 times 106.25 MHz)
  and must both run whenever the block is powered, because a mode change
  switches between them in service. ``clk_odu`` is asynchronous to both.
* The client PCS bank runs on the same two clocks behind its own
  selection, and its tree is 350 ps from the pin. Both blocks are timed to
  the pin clocks, so our core tree is built to lie between 300 and 350 ps
  at SS. In run r25 it runs from 306.6 to 348.2 ps in m32 (308.2 to
  349.9 ps in m16, register-file pins included), and the west ports meet
  hold against the pin clocks by 9.4 ps in m32 and 10.4 ps in m16
  (``check-pin-ports``).
* The requirements give the client bank's tree at SS only (350 ps).
  ``check-pin-ports`` takes it as 225.4 ps at FF, 64.4% of 350 ps, the
  ratio of our own tree. The ``cl_tx`` hold margin falls one for one with
  that figure and reaches zero at a client FF insertion of 234.8 ps in m32
  and 235.8 ps in m16 on the layout of run r25. The client bank's owner
  must confirm that its FF insertion stays below that.
* ``clk_odu`` has only the 350 ps ceiling, because the east ports are
  budgeted against our arrival.
* Since release 1.0 the per-port stores sit behind 62 store gates
  (specification, Store gates), which the flow copies into leaf gates of
  about 30 flops each. Each gate's enable is its store's load condition.
  Its test enable is ``scan_en`` AND ``scan_mode``, from an AND of its own,
  so every flop is clocked in shift, and in capture a store that is not
  loaded keeps its value. The gated registers lie in the same 300 to
  350 ps window as the rest, and the chip holds ``scan_en`` and
  ``scan_mode`` low in operation as before.

Port budgets
------------

Budgets count from the mean clock arrival at our registers. Minimum delays
are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - ``cl_rx_*``
     - core
     - 470 in M16, 380 in M32
     -
   * - ``cl_tx_*``
     - core
     -
     - 470 in M16, 380 in M32
   * - ``ln_rx_*``, ``ln_tx_ready``
     - ``clk_odu``
     - 800
     -
   * - ``ln_tx_*``, ``ln_rx_ready[7:0]``
     - ``clk_odu``
     -
     - 800
   * - all ports in shift
     - ``scan_clk``
     - 2000
     - 2000

Each data port has a flop at the edge with no logic between pin and
flop, except ``ln_tx_ready``, which drives the hold enable of the
``ln_tx_*`` output registers. Its setup is 318.8 ps before the ``clk_odu``
pin edge in ``xcdr_m32_slow``, against -43.6 ps for ``ln_rx_data[0]``. The
SDCs drive the inputs from BUFx4_ASAP7_75t_R and load the outputs with
4 fF, 8 fF on the line outputs.

.. list-table:: Sample arcs from the models, ``xcdr_m32_*`` (ps, rising data, output load 1.44 fF)
   :header-rows: 1

   * - arc
     - SS
     - FF
   * - ``cl_rx_data[0]`` setup to ``clk_fc32``
     - -153.0
     - -123.7
   * - ``cl_rx_data[0]`` hold to ``clk_fc32``
     - 191.5
     - 142.3
   * - ``clk_fc32`` to ``cl_tx_data[0]``
     - 444.9
     - 270.1
   * - ``clk_odu`` to ``ln_tx_data[0]``
     - 323.3
     - 187.0

Reset and mode change
---------------------

* ``rst_n`` is asynchronous and must stay low for at least 100 ns with
  ``clk_fc16``, ``clk_fc32`` and ``clk_odu`` running. The core runs on
  ``clk_fc16`` during reset. The block leaves reset in M32 with all ports
  disabled, then needs about 38 ``clk_odu`` cycles before its ready bits
  rise.
* A mode change is commanded in service by a MODE write, which arrives as a
  configuration request on the line bus and is carried out in the
  ``clk_odu`` domain. Counted from the ``clk_odu`` edge that takes the
  write on ``ln_rx`` to the edge at which the ready bits rise, a change to
  M16 takes 30 to 31 cycles, a change to M32 42 to 44 and a restart 24
  to 25. All ``ln_rx_ready`` bits are low while it runs. ``ln_tx`` reads no
  port queue then but keeps sending configuration responses, and a word it
  has already taken stays until the mapper takes it. The sequence is given
  in the interface document (Sausalito-XCDR interface, Mode change and
  restarts).
* STATUS bit 0 gives the active mode and bit 1 a change in progress. After
  the change the block takes the calendar phase from ``cl_rx_tag`` again,
  and an M16 port at codeword alignment relocks in under 1 us.
* The resume time counts from the rise of the ready bits that ends the
  change to the first correct superblock of every port, on ``ln_tx`` in the
  switch check on the final netlist, and on both ``ln_tx`` and ``cl_tx`` in
  the testbench on RTL. On r25's final netlist the switch check saw 20
  switches at random phase with the shortest mux phase at 471 ps and
  traffic error-free again within 1,043 ns.
* The client PCS bank must send words of the new mode from 24 ``clk_odu``
  cycles after the MODE write is taken at the latest, while the ready bits
  are still low, and not before 15. The new core takes its calendar phase
  from the first valid word after its reset, which ends 25.5 cycles after
  the write at the earliest (38.2 for a change to M32), so an old-mode word
  after that gives it a wrong phase and counts in ``REALIGN``. A new-mode
  word before the old core's reset (13 cycles) may be counted in
  ``REALIGN`` by the old core. The 2 us resume rests on the switch falling
  in that window.

Configuration
-------------

Configuration goes in-band on tag 7 of the egress line bus, and each
request is answered on tag 7 of the ingress line bus with its sequence
number. Requests must be sent only while ``ln_rx_ready[7]`` is high. The
packet format and the registers are given in the interface document
(Sausalito-XCDR interface, Configuration).

Line side
---------

* The mapper must deliver each port's egress superblocks at that port's
  client rate and do the rate adaptation against the far end. After reset,
  a mode change, a restart or a port enable, play-out starts with the
  transfer of a port's 21st word after its first frame mark. Against a
  schedule at the client rate through that transfer, the egress queue
  absorbs 11 words early and 15 late in M16, and 8 early and 14 late in
  M32, at every phase of ``clk_odu`` against the core clock and the
  calendar and with one more cycle at either synchronizer.
* A ``sof`` on a word other than a frame's first realigns the port to that
  word. A frame's first word without ``sof`` drops the alignment, and the
  port's words are discarded up to the next ``sof``, which realigns it.
  After a realignment play-out keeps its calendar phase and starts again
  once 16 words wait unread behind the new ``sof``, at once if they already
  do, so no figures are given until the next reset, mode change, restart or
  port enable.
* On ingress the mapper must hold ``ln_tx_ready`` high in at least 166 of
  every 240 consecutive ``clk_odu`` cycles (the ports need 69.06%), with
  no run of low cycles longer than 74.
  A queue that fills cuts the frame in progress, so the mapper should drop
  ``ln_tx`` frames shorter than 65 words.

Client side
-----------

* The client buses carry the Fire-coded stream with PN-2112 applied in
  M16, and 257b blocks (RS FEC terminated by the client PCS bank) in M32.
* After a reset, a port enable or a mode change the block takes the
  calendar phase from ``cl_rx_tag``. The client PCS bank takes ours from
  ``cl_tx_tag``.

Test
----

* ``scan_mode`` and ``scan_en`` must be held low in operation. The m16 and
  m32 constraints assume it.
* ``scan_mode`` high selects ``scan_clk`` at both DFT muxes and opens all
  clock gates, and ``scan_en`` shifts. The 12 chains run from ``scan_in[i]``
  to ``scan_out[i]``, which stay low while ``scan_mode`` is low.
* The flops of the core clock mux are on no chain, because they run on the
  client clocks, through a local buffer, in every mode.

Mode constraints and exceptions
-------------------------------

The three SDCs share their clocks, uncertainties and derates, and differ in
case analysis, port budgets and exceptions. None of them holds a multicycle
path or a ``set_disable_timing``. The table lists every case analysis,
false path and delay bound. The crossings are also judged by the sign-off
command's crossing check, by scheme.

.. list-table::
   :header-rows: 1

   * - constraint
     - modes
     - reason
     - covered by
   * - ``set_case_analysis 0`` on ``u_ck_mux.u_leg_ao22/B2``
     - m16
     - The ``clk_fc32`` leg of the core clock mux is off, so only
       ``clk_fc16`` reaches the core. The enable of the live leg is not
       held, so its clock-gating check stays timed.
     - The leg check in ``ck_mux``, an assertion at the edges of both
       client clocks that the two legs are never on together
   * - ``set_case_analysis 0`` on ``u_ck_mux.u_leg_ao22/A2``
     - m32
     - The same for the ``clk_fc16`` leg.
     - As above
   * - ``set_case_analysis 0`` on the ports ``scan_mode`` and ``scan_en``
     - m16, m32
     - The test inputs are static in operation. The DFT muxes pass the
       functional clocks, the clock gates' test enables are low and the
       scan flops take D.
     - The chip holds both pins low (see Test)
   * - ``set_case_analysis`` 1 on B2 and 0 on A2 of ``u_ck_mux.u_dft.u_ao22``
       and ``u_odu_dft.u_ao22``
     - shift
     - All flops run on ``scan_clk``. The select is held at the DFT mux
       pins rather than at ``scan_mode``, because OpenSTA passes no clock
       through a clock gate whose test enable is held at 1.
     - Mode definition
   * - ``set_case_analysis 1`` on ``scan_en`` and ``u_scan_se/B``
     - shift
     - The scan flops take their scan input. ``u_scan_se`` is the gate that
       forms the SE of all scan flops from ``scan_en`` and ``scan_mode``, and its
       ``scan_mode`` input is held for the reason above. The store gates'
       own AND is not held at its ``scan_mode`` input, for the same
       reason, so their test enable follows the tester's ``scan_mode``.
     - Mode definition
   * - ``set_false_path`` from ``clk_fc32`` to the registers behind the Fire
       clock gate, and from those registers to ``clk_fc32``
     - m32
     - The Fire units (``ig_lock``, ``ig_syn``, ``ig_cwb``, ``ig_trap``,
       ``ig_corr``, ``eg_fenc``) run only in M16. Their gate is closed in
       M32 and passes no ``clk_fc32`` edge, and the same paths are timed
       in m16.
     - The Fire gate check in ``xcdr``, an assertion at each ``clk_fc32``
       edge out of reset that the mux does not report ``clk_fc32`` while
       the Fire gate enable is high. The sequence check in ``mode_ctl``
       asserts that the Fire enable request and the M32 select are not
       high together. Both run in each testbench run on the RTL, where a
       failed assertion fails the run. Neither is proved formally.
   * - ``set_max_delay`` of one launching period with
       ``-ignore_clock_latency``, and ``set_false_path -hold``, from each
       clock to the first stages of the synchronizers
     - m16, m32 (from the core clock, the idle mux leg and ``clk_odu``);
       shift (from both client clocks, and 1600 ps from ``scan_clk`` to the
       mux select synchronizers)
     - Two-flop synchronizers for Gray pointers, levels and toggles. One
       period of the launching clock keeps one Gray bit in flight, and an
       asynchronous capture has no hold check.
     - The synchronizer scheme of the crossing check
   * - the same bound and ``set_false_path -hold`` from ``u_ig_fifo.mark*``
       to ``clk_odu`` (one core period) and from ``u_eg_fifo.mark*`` to the
       core clock (1600 ps)
     - m16, m32
     - Frame-mark sidecars. An entry is read only after the tail pointer
       that covers it has crossed, so it is held data.
     - The qualified scheme of the crossing check
   * - the same from ``snap_data*`` to ``clk_odu`` (one core period) and
       from ``snap_sel*`` to the core clock (1600 ps)
     - m16, m32
     - The count holding register stays still from its copy until the next
       request, and the count select from the request toggle until the
       acknowledge returns.
     - The qualified scheme of the crossing check
   * - ``set_max_delay`` of one core period with ``-ignore_clock_latency``,
       and ``set_false_path -hold``, to the SI pin of each scan flop
     - m16, m32
     - SE is low in these modes, so SI is never captured. The kit's scan
       flop checks SI whatever SE is, and many chain hops cross clocks, so
       the pins keep a bound instead of a full false path. Hold on SI is
       timed in shift.
     - ``check-scan`` traces the SE pin of every scan flop in the final
       netlist back to ``u_scan_se`` through buffers alone, so SE is low
       wherever ``scan_en`` is held low. It fails on a flop whose SE is
       tied off the tree (``check-scan-bad``). It then shifts every chain
       in shift.
   * - ``set_max_delay 1600 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_n``
     - m16, m32, shift
     - Asynchronous reset. It reaches only the reset synchronizers and the
       asynchronous resets of the clock mux's ``clk_fc32`` leg (in shift
       only the latter).
     - The reset scheme of the crossing check

``rst_n`` and ``scan_in`` also get a zero input delay on the clocks that
capture them, so that their paths start clocked. The bounds above then set
their timing.

Estimates
---------

The register files have a typical-only timing view, derated by 10% at
each corner. The figures that rest on it are estimates:

* the setup and hold slack of paths into and out of the seven macros
* the insertion at the macros' clock pins in the clock table
* the static drop, which takes each register file at 1.5 mW

The port arcs of the timing models run between the pins and the edge
registers and pass through no macro.

Open items
----------

* The share of the 2.5% static drop between the block and the top is not
  set. The block alone takes up to 2.27% of it in r25.
* The views have not been read into a top-level run.
