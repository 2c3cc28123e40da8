Run r09: west ports against the pin clocks
==========================================

``make check-pin-ports`` timed the west ports of r06's clock-tree database
(``build/xcdr/cts/xcdr.odb``, m32 repair only) once more against the pin
clocks, as the specification asks (Port timing). Each session reads the
mode SDC and then adds a virtual ``client_clk`` with the core clock's
period and the client PCS bank's tree as source latency. Every ``cl_*``
port gets 380 ps (m32) or 470 ps (m16) of maximum delay and 0 ps of minimum
delay on that clock, and only its paths are read. Setup is taken at SS and
hold at FF, on placement parasitics with clock wires on M5.

The client bank's tree is known only at SS (350 ps). At FF we assume it
shrinks as our own tree does, 197.8 ps at FF against 307.2 ps at SS in m32
(ratio 0.644), which gives 225.4 ps.

.. list-table:: Worst slack against the pin clocks (ps), failing endpoints in parentheses
   :header-rows: 1

   * - mode
     - cl_rx setup
     - cl_rx hold
     - cl_tx setup
     - cl_tx hold
   * - m32
     - +250.1
     - +58.5
     - +376.1
     - -0.9 (1 of 69)
   * - m16
     - +393.4
     - +55.9
     - +512.2
     - +0.9

The check fails on ``cl_tx`` hold in m32::

    FAIL: cl_tx hold -0.9 ps in m32

Cause
-----

The ``cl_tx`` registers drive their ports through an inverter and an
output buffer. At FF the worst port changes 234.5 ps after the pin edge,
and the client bank needs it to hold until 235.4 ps (its tree plus 10 ps
of uncertainty)::

     0.2  184.3 ^ cl_tx_data[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
    28.7  213.0 v cl_tx_data[0]_reg/QN (SDFHx1_ASAP7_75t_L)
     6.6  219.6 ^ _093126_/Y (INVx1_ASAP7_75t_R)
    14.5  234.1 ^ output7594/Y (BUFx2_ASAP7_75t_L)
     0.4  234.5 ^ cl_tx_data[0] (out)
          235.4   data required time
           -0.9   slack (VIOLATED)

The sign-off SDC counts the same path from our mean arrival, 197.8 ps at
FF, so it gives the port about 27 ps more hold margin than the client bank
has, and hold repair had no reason to add delay there. The tree is 307 ps
at SS, inside the 300 to 350 ps window, and the 43 ps it lacks to the
client bank's tree become the 27 ps at FF. The flow was not changed in
this run. The port can be fixed either by about 10 ps of hold delay on the
``cl_tx`` outputs or by insertion nearer 350 ps.

Fault run
---------

``make check-pin-ports-bad`` ran the same sessions with a 450 ps client
tree (289.8 ps at FF). It failed on ``cl_tx`` hold as it must, and the
target passed::

    FAIL: cl_tx hold -65.3 ps in m32, cl_tx hold -63.5 ps in m16

Every one of the 69 ``cl_tx`` ports misses hold in both modes. ``cl_rx``
setup loses exactly the 100 ps but keeps +150.1 ps (m32) and +293.4 ps
(m16), so the later tree shows on hold alone.

Both targets ran at the same time, two sessions each on 2 threads, in 5 min
10 s. An m32 session took 217 to 233 s, most of it the SDC read, and an m16
session 71 to 78 s.

Unchecked
---------

* The client tree's FF latency is an assumption. A tree that shrinks less
  than ours at FF costs ``cl_tx`` hold the difference, and the present
  margin is under 1 ps either way.
* Parasitics are estimated from placement. The routed database (r07) was
  not checked, and the final stage has not written a SPEF yet. The script
  reads one beside the database when it exists.
* The database carries only the m32 repair, so the m16 figures come from a
  tree that m16 repair has not touched.
* The client bank is an ideal clock. Its own skew and on-chip variation,
  the wire between the blocks and its input pins (beyond the SDC's 4 fF
  load) are not modelled.
* Shift mode is not checked, since the west ports carry no data in it.
