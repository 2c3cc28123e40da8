Runs
====

Every run that decided something, newest last. WNS and TNS are setup at the
slow corner, one session per mode, in m32 / m16 / shift; hold is at the
fast corner. Up to r05, placement timing is with ideal clocks and counts
every endpoint but the ``SI`` pins in the functional modes (see r02).
Area is the instance count and the utilization of the core.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - decided
   * - r01
     - stand-in units, real clock cells
     - placement
     - not meaningful
     - -
     - -
     - -
     - -
     - 27,871 cells, 54.9%
     - core sizing keeps the 1.4 aspect, dont_use in OpenROAD
   * - r02
     - first complete RTL, TRAP_PAR 48
     - placement
     - +36.7 / -99.1 / +348.4
     - not recorded
     - -
     - -
     - -
     - 79,465 cells, 55.4%
     - one session per mode for reports, SI paths need an SDC exception
   * - r03
     - same RTL, TRAP_PAR 40, 44, 48
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 77,453 to 78,137 cells
     - TRAP_PAR 40, nearest the planned size
   * - r04
     - committed RTL through make, TRAP_PAR 48
     - placement
     - +52.1 / -47.6 / +348.4
     - not recorded
     - -
     - -
     - -
     - 78,757 cells, 55.1%
     - CI gate judges endpoints in m32 and m16, stamps safe in parallel
   * - r05
     - debugged RTL, TRAP_PAR 40, CI gate
     - global placement
     - +72.6 / -65.4 / +348.4
     - not recorded
     - -
     - -
     - -
     - 87,796 cells, 53.0%
     - per-port gearbox store (+9k cells); trapper select is the m16 path
   * - r06
     - r04's database
     - clock tree
     - +9.4 / -434.9 / +336.4
     - not recorded
     - +13.5 (m32)
     - -
     - -
     - 80,157 instances
     - clock cells fixed under the pins, mux flops off the tree, repair in one session per mode
   * - r07
     - r06's database
     - detailed route, first pass
     - +10.1 (m32, global route)
     - not recorded
     - +11.2 (m32)
     - 0
     - 31,948 after the first pass
     - 80,393 instances
     - scan_se buffered by tiles before global routing, KLayout given real paths
   * - r08
     - RTL, check-latency at TRAP_PAR 40, 44 and 48
     - simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - worst M16 word 239, 235 and 231 cycles against 232: TRAP_PAR 48
   * - r09
     - r06's database, west ports against the pin clocks
     - clock tree
     - -
     - -
     - -0.9 (cl_tx)
     - -
     - -
     - 80,157 instances
     - check-pin-ports fails on cl_tx hold, which the sign-off SDC overstates by about 27 ps at FF
   * - r10
     - RTL at TRAP_PAR 48, make place
     - placement
     - +46.2 / +65.9 / +348.4
     - 0 / 0 / 0
     - -
     - -
     - -
     - 89,646 cells, 54.0%
     - placed timing met in every mode with ideal clocks
   * - r11
     - r10's database, make cts, check-pin-ports
     - clock tree
     - -33.8 / -5.0 / +338.8
     - not recorded
     - +14.7 / +14.7 / +14.3
     - -
     - -
     - 101,119 instances, 58.5%
     - insertion 337 ps mean, skew 59 ps; west ports pass against the pin clocks
   * - r12
     - r10's placement rebuilt, make cts with the insertion trim
     - clock tree
     - +11.4 / -5.3 / +338.8
     - 0 / -5.4 / 0
     - +15.1 / +15.1 / +13.0
     - -
     - -
     - 101,154 instances, 58.8%
     - root-gate buffer bypassed, trim session, m32 repaired last; insertion 303.4 to 341.0 ps
   * - r13
     - r12's database, make route, make finish ECO_MODES=, signoff whole
     - signoff run on the routed GDS
     - +18.7 / -20.7 / +339.3
     - 0 / -114.0 / 0
     - +10.1 / +5.0 / -6.8
     - 0
     - 0 (router), DRC deck clean
     - 101,203 instances, 58.6%
     - routed tree 19 ps early; m16 and shift need the ECO rounds; scan-control slew open
   * - r14a
     - r14's tree before repair, three global-route layer settings in m32
     - global route only
     - -415.2 / - / - (plain), -109.8 (resistance-aware), -317.2 (M2 to M4 held back)
     - -115.8 / -77.8 / -103.5 ns
     - -
     - 0
     - -
     - 748 to 751 mm of wire
     - resistance-aware layer assignment in the route stage
   * - r14b
     - RTL at TRAP_PAR 32 to 48, make check-latency and synthesis
     - RTL simulation, synthesis
     - -
     - -
     - -
     - -
     - -
     - 87,884 cells at 36, 89,142 at 40, 89,646 at 48
     - the latency allows 36 and up (231 cycles at 36 on four seeds of five); r14 stays at 48
   * - r14
     - empty build folder, make signoff from a clean clone (restarted by stage), RTL 1fc0bdf
     - routed, ECO clock and m16 rounds; shift round stopped on DRT-1231
     - routed +11.5 / -15.5 / +345.2; final +8.5 / -2.6 / +345.2
     - routed 0 / -46.3 / 0; final 0 / -2.6 / 0
     - routed +7.2 / +7.2 / +2.8; final +5.9 / -2.4 / -6.8
     - 0
     - 0 (router)
     - 100,750 instances, 58.9%
     - test-signal trees, clock mux buffers, per-mode global route; floor met over the flops (301.6 ps); shift hold margin found to set the buffer count
   * - r15a
     - RTL at TRAP_PAR 36 and 40, signoff run --only bench (and the CI's function checks at 36)
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - 36 fails the testbench's m16_burst test (a word at ln_tx 293,212 ps after arrival, limit 292,141 ps); 40 passes it (240 cycles to ln_tx); TRAP_PAR 40 taken
   * - r15
     - empty build folder, make signoff from a clean clone (ab1b821, TRAP_PAR 40); continued with ECO_MODES= after the ECO stage stopped
     - routed; ECO route stopped twice on DRT-1231, edits given up; finish and signoff on the routed database
     - +13.0 / +0.8 / +341.0
     - 0 / 0 / 0
     - +9.6 / +7.2 / -4.2
     - 0
     - 0 (router), DRC deck clean
     - 93,766 instances, 56.9%
     - electrical passes (scan_se root, scan_out buffers); shift hold at 5 ps took 1,353 buffers; SIGNOFF FAIL on shift hold alone; core tree under its floor (294.4 ps)
   * - r16
     - empty build folder, make signoff from a clean clone (7df2cae)
     - global route (stopped at the end of a session, then continued into detailed routing and stopped there in favour of r17)
     - GR before repair -33.1 / -50.9 / +339.4; after +14.7 / +6.8 / +339.4
     - -
     - GR after repair +12.9 / +10.1 / +11.8
     - 0
     - -
     - -
     - same figures as r17 to the tenth of a picosecond up to global route; the global-route repair stops at +6.8 ps in m16, short of its 15 ps margin
   * - r17
     - empty build folder, make signoff from a clean clone (7fb49b9); continued on 15c38d2 with the closing rounds
     - final database, SIGNOFF PASS
     - routed +23.4 / -1.3 / +340.1; final +23.5 / +18.7 / +340.1
     - routed 0 / -1.3 / 0; final 0 / 0 / 0
     - routed +11.8 / +8.8 / +5.3; ECO stage +11.7 / +8.4 / -7.2; final +11.7 / +9.3 / +6.0
     - 0
     - 0 (router, both ECO routes), DRC deck clean
     - 96,215 standard cells
     - core tree 307.2 to 340.7 ps inside its window; the ECO stage's clock trim buffer, timed without wires, took shift hold to -7.2 ps, and the closing rounds (21 hold buffers) mended it; every own check passes
   * - r18
     - empty build folder, make signoff from a clean clone (49d6327, build inputs of 15c38d2)
     - final database, sign-off step: SIGNOFF FAIL on time-outs (resumed once at the ECO stage from its stamps)
     - routed +23.4 / -1.3 / +340.1; final +23.5 / +18.7 / +340.1 (finish stage's reports)
     - routed 0 / -1.3 / 0; final 0 / 0 / 0
     - routed +11.8 / +8.8 / +5.3; ECO stage +11.7 / +8.4 / -7.2; final +11.7 / +9.3 / +6.0
     - 0
     - 0 (router, both ECO routes), DRC deck clean
     - 96,215 standard cells
     - every figure equal to r17's, the layout picture byte for byte; own checks 20 of 20 and views pass; the sign-off run's timing group failed on the 60-minute time-out of the m32 sessions on this slower, loaded machine, so patience = 3 goes into the sign-off configuration
   * - r18b
     - r18's final database; the sign-off step of make signoff on commit fbbe2a9 (patience = 3), whose build inputs equal 49d6327's, so no stage was rebuilt
     - sign-off step: SIGNOFF PASS; then signoff run --release: SIGNOFF PASS, 28 checks passed
     - final +23.5 / +18.7 / +340.1 (signoff slack)
     - 0 / 0 / 0
     - +11.7 / +9.3 / +6.0 (signoff slack)
     - 0
     - 0 (signoff routing and drc)
     - 96,215 standard cells
     - release 1.0: 27 sign-off checks pass, own checks 20 of 20 and the views pass, every figure equal to r17's; m32 timing sessions took 50 to 60 minutes each against the 180-minute time-out
   * - r19
     - empty build folder, make finish THREADS=8 DRT_THREADS=14 on a clean clone of v1.0 (fbbe2a9), third machine
     - ECO stage and the closing rounds to their route (stopped there; see runs/r19_rebuild.rst)
     - routed +23.4 / -1.3 / +340.1
     - routed 0 / -1.3 / 0
     - routed +11.8 / +8.8 / +5.3; ECO stage +11.7 / +8.4 / -7.2
     - 0
     - 0 (router)
     - 89,142 cells after synthesis
     - every figure equal to r18's up to the closing rounds; the router's first pass gives 29,176 markers at 4 and at 14 threads; sign-off power on the ECO-stage database 86.488 mW, the 1.0 power table of runs/r19_power_table.rst
   * - r20
     - empty build folder, make finish on the working tree of 0ad9d3b (store gates, 1.0 outline), beside r19
     - ECO stage (stopped at the end of the session)
     - routed +3.4 / -9.0 / +341.4
     - routed 0 / -71.8 / 0
     - routed +8.4 / +5.1 / +1.1
     - 0
     - 0 (router, seventh pass)
     - 75,628 cells after synthesis, 49.4% at floorplan
     - sign-off power on the routed database 64.71 mW against 86.49 for release 1.0, under the 75.0 mW goal; LEF abstract identical to 1.0's; detailed route 103 minutes against r19's 33
   * - r21
     - empty build folder, make signoff THREADS=8 DRT_THREADS=14 on a clean clone of c01a56b; router trials on r20's databases beside it
     - route stage, second global route (stopped by hand)
     - tree stage +11.2 (m32, after its last repair)
     - 0
     - tree stage +15.0 (m32)
     - -
     - -
     - 75,628 cells after synthesis
     - the store gates' subtrees carried 576 of 750 double-spacing nets, which made the router's first pass take 2.4 to 2.7 times release 1.0's; an ECO route on r20's database stopped on DRT-1231 at SE pins of unchanged flops, and a one-net retry only moved the stop (runs/r21_router.rst)
   * - r22
     - empty build folder, make signoff THREADS=8 DRT_THREADS=14 on a clean clone of a6cc346, continued from the ECO stage on f24407f
     - closing rounds, m32 round (stopped by hand at the end of the session)
     - routed +2.1 / -11.1 / +341.3
     - routed 0 / -78.8 / 0
     - routed +7.7 / +5.4 / +2.1
     - 0
     - 0 (router)
     - 75,628 cells after synthesis
     - main detailed route back to release 1.0's time (29.8 minutes in the router); the ECO route stopped on DRT-1231, its full second attempt ran past it but ended with 374 markers; closing shift and m16 rounds had nothing to mend, m32 read -13.8 ps (runs/r22_build.rst)
   * - r23
     - empty build folder, make signoff THREADS=8 DRT_THREADS=14 on a clean clone of 9994a7c, restarted at the ECO stage on 748ef12, fast-forwarded to 991dfa7 before the closing rounds; sign-off step started again by hand
     - sign-off verdict (SIGNOFF FAIL: electrical)
     - final +0.26 / +11.2 / +341.4
     - 0
     - final +8.3 / +7.1 / +7.1
     - 0
     - 0 (router, sign-off drc)
     - 75,621 cells after synthesis, 90,141 routed
     - ECO route from the guides ran clean; closing rounds by threshold swaps; 64.72 mW against the 75.0 mW goal with an unchanged abstract; slew over 320 ps at 42 pins of the store test-enable tree and 350.5 ps at a register-file clock pin in m16 keep 1.1 open; 4 h 48 min to the verdict (runs/r23_build.rst)
   * - r24
     - empty build folder, make signoff THREADS=8 DRT_THREADS=14 on a clean clone of e788279, fast-forwarded to 54d32a8 and 3744238 (eco.tcl only) during the route stage
     - sign-off verdict (SIGNOFF FAIL: slack, electrical)
     - final -10.4 / +9.3 / +341.4
     - m32 -133.1
     - final +7.8 / +7.8 / +7.3
     - 0
     - 0 (ECO route); closing route gave up with 266 markers
     - 75,621 cells after synthesis
     - first 1.1 build to its verdict in one command, 4 h 32 min; closing edits given up after DRT-1231 and 266 markers, so m32 stayed at the ECO route's -10.4 ps; slew at 52 pins of net5145 and a TIEHI net; own checks 10 of 10; 64.72 mW (runs/r24_build.rst)
   * - r25
     - empty build folder, make signoff THREADS=12 DRT_THREADS=14 on a clean clone of ce33dff (five RTL repairs, a tie cell a load); stopped in the ECO stage's full route, fast-forwarded to 643d3a9 (no build input changed) and resumed with the same command from the route stage's stamp
     - sign-off verdict (SIGNOFF PASS)
     - final +24.1 / +12.4 / +341.5
     - 0
     - final +8.5 / +8.5 / +7.5
     - 0
     - 0 (router, sign-off routing and drc)
     - 76,433 cells after synthesis, 91,586 routed
     - first build of the repaired RTL and the first signed-off build of the gated design; the ECO stage mended m16 (-43.0 ps routed) and the test-enable slew, and the closing m16 round took m16 from +5.8 to +12.4 ps by two threshold swaps; 64.84 mW; own checks 10 of 10 and the views pass; ``signoff run --release`` on the same database read SIGNOFF PASS (28 checks) (runs/r25_repairs.rst)
   * - r26
     - empty build folder, make signoff THREADS=12 DRT_THREADS=14 on a clean clone of 3fc665d (build inputs of ce33dff), in one command
     - sign-off verdict (SIGNOFF PASS)
     - final +27.1 / +10.6 / +341.2
     - 0
     - final +8.8 / +1.1 / +1.1
     - 0
     - 0 (router, sign-off routing and drc)
     - 76,433 cells after synthesis, 91,586 routed
     - the signed-off build repeated without a stop, 5 h 16 min 36 s; not bit-identical to r25 at 12 threads, and m16 and shift hold at +1.1 ps; own checks 10 of 10 (runs/r26_clean.rst)
