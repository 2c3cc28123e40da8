Run r21 and the router trials on r20's database
===============================================

Summary: the detailed route of release 1.1 was slow because of the tree
builder's double-spacing rule on the store gates' subtrees, and an ECO
route on r20's database stopped on DRT-1231. Commits c01a56b, aeca4b2 and
a6cc346 change the ECO rounds' parasitics, take the rule off those
subtrees and retry an ECO route that stops on DRT-1231. Run r21, a clean
``make signoff`` of c01a56b, was stopped in its route stage to free the
machine for these trials; run r22 is the clean ``make signoff`` of
a6cc346, continued on f24407f (runs/r22_build.rst).

All trials ran on the machine of r19 and r20, on copies of r20's
databases (build g1: RTL of 502fa0d, flow of 0ad9d3b). None of them is a
build of a committed state from an empty folder.

Parasitics of the ECO rounds' unrouted nets
-------------------------------------------

r20's record had concluded that after ``estimate_parasitics -placement``
and ``read_spef`` the nets missing from the SPEF keep their estimate. A
probe on r20's ECO stage after its clock round (six nets without wires)
shows otherwise (``report_net``, wire capacitance in fF):

.. list-table::
   :header-rows: 1

   * - net
     - SPEF only
     - placement estimate
     - estimate, then SPEF
     - then each net estimated again
   * - ``clknet_0_clk_fire_59``
     - 0
     - 1.667
     - 0
     - 1.667
   * - ``trim_1_1_1_clk``
     - 0
     - 0.705
     - 0
     - 0.705
   * - ``delaynet_39_clk_fc32``
     - 0
     - 2.095
     - 0
     - 2.095
   * - ``clknet_0_clk_fire_66`` (split; its old wire in the SPEF)
     - 1.034
     - 2.437
     - 1.034
     - 2.437

``read_spef`` clears every net's parasitics first. Commit c01a56b runs
the estimate, reads the SPEF, and estimates each net without wires again
(``est::estimate_parasitic_net``). The rounds on r20's routed database,
without their route (4 threads, other jobs beside them):

.. list-table::
   :header-rows: 1

   * - round
     - before c01a56b
     - with c01a56b
   * - clocks
     - 306.5 to 351.4 ps, 11 nets touched
     - the same
   * - m16
     - setup +7.2 ps, hold +5.1 ps; 7 setup and 2 hold endpoints mended,
       13 nets
     - setup +4.6 ps, hold +4.1 ps; 9 setup and 7 hold endpoints, 23 nets
   * - shift
     - hold +3.4 ps; 61 hold buffers, 124 nets
     - hold +3.4 ps; 53 hold buffers, 120 nets
   * - m32
     - setup +3.7 ps, hold +8.4 ps; one cell swapped, 5 nets
     - the same

The repair in each round now estimates the nets it changes as well, which
is why the shift round needs fewer buffers. ``repair_design`` ran inside
the round's incremental global route without RSZ-0074.

DRT-1231 in the ECO route
-------------------------

The m32 round with its route (7 threads, beside the clock tree stage of
r21): the router's first pass took 33 min and left 1,583 markers (release
1.0's ECO routes: 507). Seven minutes into the second pass it stopped::

    [ERROR DRT-1231] Pin u_eg_fenc.previous\[33\]_reg/SE does not have access point

The flop and every cell within 2 um of it are placed exactly as in r20's
routed database; no round changed them. Its SE net
(``scan_se_scan_se_l1_520``, 23 pins, no non-default rule) has its wire
from the main route. The router raises DRT-1231 when a worker meets a
term through wires in its box but none of the term's access points, which
the session computes again, lies inside the box. The flow then gave up the
ECO stage's edits, which would have left r20's routed misses in place.

Commit a6cc346 destroys the wires of the named pins' nets and routes
again, up to three attempts, before it gives up the edits.

Retry test: the route block of flow/eco.tcl at a6cc346, run on the m32
round's database saved just before its route (14 threads, beside r22's
tree and global-route stages):

* attempt 1 stopped exactly as before: 1,583 markers after the first pass,
  then DRT-1231 at ``u_eg_fenc.previous\[33\]_reg/SE`` in the second
  pass, so the stop repeats on the same database;
* the wires of ``scan_se_scan_se_l1_520`` were destroyed and attempt 2 ran
  in the same session: 3,173 markers after its first pass and 2,887 after
  its second, then DRT-1231 in its third pass at
  ``u_ig_gear.rest\[1749\]_reg/SE``, another SE pin of an unchanged flop,
  41 minutes after it began;
* attempt 3 was stopped by hand, to free the router for r22.

So taking the named net again only moves the stop, as in r15. Commit
f24407f keeps the first attempt as it was and makes the second one route
every signal net again from its guide, with this session's access points,
as the route stage does; clock nets keep their wires, which the clock
round has timed. The third attempt takes the named nets again, and then
the stage gives up its edits. The full second attempt has not yet been
seen to run.

Detailed-route time
-------------------

r20's detailed route took 103 minutes against r19's 33. The router's
first pass, stopped after that pass (``-droute_end_iter 1``), on the
global-route databases:

.. list-table::
   :header-rows: 1

   * - database and condition
     - threads
     - pin access CPU
     - first pass: CPU, elapsed
     - markers
   * - r19 (release 1.0), r19's own route
     - 14
     - 25 min 25 s
     - 1 h 49 min, 9 min 1 s
     - 29,176
   * - r20 (1.1), r20's own route, other jobs beside it
     - 10
     - 31 min 58 s
     - 3 h 20 min, 21 min 47 s
     - 27,613
   * - r20, this session, 4 threads of other jobs beside it
     - 10
     - 37 min 31 s
     - 4 h 24 min, 27 min 42 s
     - 27,613
   * - r19, this session, same load
     - 10
     - 34 min 24 s
     - stopped before the pass ended
     - 
   * - r20 with every non-default rule taken off, machine quiet
     - 10
     - 27 min 38 s
     - 1 h 36 min, 10 min 26 s
     - 26,324

The pin-access step, which the rule does not touch, shows the machine
about 1.35 times slower this session than during r19 (34 min 24 s against
25 min 25 s for the same database). That does not explain a first pass
2.4 to 2.7 times as long. r20 has 750 nets with the tree builder's
double-spacing rule against r19's 172: every gated subtree gets its top
two nets ruled, and the 288 store leaf gates bring 576 of them. Without
the rules the pass takes r19's time. Commit aeca4b2 takes the rule off
the store gates' subtrees after the tree is built, and leaves it on the
core, line and Fire trees as in release 1.0 (on r20's tree: 576 nets
cleared, 174 left).

Own checks on r20's routed database
-----------------------------------

Run beside the trials, on r20's routed database (not a final one): ECO
rounds, fill and the closing rounds had not run on it.

* check-scan: PASS, 12 chains of 1,385 to 1,386 flops shifted through the
  netlist, 16,628 scan flops, all 16,628 SE pins traced to the enable gate.
* check-xprop: PASS, no unknown control output after reset, ready at
  ``clk_odu`` cycle 29.
* check-switch: PASS, 20 switches, shortest phase 471 ps, worst resume
  1,043 ns.
* power-activity: PASS, 432 line words and 424 egress blocks in the M32
  window, none in standby.
* check-standby: PASS, 9.1% (2.74 mW of cells in standby against 30.06 mW
  of cells on the M32 workload at TT; release 1.0: 5.1%, 2.68 against
  52.5 mW). The ratio rose because the M32 load fell.

Run r21
-------

``make signoff THREADS=8 DRT_THREADS=14`` on a clean clone of c01a56b
with an empty build folder, from 21:27:41. Stage times (minutes, with the
trials above beside it): synthesis about 2, floorplan 1.1, placement and
reports 12, clock tree 35.5 (tree 1.1, scan clock balance 0.7, trim 4.5,
repairs 9.4, 4.3, 2.9 and 8.9, reports 3.8). It was stopped at 22:20 in
the route stage's second global route, because the route of r20's
database had shown the rule problem above, which changes the tree stage.
Its figures up to there: tree trim 330.7 to 367.5 ps after three passes;
after the tree stage's last repair m32 setup +11.2 ps, hold +15.0 ps.
