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

![routed block, release 1.1 candidate (run r23)](runs/r23_final.png)

Release 1.0's routed layout is [runs/xcdr_final.png](runs/xcdr_final.png).

## Status

Release 1.1 is under way: the per-port stores of the gearboxes and
transcoders sit behind clock gates of their own (specification, Store
gates), to bring the M32 workload under 75.0 mW at TT from release 1.0's
86.5 mW, with function, outline, pins and every 1.0 target unchanged. It
is not released and not tagged.

Run r24 ([runs/r24_build.rst](runs/r24_build.rst)) is the latest 1.1
build: `make signoff THREADS=8 DRT_THREADS=14` from an empty build folder
on a clean clone of e788279, fast-forwarded to 54d32a8 and then 3744238
while its route stage ran (both change only `flow/eco.tcl`, which the
earlier stages do not read). It ran to its verdict in one command, 4 h
32 min, with nothing stopped or restarted; its build inputs are those of
3744238. Its sign-off run read **SIGNOFF FAIL**: 25 checks passed; slack
failed (m32 setup -10.4 ps at SS) and electrical failed (slew over 320 ps
at 52 pins of `net5145` and a TIEHI net to `u_ck_mux` resets). The store
test-enable slew of r23 is gone. All 10 own checks pass, each failing on
its planted fault; check-clocks passes. Power 64.72 mW, as r23.

The cause of the m32 miss is the closing stage: its last round had to
route, the incremental route stopped on DRT-1231, the full route that
followed ended with 266 markers, and the round gave its edits up, which
left the ECO route's -10.4 ps. The commit after r24's records makes the
closing stage swap-only rounds with no route. On r23's final database such
a round took m32 from +0.26 to +15.2 ps, as extracted afterwards (trial
T8). On r24's final database the session estimated m32 at +13.5 ps and
m16 at +13.8 ps (trial T9); that database was not extracted after the
swaps. The ECO rounds now run `repair_design` after the setup repair, for
the slew of `net5145`. Neither change has been through a build. The
TIEHI net's slew is not explained.

What stays open for release 1.1:

- SIGNOFF PASS from one clean `make signoff`: r24 failed on m32 setup and
  slew (above); the fixes are not yet built.
- The `--release` run, the release notes and the tag `v1.1`.
- Clock insertion: the ECO route moves the latest register-file pin 4 to
  5 ps later after the clock round's trim (r23 350.5 ps in m16, over the
  limit; r24 inside it). This is not changed, since the closing clock
  round that corrected it needed a route.

The figures in the table below are still r23's (run r23,
[runs/r23_build.rst](runs/r23_build.rst)). r24's differ in m32 setup
(-10.4 ps), m16 setup (+9.3 ps), hold (+7.8 / +7.8 / +7.3 ps), the slew
items (above) and check-clocks (passes). Its `--record` figures were not
committed: runs/signoff.csv is r23's.

Figures of r23 come from its sign-off run and own checks on the final
database (build inputs of commit 991dfa7); release 1.0's from r18b.

| target | limit | release 1.1 candidate, r23 | release 1.0, r18b |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: electrical (slew, 42 pins of the store test-enable tree); 26 checks pass | SIGNOFF PASS |
| power on the M32 workload at TT (`[[goal]]`) | at most 75.0 mW | 64.72 mW (clock 11.42, sequential 11.30, combinational 12.30, register files 29.71); goal met | 86.49 mW (clock 22.5, flops 21.2, register files 29.7, other 13.1) |
| drop-in for 1.0 | same die, pins, macros, power pins | LEF abstract identical to 1.0's (`diff` empty, same MD5); die 203.904 x 146.88 um | |
| throughput, M32 workload | at least 106.25 superblocks/us | 106.25 | 106.25 |
| M16 latency | at most 232 cycles | 223 cycles (check-latency) | 223 |
| setup at SS, 5% OCV | 0 ps | m32 +0.26 ps, m16 +11.2 ps, shift +341.4 ps | +23.5 / +18.7 / +340.1 ps |
| hold at FF | 0 ps | m32 +8.3 ps, m16 +7.1 ps, shift +7.1 ps | +11.7 / +9.3 / +6.0 ps |
| routing | no violation, no overflow | 0 markers after the route stage, the ECO route and the closing route; signoff routing and drc pass | same |
| cells (estimate about 50,000) | | 75,621 after synthesis, 90,141 routed standard cells | 89,142 and 96,215 |
| utilization at floorplan | 54% (1.0 outline kept) | 49.4% | 53.5% |
| clock skew, m16 and m32 | at most 80 ps | 41.0 ps (clk_fc32, clk_fc16 with the register-file pins), 29.0 ps (clk_odu) | 33.5 and 30.6 ps |
| insertion at SS | at most 350 ps, core clock 300 to 350 | **missed**: clk_fc16 309.4 to 350.5 ps (register-file pin), clk_fc32 308.2 to 349.3 ps; clk_odu 180.1 to 209.2 ps | 307.2 to 343.5 ps |
| west ports against the pin clocks | 0 ps | cl_tx hold +5.7 ps (m32), +6.5 ps (m16) | +7.8 and +9.2 ps |
| SLVT share | at most 35% | 6.95% of cells (6,266), 7.5% of area | 6.5% |
| standby standard-cell power | at most 15% of M32 load | 9.1% (2.73 mW against 30.07 mW) | 5.1% |
| mode switching, 20 switches | phases at least 470 ps, resume within 2 us | 471 ps, 1,043 ns | same |
| scan, 12 chains | within one flop, every SE pin from the enable gate | 1,385 to 1,386 flops, 16,628 SE pins traced | same |
| control outputs after reset | none unknown | none; ready at clk_odu cycle 29 | same |
| mutants | at least 26 of 30 and 14 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 |
| slew at SS | 320 ps | **missed** at 42 pins (above) | met |
| clock slew at TT | at most 60 ps | 26.0 ps | 28.6 ps |
| static IR drop per rail | at most 2.5% | VDD 2.11%, VSS 2.27% (64.7 mW) | VDD 2.28%, VSS 2.43% (86.5 mW) |

The ECO stage now routes every net again from its guides (commit
748ef12): incremental ECO routes had stopped on DRT-1231 at scan pins of
unchanged flops (r14, r15, r22, trials on r20's database), and a full
route of r22's edits ran clean (trial T1). A full route draws the wires
again, which left m32 at -13.2 ps on 66 endpoints, so the closing rounds
mend setup by threshold swaps alone, whose layouts are identical, so
that only the swapped cells' nets need routing again (13 swaps in trial
T2; one in m16 and one in m32 in r23, whose four nets the last closing
round routed).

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
fails the latter, run r15a), and apart from the store gates of release
1.1 (commit 502fa0d), whose reason is the power goal. A later change to
`rtl/` needs a reason from a report, a review or a failing test, written
in its commit.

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
lock,design,bench,coverage,mutants` on 8 jobs, and the flow through global
placement (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), followed by `signoff
run --early` on the placed database and the floorplan and scan check on a
broken copy, which must fail. The gate places without the timing-driven
mode (`scripts/ci_place.tcl` wraps `flow/place.tcl`), since it judges no
slack; the full build's placement is timing-driven. Each step's log is in
`build/xcdr/ci-logs/`. `.ci/run` calls it. On a clean clone of commit
61a0fd8, with an empty HOME, it passed 4 of 4 in 18 minutes beside a full
build's detailed route (14 threads); before the placement change it took
29 minutes. On a clean clone of fbbe2a9 it passed 4 of 4 in about 25
minutes on the slower machine of run r18.

## Full build and sign-off

```
make signoff THREADS=8 DRT_THREADS=14
```

It builds synthesis, floorplan, placement (with the scan-enable and
scan-mode trees), the clock tree (tree, scan clock balance, insertion trim,
repairs in m32, m16, shift and m32 again), routing (global route and
repair in m16, shift and m32, then detailed routing), the ECO rounds (clock
window, then m16, shift and m32, each skipped when there is nothing to
mend; nets that a round leaves unrouted are timed on the placement
estimate; after the last round every net is routed again from its
guides, and a route counts only with no marker left), the closing rounds
(clock window, shift, m16 and m32 once more on the ECO rounds' routed and
extracted result; setup is mended by threshold swaps alone, which keep
every wire, hold only where it is missed, and the last round routes what
the others changed, incrementally first) and the finish stage (fill, database, DEF, netlist, GDS, SPEF
and the layout picture) into `build/xcdr/`. It then runs `signoff run
signoff/xcdr.toml --record` whole and, beside it, the hand-off views
(`make views` and their planted fault) and every own check with its
planted fault, three at a time. The command's verdict is in
`build/xcdr/signoff.log`, the own checks' in
`build/xcdr/checks/summary.txt`, and each check's figures in
`build/xcdr/checks/NAME/result.txt`. A stage reruns when the content of
its inputs changes. On 15 cores the stages to the final database took
3 h 50 min in run r23 (release 1.1 candidate, with trials beside it) and
its sign-off step 58 minutes; they took about 4.6 hours in run r17 (two ECO routes of about 30 minutes each among
them), and the sign-off step about 70 minutes. On the slower machine of
runs r18 and r18b the stages took about eight and a half hours and the sign-off step
94 minutes, its m32 timing sessions the longest part.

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

Closed (run r18b, the sign-off step of release 1.0 on r18's database,
unless named):

- Specification, interface, review table (R1 to R14, S1 to S5) and
  integration notes with the exception table of the three modes.
- Full RTL of every unit, TRAP_PAR 40.
- Testbench and reference model: all 11 runs pass on the RTL, and they
  passed in `signoff`'s gatesim in r18b. Coverage and mutants pass (all
  draw 26 of 30, control draw 19 of 20); 5 mutants survive and are
  argued below. Two checks added after r17 catch
  the former survivors in the resets of the `ig_in` word count and the
  `ln_rx` valid flag: the first M32 superblock after block alignment
  (an error block paired with the next 257b block), and LNHOLD across a
  line restart, which the interface document now defines without the
  cycles in which the line side is in reset.
- M16 latency has one definition in the specification, to the queue write
  of a word's last bit: check-latency counts 223 cycles at TRAP_PAR 40. The
  bench's figure (240 cycles) is to the `ln_tx` transfer and is named
  `m16_line_latency_cycles`.
- Scan enable and scan mode are buffered by sized trees at placement, with
  one root buffer over the `scan_se` tree, and each `scan_out` port has a
  buffer of its own: `signoff` electrical passes at every pin.
- Setup and hold in m32, m16 and shift at every corner on the final
  database (`signoff` slack, 63 of 63 items), after the ECO rounds and the
  closing rounds.
- Core clock tree inside its 300 to 350 ps window at SS (307.2 ps at the
  earliest register), and the west ports meet the pin clocks
  (check-clocks, check-pin-ports).
- Global route with no overflow and detailed routing with no violation,
  the two ECO routes included; no DRT-1231 stop in the ECO routes of r17
  or r18.
- Hand-off views (`make views`): GDS, abstract, Liberty models of m32 and
  m16 at SS and FF (each corner in a session of its own), netlist, SPEF
  and SDCs, read back in a fresh session.
- Own checks on the final database and netlist: 10 of 10 pass, and each
  fails on its planted fault.
- CI runs its two chains side by side in 18 to 25 minutes.
- Release 1.0: commit fbbe2a9, tagged `v1.0`. `make signoff` on it read
  SIGNOFF PASS with every own check and the views passing (r18b, on the
  database r18 built from an empty build folder), and `signoff run
  --release` read SIGNOFF PASS on the same database. The release notes
  are in [doc/release.rst](doc/release.rst), the worst path of each mode
  in runs/r18_worst_paths.txt (written by `scripts/worst_paths.py` from
  the sign-off run's reports).

Open:

- Release 1.1 (see Status): r23 met the power goal (64.72 mW) with an
  unchanged abstract, but read SIGNOFF FAIL on the slew of the store
  test-enable tree and missed the 350 ps insertion limit by 0.5 ps at a
  register-file clock pin in m16; m32 setup is +0.26 ps. Fixes for the
  first two are committed after r23's records and have not been built. The `--release`
  run, the release notes and the tag wait on one clean `make signoff`
  that passes.
- Run time: a clean `make signoff` is to take under five hours. r23 took
  4 h 48 min to its verdict (3 h 50 min to the final database, 58 minutes
  of sign-off), against 7 h 55 min for release 1.0 on another machine of
  this kind; but r23 was restarted once and its sign-off step started
  again by hand (runs/r23_build.rst), and the fixes above add a clock
  round and the route of its nets to the closing rounds.
- The locked `cl_*` port entries time the west ports from the block's own
  mean arrival, where the requirements time them to the pin clocks with
  the client bank's 350 ps tree. check-pin-ports stands in and passes
  (`pin_ports` in `signoff/pending`).
- The share of the 2.5% static drop between block and top is not set
  (the block alone takes up to 2.43%), and the views have not been read
  into a top-level run; both wait on chip integration (integration notes,
  Open items).

Known weaknesses (not in `signoff/pending`):

- `make signoff` has not run from an empty build folder to its verdict
  in one uninterrupted command. r17 was continued after the closing
  rounds were added (see runs/r17_closure.rst); r18 was resumed once at
  the ECO stage from its stamps, and its sign-off step ran again, as
  r18b, after `patience = 3` was set. DRT-1231 in an ECO route stopped
  r14 and r15, did not come up in r17 or r18, and stopped a trial ECO
  route on r20's database twice, each time at a scan pin of a flop that no
  round had changed. Its cause inside the router is not found. The ECO
  route now routes every net again from its guides (clean in trial T1 and
  in r23); the closing rounds' route is incremental first and may still
  meet it, and then routes every net again, which draws new wires after
  the last timing round (runs/r23_build.rst).
- r23 is not one uninterrupted `make signoff`: it was restarted at the
  ECO stage on 748ef12, a file changed under it before its closing
  rounds, and its sign-off step's three sub-makes, finding the ECO
  stage's stamp changed, began that stage again all at once; they were
  stopped, the ECO stage's outputs were touched so that make kept them,
  and the sign-off step ran again on the untouched final database. The
  `signoff` rule's sub-makes each check the whole chain, so any input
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
- The closing rounds' setup repair by threshold swaps was judged, in
  r23's m32 round, with two nets on the placement estimate whose wires
  were lost after an earlier swap; the route then left m32 at +0.26 ps.
  Why a swap loses its nets' wires in the session is not found (trial
  T5).
- Shift hold has 6.0 ps of margin, m16 hold 9.3 ps, at FF (release
  1.0). Another build of the same inputs came out with m16 setup at
  +13.1 ps, 5.6 ps under r18b's (release notes, Repeatability).
- Release 1.1's starting utilization is 49.4%, because its netlist lost
  the hold muxes while the outline stays release 1.0's. check-utilization
  and the CI floorplan check hold the outline to 1.0's and the
  utilization to at most the 54% target, in place of 54% within a point.
- The store test-enable tree is buffered by tiles at the tree stage and
  repaired for slew only in the ECO stage's shift round (not yet built);
  the route stage's shift repair does hold alone.
- Two detailed routes at once need more than the machine's 48 GB: the
  kernel stopped one of each pair in r19 and r20. Only one detailed route
  may run at a time.
- The store gates' clock subtrees route without the tree builder's
  double-spacing rule (commit aeca4b2), unlike the core, line and Fire
  trees. Their wires are short (about 30 registers a subtree). In r23
  the sign-off clocks check passed (clock slew 26.0 ps at TT) and
  check-clocks read a skew of 41.0 ps against 1.0's 33.5 ps.
- The hold muxes found by scripts/power_table.py are the cells within three
  levels of a flop's D pin that read the flop's own output, which may
  take in some data logic; that column is an estimate.
- The cell count is 80% over the planned 50,000 (90,141 routed standard
  cells in r23; release 1.0 96,215). TRAP_PAR moves it by 2% at most (run r14b), and the per-port
  superblock stores dominate.
- The latency margin at TRAP_PAR 40 is 9 cycles to the queue write and
  about 8 cycles (9.8 ns) to the testbench's `ln_tx` limit, on one seed.
- Five surviving mutants are argued by reasoning, not proved:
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
  - `ig_lock` setting its first flag on clear: the flag is read only when
    a codeword finishes in lock, and gaining lock sets it anyway.
  - The egress ungearbox's round robin turned into a fixed order changes
    only which of two ports asking in the same cycle is read first. Each
    port has at most one read in flight and a superblock's time for five
    reads, and the port traces of all 11 runs are the same cycle for
    cycle with and without it.
  - `eg_xcode`'s `part3 == j` stuck at 1 for block 2 of the 257b coder:
    block 2 is written at part 2 of every unit and read at part 3, and no
    write to that port's entry falls in between. This was the release 1.0
    draw. On the gated RTL of 502fa0d the control draw has a different
    fifth survivor:
  - `eg_ungear` resetting its write-stage valid flag to 1 instead of 0:
    during reset the stage writes one garbage word into chunk 0 of port
    0's holding register (the sort stage's port and word are 0 then), and
    the ready flag stays reset. Every bit of the holding register is
    written again before its superblock is complete, so nothing of it
    leaves the block.
- Figures that rest on the register files' typical-only model (their
  paths, their clock pins, power and IR drop) are estimates.
