Run r20: store gates, first build
=================================

Release 1.1 is to bring the block's power on the M32 workload from
86.5 mW (release 1.0, run r18b) to at most 75.0 mW at TT, with function,
outline, pins and every 1.0 target unchanged. Run r20 is the first build
of the gated RTL (commit 502fa0d) with the flow of commit 0ad9d3b:
``make finish`` from an empty build folder in the working tree, beside
run r19 on the same machine.

Where the power goes in release 1.0
-----------------------------------

Of the 86.5 mW, clock tree buffers took 22.5 mW and flops 21.2 mW, the
register files 29.7 mW with the 1.5 mW each that the limits add, and other
logic 13.1 mW (sign-off power of r18b). The per-port stores of ig_gear,
ig_xcode, eg_ungear and eg_xcode load in their own port's slots and
otherwise hold through a feedback mux, and both the flops and the leaf
tree above them are clocked every cycle.

``signoff run --only power`` on run r19's ECO-stage database (release
1.0 rebuilt, before the closing rounds' 21 hold buffers) read 86.488 mW,
against 86.5 mW in r18b: clock 22.47, sequential 21.18, combinational
13.14 and register files 29.70 mW. ``scripts/power_table.py`` sorts its
power/instances.tsv by kind and unit, and gives each store group its
flops' power (runs/r19_power_table.rst, generated). The clock tree is every
cell between a clock port and a register's clock pin. A hold mux is a cell
within three levels of a flop's D pin that reads the flop's own output.

* The 9,052 flops of the 62 store groups draw 12.0 mW, 57% of all flops'
  power, although most of them hold. Their hold logic (17,012 cells, a mux
  and an inverter a flop) draws only 0.23 mW, because its inputs rarely
  change.
* The four units draw 18.8 mW in all, 13.0 mW of it in flops. The clock
  tree's 22.5 mW is not split by unit; its leaf level over the stores
  toggles every cycle.
* The stores of ports 2 and 3 draw as much as those of ports 0 and 1 on
  the M32 workload, which uses ports 0 and 1 only.

Duty of the load enables
------------------------

``scripts/gate_duty.py`` runs the testbench's M32 workload on the RTL
(Verilator, the kit's cell models) and counts, at each rising edge of the
core clock, whether each store's load enable is high. The window is the
bench's measurement phase, 1,356 to 7,356 ns, 6,375 edges of
``clk_fc32``. The M32 workload uses ports 0 and 1 only, so the stores of
ports 2 and 3 never load. The duties are those of release 1.0's load
conditions, since the gates take the same expressions as enables.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - flops
     - duty, flop-weighted
     - duty of a port 0 or 1 group
   * - ig_gear
     - 4
     - 2,140
     - 15.0%
     - 30.0%
   * - ig_xcode
     - 28
     - 1,904
     - 2.5%
     - 5.0%
   * - eg_ungear
     - 20
     - 2,560
     - 4.5%
     - 5.0% (carry) to 10.0% (chunks)
   * - eg_xcode
     - 10
     - 2,448
     - 3.7%
     - 5.0% (held) and 10.0% (unit blocks)
   * - all
     - 62
     - 9,052
     - 6.4%
     -

Every group is at least 66 flops wide and loads at most 30% of the
cycles, so every one of them is gated. No store in these units is
narrower than eight flops and left out except the one-bit pending, cut
and unit-start flags. The pipeline registers between the stages load every
cycle and have no load condition to gate on.

The build
---------

.. list-table::
   :header-rows: 1

   * - stage
     - r20
     - release 1.0 (r18, r19)
   * - synthesis
     - 75,628 cells
     - 89,142 cells
   * - floorplan utilization, release 1.0 outline
     - 49.4%
     - 53.5%
   * - leaf gates after the tree stage
     - 70 Fire, 288 store
     - 70 Fire
   * - tree stage: clk_fc32 at the placement estimate
     - 330.0 to 362.9 ps
     - 327.4 to 365.1 ps (trim result)
   * - tree stage, setup / hold m32, m16, shift (ps)
     - +11.2 / +15.0, +10.4 / +12.8, +342.1 / +4.4
     - +10.8 / +13.3, +10.4 / +12.6, +342.1 / +4.6
   * - global route after repair, m16 / shift / m32
     - +15.5 / +10.2, +340.6 / +11.1, +10.7 / +11.2
     - +6.8 / +10.1, +339.4 / +11.8, +14.7 / +12.9

Run time
--------

A clean ``make signoff`` of release 1.0 took 7 h 55 min on another
machine of this kind, three detailed routes taking about 3 h of it. On
this machine r19 took these stages, with other jobs beside it:

.. list-table::
   :header-rows: 1

   * - stage (r19, release 1.0)
     - minutes
   * - synthesis, floorplan
     - 1.7, 0.8
   * - placement and its reports
     - 8.8
   * - clock tree: tree, balance, trim, four repairs, reports
     - 24.3
   * - global route and repair, m16 / shift / m32
     - 13.6 / 13.5 / 9.7
   * - detailed route and extraction, reports
     - 32.8, 1.9
   * - ECO rounds (clock, m16, shift), then the m32 round's route
     - 9, then about 30
   * - closing rounds to their route
     - 10

The route of the closing rounds and the finish stage did not run (see
runs/r19_rebuild.rst). The ECO stage's route is needed because of the
clock round, and the closing rounds' route because the ECO stage's later
rounds time the clock round's new nets without wires (r17, r18 and r19:
shift hold read +5.8 ps there and -7.2 ps once routed). Two ways to leave
one route after the main one were tried:

* Trim the tree into its window at global route, before the main
  detailed route, so that the ECO stage's clock round finds nothing to
  change. Extraction reads every clock pin 13.2 to 26.7 ps earlier than
  global route (r19, standard deviation 1.7 ps), so a tree inside 329 to
  360 ps at global route lands inside 303 to 346 ps. On r20's tree the
  trim's second pass, timed without new global routes, read 304.6 to
  363.9 ps and ended at 319.1 to 357.8 ps. With an incremental global
  route and a new estimate after each pass, every pin read about 16 ps
  later after the first pass (341.1 to 385.8 ps), and the trim then made
  197 cells larger and ended at 333.9 to 385.1 ps. Neither converged, and
  the run was stopped before its routes.
* Time the ECO rounds' unrouted nets on placement estimates under the
  extracted parasitics. ``read_spef`` after ``estimate_parasitics
  -placement`` gives back the extracted figures exactly (r19 routed
  database: +23.41 ps setup and +11.77 ps hold in m32, both ways). A
  hold repair in that state, outside the ECO round's incremental global
  route, stopped on RSZ-0074. It has not been tried inside a round.

  Correction (next session): the conclusion drawn here, that the nets
  missing from the SPEF keep their estimate, is wrong. That probe had no
  unrouted net, so it could not show it. On r20's ECO stage after its clock
  round, ``report_net`` gives the six unrouted nets their placement wire
  capacitance after ``estimate_parasitics -placement`` and none again
  after ``read_spef``, which clears every net's parasitics. Commit c01a56b
  estimates each unrouted net again after the SPEF is read
  (``est::estimate_parasitic_net``); see runs/r21_router.rst.

Neither was in the flow at the end of this run, and the run time of
``make signoff`` was open.

Routed result
-------------

The detailed route of r20 took 103 minutes at 10 threads, against 33 at 14
threads for r19 on the same machine. Its first pass alone took 200 CPU
minutes against r19's 109, with less wire (544 against 578 mm after the
first pass) and a little less global-route demand on M2 (50% against
57%). The cause is not found; it bears on the run time above.

.. list-table::
   :header-rows: 1

   * - routed database, stage reports
     - r20
     - release 1.0 (r18, r19)
   * - setup at SS, m32 / m16 / shift
     - +3.4 / -9.0 (TNS -71.8) / +341.4 ps
     - +23.4 / -1.3 / +340.1 ps
   * - hold at FF, m32 / m16 / shift
     - +8.4 / +5.1 / +1.1 ps
     - +11.8 / +8.8 / +5.3 ps
   * - router markers
     - 27,613 after the first pass, 0 after the seventh
     - 29,176, 0 after the sixth
   * - core tree at SS on the extracted tree (ECO clock round)
     - 306.5 to 351.4 ps, 344.0 after the trim
     - 301.9 to 350.6 ps, 305.9 to 340.1 after the trim

``signoff run --only power`` on r20's routed database read **64.71 mW**,
against 86.49 mW for release 1.0 on r19's ECO-stage database, 25% less
and under the 75.0 mW goal. The ECO rounds add a few hundred cells at
most, so the final figure should lie near it; it has not been measured on
a final database.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - release 1.0, r19
     - r20, routed
   * - ``power_mw``
     - 86.488
     - 64.710
   * - ``clock_power_mw``
     - 22.470
     - 11.415
   * - ``sequential_power_mw``
     - 21.180
     - 11.299
   * - ``combinational_power_mw``
     - 13.136
     - 12.291
   * - ``macro_power_mw``
     - 29.701
     - 29.705

The 9,052 store flops now draw 2.08 mW (12.0 in 1.0), and the four units
7.6 mW (18.8). The table by kind and unit is runs/r20_power_table.rst,
generated as for 1.0.

Drop-in. The LEF abstract written from r20's routed database and the one
written from r19's ECO-stage database (``make views``' abstract step) are
the same file: ``diff`` finds no line between them. Die, pins, layers and
power pins are therefore those of 1.0. The macros stand where the
settings place them in both, as the floorplan check confirms.

Checks run on r20's databases: check-utilization on the floorplan (49.4%
in the 1.0 outline, pass) and its planted fault, a core two rows shorter
(fails as it should); the CI floorplan check on the placed database
(pass), and on a copy with the core two rows shorter (fails on outline,
aspect and two macro edges). The ECO stage was stopped at the end of the
session, in its rounds, and the closing rounds, the finish stage and the
sign-off step have not run on release 1.1.
