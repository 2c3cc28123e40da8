Run r24: release 1.1 build
==========================

Trials on r23's databases
-------------------------

Each trial ran in a clone of its own commit with its own build folder, on
run r23's databases, beside run r24 (4 threads; its detailed route 6
threads, one detailed route at a time on the machine).

Trial T6, the closing rounds of commit e788279 on r23's ECO-stage output
(clocks, shift, m16, m32 with ``ECO_VT_ONLY=1``; the last round routes):

* clocks: one register-file clock pin given a buffer, the core clock in
  m32 from 307.9 to 348.8 ps before the trim to 307.9 to 345.5 ps after
  it; 5 nets touched;
* shift: ``repair_design`` buffered the store test-enable tree's second
  level (3 buffers), 6 nets touched;
* m16: +3.4 ps under the 10 ps floor, one swap (``place4121``, BUFx3);
* m32: -13.2 ps on 66 endpoints before the edits; one swap, of
  ``_089188_`` (AND3x1), one of the 101 loads of the slew buffer
  ``load_slew19762``, and +15.5 ps on the estimate;
* the route (incremental, attempt 1): passes with 434, 276, 271 and 0
  markers, 31.6 minutes on 6 threads, no DRT-1231.

The mode reports on the routed result read setup m32 **-12.2 ps** (TNS
-93.8 ps), m16 +11.2 ps, shift +341.4 ps; hold +8.3 / +7.1 / +7.1 ps.
The m32 worst path is r23's: ``sb_port[1]_reg`` through
``load_slew19762`` (101 loads) to ``u_ig_gear.rest[163]_reg``, with 130.8
ps in the AND3x1 behind that buffer. r23's own m32 round had made the same
swap, also +15.5 ps on the estimate, and its route gave +0.26 ps.

Cause: the swapped cell's nets lose their wires in the round (cause of the
loss still not found), and the round then times them on the placement
estimate. For a 101-pin net that estimate is far from its route: one swap
on one load of the net took all 66 endpoints to +15.5 ps on paper, and the
routed figure depends on how that net is drawn again (+0.26 ps in r23,
-12.2 ps in T6, against -13.2 ps before the swap).

Trial T6b, commit 54d32a8 (cells on nets of more than 16 pins keep their
flavour in the closing rounds; 51,591 cells), its m16 and m32 rounds on
T6's shift-round output, without a route:

* m16: six swaps, +12.5 ps on the estimate;
* m32: one swap, of ``_086271_`` (OA222x2, RVT to SLVT), the cell ahead
  of ``load_slew19762``'s driver chain, which drives a net of 8 pins:
  +15.0 ps on the estimate, with only small nets left without wires.

Trial T6c, T6b's m32 round with its route, was stopped in its router's
first pass at 10:14, so that r24's ECO route would not wait for it. Its
routed figure is therefore not known; r24 is the first build with the
rule.

Trial T7, the slew of the test-enable trees. The finish stage's reports
of T6 (and of r23) list SE pins of ``u_eg_xcode.held[*]_reg`` at up to
339.6 ps at SS in every mode (37 pins in T6; 39 of r23's 42 sign-off
items). Their leaf buffer ``scan_se_l1_360`` (BUFx4f) drives 63 SE pins
in a tile of 6.3 x 6.7 um; the tree's 6.5 um leaf tiles were sized for
about 22 flops. The trees are held by case analysis in every mode, and
``repair_design`` left them alone. Commit 3744238 makes the shift rounds
size up the driver of any test-enable net whose loads see more than
300 ps at SS (scan_se, fire_se and store_se trees and every SE pin),
three passes at most. On T6's routed closing database the shift round
found 145 pins over 300 ps and one pass made 4 drivers larger, after
which no pin was over.

The build
---------

``make signoff THREADS=8 DRT_THREADS=14`` on a clean clone of commit
e788279 with an empty build folder, from 08:07:37, with the one-route
wrapper as in r23. The clone was fast-forwarded twice while the route
stage's detailed route ran, before the ECO stage began: to 54d32a8 at
09:34:34 and to 3744238 at 09:41:56. Both change only ``flow/eco.tcl``,
which only the ECO and closing stages read, so the stages before the ECO
stage have the same inputs in all three commits, and the ECO stage and
everything after it read 3744238's file. Nothing was stopped or
restarted; the command ended at 12:40:02 after 16,345 s (4 h 32 min),
the first 1.1 build from an empty folder to its verdict in one command.
Its build inputs are those of commit 3744238.

* route stage: routed timing setup -1.3 / -8.2 / +341.4 ps, hold +8.4 /
  +5.7 / +2.6 ps (m32 / m16 / shift).
* ECO stage: clocks (core clock 307.1 to 344.1 ps after the trim, 6 nets),
  m16 (18 swaps, 5 slew buffers, 1 hold buffer), shift (53 test-enable
  pins over 300 ps, one driver made larger, 60 hold buffers, 128 nets),
  m32 (-26.5 ps before the edits, one buffer removed, 3 nets), then the
  full route: 36.6 minutes for the round, no marker. Result: m32 -10.4 ps.
* closing rounds (3744238): clocks (one register-file pin given a
  buffer, 307.2 to 344.8 ps), shift (41 test-enable pins over 300 ps on
  the new wires, one driver made larger), m16 (one swap, +12.0 ps on the
  estimate), m32 (-9.6 ps, one swap, +13.5 ps on the estimate). The last
  round's incremental route stopped on DRT-1231 at
  ``u_ig_fire.u_trap0.held[51]_reg/SE``; the full route from the guides
  that followed ended with 266 markers, so the round gave the closing
  edits up and the ECO stage's database passed on (11:52).
* finish stage: setup m32 -10.4 ps, m16 +9.3 ps, shift +341.4 ps; hold
  +7.8 / +7.8 / +7.3 ps.

Verdicts (11:57 to 12:40):

* ``signoff run signoff/xcdr.toml --record``: **SIGNOFF FAIL**, 25 checks
  passed; failed: slack (setup m32 at SS -10.4 ps, 25 endpoints,
  ``sb_port[1]_reg`` to ``u_ig_gear.rest[277]_reg``) and electrical (slew
  over 320 ps at 52 pins at SS and TT and 58 at FF in every mode, worst
  ``_087750_/B`` 349.6 ps at SS, on ``net5145``, 128 pins behind the
  BUFx10 ``place5145``, and on a TIEHI net to ``u_ck_mux`` reset pins).
  The store test-enable tree and the SE pins of r23's sign-off are no
  longer among the items.
* own checks: 10 of 10 pass and each fails on its planted fault
  (check-clocks passes: the closing edits were given up, and the ECO
  stage's trimmed tree stayed inside the window).
* power on the M32 workload at TT 64.72 mW (clock 11.42, sequential 11.30,
  combinational 12.30, register files 29.71 mW); IR drop 2.27%.

runs/signoff.csv in the repository stays r23's: r24's ``--record`` wrote
its figures in its clone only.

Trials after the verdict
------------------------

Trial T8, a swap-only m32 round (commit after this record: choose the
swaps in one session, apply them to the input database in a second with
nothing else loaded, no global route, no detailed route) on r23's final
database: one swap (``_086271_``, OA222x2), every one of the 89,467
wired nets kept its wires, and the extracted mode report afterwards read
m32 setup **+15.2 ps** (from +0.26 ps), hold +8.3 ps, as the session had
estimated. A first form of the round without a global route crashed in
the resizer's swap (segmentation fault in the global router's callback);
the round opens the incremental global route and never closes it, and
the database it writes comes from the second session.

Trial T9, swap-only m16 and m32 rounds on r24's final database: m16 +9.3
to +13.8 ps (3 swaps), m32 -10.3 to +13.5 ps (1 swap), on the estimate;
the routed figure was not measured. The slew part swapped
``place5145`` to SLVT and it did not bring its 58 pins under the limit
in the session, and the TIEHI driver has no faster flavour: that slew
needs a buffer and a route, so the ECO rounds now run ``repair_design``
again after the setup repair (not yet built).

Causes and the changes after this record
----------------------------------------

* m32 setup: the closing rounds' route. Every closing round that added a
  cell or lost a wire needed a route, and both kinds of route failed to
  keep the ECO stage's result (r23: a 101-pin net drawn again; r24:
  DRT-1231, then 266 markers). The closing stage is now swap-only rounds
  in m16 and m32 with no route (Makefile CLOSE_MODES, flow/eco.tcl
  SWAP-ONLY ROUNDS); the clock and shift closing rounds are gone.
* The wire loss of a swapped cell: a probe on r23's ECO-stage output kept
  ``place4121``'s two wires through ``swapMaster`` and lost them at
  ``global_route -end_incremental`` in a session that had opened it.
* Slew at ``net5145``: the ECO m32 round removed one buffer; the ECO
  rounds now run ``repair_design`` after the setup repair. The TIEHI net
  is not explained.
* Clock insertion: with the closing clock round gone, the ECO route's
  drift stays: 344.1 to 348.4 ps in m32 in r24 and 344.2 to 349.3 ps in
  r23. r24's check-clocks passed; r23's missed by 0.5 ps in m16. Not
  changed.
