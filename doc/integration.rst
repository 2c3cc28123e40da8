Integration notes
=================

These notes are for the mapper's top level, which places four ``xcdr``
blocks, one per client quad.

Clocks and reset
----------------

* ``clk_fc16`` and ``clk_fc32`` come from the client reference
  synthesizer and must both run whenever the block is powered, because a
  mode change switches between them in service. ``clk_odu`` comes from the
  OTN line synthesizer and is asynchronous to both.
* ``rst_n`` is asynchronous and must stay low for at least 100 ns with
  ``clk_fc16`` and ``clk_odu`` running. The block leaves reset in M32 with
  every port disabled, then needs about 30 ``clk_odu`` cycles before its
  ready bits rise.
* The block's core tree is built for 300 to 350 ps of insertion from the
  clock pins at SS, to match the client PCS bank's 350 ps. Both blocks are
  timed to the pin clocks.

Line side
---------

* Configuration goes in-band on tag 7 of the egress line bus, and every
  request is answered on tag 7 of the ingress line bus with its sequence
  number. Send requests only while ``ln_rx_ready[7]`` is high.
* The mapper must deliver each port's egress superblocks at that port's
  client rate and do the rate adaptation against the far end. The egress
  queues absorb about 13 words of wander each way.
* On ingress the mapper must be ready at least 69% of the time on average.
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

* ``scan_mode`` high selects ``scan_clk`` at both DFT muxes and opens every
  clock gate. ``scan_en`` shifts. The 12 chains run from ``scan_in[i]`` to
  ``scan_out[i]``, which stay low while ``scan_mode`` is low.
* The flops of the core clock mux are not on any chain, because they run
  on the raw client clocks.

Views
-----

The flow reaches placement today. The routed views (GDS, LEF, Liberty at
each corner, the final netlist and SPEF) come with the clock tree, routing
and view stages, which are not built yet. The mode SDCs are in
``flow/sdc/``. Figures that rest on the register-file macros'
typical-only timing view are estimates.
