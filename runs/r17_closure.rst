Run r17: rebuild with the global-route margins, and the closing rounds
=====================================================================

``make signoff THREADS=8 DRT_THREADS=14`` on a clean clone with an empty
build folder, started at 05:37 on commit 7fb49b9 (flow of commit 7df2cae,
TRAP_PAR 40). Run r16, a start of the same flow on commit 7df2cae, had
reached global route before it was stopped; its stages up to global route
gave the same figures as r17's, to the tenth of a picosecond.

The ECO stage routed in one piece, but the final database missed shift
hold (below), and the sign-off step was stopped before its verdict. The
closing rounds (``make close``, commit 10c7a7c) were added, and the run
was continued on commit 15c38d2 with ``make signoff THREADS=8
DRT_THREADS=14`` in the same clone, which rebuilt nothing before the new
stage. Commit 3b910f8 had changed ``flow/place.tcl`` for the CI gate, and
the continued run started placement again; it was stopped within a
minute, ``flow/place.tcl`` went back to its content of commit 7fb49b9
(commit 15c38d2, the CI gate now wraps it), and the placement stamp,
whose content was then the one the stage had been built from, was given
back its date. So ``make signoff`` did not run in one piece.

Stage times on 15 cores: synthesis 3.3 min, floorplan 1.6, placement and
reports 17.2, clock tree 34 (tree 1.1, scan clock balance 0.8, trim 5.1,
repairs 10.5, 5.0, 3.0 and 9.0), global route and repair 50.5 (m16 16.0,
shift 20.7, m32 13.8), detailed route and extraction 48.2 (43.1 in the
router, 14 threads, peak 33.3 GB), ECO 54 (clocks 4.7, m16 4.5, shift
2.5, m32 with the route 42.1, of which 28.0 in the router), closing rounds
48 (shift 2.7, m16 4.5, m32 with the route 40.4, of which 26.3 in the
router), finish 2.9.

What changed from r15
---------------------

.. list-table::
   :header-rows: 1

   * - change
     - cause in r15
     - r17
   * - global route repairs to 15 ps setup, 10 ps hold and 12 ps shift
       hold (were 10, 10 and 5)
     - shift hold moved from +5.0 ps at global route to -4.2 ps routed,
       and m16 setup from +7.0 to +0.8 ps
     - repairs reached +6.8 ps (m16), +14.7 ps (m32) and +11.8 ps in
       shift, with 2,375 hold buffers there; routed shift hold +5.3 ps,
       m16 setup -1.3 ps (one endpoint)
   * - tree window 331 to 369 ps at the placement estimate (was 322 to
       356)
     - the routed tree came out 28 ps under the estimate, at 294.4 ps
     - trim at the estimate 327.4 to 365.1 ps; routed 301.9 to 350.6 ps,
       now 25 ps under at the early end and 14.5 at the late one
   * - ECO clock round trims in two passes to 303 ps
     - one pass reached 299.6 ps only
     - 305.9 to 340.1 ps on the extracted tree (one buffer bypassed, one
       added)
   * - on DRT-1231 the ECO stage passes the routed database on
     - r15's ECO route stopped twice on it
     - not needed: both ECO routes of r17 finished with no violation
   * - closing rounds after the ECO stage (``make close``, added during
       the run)
     - r17's ECO stage left shift hold at -7.2 ps (below)
     - 21 hold buffers; shift hold +6.0 ps

Timing by stage
---------------

The flow's own figures, in ps (setup at SS, hold at FF, one session per
mode):

.. list-table::
   :header-rows: 1

   * - stage
     - m32 setup / hold
     - m16 setup / hold
     - shift setup / hold
   * - tree, after repair
     - +10.8 / +13.3
     - +10.4 / +12.6
     - +342.1 / +4.6
   * - global route, before repair
     - -33.1 / +12.9
     - -50.9 / +8.7
     - +339.4 / -8.8
   * - global route, after repair
     - +14.7 / +12.9
     - +6.8 / +10.1
     - +339.4 / +11.8
   * - routed
     - +23.4 / +11.8
     - -1.3 / +8.8
     - +340.1 / +5.3
   * - ECO stage
     - +22.9 / +11.7
     - +18.5 / +8.4
     - +340.1 / -7.2 (TNS -62.8)
   * - closing rounds (final)
     - +23.5 / +11.7
     - +18.7 / +9.3
     - +340.1 / +6.0

Global route had no overflow; usage M2 57.2%, M3 41.2%, M4 34.1%, M5 6.6%,
M6 11.1%, M7 1.8%; 753,807 um of wire after the m32 repair. Detailed
routing went from 29,176 violations after its first pass to 0.

Hold buffers at the tree stage: 1,664 (m32), 42 (m16), 1,523 (shift), 2
(m32 again), 3,231 in all (r15: 3,203).

The ECO stage
-------------

* Clocks: the routed core tree ran from 301.9 to 350.6 ps in m32 and to
  353.4 ps in m16, over the 350 ps ceiling at its late end; its spread had
  grown from 38 ps (r15) to 48.7 ps. No root buffer went in (the late end
  had no room). The trim bypassed one delay buffer over the latest
  registers and added one over 23 early ones: 305.9 to 340.1 ps on the
  extracted tree, 5 nets touched.
* m16: after the clock edits m16 setup read +1.2 ps; 17 VT swaps took it
  to the 10 ps margin (47 nets touched).
* shift: hold read +5.8 ps; 11 hold buffers for the 8 ps margin.
* m32: nothing to repair. The round routed the changes of all four in 28
  minutes, from 507 violations to 0 in six passes, with no DRT-1231.

The final database of this stage read shift hold -7.2 ps (TNS -62.8 ps) in
the finish stage's report. The worst path is a chain hop from
``u_ig_gear.rest[1905]_reg`` on the core register tree to
``u_ig_fire.u_trap3.held[17]_reg`` behind a fire-unit clock gate, whose
capture clock now passes the trim's new buffer ``trim_1_1_1`` (37.6 ps at
FF once routed). The shift round had timed that buffer's nets without
wires, because only the last round routes, and so read +5.8 ps where the
routed result gave -7.2 ps. The sign-off step that had started on this
database was stopped.

The closing rounds
------------------

``make close`` runs shift, m16 and m32 rounds once more, on the ECO
stage's routed and extracted database, each passing it on when there is
nothing to mend; the last one routes. In r17 the shift round inserted 21
hold buffers for 21 endpoints (44 nets touched), the m16 and m32 rounds
changed nothing, and the route went from 291 violations to 0 in four
passes. The finish stage's reports then read:

* m32: setup +23.5 ps, hold +11.7 ps; m16: setup +18.7 ps, hold +9.3 ps;
  shift: setup +340.1 ps, hold +6.0 ps.
* core tree at SS: 307.2 to 338.1 ps (m32), 309.9 to 340.8 ps (m16);
  ``clk_odu`` 176.6 to 189.5 ps.

Sign-off
--------

The sign-off step ran beside the own checks and the views, in about 70
minutes (``signoff run signoff/xcdr.toml -j 8 --record``)::

    PASS  electrical   19 of 19 items passed, 3448 s
    PASS  slack        63 of 63 items passed, 3452 s
    PASS  clocks       21 of 21 items passed
    SIGNOFF PASS xcdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No row of ``signoff/pending`` names a sign-off check (the slack and tree
floor rows left before the run, commit 7fb49b9). runs/signoff.csv holds
the run's 15 figures; runs/r17_worst_paths.txt the worst path of each mode.

.. list-table::
   :header-rows: 1

   * - figure
     - r15 final
     - r17 final
   * - setup at SS, m32 / m16 / shift (ps)
     - +13.0 / +0.8 / +341.0
     - +23.5 / +18.7 / +340.1
   * - hold at FF, m32 / m16 / shift (ps)
     - +9.6 / +7.2 / -4.2
     - +11.7 / +9.3 / +6.0
   * - clock slew at TT, worst
     - 30.8 ps
     - 28.6 ps
   * - port skew at SS, clk_fc32 / clk_odu
     - 8.7 / 4.8 ps
     - 9.2 / 5.3 ps
   * - core insertion at SS, m32 (check-clocks)
     - 294.4 to 332.6 ps (floor missed)
     - 307.2 to 340.7 ps (register-file pins included)
   * - west ports, cl_tx hold m32 / m16
     - +1.0 / +2.3 ps
     - +7.8 / +9.2 ps
   * - static IR drop, VDD / VSS
     - 2.27% / 2.42%
     - 2.28% / 2.43%
   * - power at TT, m32 workload
     - 86.3 mW
     - 86.5 mW
   * - standby ratio
     - 5.1%
     - 5.1%
   * - cells after synthesis (signoff)
     - 89,135
     - 89,135
   * - routed standard cells (check-cells)
     - not recorded
     - 96,215 (SLVT 6.5%)
   * - hold buffers at the tree stage
     - 3,203
     - 3,231

Own checks (``build/xcdr/checks/summary.txt``): 10 of 10 pass, and each
planted fault fails as it should (20 of 20 lines PASS). check-latency 223
cycles, check-switch 20 switches with the shortest phase at 471 ps and the
worst resume at 1,043 ns, check-scan 12 chains of 1,385 to 1,386 flops,
check-xprop ready at clk_odu cycle 29. The views built and read back (444
signal pins: 138 west and 275 east on M6, 31 north on M5; VDD 9 and VSS 10
shapes on M9; obstructions on M1 to M8; 638 arc sets in the m32 models and
639 in the m16 ones), and check-views-bad failed on the abstract without
supply pins as it should.
