Run r23: release 1.1 build with the full ECO route and threshold-swap closing
=============================================================================

Trials on r22's database
------------------------

Both trials ran in a scratch copy of the working tree on run r22's
databases (a clean build of a6cc346 whose stages to the route stage have
the same inputs as every later commit of this record), beside run r23.

Cause of r22's m32 drop. The m32 round of r22 read -26.2 ps at
``u_igf1/wmask_in[0]`` and removed one buffer, ``load_slew19760``
(BUFx24), to reach +11.5 ps. The instance lists of the rounds' databases
show where it came from: the m16 round's ``repair_design`` found slew
violations on three routed nets of 14 to 130 pins, among them ``net3483``,
which drives write-mask pins of ``u_igf1``, and put two BUFx24 in series
on it (``wire19761`` and ``load_slew19760``). The m32 round took one of
them out again. The rounds mend each other's side effects in this order,
so this drop is not a fault of the flow; it is recorded here because r22's
record left its cause open.

Trial T1, the ECO route as a full route. r22's m32 round (round 4), with
its input database and SPEF, ran through ``flow/eco.tcl`` with every
wire destroyed but the supplies' and the route taken from the guides
(``ECO_FULL_ROUTE=1``), on 8 threads beside r23's first stages:

* the detailed route took 51 min 14 s in the router (6 h 18 min of CPU)
  and ended with no marker (r22's second attempt, which had kept the
  clock nets' wires: 374 markers left after 64 passes);
* no DRT-1231, since no wire of an earlier session was left to meet a
  pin;
* the new wires are a new draw: of 89,531 nets, 63 have the wire length
  they had after the route stage;
* timing on the extracted result (the stage's mode reports): setup m32
  -13.2 ps (TNS -141.5 ps, 66 endpoints, in ``u_ig_gear.rest``), m16
  +3.4, shift +341.4 ps; hold +8.3 / +6.9 / +6.9 ps. r22's own route,
  with the clock wires kept, had read m32 -13.8 ps in its closing round.

So a full route leaves setup about 25 ps under what the rounds repaired
to on the earlier wires, on paths that the rounds had not touched, and a
closing round that repairs with new cells would need a route of its own,
which draws the wires again.

Trial T2, closing rounds by threshold swaps. The three ASAP7 threshold
flavours of a cell have the same abstract: the kit's three LEFs differ
only in the names of the implant layers (RVTN/LVTN/SLVTN and the P
layers), checked with ``diff`` after renaming those. A swap between
flavours therefore keeps every wire valid. The closing rounds of commit
748ef12 (``ECO_VT_ONLY=1``) ran on T1's database:

* shift: setup +341.4, hold +6.9 ps, nothing to mend;
* m16: setup +3.4, hold +6.9 ps, nothing to mend;
* m32: setup -13.2 ps before the edits; ``repair_timing -sequence
  vt_swap`` swapped 13 cells from RVT to SLVT (28 s in a first try), with
  no net touched, no cell moved and no route.

The first run of T2's m32 round was stopped by r23's restart script,
which ends every ``flow/eco.tcl`` on the machine; it ran again with the
route turned off (ECO_ROUTE=0), which makes no difference when no net is
touched.

The build
---------

``make signoff THREADS=8 DRT_THREADS=14`` on a clean clone of commit
9994a7c with an empty build folder, from 02:34:12. Its ``OPENROAD``
variable named a one-line wrapper outside the clone that lets only one
detailed route run at a time, because trial T1 ran beside it until
03:52 (8 threads) and T2 from 04:16.

* 04:50:39, when the ECO stage had begun its first round: the command was
  stopped, the clone fast-forwarded to commit 748ef12, which changes only
  ``flow/eco.tcl`` and the ECO and closing rules of the Makefile (the full
  ECO route and the threshold-swap closing rounds), and the same command
  started again in the same clone. Every stage up to the route stage kept
  its content stamp, so it went on from the ECO stage.
* 05:32:30, while the ECO stage's last round was routing: the clone was
  fast-forwarded to commit 991dfa7, which changes only the closing rounds'
  test for something to mend in ``flow/eco.tcl`` (swap where setup is
  under 10 ps). The running command read the new file when its closing
  rounds began. The ECO stage had read 748ef12's ``flow/eco.tcl``, whose
  ECO-stage behaviour is the same.

So r23 is one build from an empty folder to the sign-off verdict, with
one restart at a stage boundary and one file changed under a running
command, both recorded here; it is not one uninterrupted ``make
signoff`` of a single commit.

Stage times
-----------

Minutes, from the command's output (r22 for comparison; both had trials
beside them).

.. list-table::
   :header-rows: 1

   * - stage
     - r22
     - r23
   * - synthesis, floorplan
     - 2.1, 1.0
     - 1.8, 0.9
   * - placement and reports
     - 10.9
     - 7.4
   * - clock tree: tree, balance, trim, four repairs, reports
     - 38.5
     - 28.7 (0.7, 0.5, 3.4, 7.7 / 3.8 / 2.8 / 6.8, 3.1)
   * - global route and repair, m16 / shift / m32
     - 16.2 / 26.1 / 10.1
     - 12.7 / 33.1 / 10.7
   * - detailed route and extraction, reports
     - 33.4, 3.7
     - 36.7, 4.4
   * - to the routed database and its reports
     - 142
     - 136
   * - ECO rounds: clocks / m16 / shift / m32 with the route
     - 3.5 / 2.8 / 1.7 / 52.4
     - 3.9 / 3.5 / 2.0 / 42.9 (router 32.2)
   * - closing rounds: shift / m16 / m32
     - 1.5 / 1.8 / stopped
     - 1.4 / 3.6 / 30.6 (with a route, below)
   * - finish and its reports
     - 
     - 1.7, 4.3
   * - to the final database and its reports
     - 
     - 230.5 (3 h 50.5 min)

ECO and closing rounds
----------------------

The ECO stage's rounds did what r22's did (same edits, 6 / 15 / 120 / 3
nets touched; the m16 round's two threshold swaps no longer count as
touched nets). Its route destroyed the wires of 89,330 nets and routed
them from the guides: passes with 26,249, 3,408, 1,915, 40 and 7 markers,
then none; these counts are those of trial T1 pass for pass, so the route
is the same at 8 and at 14 threads. Timing on the result equals T1's:
setup m32 -13.2, m16 +3.4, shift +341.4 ps; hold +8.3 / +6.9 / +6.9 ps.

Closing rounds:

* shift: nothing to mend;
* m16: setup +3.4 ps under the 10 ps floor; one cell swapped to SLVT
  (``place4121``, BUFx3), no net touched;
* m32: setup -13.2 ps; one cell swapped, no net touched, but the round
  found two nets without wires and routed them.

The two nets are those of ``place4121``, swapped in the m16 round.
``global_route -end_incremental`` destroys the wires of every net on a
cell whose master changed, a swap between flavours included (shown in a
probe: the wires of a swapped buffer's two nets were there after the
swap and after legalization, and gone after ``-end_incremental``). Trial
T2's figures after its swaps (m32 +17.5 ps) were taken with the wires of
its 13 swapped cells' nets missing, so they overstate its result. In r23
the m32 round timed the two nets on the placement estimate, its swap
reached +15.5 ps on that estimate, and its route (incremental, attempt 1)
took the two nets and its own swap's nets again: passes with 398, 269
and 0 markers, no DRT-1231.

The finish stage's reports (final database): setup m32 +0.3 ps, m16
+11.2 ps, shift +341.4 ps; hold m32 +8.3 ps, m16 +7.1 ps, shift +7.1 ps.
The m32 worst path runs from ``sb_port[1]_reg`` through the slew buffer
``load_slew19762`` (101 loads), which the ECO stage's m16 round inserted,
to ``u_ig_gear.rest[163]_reg``. Core clock at SS: 308.2 to 343.1 ps
(m32), 309.4 to 344.3 ps (m16).

The sign-off step
-----------------

The first sign-off step began at 06:24:41. Its three sub-makes
(``signoff-run``, ``views``, ``own-checks``) each check the whole chain
again; they found the ECO stage's content stamp changed, because
``flow/eco.tcl`` had moved to 991dfa7 after that stage had read 748ef12's,
and began the ECO stage again, all three at once, writing the same
files. They were stopped at 06:38, in the rerun's m32 round. By then they
had rewritten the ECO stage's round databases 1 to 3 and all four round
logs (the reruns' summaries, ``before the edits`` and ``nets touched``,
equal the first run's in ``make2.log``); the first run's round 4 database
and route log, the ECO stage's output (05:43), the closing rounds and the
final database (06:19) were untouched. The ECO stage's outputs were then
touched so that make would keep them (``make finish`` then found every
stage up to date), and ``make signoff THREADS=8 DRT_THREADS=14`` ran again
in the clone from 06:39:15; it went straight to the sign-off step.

Verdicts (06:39 to 07:37, 58 minutes):

* ``signoff run signoff/xcdr.toml --record``: **SIGNOFF FAIL**, 26 checks
  passed; electrical failed; lock, frozen, antenna, rebuilt, levels,
  faults and record not applicable (the clone has no locked limits beside
  it; record wrote its 15 figures to runs/signoff.csv, committed). The
  failed items: slew at SS in m32, m16 and shift, 42 pins over 320 ps,
  worst ``store_se0_l2_4/A`` 355 ps and ``store_se0_l2_3/A`` 352 ps, the
  inputs of the second level of the store gates' test-enable tree.
  ``slack`` passed 63 of 63 items.
* own checks: 9 of 10 pass and each fails on its planted fault;
  check-clocks fails with ``clk_fc16 insertion up to 350.5 ps in m16``.
* views: built and read back; the planted fault fails.

Figures (sign-off run unless named):

* power on the M32 workload at TT 64.72 mW: clock 11.42, sequential
  11.30, combinational 12.30, register files 29.71 mW (release 1.0,
  r19: 86.49 mW, clock 22.47, flops 21.18); the goal of 75.0 mW passes.
  The table by kind and unit is runs/r23_power_table.rst.
* setup at SS: m32 +0.26 ps, m16 +11.2 ps, shift +341.4 ps; hold at FF:
  m32 +8.3 ps, m16 +7.1 ps, shift +7.1 ps. Worst paths in
  runs/r23_worst_paths.txt.
* clock slew 26.0 ps at TT; IR drop VDD 2.11%, VSS 2.27%; mutants 26 of
  30 and 19 of 20; bench 17 of 17, 106.25 superblocks/us.
* cells: 75,621 after synthesis, 90,141 routed standard cells (release
  1.0: 89,142 and 96,215); SLVT 6.95% of cells.
* check-clocks: clk_fc32 308.2 to 349.3 ps and clk_fc16 309.4 to 350.5 ps
  at SS, the latest a register-file clock pin, flops alone up to 343.1 and
  344.3 ps; skew 41.0 ps; clk_odu 180.1 to 209.2 ps.
* standby 9.1% (2.73 mW against 30.07 mW); switching 471 ps, 1,043 ns;
  scan 1,385 to 1,386 flops, 16,628 SE pins; latency 223 cycles;
  cl_tx hold +5.7 ps (m32), +6.5 ps (m16).
* drop-in: the abstract of ``make views`` and the one written by release
  1.0's ``flow/views.tcl`` from a 1.0 closing-stage database are the same
  file (``diff`` empty, MD5 8b8edd7b...).

Causes and the changes after this record
----------------------------------------

* Slew on the store test-enable tree. The tree stage buffers that net by
  tiles (20 buffers, then 5), as the Fire test enable. The net is held by
  case analysis in m32 and m16, where the flow runs ``repair_design``, and
  the route stage and the ECO rounds repair only hold in shift. The ECO
  stage's shift round, and a closing shift round that has something to
  mend, now run ``repair_design`` as well.
* Insertion at the register-file clock pin. The ECO stage's clock round
  trims the tree on the route stage's wires; its full route then draws
  the clock wires again, and the latest pin moved from 344.2 ps (the
  round's last pass) to 349.3 ps in m32. Trial T4 ran the clock round once
  more on r23's closing database: one macro pin got a buffer, the core
  clock came to 308.2 to 345.8 ps, and 5 nets were left to route. The
  closing rounds now begin with the clock round; the last closing round
  routes its nets.
* The swap that lost its wires. Trial T5a ran the closing m16 round
  once more on r23's ECO-stage output with ``global_route
  -end_incremental`` left out when no net is touched: one swap, no net
  touched, and the written database still had two nets without wires.
  So the probe's finding (wires gone after ``-end_incremental``) is not
  the whole cause; it is not found, the change was not kept, and the last
  closing round goes on routing such nets.
* Trial T5b ran the ECO stage's shift round with ``repair_design`` on
  r22's round-2 database: it found one slew violation and inserted 3
  buffers in 1 net, in a round that touched 124 nets.

Neither kept change has been through a build yet.
