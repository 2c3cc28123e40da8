Runs
====

Every run that decided something, newest last. Timing is setup WNS at the
slow corner after placement with ideal clocks. For the functional modes the
first number counts every endpoint and the second leaves out the ``SI``
pins (see r02).

.. list-table::
   :header-rows: 1

   * - run
     - input
     - cells
     - core (um)
     - utilization at floorplan
     - m32 (ps)
     - m16 (ps)
     - shift (ps)
     - decided
   * - r01
     - stand-in units, real clock cells
     - 27,871
     - 139.10 x 99.36
     - 54.9%
     - not meaningful
     - not meaningful
     - not meaningful
     - core sizing keeps the 1.4 aspect, dont_use in OpenROAD
   * - r02
     - first complete RTL, TRAP_PAR 48
     - 79,465
     - 187.49 x 133.92
     - 55.4%
     - -165.2 / +36.7
     - -151.7 / -99.1
     - +348.4
     - one session per mode for reports, SI paths need an SDC exception
   * - r03
     - same RTL, TRAP_PAR 40, 44, 48 (synthesis only)
     - 77,453 to 78,137
     -
     -
     -
     -
     -
     - TRAP_PAR 40, nearest the planned size
   * - r04
     - committed RTL through make, TRAP_PAR 48
     - 78,757
     - 187.49 x 133.92
     - 55.1%
     - -160.0 / +52.1
     - -133.8 / -47.6
     - +348.4 (ungated registers only)
     - CI gate judges endpoints in m32 and m16, stamps safe in parallel
   * - r05
     - debugged RTL, TRAP_PAR 40, CI gate (global placement)
     - 87,796
     - 199.58 x 142.56
     - 53.0%
     - +72.6
     - -65.4
     - +348.4
     - per-port gearbox store (+9k cells); trapper select is the m16 path
   * - r06
     - r04's placed database, clock tree and m32 repair
     - 80,157
     - 187.49 x 133.92
     -
     - +9.4 (tree)
     - -434.9 (tree)
     - +336.4 (tree)
     - clock cells fixed under the pins, mux flops off the tree, repair in one session per mode
   * - r07
     - r06's database, global and detailed route
     - 80,393
     - 187.49 x 133.92
     -
     - +10.1 (global route)
     -
     -
     - scan_se buffered by tiles before global routing, KLayout given real paths
   * - r08
     - RTL, check-latency at TRAP_PAR 40, 44 and 48
     -
     -
     -
     -
     -
     -
     - worst M16 word 239, 235 and 231 cycles against 232: TRAP_PAR 48
   * - r09
     - r06's database, west ports against the pin clocks (350 ps client tree, 225 ps at FF)
     - 80,157
     - 187.49 x 133.92
     -
     - -0.9 (cl_tx hold at FF)
     - +0.9 (cl_tx hold at FF)
     -
     - check-pin-ports fails on cl_tx hold, which the sign-off SDC overstates by about 27 ps at FF
   * - r10
     - RTL at TRAP_PAR 48, make place
     - 89,646
     - 199.58 x 142.56
     - 54.0%
     - +46.2
     - +65.9
     - +348.4
     - placed timing met in every mode with ideal clocks
   * - r11
     - r10's database, make cts, check-pin-ports
     - 101,119 instances
     - 199.58 x 142.56
     - 58.5%
     - -33.8 (hold +14.7)
     - -5.0 (hold +14.7)
     - +338.8 (hold +14.3)
     - insertion 337 ps mean, skew 59 ps; west ports pass against the pin clocks
