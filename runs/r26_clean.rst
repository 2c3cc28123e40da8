Run r26: the signed-off build in one command
============================================

Run r25 signed off the repaired, gated design, but it was stopped once in
its ECO stage and resumed. r26 repeats the build in one uninterrupted
command, so that the sign-off rests on a single run from an empty build
folder.

The build
---------

``make signoff THREADS=12 DRT_THREADS=14`` on a clean clone of commit
3fc665d, whose build inputs are those of ce33dff (r25), with an empty build
folder. It started at 15:26:09 and ended at 20:42:45 with status 0, 5 h 16
min 36 s in all. The commits after 3fc665d up to the one that records r26
change documents and records only.

* synthesis: 76,440 cells, SLVT 7.8%; place stage 8 min 18 s.
* tree stage: trim to 331.2 to 369.7 ps on the estimate; after the last m32
  repair setup +14.1 ps, hold +15.0 ps.
* route stage: global routes 12 min 27 s (m16), 46 min 2 s (shift, hold
  -7.3 ps before its repair) and 11 min 19 s (m32); detailed route 44 min
  56 s, 26,954 violations after the first pass and none at the end.
* routed, before the ECO stage: setup at SS +15.6 / -35.2 / +341.6 ps and
  hold at FF +9.1 / -0.3 / -0.3 ps (m32 / m16 / shift).
* ECO stage: clocks 8 nets touched; m16 -23.7 ps before its edits, 14 nets
  touched; shift hold -8.9 ps before its edits, 315 nets touched; m32 +29.0
  ps, nothing to mend; the full route from the guides took 48 min 52 s and
  ended with no violation.
* closing rounds: m16 -21.9 ps before, 4 threshold swaps, +10.6 ps after,
  every wire kept (90,880 nets with wires); m32 +27.1 ps, nothing to mend.

The ECO stage's figures differ a little from r25's (m16 -23.7 against
-19.3 ps before its edits), although the inputs and thread counts are the
same. The m16 global route already read -55.9 ps against r25's -56.1 ps, so
the flow does not repeat exactly at 12 threads. The cause was not looked
into.

Final reports
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - r25
     - r26
   * - setup at SS, m32 / m16 / shift (ps)
     - +24.1 / +12.4 / +341.5
     - +27.1 / +10.6 / +341.2
   * - hold at FF, m32 / m16 / shift (ps)
     - +8.5 / +8.5 / +7.5
     - +8.8 / +1.1 / +1.1
   * - clk_fc16 insertion at SS (ps)
     - 308.2 to 349.9
     - 308.6 to 346.4
   * - power, M32 workload at TT (mW)
     - 64.84
     - 64.82
   * - cells after synthesis (``signoff`` figure) / routed
     - 76,433 / 91,586
     - 76,433 / 91,586

The m16 and shift hold margin of +1.1 ps is at the write data of the
codeword buffer (``u_ig_fire.al_data[64]_reg`` to ``u_cwb1/wdata_in[0]``),
left by the ECO stage's full route. It is positive, but far thinner than
r25's.

Sign-off
--------

``signoff run signoff/xcdr.toml -j 12 --record`` on the final database read
**SIGNOFF PASS**: 27 checks passed; lock, frozen, antenna, rebuilt, levels,
faults and record were not applicable. Among them: slack 63 of 63,
electrical 19 of 19, clocks 21 of 21, routing, drc and lvs, bench 18 of 18,
gatesim 24 of 24 and mutants. The routing check alone took 55 min. Own
checks: 20 of 20 lines of ``build/xcdr/checks/summary.txt`` pass, so each
of the 10 checks passes and fails on its planted fault, and the views were
written and read back.

Not run on r26: ``signoff run --release``, and the worst-path, power-table
and layout-picture records, which stay those of r25. ``runs/signoff.csv``
stays r25's record.
