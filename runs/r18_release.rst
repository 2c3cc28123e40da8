Run r18: release build, and release 1.0 (r18b)
==============================================

Summary: r18 built the release database and passed every own check, but
its first sign-off step failed on a time-out (sections below). With
``patience = 3`` in the sign-off configuration (commit fbbe2a9), the same
``make signoff`` on fbbe2a9 went straight to the sign-off step on r18's
final database and read SIGNOFF PASS; that run is r18b, at the end of
this record, with the ``--release`` run that followed it.

``make signoff THREADS=8 DRT_THREADS=14`` on a clean clone of commit
49d6327 with an empty build folder. Its build inputs have the content of
commit 15c38d2, on which r17 was finished. Nothing in the clone was
touched while it ran.

The machine runs the flow about twice as slowly as the one that ran r17,
and the whole command took longer than one working session. It ran in two
parts:

* 11:49 to 17:51 (first session): synthesis to the routed database, the
  route stage's reports and stamp, and the first three rounds of the ECO
  stage. It was stopped at the end of the session, in the ECO stage's m32
  round.
* 17:51 to 22:50 (second session): the same command in the same clone.
  Every stage up to the route stage had its content stamp, so make rebuilt
  nothing before the ECO stage, which ran again from its first round. The
  ECO stage, the closing rounds, the finish stage and the sign-off step
  ran in this part.

So r18 is one ``make signoff`` on the release commit from an empty build
folder, with one restart at a stage boundary that rebuilt nothing. No
file of the clone was edited between the two parts, and no stamp was
touched by hand.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step of ``make signoff``
     - verdict
   * - ``signoff run signoff/xcdr.toml -j 8 --record``
     - SIGNOFF FAIL: 19 passed; corners, parasitics, slack, clocks,
       electrical, sdc, constrained and exceptions failed, each on the
       time-out of the m32 timing sessions alone; lock, frozen, antenna,
       rebuilt, levels, faults and record not applicable
   * - own checks and their planted faults
     - 20 of 20 steps pass: all 10 own checks pass and each fails on its
       planted fault
   * - hand-off views and their planted fault
     - written and read back; the fault (no supply pins in the abstract)
       fails the read-back as it must

``make signoff`` therefore ended with exit status 1, and release 1.0 is
not made. The lock check was not applicable because the clone lies outside
the project's home; ``signoff run --only lock`` on a checkout of 49d6327
beside the locked limits passed, 2 of 2 items.

Figures by stage
----------------

Every figure equals r17's, to the tenth of a picosecond and to the
micrometre of wire, at each stage where both were read:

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
   * - ECO stage, read by the closing rounds
     - +22.9 / +11.7
     - +18.5 / +8.4
     - +340.1 / -7.2
   * - final (finish stage's reports)
     - +23.5 / +11.7
     - +18.7 / +9.3
     - +340.1 / +6.0

* synthesis: 89,142 cells; floorplan utilization 53.5%
* tree trim: three passes, 327.4 to 365.1 ps at the placement estimate
* global route: no overflow, M2 57.19%, M3 41.15%, M4 34.06%, M5 6.56%,
  M6 11.12%, M7 1.76%, 753,807 um after the m32 repair
* detailed route: 29,176 violations after the first pass, 0 after the
  sixth stubborn-tiles pass
* ECO stage: the clock round read the routed core tree at 301.9 to
  350.6 ps, bypassed one delay buffer over the latest registers and added
  one over 23 early ones, for 305.9 to 340.1 ps (5 nets); the m16 round
  read +1.2 ps and made 17 VT swaps (47 nets); the shift round read hold
  +5.8 ps and touched 24 nets; the m32 round had nothing to mend and
  routed the changes from 507 violations to 0
* closing rounds: the shift round read hold -7.2 ps, as in r17, and
  inserted 21 hold buffers for 21 endpoints (44 nets); the m16 and m32
  rounds changed nothing; the route went from 291 violations to 0 in four
  passes
* final: 96,215 standard cells, cell area 14,286.4 um2, 57.1% of the core
  with the macros; core tree at SS 307.2 to 338.1 ps (m32) and 309.9 to
  340.8 ps (m16) at the registers, ``clk_odu`` 176.6 to 189.5 ps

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
   * - ECO stage: clocks / m16 / shift / m32 with the route (router)
     - 4.7 / 4.5 / 2.5 / 42.1 (28.0)
     - 9.4 / 7.1 / 4.5 / 79.6 (50.5), second part
   * - closing rounds: shift / m16 / m32 with the route (router)
     - 2.7 / 4.5 / 40.4 (26.3)
     - 4.1 / 6.0 / 71 (46.8)
   * - finish stage and its reports
     - 2.9
     - 14
   * - sign-off step (sign-off run, views, own checks side by side)
     - about 70
     - 103 until the time-out (own checks 85, views 22)

A check of the function group, with four jobs, ran beside r18 from the
clock tree stage to the first global route and slowed those steps. The
shift and m32 global routes ran alone and still took 1.5 and 2.5 times
r17's time, with the load near one core for long parts of them. Detailed
routing, on 14 threads, took 2.5 times as long; the ECO routes took 1.8
times as long.

The sign-off step
-----------------

The timing group runs one OpenROAD session per mode and corner. The m16
and shift sessions finished in 8 to 16 minutes. The three m32 sessions
had written their setup and hold reports after about 17 minutes, and then
spent the rest of their time on the per-register clock table that the
command writes: after 60 minutes, the default time-out, they had written
11.7 to 13.4 MB of the roughly 15 MB that each m16 and shift session
wrote, and the command stopped them::

    ERROR slack        0 of 1 items passed, 6129 s
            error run: openroad had not finished after 60 minutes (patience = 3
            triples every time-out); see build/signoff/xcdr/timing/m32/SS/sta.log
    SIGNOFF FAIL xcdr (not signed off): 19 passed; failed: corners, parasitics,
    slack, clocks, electrical, sdc, constrained, exceptions; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record

No item of those checks was judged, so the failure says nothing about the
design; the finish stage's own reports on the same database read every
mode met (table above), as in r17. The failing run rewrote
``runs/signoff.csv`` in the clone without the timing figures; the
committed file stays that of r17.

Two things made the sessions too slow:

* The machine: r17's m32 sessions finished inside the time-out on a
  machine about twice as fast.
* The load: a ``signoff run --release`` started beside the sign-off step,
  with the own checks and the views, brought the machine to a load of 20
  to 25 on 15 cores and its memory to 47 of 48 GB. The kernel's
  out-of-memory killer then stopped the ``--release`` run (which had been
  given the highest kill priority so that the sign-off step would be
  spared). A second ``--release`` run on five jobs, started when the
  machine was quieter, had written 8.6 MB of an m32 session's table in 22
  minutes, which points to about an hour for the session even then. It was
stopped at the end of the session, having passed the checks it had
finished (size, structure, placement, design, grid, crossings, lvs,
coverage); it gave no verdict.

Fix: the sign-off configuration now sets ``patience = 3``, the command's
own setting for a large design, which triples every tool's time-out.
Nothing of the design, the limits or the checks changes. The sign-off step
is to run again on r18's final database, which the build stamps keep: the
stages' inputs are unchanged, so ``make signoff`` on the new commit goes
straight to the sign-off step. ``signoff run --release`` then runs on its
own, or beside it with few jobs, so that memory does not run out.

Hand-off views read back
------------------------

``make views`` wrote and read back every view (``build/xcdr/views/readback.txt``):

* ``xcdr.lef``: 203.904 by 146.880 um; 444 signal pins, west M6 138, east
  M6 275, north M5 31; VDD 9 and VSS 10 shapes on M9; obstructions on M1
  to M8.
* ``xcdr_m32_slow.lib`` and ``xcdr_m32_fast.lib``: 444 signal pins, VDD and
  VSS as supplies, 638 arc sets (217 setup, 203 hold, 210 clock-to-output,
  4 minimum and 4 maximum clock-tree paths), clocks ``clk_fc32`` and
  ``clk_odu``.
* ``xcdr_m16_slow.lib`` and ``xcdr_m16_fast.lib``: as m32, 639 arc sets
  with 218 setup arcs, clocks ``clk_fc16``, ``clk_fc32`` and ``clk_odu``.

Own checks
----------

Every own check's figures equal r17's: check-latency 223 cycles,
check-switch 20 switches with the shortest phase 471 ps and the worst
resume 1,043 ns, check-standby 5.11% (2.68 mW of cells against the M32
load), check-clocks 307.2 to 340.7 ps (clk_fc32) and 309.9 to 343.5 ps
(clk_fc16) at SS, check-pin-ports cl_tx hold +7.8 ps (m32) and +9.2 ps
(m16), check-scan 12 chains of 1,385 to 1,386 flops, check-xprop ready at
``clk_odu`` cycle 29, check-cells 6.5% SLVT, check-utilization 53.5% at
floorplan. The layout picture of the final database is byte for byte the
one committed from r17 (``runs/xcdr_final.png``).

Sign-off checks that passed
---------------------------

size, structure, design, bench (17 of 17), grid, coverage, crossings,
lvs, equiv, gatesim (22 of 22), placement, power, macros, drc, mutants
(all draw 26 of 30, control draw 17 of 20 at this commit's testbench), ir
(VDD 2.28%, VSS 2.43%), rtl, routing and goals.

Run r18b: the sign-off step again, and release 1.0
--------------------------------------------------

In the same clone, ``git pull`` fast-forwarded from 49d6327 to fbbe2a9,
which changed only the testbench and its model (the two checks of
991b031), documents, records and the sign-off configuration's
``patience``. Then
``make signoff THREADS=8 DRT_THREADS=14`` ran from 23:42 to 01:16. Every
stage kept its content stamp, so make rebuilt nothing and went straight
to the sign-off step on r18's final database (written at 20:54). Nothing
else ran on the machine beside it but two one-core OpenROAD sessions
(below) and, from 01:13, once every timing session had ended, the
``--release`` run.

.. list-table::
   :header-rows: 1

   * - step of ``make signoff`` on fbbe2a9
     - verdict
   * - ``signoff run signoff/xcdr.toml -j 8 --record``
     - SIGNOFF PASS: 27 passed; lock, frozen, antenna, rebuilt, levels,
       faults and record not applicable (5,680 s)
   * - own checks and their planted faults
     - 20 of 20 steps pass, every figure equal to r17's and to r18's
       first step
   * - hand-off views and their planted fault
     - written and read back, the same counts as above (444 signal pins;
       638 and 639 arc sets); the fault fails the read-back as it must

Each step wrote status 0 (``build/xcdr/signoff-run.status``,
``build/xcdr/views.status``). The sign-off run's figures:

* slack, 63 of 63 items: setup at SS +23.5 ps (m32), +18.7 ps (m16),
  +340.1 ps (shift); hold at FF +11.7 ps (m32), +9.3 ps (m16), +6.0 ps
  (shift); the worst path of each mode is in runs/r18_worst_paths.txt,
  written by ``scripts/worst_paths.py`` from the run's reports, and is
  the same path as r17's
* electrical 19 of 19, clocks 21 of 21, sdc 32 of 32, constrained 26 of
  26, exceptions 3 of 3, corners 14 of 14, parasitics 3 of 3
* mutants: all draw 26 of 30 (bar 85%), control draw 19 of 20 (bar 70%)
  with the testbench of 991b031; the survivors are 9, 17, 28 and 29 (all)
  and 106 (control), argued in the README
* ir: VDD 2.28%, VSS 2.43%; power 86.5 mW on the m32 workload
* ``runs/signoff.csv`` was rewritten with the same 15 figures as r17's,
  byte for byte

The m32 timing sessions wrote their setup and hold reports after about
12 minutes and their per-register clock tables after 50 to 60 minutes
(14.4 MB each), against 8 to 16 minutes for the m16 and shift sessions
(14.8 to 15.0 MB): inside the 180-minute time-out, but the cause of the
difference is still not found. One candidate was tested and ruled out:
two one-core OpenROAD sessions on the final database at SS, with the m32
SDC as committed and with its two Fire false paths taken out, took 41 s
and 33 s for their first setup report and 0.4 s and 0.6 s to walk the
clock paths of all 16,645 register clock pins, with the same tag count
(67,496). The Fire exceptions therefore do not explain an hour. The
command's own scripts were not read.

``signoff run signoff/xcdr.toml --release -j 6 --out
build/signoff_release`` started at 01:13 on the same final database:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xcdr: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

It ran 7,613 s, the three m32 timing sessions again the longest part. It
judged the same database (the same SHA-256 of the final database, GDS,
netlist and SDCs in its report as in the ``--record`` run: 45a53ce8... for
``xcdr.odb``, e13bc1ef... for ``xcdr.gds``) and read the same figures:
slack 63 of 63, mutants 26 of 30 and 19 of 20, ir 2.28% and 2.43%. Its
record check (17 items) compared the run's 15 figures with
``runs/signoff.csv`` and found every one equal, with none missing; in the
``--record`` run that check is not applicable, since that run writes the
file.

Release 1.0 is commit fbbe2a9, tagged ``v1.0``; the release notes are in
doc/release.rst.
