# Sausalito-XCDR

Sausalito-XCDR (`xcdr`) is the 16GFC/32GFC transcoder with Fire-code FEC
termination of an OTN storage-extension mapper. One block serves four
16GFC ports (M16, 850 MHz) or two 32GFC ports (M32, 1062.5 MHz) on one
time-sliced pipeline. In M16 it terminates the (2112,2080) Fire code of
each port with a 40-position parallel error trapper per port. In both
modes it transcodes the client stream into 513b superblocks and gears
them onto a 128-bit line bus at 625 MHz, and on egress it does the
reverse. It is one flat ASAP7 block with seven `fakeregfile_128x64`
macros and three timing modes (m32, m16, shift).

![routed block, run r25](runs/r25_final.png)

Release 1.0's routed layout is [runs/xcdr_final.png](runs/xcdr_final.png).

## Status

The design on main is **signed off**: run r25, a `make signoff
THREADS=12 DRT_THREADS=14` from an empty build folder, read **SIGNOFF
PASS** with every own check passing, each failing on its planted fault,
and the hand-off views written and read back
([runs/r25_repairs.rst](runs/r25_repairs.rst)). r25 was built from a
clean clone of commit ce33dff, stopped once in its ECO stage and resumed
with the same command on commit 643d3a9, whose build inputs are those of
ce33dff; its sign-off step and own checks ran on 643d3a9's tree, the
testbench included. The commits after 643d3a9 change records, documents,
two comments in scripts and two in the egress ungearbox RTL; `make synth`
of that RTL writes a netlist byte-identical to r26's, so the figures below
hold for main. Run r26,
one uninterrupted `make signoff` of commit 3fc665d (the same build
inputs) from an empty build folder, read SIGNOFF PASS as well in 5 h 16
min ([runs/r26_clean.rst](runs/r26_clean.rst)); the figures below stay
r25's. No release tag has
been cut for this design; release 1.0 (below) is the tagged release.

main differs from release 1.0 in two ways. The per-port stores of the
gearboxes and transcoders sit behind clock gates of their own
(specification, Store gates), which takes the M32 workload from 86.5 mW
to 64.84 mW at TT. And five RTL faults are mended, each with a test in
the project's testbench that fails on the RTL of commit 4c1beb4 and
passes now:

- a word waiting on `ln_tx` is kept through a change or restart, and
  every request taken is answered (only `rst_n` resets `ln_tx`);
- the port queues go onto `ln_tx` ahead of configuration responses, so a
  steady request stream no longer cuts ingress frames;
- the ingress queue has room in the first cycle after every reset of its
  write side, so a line restart no longer drops a frame;
- a codeword trapped while the previous read-out runs waits for it, so a
  calendar realign no longer cuts the Fire read-out at TRAP_PAR 48;
- no Fire event is counted in M32, and the Fire units are reset before
  their gate closes on a change to M32 (which takes 42 to 44 `clk_odu`
  cycles from the write to the ready bits).

`make bench-trap48` runs the M16 runs at TRAP_PAR 48 as well, in CI.

Figures of r25 come from its sign-off run (`signoff run
signoff/xcdr.toml --record`, signoff 1.6d, written to runs/signoff.csv)
and its own checks on the final database; release 1.0's from r18b.

| target | limit | main, run r25 | release 1.0, r18b |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks; own checks 10 of 10; views pass | SIGNOFF PASS |
| power on the M32 workload at TT (`[[goal]]`) | at most 75.0 mW | 64.84 mW (clock tree 11.76, flops 11.35, logic 11.81, register files 29.72; [runs/r25_power_table.rst](runs/r25_power_table.rst)) | 86.49 mW (clock 22.5, flops 21.2, register files 29.7, other 13.1) |
| drop-in for 1.0 | same die, pins, macros, power pins | LEF abstract of `make views` has release 1.0's MD5 (8b8edd7b...); die 203.904 x 146.88 um | |
| throughput, M32 workload | at least 106.25 superblocks/us | 106.25 | 106.25 |
| M16 latency | at most 232 cycles | 223 cycles (check-latency) | 223 |
| setup at SS, 5% OCV | 0 ps | m32 +24.1 ps, m16 +12.4 ps, shift +341.5 ps | +23.5 / +18.7 / +340.1 ps |
| hold at FF | 0 ps | m32 +8.5 ps, m16 +8.5 ps, shift +7.5 ps | +11.7 / +9.3 / +6.0 ps |
| routing | no violation, no overflow | no overflow; 0 markers after the route stage and the ECO route; signoff routing and drc pass | same |
| cells (estimate about 50,000) | | 76,433 after synthesis, 91,586 routed standard cells | 89,142 and 96,215 |
| utilization at floorplan | 54% (1.0 outline kept) | 49.7% (55.8% final) | 53.5% |
| clock skew, m16 and m32 | at most 80 ps | 41.7 ps (clk_fc32, clk_fc16 with the register-file pins), 27.5 ps (clk_odu) | 33.5 and 30.6 ps |
| insertion at SS | at most 350 ps, core clock 300 to 350 | clk_fc16 308.2 to 349.9 ps (latest a register-file pin; flops up to 343.7), clk_fc32 306.6 to 348.2 ps; clk_odu 181.4 to 208.8 ps | 307.2 to 343.5 ps |
| west ports against the pin clocks | 0 ps | cl_tx hold +9.4 ps (m32), +10.4 ps (m16), with the client bank's tree taken as 225.4 ps at FF (64.4% of its 350 ps, the ratio of our own tree; the requirements give no FF figure); hold reaches zero at a client FF insertion of 234.8 ps (m32) and 235.8 ps (m16) | +7.8 and +9.2 ps |
| SLVT share | at most 35% | 6.71% of cells (6,148), 7.41% of area | 6.5% |
| standby standard-cell power | at most 15% of M32 load | 9.06% (2.74 mW against 30.21 mW) | 5.1% |
| mode switching, 20 switches | phases at least 470 ps, resume within 2 us | 471 ps, 1,043 ns | same |
| scan, 12 chains | within one flop, every SE pin from the enable gate | 1,395 to 1,396 flops, 16,749 SE pins traced | 1,385 to 1,386 flops |
| control outputs after reset | none unknown | none; ready at clk_odu cycle 38 | none; cycle 29 |
| mutants | at least 26 of 30 and 14 of 20 | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 |
| slew at SS | 320 ps | met; worst 289.1 ps (a store SE pin) | met |
| clock slew at TT | at most 60 ps | 23.1 ps | 28.6 ps |
| static IR drop per rail | at most 2.5% | VDD 2.12%, VSS 2.27% (64.8 mW) | VDD 2.28%, VSS 2.43% (86.5 mW) |

The worst path of each mode is in
[runs/r25_worst_paths.txt](runs/r25_worst_paths.txt), written by
`scripts/worst_paths.py` from the sign-off run's reports.

The ECO stage ends by routing every net again from its guides, since
incremental ECO routes stopped on DRT-1231 at scan pins of unchanged
flops (runs r14, r15, r22). The closing rounds that follow mend setup by
threshold swaps alone: a first session chooses the swaps on the routed
wires, and a second applies them with nothing else loaded, so every wire
stays and no route follows. In r25 the closing m16 round took m16 from
+5.8 to +12.4 ps with two swaps (runs/r25_repairs.rst).

Release 1.0 is commit fbbe2a9, tagged `v1.0` (release notes in
[doc/release.rst](doc/release.rst)). It is rebuilt from its tag with

```
git checkout v1.0
make signoff THREADS=8 DRT_THREADS=14
```

and its records stay in runs/ (r17, r18 and the release in
[runs/r18_release.rst](runs/r18_release.rst)). Its run, r18b, reads
**SIGNOFF PASS**: `make signoff THREADS=8 DRT_THREADS=14` on a clean
clone of fbbe2a9, with the final database that run r18 built in that
clone from an empty build folder on commit 49d6327, whose build inputs
fbbe2a9 leaves unchanged. `signoff run signoff/xcdr.toml --record` passed
27 checks, all 10 own checks pass, each failing on its planted fault, and
the views build and read back. `signoff run signoff/xcdr.toml --release`
on the same database read **SIGNOFF PASS** as well (28 checks).

Runs r17, r18 and r19, on three machines with the same command, built the
same database to the tenth of a picosecond at every stage that r19
reached ([runs/r19_rebuild.rst](runs/r19_rebuild.rst)). A clean `make
signoff` of the same inputs on a fourth machine also read SIGNOFF PASS,
with power, cells, area, shift setup and m16 and shift hold equal, but
m32 setup +22.2 ps (r18b +23.5), m16 setup +13.1 ps (+18.7) and m32 hold
+12.2 ps (+11.7). That build had parted before the ECO stage's m16 round
(7 nets touched against 47); without its logs the cause is not found
(release notes, Repeatability). Release 1.0's margins therefore repeat on
one machine and lie within a few picoseconds across machines.

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes
in [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/runs.rst); r17 in [runs/r17_closure.rst](runs/r17_closure.rst), r18 and
the release in [runs/r18_release.rst](runs/r18_release.rst).

The RTL is frozen at commit 1fc0bdf apart from TRAP_PAR, whose default
went from 48 to 40 (commit d175651): the value nearest the cell estimate
that meets both the 232-cycle bound and the testbench's line latency (36
fails the latter, run r15a), the store gates (commit 502fa0d), whose
reason is the power goal, and the five repairs above (commits d7ae360,
fb821f0, 3fd25a0, b62dc90, 5f0888a and 091841f), each with a test that
failed before it. A later change to `rtl/` needs a reason from a report,
a review or a failing test, written in its commit.

## Tools

The project needs the `signoff` command installed on the machine (its
verdict is the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. KLayout is used for pictures and GDS.

## Test command

```
make ci
```

It runs two chains side by side: `signoff run signoff/xcdr.toml --only
lock,design,bench,coverage,mutants` on 8 jobs followed by `make
bench-trap48` (the M16 runs against a copy of the RTL with TRAP_PAR 48),
and the flow through global placement (failing on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), followed by `signoff run --early` on the placed
database and the floorplan and scan check on a broken copy, which must
fail. The gate places without the timing-driven mode
(`scripts/ci_place.tcl` wraps `flow/place.tcl`), since it judges no
slack; the full build's placement is timing-driven. Each step's log is in
`build/xcdr/ci-logs/`. `.ci/run` calls it. On a clean clone of commit
cee2246, with an empty HOME and the machine otherwise idle, it passed 5
of 5 in 11 min 23 s.

## Full build and sign-off

```
make signoff THREADS=12 DRT_THREADS=14
```

It builds synthesis, floorplan, placement (with the scan-enable and
scan-mode trees and a tie cell for each tie load), the clock tree (tree,
scan clock balance, insertion trim, repairs in m32, m16, shift and m32
again), routing (global route and repair in m16, shift and m32, then
detailed routing), the ECO rounds (clock window, then m16, shift and m32,
each skipped when there is nothing to mend; nets that a round leaves
unrouted are timed on the placement estimate; after the last round every
net is routed again from its guides, and a route counts only with no
marker left), the closing rounds (m16 and m32 on the ECO rounds' routed
and extracted result, by threshold swaps alone with no route) and the
finish stage (fill, database, DEF, netlist, GDS, SPEF and the layout
picture) into `build/xcdr/`. It then runs `signoff run signoff/xcdr.toml
--record` whole and, beside it, the hand-off views (`make views` and
their planted fault) and every own check with its planted fault, three at
a time. The command's verdict is in `build/xcdr/signoff.log`, the own
checks' in `build/xcdr/checks/summary.txt`, and each check's figures in
`build/xcdr/checks/NAME/result.txt`. A stage reruns when the content of
its inputs changes. Release 1.0 was built with `THREADS=8`, r25 with 12.
On 15 cores r25 took 5 h 38 min in two parts (routed database after 2 h
41 min, ECO stage 66 min, sign-off step 42 min); r24, with 8 threads,
took 4 h 32 min. On the slower machine of
runs r18 and r18b the stages took about eight and a half hours and the
sign-off step 94 minutes, its m32 timing sessions the longest part.

| own check | target | plan review finding |
|---|---|---|
| `check-latency` | M16 latency at most 232 cycles (RTL) | R1 |
| `check-switch` | 20 switches on the final netlist, phases at least 470 ps, resume within 2 us | R7 |
| `check-clocks` | insertion at most 350 ps (core clock 300 to 350), skew at most 80 ps | R8 |
| `check-scan` | every SE pin fed from the enable gate, 12 chains shifted through the final netlist | R13 |
| `check-xprop` | no control output unknown after reset (Icarus, four-state) | |
| `check-pin-ports` | west ports against the pin clocks | S2 |
| `check-cells` | SLVT at most 35% of cells | |
| `check-utilization` | 54% at floorplan, final figure reported | |
| `power-activity`, `check-standby` | standby standard-cell power at most 15% of M32 load | R3 |
| `views`, `check-views-bad` | hand-off views written and read back | |

## Closed and open

Closed (run r25, the `make signoff` of main's build inputs, unless
named):

- Specification, interface, review table (R1 to R14, S1 to S5) and
  integration notes with the exception table of the three modes.
- Full RTL of every unit, TRAP_PAR 40, with the store gates and the five
  repairs (Status).
- Testbench and reference model: all 12 runs pass on the RTL and, in
  `signoff`'s gatesim, on the synthesised and the final netlist (24 of 24
  items); bench 18 of 18 items, coverage, mutants all draw 27 of 30 and
  control draw 19 of 20. `make bench-trap48` passes its six runs at
  TRAP_PAR 48 (on bbf032e, and in CI). The surviving mutants are argued
  below.
- M16 latency has one definition in the specification, to the queue write
  of a word's last bit: check-latency counts 223 cycles at TRAP_PAR 40. The
  bench's figure (237 cycles in r25's sign-off run) is to the `ln_tx`
  transfer and is named `m16_line_latency_cycles`.
- Scan enable and scan mode are buffered by sized trees at placement, and
  the ECO stage's shift round sizes the test-enable trees for slew: the
  worst slew at SS is 289.1 ps against 320.
- Setup and hold in m32, m16 and shift at every corner on the final
  database (`signoff` slack, 63 of 63 items), after the ECO rounds and the
  closing rounds.
- Core clock tree inside its 300 to 350 ps window at SS (306.6 ps at the
  earliest register, 349.9 ps at the latest register-file pin), and the
  west ports meet the pin clocks (check-clocks, check-pin-ports).
- Global route with no overflow and detailed routing with no violation,
  the ECO stage's full route included.
- Hand-off views (`make views`): GDS, abstract, Liberty models of m32 and
  m16 at SS and FF (each corner in a session of its own), netlist, SPEF
  and SDCs, read back in a fresh session; the abstract is release 1.0's.
- Own checks on the final database and netlist: 10 of 10 pass, and each
  fails on its planted fault.
- CI runs its two chains side by side in about 13 minutes.
- Release 1.0: commit fbbe2a9, tagged `v1.0`. `make signoff` on it read
  SIGNOFF PASS with every own check and the views passing (r18b, on the
  database r18 built from an empty build folder), and `signoff run
  --release` read SIGNOFF PASS on the same database. The release notes
  are in [doc/release.rst](doc/release.rst), the worst path of each mode
  in runs/r18_worst_paths.txt.

Open:

- No release has been cut of main's design: it has no release notes or
  tag of its own. `signoff run signoff/xcdr.toml --release` on r25's
  final database read SIGNOFF PASS (28 checks, the record compared with
  runs/signoff.csv), so the release bars are met.
- The locked `cl_*` port entries time the west ports from the block's own
  mean arrival, where the requirements time them to the pin clocks with
  the client bank's 350 ps tree. check-pin-ports stands in and passes
  (`pin_ports` in `signoff/pending`).
- The share of the 2.5% static drop between block and top is not set
  (the block alone takes up to 2.27%), and the views have not been read
  into a top-level run; both wait on chip integration (integration notes,
  Open items).

Known weaknesses (not in `signoff/pending`):

- DRT-1231 in an ECO route stopped r14, r15 and r24's closing route, and
  a trial ECO route on r20's database twice, each time at a scan pin of a
  flop that no round had changed. Its cause inside the router is not
  found. The ECO route routes every net again from its guides (clean in
  trial T1, r23, r24 and r25), and the closing rounds no longer route.
- A response waits for a cycle in which no port queue has a word. At the
  least ready share the interface allows (166 of 240 cycles) the ports use
  nearly every ready cycle, so responses then come slowly; with the mapper
  always ready a response waited at most 11 cycles (M32) and 18 (M16) in
  simulation.
- The ingress queue's `rsof` has no reset: a word that `ln_tx` has landed
  keeps its frame mark through the queue's reset. It is unknown in a
  four-state simulation until the first read, and only read with a landed
  word.
- The testbench switches the client to the new mode at the MODE write,
  before the window that the integration notes now give (15 to 24 cycles
  after the write). After a change to M32 the old core then counts 1 to 3
  realignments in most changes; the bench does not read REALIGN after a
  change. Its time stamps are whole nanoseconds under Verilator, since
  `$realtime` is rounded before it is scaled.
- The egress wander figures are bounds derived from the RTL's cycle
  counts, with every term at its worst (specification, Egress wander). No
  formal tool checks them. They hold only from a port's first frame mark
  after reset, a mode change, a restart or a port enable: a realignment
  keeps play-out in its old calendar phase, and the interface gives no
  figures after one. The change spans come from simulation of the RTL
  with ideal synchronizers, where metastability can add a cycle.
- A change to M32 takes 13 cycles longer than before the repairs, since
  the sequence waits for the core to report its reset before it closes
  the Fire gate, and keeps eight cycles between the gate and the mux.
- After a lost lock, the last read of a read-out that had waited could
  take the slot of the first read of the new hunt, which would delay the
  relock only. A monitor counted none in any run.
- r25 is not one uninterrupted `make signoff`: it was stopped in the ECO
  stage's full route at the end of a session and resumed with the same
  command, which began that stage again from its first round (Status).
  Run r26 repeated the build in one command and also read SIGNOFF PASS,
  but the flow does not repeat exactly at 12 threads, and r26 left m16
  and shift hold at +1.1 ps against r25's +8.5 and +7.5 ps
  ([runs/r26_clean.rst](runs/r26_clean.rst)).
  The `signoff` rule's sub-makes each check the whole chain, so any input
  changed during a run makes them rebuild stages side by side.
- On the machine of run r18 the stages run about twice as slowly as in
  r17 (global route and repair 98 minutes against 51, detailed routing
  123 against 48), so a whole `make signoff` there takes about eleven
  hours and has to be resumed from its stamps in a second session. Long
  parts of the global-route steps ran on one core, so more threads would
  not help much there; this was not measured.
- The sign-off command's m32 timing sessions take 50 to 60 minutes on
  that machine (r18b), against 8 to 16 minutes for m16 and shift; the
  time goes into the per-register clock table after the setup and hold
  reports. With `patience = 3` the time-out is three hours. The cause of
  the difference between the modes is not found; the m32 Fire false
  paths were tried as a cause in two own OpenROAD sessions and ruled out
  (runs/r18_release.rst).
- The closing rounds judge a threshold swap with the swapped cells' nets
  on the placement estimate; the wires stay, and only the sign-off run
  reads the result on them (r25's m16 round: +12.4 ps both ways). Why a
  swap loses its nets' wires inside the choosing session is not found
  (trial T5).
- The thinnest margins of r25 are the latest register-file clock pin of
  clk_fc16 at 349.9 ps against the 350 ps insertion limit, shift hold
  +7.5 ps, m32 and m16 hold +8.5 ps and m16 setup +12.4 ps. Builds of the
  same inputs on other machines differed by up to 5.6 ps in setup
  (release notes, Repeatability); r25 has not been repeated.
- The floorplan's utilization is 49.7%, because the netlist lost release
  1.0's hold muxes while the outline stays 1.0's. check-utilization and
  the CI floorplan check hold the outline to 1.0's and the utilization to
  at most the 54% target, in place of 54% within a point.
- The test-enable trees are buffered at placement and by tiles at the
  tree stage, and repaired for slew only in the ECO stage's shift round:
  the route stage's shift repair does hold alone. In r25 the routed
  database read up to 404.2 ps of slew there, and 52 pins over 300 ps
  at the ECO stage; after it the worst slew was 289.1 ps.
- Two detailed routes at once need more than the machine's 48 GB: the
  kernel stopped one of each pair in r19 and r20. Only one detailed route
  may run at a time.
- The store gates' clock subtrees route without the tree builder's
  double-spacing rule (commit aeca4b2), unlike the core, line and Fire
  trees. Their wires are short (about 30 registers a subtree). In r25
  the sign-off clocks check passed (clock slew 23.1 ps at TT) and
  check-clocks read a range of 41.7 ps against 1.0's 33.5 ps.
- The hold muxes found by scripts/power_table.py are the cells within three
  levels of a flop's D pin that read the flop's own output, which may
  take in some data logic; that column is an estimate.
- The cell count is 83% over the planned 50,000 (91,586 routed standard
  cells in r25; release 1.0 96,215). TRAP_PAR moves it by 2% at most (run r14b), and the per-port
  superblock stores dominate.
- The latency margin at TRAP_PAR 40 is 9 cycles to the queue write. To
  the testbench's `ln_tx` limit (292.1 ns) the worst word of r25's
  sign-off bench took 278.2 ns, and one of the runs of the same test in
  that sign-off's other checks 283.2 ns: about 8 cycles of margin, on the
  bench's seeds only.
- Four mutants survive the sign-off draws (all draw: `ig_in` 9, `core_cnt`
  17, `eg_ungear` 31; control draw: `eg_ungear` 108), argued by reasoning,
  not proved:
  - Bit 14 of the count read path in `core_cnt` (CORR0 to CORR3, UNC0
    and UNC1) shows only after 16,384 codewords on one port between two
    reads: 2,097,152 `clk_fc16` cycles or 2.47 ms. The bench simulates
    about 75 us of M16 traffic a second, so that run alone would take
    about 33 s of the 40 s that all runs share, and gatesim and the
    mutants repeat every run.
  - `ig_in` comparing its spoiled M32 word count with 5 instead of 4
    shows only after eight valid words of a port with no invalid slot,
    which is outside the interface. Even then the extra block comes at
    least 16 cycles after the one before, so the descrambler flags it as
    an error block.
  - The egress ungearbox's round robin turned into a fixed order changes
    only which of two ports asking in the same cycle is read first. Each
    port has at most one read in flight and a superblock's time for five
    reads, and the port traces of release 1.0's 11 runs were the same cycle for
    cycle with and without it.
  - `eg_ungear` resetting its write-stage valid flag to 1 instead of 0:
    during reset the stage writes one garbage word into chunk 0 of port
    0's holding register (the sort stage's port and word are 0 then), and
    the ready flag stays reset. Every bit of the holding register is
    written again before its superblock is complete, so nothing of it
    leaves the block.
- Figures that rest on the register files' typical-only model (their
  paths, their clock pins, power and IR drop) are estimates.
