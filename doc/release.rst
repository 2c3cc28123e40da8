Release 1.0
===========

Release 1.0 of ``xcdr`` is commit fbbe2a9, tagged ``v1.0``. These notes,
the release records and the README's status were written after the runs
and are committed after it; the tagged commit's own README still reads
the release as not made.

How it was built and signed off
-------------------------------

* Run r18: ``make signoff THREADS=8 DRT_THREADS=14`` on a clean clone of
  commit 49d6327 with an empty build folder built every stage to the final
  database. The command was started a second time in the same clone after
  the end of a working session, and resumed at the ECO stage from the
  content stamps with no file changed. Its first sign-off step failed on
  the 60-minute time-out of the m32 timing sessions and judged no timing
  check.
* Commit fbbe2a9 set ``patience = 3`` in the sign-off configuration. From
  49d6327 it changes only the testbench and its model (two checks),
  documents, records and that setting, and no build input.
* Run r18b: the same clone, fast-forwarded to fbbe2a9, ran ``make signoff
  THREADS=8 DRT_THREADS=14`` again. Every stage kept its stamp, so the
  command went straight to its sign-off step on r18's final database.
  ``signoff run signoff/xcdr.toml --release`` then ran on the same
  database.

.. list-table:: Verdicts on the release database
   :header-rows: 1

   * - command
     - verdict
   * - ``signoff run signoff/xcdr.toml --record``, inside ``make signoff``
       (r18b)
     - SIGNOFF PASS: 27 checks passed; lock, frozen, antenna, rebuilt,
       levels, faults and record not applicable
   * - ``signoff run signoff/xcdr.toml --release`` (r18b)
     - SIGNOFF PASS: 28 checks passed, record among them
       (all 15 recorded figures equal to ``runs/signoff.csv``); lock,
       frozen, antenna, rebuilt, levels and faults not applicable
   * - own checks, inside ``make signoff`` (r18b)
     - 10 of 10 pass, and each fails on its planted fault (20 of 20 steps)
   * - hand-off views, built and read back (``make views``, r18b)
     - pass; the planted fault (no supply pins) fails the read-back

Both sign-off runs ran in a clone outside the project's home, where the
locked limits are not at hand, so their lock check had nothing to compare
(N/A). ``signoff run signoff/xcdr.toml --only lock`` on a checkout of
49d6327 beside the locked limits passed, 2 of 2 items; fbbe2a9 changes
neither the limits nor the configuration's limits file.

Delivered
---------

* The RTL in ``rtl/`` with ``design.json`` (top ``xcdr``, TRAP_PAR 40).
* The testbench and its reference model in ``tb/``, and the netlist
  benches of the own checks in ``scripts/sim``.
* The three mode SDCs in ``flow/sdc``. Every exception has its reason in
  the integration notes (Mode constraints and exceptions).
* The flow (``Makefile``, ``mk/``, ``flow/``), which rebuilds every result
  of this release from the committed files, and the own checks in
  ``scripts/``, each with its planted fault.
* The sign-off configuration in ``signoff/``, with the locked limits and
  the pending list.
* The specification, the interface, the design review table and the
  integration notes in ``doc/``.
* The hand-off views, which ``make views`` builds from the final database
  and which are not committed: GDS, LEF abstract, netlist, SPEF at each
  corner, the three mode SDCs and a Liberty model of m32 and of m16 at SS
  and FF, each corner written in a session of its own.

Figures
-------

From run r18b on r18's final database. Runs r17, r18 and r19, each on a
machine of its own with ``THREADS=8 DRT_THREADS=14``, built the same
database to the tenth of a picosecond at every stage that r19 reached
(see Repeatability below).

* Setup at SS: m32 +23.5 ps, m16 +18.7 ps, shift +340.1 ps. Hold at FF:
  m32 +11.7 ps, m16 +9.3 ps, shift +6.0 ps (sign-off slack, 63 of 63
  items). The worst path of each mode is in runs/r18_worst_paths.txt.
* Throughput on the M32 workload 106.25 superblocks/us (sign-off bench).
* M16 latency 223 cycles to the ingress queue write, against at most 232
  (check-latency); 240 cycles to ``ln_tx`` in the testbench.
* Standby standard-cell power 5.1% of the M32 load (2.68 mW against
  52.5 mW at TT; check-standby).
* Mode switching: 20 switches on the final netlist, shortest clock phase
  471 ps, worst resume 1,043 ns (check-switch).
* Clocks at SS: the core clock 307.2 to 340.7 ps from the pin in m32
  (309.9 to 343.5 ps in m16), ``clk_odu`` 176.6 to 207.2 ps; skew 33.5 ps
  and 30.6 ps (check-clocks). Clock slew at TT 28.6 ps worst; port skew
  9.2 ps (``clk_fc32``) and 5.3 ps (``clk_odu``) at SS (sign-off clocks).
* West ports against the pin clocks: ``cl_tx`` hold +7.8 ps (m32) and
  +9.2 ps (m16) (check-pin-ports).
* Static IR drop: VDD 2.28%, VSS 2.43% on the m32 workload (86.5 mW at
  TT), fed at the M9 pins (sign-off ir).
* 96,215 standard cells routed (89,142 after synthesis), 6.5% SLVT;
  utilization 53.5% at floorplan; die 203.90 x 146.88 um.
* Mutants: all draw 26 of 30, control draw 19 of 20.
* Views read back: the abstract has 444 signal pins (west M6 138, east M6
  275, north M5 31) and VDD and VSS on M9; the m32 models have 638 arc
  sets and the m16 models 639.

Repeatability
-------------

A clean ``make signoff`` of the 1.0 build inputs on a further machine of
the same kind read SIGNOFF PASS (28 checks, lock among them, own checks
20 of 20). Power, cells and area came out equal to r18b's, and so did
shift setup (+340.1 ps), m16 hold (+9.3 ps) and shift hold (+6.0 ps).
Three figures moved:

.. list-table::
   :header-rows: 1

   * - figure
     - r17, r18b
     - other build
   * - m32 setup at SS
     - +23.5 ps
     - +22.2 ps
   * - m16 setup at SS
     - +18.7 ps
     - +13.1 ps
   * - m32 hold at FF
     - +11.7 ps
     - +12.2 ps

The builds part before the ECO stage's m16 round, which touched 7 nets
there and 47 in r17, r18 and r19. In r19 every figure up to that round
equals r18's: the tree stage, the three global-route repairs, the routed
timing (+23.4 / -1.3 / +340.1 ps setup, +11.8 / +8.8 / +5.3 ps hold), the
29,176 markers after the router's first pass and the clock round's five
nets. The router's first pass gave the same 29,176 markers at 4 threads as
at 14 (r19), so the router's thread count is not the cause there. We have
no logs of the other build, so what differed is not found. Sign-off
margins of release 1.0 should therefore be read as repeating on one
machine and within a few picoseconds across machines, with m16 setup
+13.1 ps the lowest seen.

Open items
----------

* The locked ``cl_*`` port entries time the west ports from the block's
  own mean clock arrival, while the requirements time both blocks to the
  pin clocks with the client bank's 350 ps tree. The locked entries stay,
  the item is listed as ``pin_ports`` in the pending list, and
  ``check-pin-ports`` stands in for it and passes.
* The share of the 2.5% static drop between the block and the top is not
  set, and the views have not been read into a top-level run.

Known weaknesses
----------------

* Shift hold has 6.0 ps of margin at FF and m16 hold 9.3 ps.
* The ECO stage's later rounds time the clock round's new nets without
  wires, so the closing rounds repair what that leaves (21 hold buffers in
  r18), at the cost of a second ECO route.
* DRT-1231 in an ECO route stopped two earlier runs and did not come up
  in r17 or r18. Its cause is not found. On it, the ECO stage gives up its
  edits and passes the routed database on.
* On the machine of r18 the stages take about eight and a half hours, so
  a whole ``make signoff`` is longer than one working session; r18 was
  resumed once from its stamps. The sign-off command's m32 timing
  sessions take 50 to 60 minutes there, for a cause not found.
* The cell count is 92% over the planned 50,000 (96,215 routed standard
  cells). TRAP_PAR moves it by 2% at most, and the per-port superblock
  stores dominate.
* Five surviving mutants are argued by reasoning, not proved (README,
  Known weaknesses).
* Figures that rest on the register files' typical-only model are
  estimates (integration notes, Estimates).
