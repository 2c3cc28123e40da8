Run r25: RTL repairs and their build
====================================

Five faults of commit 4c1beb4's RTL were shown in simulation with input
that the interface document allows. We mended each at its cause, added a
test to the project's testbench that fails on 4c1beb4 and passes after
the mend, and built the layout again from an empty build folder.

Faults, causes and mends
------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend (commit)
   * - a word waiting on ``ln_tx`` was withdrawn, and a count read taken
       just before a change or restart went unanswered
     - ``ln_tx`` took the line-side reset of the sequence, which cleared
       its output registers and buffer stage; ``cfg`` kept a response back
       only in the reset cycles, while a count read waits about 8 cycles
       for its snapshot
     - only ``rst_n`` resets ``ln_tx``; the queue's ``rsof`` keeps the frame
       mark of a landed word; ``cfg`` lost its workaround (d7ae360)
   * - a steady stream of requests cut ingress frames (M32 70.2
       superblocks/us and 33 cut frames a port in 20 us, M16 99.2)
     - the response queue was a fifth source of equal share, and a
       response waited for both word stages to empty
     - the ports take turns ahead of responses, and a response waits only
       for the buffer stage (fb821f0)
   * - a line restart dropped a port's next frame and counted it in
       ``FRDROP`` (about one restart in 15)
     - ``ig_fifo``'s write side reset ``room`` to 0 and computed it from the
       second cycle, so a superblock handed over in the first was refused
     - ``room`` resets to the value of an empty queue, for every reset of
       that side (3fd25a0)
   * - at TRAP_PAR 48 a calendar realign lost blocks 24 to 31 of a
       codeword and sent block 0 of the next with the wrong descrambler
       history, unmarked
     - a trap start restarted the port's read index while the previous
       read-out was still running; a realign can take a slot, and at 48
       (and 32) the 32 reads have no slack
     - a codeword trapped during a read-out waits for it, and the running
       read-out corrects with a copy of its own trapper results (091841f)
   * - after a change from M16 to M32, CORR or UNC counted on every
       ``clk_fc32`` cycle
     - the Fire gate closed seven cycles before the core reset, so an event
       register kept its last pulse through M32, and ``core_cnt`` counted it
       on every edge
     - ``core_cnt`` takes Fire events only in M16 (b62dc90); leaving M16,
       the core reset reaches the Fire units before their gate closes, and
       the mux moves eight cycles after (5f0888a)

The change to M32 now takes 42 to 44 ``clk_odu`` cycles from the write to
the rise of the ready bits (29 to 31 before): the sequence waits for the
core to report its reset before it closes the Fire gate. Changes to M16
(30 to 31) and restarts (24 to 25) are unchanged.

The read-out bound: while a codeword waits, the words arriving for it are
at most those that arrive during one trap search (68 cycles at TRAP_PAR
32, one word of a port in four cycles, 17 words), and its ring half is
rewritten only from the 33rd word, so a waiting codeword has always
started by the next trap start. An assertion in ``ig_corr`` checks that a
trap start never finds one still waiting.

Tests
-----

Each test was run on 4c1beb4's RTL and on the repaired RTL; ``make
bench-trap48`` builds the M16 runs against a copy of the RTL whose
TRAP_PAR default is 48, since the sign-off bench may not set it.

.. list-table::
   :header-rows: 1

   * - run
     - test
     - first failing line on 4c1beb4
   * - every run
     - ``ln_tx`` holds its word while ``ln_tx_ready`` is low
     - config: ``ln_tx changed while ln_tx_ready was low``
   * - config, mode_change
     - responses held across a change or restart; count reads 2 to 4
       cycles after a CTRL or MODE write
     - ``response ... does not answer request 01 number 34 address 0017``
   * - line_flow
     - a read of ID whenever the response queue has room, 20 us in each
       mode
     - ``port 0 frame on ln_tx cut after 56 words``
   * - reset_line
     - 40 line restarts in M16 and 20 in M32
     - ``port 2 lost 17 superblocks across line restart 7``
   * - m16_fire
     - 12 changes to M32 timed against the codeword, counts read twice
     - ``CORR0 reads 367 after change 6 to M32``
   * - m16_fire at TRAP_PAR 48
     - calendar moves of one to three slots, every block checked
     - ``ingress port 1: superblock 20 on ln_tx differs from the client
       data``

On the repaired RTL all twelve runs pass (3.8 s of Verilator time in
all), and ``make bench-trap48`` passes its six runs.

``signoff run --only lock,design,bench,coverage,mutants`` on the merged
tree (commit ce33dff): bench 18 of 18 items, coverage passes, mutants all
draw 26 of 30 and control draw 18 of 20. The survivors were those of
4c1beb4 in ``ig_in``, ``core_cnt`` (bit 14) and ``eg_ungear``, and one new
one: ``grab[0]`` stuck at 0 in ``ig_corr``, which loads port 0's copy of
the trapper results. Planted by hand it also passed ``make bench-trap48``:
the realign test carried no bit errors, and its moves fell at random.

The realign test now aims each of 24 moves late in one port's read-out,
so that the last read of codeword n falls after the trap start of n+1,
with a burst in words 30 and 31 of n or n uncorrectable, and checks the
counts. A read-out then waits 4 times a port at TRAP_PAR 48, and at 40
after the two moves in a row of the last round. With ``grab[0]`` stuck at
0, or with the kept results never selected, ``m16_fire`` fails at 48 and
at 40 (``ingress port 0: superblock 24 on ln_tx differs from the client
data``). The control draw also left ``rst || !locked`` stuck at 0 in the clear
of ``ig_in``'s M32 alignment state. ``reset_core`` now ends with four M32
core restarts after which the clients start fresh streams, one port
first, with the restart writes at two phases so that the core leaves
reset at both slot parities, and checks each port's first superblock
after alignment. With the mutant it fails (``ingress port 1: first
superblock after block alignment is not an error block and the 257b block
after it``).

Layout flow change
------------------

Synthesis leaves one tie cell of each kind: the TIEHI drives the 128
mask pins of the two egress register files and the clock mux's SETN and
RESETN, the TIELO 120 data pins of a codeword buffer. The tree stage moves
the clock mux under the clock pins and the TIEHI net then crossed the
core (r24: 349.6 ps of slew at the mux pins). The place stage now gives
each tie load a tie cell of its own after global placement (130 TIEHI and
120 TIELO on 4c1beb4's netlist), and the tree stage moves a tie cell with
its loads (commit 9f98df6).

Trial T10 ran that flow on 4c1beb4's netlist on this machine (6 threads):
place stage 11 min 26 s at 4 threads, tree stage to ``m32 after repair:
setup 11.2 ps, hold 15.0 ps``. The trim passes ended at 330.7 to 367.5 ps
on the stage's estimate, whose window is 331 to 369 ps. It was stopped in the route stage's global
routes, so that run r25 had the machine.

The build
---------

``make signoff THREADS=12 DRT_THREADS=14`` on a clean clone of commit
ce33dff (the repairs and the tie cells) with an empty build folder, from
02:48:48. Its build inputs are those of the commits after it up to the
one that records it: those change the testbench, the documents and the
records, which no stage reads. A CI dry run and the function checks ran
beside its tree and route stages.

* synthesis: 76,440 cells (75,621 for 4c1beb4's RTL in r23), SLVT 7.8%;
  2 min 7 s.
* floorplan: utilization 49.7% in release 1.0's outline; 1 min 3 s.
* place stage: 130 TIEHI and 120 TIELO tie cells, one a load; 9 min 14 s.
* tree stage: trim to 331.2 to 369.7 ps on the estimate (window 331 to
  369); after the last m32 repair setup +14.1 ps, hold +15.0 ps; done at
  03:32.
* route stage: global route with no overflow (713,738 um); global routes
  10 min 26 s (m16), 45 min 40 s (shift, with 5,904 hold endpoints to
  mend, beside the function checks and a CI run) and 11 min 54 s (m32);
  detailed route 47 min on 14 threads, 26,404 violations after the first
  pass and none at the end. Database at 05:30.

Routed, before the ECO stage (``route/timing_*.rpt``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS (ps)
     - hold at FF (ps)
   * - m32
     - +13.8
     - +9.3
   * - m16
     - -43.0 (TNS -107.7)
     - -0.9
   * - shift
     - +341.4
     - -0.9

The m16 miss is a path from ``u_ig_fire.hunt_port[0]_reg`` to
``u_ig_fire.al_data[12]_reg``: an OA211x2 behind the 78-load ``place4806``
takes 194.7 ps, and the launching register's clock arrives 71 ps after
the capturing Fire leaf's (355.3 against 284.2 ps). The test-enable trees
read up to 404.2 ps of slew (``store_se0_l2_4/A``) and ``scan_mode_l1_*``
up to 371.3 ps, which the ECO stage's shift round sizes.

The ECO stage began at 05:37. Its rounds, each on the estimate for the
nets it leaves unrouted:

* clocks: 13 nets touched;
* m16: -19.3 ps before the edits (-43.0 ps on the routed SPEF), 13 nets
  touched;
* shift: hold -8.0 ps before the edits, 52 test-enable pins over 300 ps,
  302 nets touched;
* m32: +27.2 ps before the edits, nothing to mend; then the full route of
  every net from its guides, 26,556 violations after its first pass
  (06:15).

The run was stopped during that route at 06:19, at the end of a session.

Resumed build
-------------

In the next session the clone was fast-forwarded from ce33dff to 643d3a9,
whose later commits change the testbench, the documents, the records and
``mk/bench.mk``, none of them a stage input, and the same command was run
again in the same clone at 06:30:17. Make found every stamp up to the route
stage unchanged and began the ECO stage again from its first round; it
made the same edits:

* clocks: setup +13.8 ps, hold 0.0 ps before the edits, 13 nets touched
  (5 min 12 s);
* m16: -19.3 ps before the edits; repair_design buffered 2 nets for slew,
  repair_timing resized 5 cells (4 of them threshold swaps) and added one
  buffer, +18.0 ps on the estimate; 13 nets touched (4 min 22 s);
* shift: hold -8.0 ps before the edits, 302 nets touched (2 min 53 s);
* m32: +27.2 ps, nothing to mend; the full route from the guides took
  50 min 39 s on 14 threads: 26,556 violations after the first pass, 4
  from the third on, none at the end.

Closing rounds, by threshold swaps on the routed and extracted result:

* m16: +5.8 ps before, 2 cells swapped, +12.4 ps after (nets of the
  swapped cells on the estimate); every wire kept (90,879 nets with wires
  before and after);
* m32: +24.1 ps, no pin over the slew limit, nothing to mend.

The finish stage's reports (``final/timing_*.rpt``): setup at SS +24.1 /
+12.4 / +341.5 ps and hold at FF +8.5 / +8.5 / +7.5 ps (m32 / m16 /
shift). The sign-off step started at 07:56 and the command ended at
08:37:58 with status 0, 2 h 7 min 42 s after the resume; the two parts
of the run took 5 h 38 min together.

Sign-off
--------

``signoff run signoff/xcdr.toml --record`` (signoff 1.6d, 12 jobs) on the
final database read **SIGNOFF PASS**: 27 checks passed; lock (no locked
limits beside the clone), frozen, antenna (the kit has no antenna rules),
rebuilt, levels, faults and record (figures written, not compared) were
not applicable. Its figures are in ``runs/signoff.csv``.

* slack 63 of 63: setup at SS m32 +24.1 ps (``mode_m32_reg`` to
  ``u_eg_scr.state[159]_reg``), m16 +12.4 ps (``es_port[0]_reg`` to
  ``fe_data[57]_reg``), shift +341.5 ps; hold at FF m32 and m16 +8.5 ps
  (``u_ig_gear.shift[6]_reg`` to ``u_igf0/wmask_in[3]``), shift +7.5 ps
  (a scan input). The worst paths are in ``runs/r25_worst_paths.txt``.
* electrical 19 of 19: worst slew 289.1 ps at SS
  (``u_eg_xcode.held[788]_reg/SE``) against 320 ps; clocks 21 of 21:
  clock slew 23.1 ps at TT, port skew at most 7.7 ps in m32 and m16.
* power 64.84 mW on the M32 workload at TT against the 75.0 mW goal
  (clock tree 11.76, flops 11.35, logic 11.81, register files 29.72;
  ``runs/r25_power_table.rst``, with the gate duty table measured again on
  the repaired RTL, ``runs/gate_duty.tsv``); IR drop VDD 2.12%, VSS 2.27%.
* routing: 0 violations, 0 opens, 0 shorts; drc and lvs pass.
* function: bench 18 of 18, coverage, mutants 27 of 30 and 19 of 20 (the
  four survivors of bbf032e), gatesim 24 of 24 (the 12 runs on the
  synthesised and the final netlist).

Own checks, each on the final database or netlist and each failing on its
planted fault (``build/xcdr/checks/summary.txt``): 10 of 10.

* check-clocks: clk_fc32 306.6 to 348.2 ps and clk_fc16 308.2 to
  349.9 ps at SS (the latest a register-file clock pin; flops up to 342.0
  and 343.7 ps), range 41.7 ps; clk_odu 181.4 to 208.8 ps.
* check-pin-ports: with the client tree at 350 ps (SS) and 225.4 ps (FF),
  cl_tx hold +9.4 ps (m32) and +10.4 ps (m16), cl_rx hold +47.1 and
  +45.5 ps, cl_rx setup +269.1 and +410.7 ps, cl_tx setup +374.7 and
  +513.0 ps. cl_tx hold reaches zero at a client FF insertion of 234.8 ps
  (m32) and 235.8 ps (m16).
* check-cells: 91,586 standard cells, SLVT 6.71% of cells (6,148) and
  7.41% of area; check-utilization 49.69% at floorplan, 55.75% final.
* check-standby 9.06% (2.74 mW against 30.21 mW); check-switch 20
  switches, shortest phase 471 ps, resume within 1,043 ns; check-scan 12
  chains of 1,395 to 1,396 flops, 16,749 SE pins traced; check-latency
  223 cycles; check-xprop no control output unknown after reset, ready at
  ``clk_odu`` cycle 38.
* views: written and read back; the planted fault (no VSS pin in the
  abstract) fails. The abstract has the MD5 8b8edd7b... of release 1.0's
  and r23's.

``signoff run signoff/xcdr.toml --release -j 8`` on the same final
database and tree, in a folder of its own, from 08:44 to 09:35, read
**SIGNOFF PASS** as well: 28 checks, the record's 17 figures equal to
``runs/signoff.csv``.

Two previews ran beside the ECO stage on the tree stage's database
(``-D stage=cts``), before the final result: gatesim 24 of 24 and size,
structure, equiv, crossings and rtl pass.
