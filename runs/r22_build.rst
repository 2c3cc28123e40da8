Run r22: release 1.1 build with the router fixes
================================================

``make signoff THREADS=8 DRT_THREADS=14`` on a clean clone of commit
a6cc346 with an empty build folder, from 22:44:18. Its ``OPENROAD``
variable named a one-line wrapper outside the clone that lets only one
detailed route run at a time on the machine, because router trials ran
beside it until 23:55 (runs/r21_router.rst).

At 01:06:25, when the ECO stage had started its first round, the command
was stopped, the clone was fast-forwarded to commit f24407f, which
changes only ``flow/eco.tcl`` (the second attempt after DRT-1231), and
``make signoff THREADS=8 DRT_THREADS=14`` ran again in the same clone.
Every stage up to the route stage kept its content stamp, so it went on
from the ECO stage. It was stopped at the end of the working session,
at 02:25 in the closing rounds' m32 round, before its route. So r22 is a development build of 1.1, not a release run.

Stage times
-----------

Minutes, from the command's output. The router trials ran beside it
until 23:55 (14 threads), so the tree stage and the first global route
are longer than on a quiet machine.

.. list-table::
   :header-rows: 1

   * - stage
     - r19 (release 1.0)
     - r22 (1.1)
   * - synthesis, floorplan
     - 1.7, 0.8
     - 2.1, 1.0
   * - placement and reports
     - 8.8
     - 10.9
   * - clock tree: tree, balance, trim, four repairs, reports
     - 24.3
     - 38.5 (1.0, 0.7, 4.5, 10.1 / 5.8 / 3.4 / 8.8, 4.2)
   * - global route and repair, m16 / shift / m32
     - 13.6 / 13.5 / 9.7
     - 16.2 / 26.1 / 10.1
   * - detailed route and extraction (router), reports
     - 32.8 (29.6), 1.9
     - 33.4 (29.8), 3.7
   * - to the routed database and its reports
     - 107
     - 142
   * - ECO rounds: clocks / m16 / shift / m32 with the route
     - see r19_rebuild.rst
     - 3.5 / 2.8 / 1.7 / 52.4
   * - closing rounds: shift / m16 / m32
     - 
     - 1.5 / 1.8 / stopped before its route

The router's first pass took 1 h 48 min of CPU and 8 min 36 s at 14
threads, with 26,042 markers (r19: 1 h 49 min, 9 min 1 s, 29,176; r20
with the store subtrees' double-spacing rule: 3 h 20 min, 21 min 47 s,
27,613). The whole route took 29 min 50 s in the router against r20's
97 min 55 s.

Figures by stage
----------------

* synthesis 75,628 cells, as r20; the tree stage cleared the
  double-spacing rule from 576 nets below 288 store leaf gates
* tree trim: three passes, 330.7 to 367.5 ps at the placement estimate
* tree stage, after its last repair: m32 setup +11.2 ps, hold +15.0 ps
* global route, before and after repair: m16 -48.7 / +13.9 ps setup
  (hold +3.2 / +10.5), shift hold -9.5 / +11.2 ps, m32 -24.3 / +15.1 ps
  setup (hold +9.9 / +13.9)
* routed (route stage reports): setup +2.1 / -11.1 (TNS -78.8) / +341.3
  ps, hold +7.7 / +5.4 / +2.1 ps (m32 / m16 / shift); core clock at SS
  307.2 to 350.9 ps in m32 (308.4 to 352.2 in m16), ``clk_odu`` 180.3 to
  194.4 ps
* ECO stage: the clock round read the routed core tree at 307.2 to
  350.9 ps and touched 6 nets; the m16 round read setup -2.1 ps and hold
  +5.4 ps and mended 17 setup endpoints (to +10.1 ps) and 2 hold
  endpoints (19 nets); the shift round read hold +4.4 ps and put in 59
  hold buffers (120 nets); the m32 round read setup -26.2 ps, worst at
  ``u_igf1/wmask_in[0]``, and removed one buffer (+11.5 ps; 3 nets)
* ECO route, attempt 1: DRT-1231 in the router's first pass at
  ``u_ig_xcode.store\[1354\]_reg/SE``, an SE pin of an unchanged flop
* ECO route, attempt 2 (commit f24407f): the wires of all 86,511 signal
  nets destroyed and routed again from their guides; 28,259 markers after
  the first pass, and 374 left after the last. The later passes did not
  lower that count, and the stage accepted the route with them: a gap in
  flow/eco.tcl, which does not look at the markers left (see below)
* closing rounds on the ECO stage's database: shift read hold +6.8 ps and
  m16 setup +9.5 ps, hold +7.8 ps, both with nothing to mend; m32 read
  setup -13.8 ps, so its round repaired and would have routed again. The
  run was stopped there.

What r22 shows
--------------

* With the double-spacing rule off the store subtrees, the main detailed
  route of 1.1 takes release 1.0's time (29.8 minutes in the router).
* DRT-1231 came up in the ECO route of a committed build, not only in the
  trials. The full second attempt ran past it, but left 374 markers, so
  it is not a fix as it stands, and the ECO stage must fail, or fall back,
  when a route ends with markers.
* m32 setup fell from +2.1 ps (routed) to -26.2 ps over the clock, m16
  and shift rounds, and, after the m32 round's repair and the new route,
  read -13.8 ps. Whether the shift round's hold buffers, the clock
  round's trim or the full re-route cost it is not yet found. The
  estimate of unrouted nets did let the closing shift and m16 rounds find
  nothing to mend.
* No final database, sign-off run or own check on a final database came
  from r22.
