Run r18: release build, stopped in the ECO stage
================================================

``make signoff THREADS=8 DRT_THREADS=14`` on a clean clone of commit
49d6327 with an empty build folder, started at 11:49. Its build inputs
have the content of commit 15c38d2, on which r17 was finished, so r18 is
the run in one piece that release 1.0 needs. Nothing in the clone was
touched while it ran.

The machine runs the flow about twice as slowly as the one that ran r17
(table below): the stages up to the routed database took 313 minutes
against about 155. The whole run would take about eleven hours, longer
than a working session. r18 reached the ECO stage at 17:02 and was
stopped there at the end of the session, after the route stage had
written its database, reports and stamp. The same command in the same
clone resumes it at the ECO stage, since every stage before has its
stamp and the build inputs stay those of commit 49d6327.

Figures so far
--------------

Every figure so far equals r17's, to the tenth of a picosecond and to the
micrometre of wire:

.. list-table::
   :header-rows: 1

   * - stage
     - m32 setup / hold (ps)
     - m16 setup / hold (ps)
     - shift setup / hold (ps)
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

* synthesis: 89,142 cells; floorplan utilization 53.5%
* tree trim: three passes, 327.4 to 365.1 ps at the placement estimate
* global route: no overflow, M2 57.19%, M3 41.15%, M4 34.06%, M5 6.56%,
  M6 11.12%, M7 1.76%, 753,807 um after the m32 repair
* detailed route: 29,176 violations after the first pass, 0 after the
  sixth stubborn-tiles pass, as in r17; m16 setup misses by 1.3 ps at one
  endpoint, which the ECO stage mends

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - r17 (min)
     - r18 (min)
   * - synthesis
     - 3.3
     - 2.9
   * - floorplan
     - 1.6
     - 1.3
   * - placement and reports
     - 17.2
     - 17.5
   * - clock tree (tree, balance, trim, four repairs, reports)
     - 34
     - 58
   * - global route and repair, m16 / shift / m32
     - 16.0 / 20.7 / 13.8
     - 31.8 / 31.7 / 34.3
   * - detailed route and extraction
     - 48.2
     - 122.6, and 13 for the stage's reports

A check of the function group, with four jobs, ran beside r18 from the
clock tree stage to the first global route and slowed those steps. The
shift and m32 global routes ran alone and still took 1.5 and 2.5 times
r17's time, with the load near one core for long parts of them. Detailed
routing, on 14 threads, took 2.5 times as long.

Not run
-------

The ECO stage, the closing rounds, the finish stage, the sign-off step
and ``signoff run --release`` have not run on r18. Release 1.0 is not made.
