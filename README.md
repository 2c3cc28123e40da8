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

![routed block](runs/xcdr_final.png)

## Status

Release 1.1 is under way: the per-port stores of the gearboxes and
transcoders sit behind clock gates of their own (specification, Store
gates), to bring the M32 workload under 75.0 mW at TT from release 1.0's
86.5 mW, with function, outline, pins and every 1.0 target unchanged. It
is not signed off and not tagged.

Figures for release 1.1 so far come from run r20 ([runs/r20_power.rst](runs/r20_power.rst)),
a build of commit 502fa0d's RTL with the flow of commit 0ad9d3b, which
reached the routed database and the ECO stage:

| release 1.1 target | limit | measured | run |
|---|---|---|---|
| power on the M32 workload at TT (`[[goal]]` on `power_mw`) | at most 75.0 mW | 64.71 mW on the routed database (clock 11.4, sequential 11.3, combinational 12.3, register files 29.7); release 1.0 86.49 mW on r19's ECO-stage database | r20, r19 (`signoff run --only power`) |
| drop-in for 1.0 | same die, pins, macros, power pins | LEF abstract identical to 1.0's (empty diff); core 199.584 x 142.56 um from the 1.0 outline | r20, r19 |
| function | testbench, coverage, mutants | bench 17 of 17, lines 99.6%, branches 98.9%, mutants 26 of 30 and 19 of 20 | `signoff --only lock,design,bench,coverage,mutants` on 502fa0d |
| cells | estimate about 50,000 | 75,628 after synthesis (release 1.0 89,142) | r20 |
| floorplan utilization | outline sized at 54% | 49.4% in the 1.0 outline (1.0: 53.5%) | r20 |
| setup and hold, all modes | 0 ps | routed: setup +3.4 / -9.0 / +341.4 ps, hold +8.4 / +5.1 / +1.1 ps; the ECO rounds that mend these did not finish | r20 (route stage reports) |

Release 1.1 is open. The ECO and closing rounds, the finish stage, the
sign-off step, the `--release` run and the tag `v1.1` have not run on a
1.1 database that a committed flow built from an empty folder. What the
latest session changed and found ([runs/r21_router.rst](runs/r21_router.rst)):

- r20's slow detailed route came from the tree builder's double-spacing
  rule on the store gates' subtrees (750 ruled nets against release 1.0's
  172). With the rule taken off them after the tree (commit aeca4b2), the
  router's first pass took 1 h 48 min of CPU and 8.6 minutes in run r22,
  against 1 h 49 min and 9.0 minutes for release 1.0 (r19) and 3 h 20 min
  and 21.8 minutes for r20.
- The ECO rounds now time the nets that earlier rounds left unrouted on
  the placement estimate (commit c01a56b); before, `read_spef` had
  cleared those estimates and the nets counted as wireless.
- An ECO route on r20's database stopped on DRT-1231 at an SE pin of an
  unchanged flop; a retry with that net taken again stopped on another SE
  pin. The ECO route now routes every signal net again from its guide
  when its first attempt stops on DRT-1231 (commit f24407f).
- Run r22 ([runs/r22_build.rst](runs/r22_build.rst)), `make signoff` on a
  clean clone of a6cc346 continued from the ECO stage on f24407f, reached
  the routed database (setup +2.1 / -11.1 / +341.3 ps, hold +7.7 / +5.4 /
  +2.1 ps) in 142 minutes with trials beside it. Its ECO route stopped on
  DRT-1231 at an SE pin; the full second attempt ran past it but ended
  with 374 routing markers, which the ECO stage does not yet check. The
  closing shift and m16 rounds then had nothing to mend, but m32 read
  -13.8 ps of setup. r22 was stopped there, with no final database and no
  sign-off run.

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

The figures in the table are release 1.0's, from r18b, the sign-off step
on the database that r18 built.

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, every check | r18b (signoff, `--record`) |
| throughput, M32 workload | at least 106.25 superblocks/us | 106.25 | r18b (signoff bench) |
| M16 latency, client word to ingress queue | at most 232 cycles (273 ns) | 223 cycles at TRAP_PAR 40 (to the queue write, specification's M16 latency section); 240 cycles to `ln_tx` in the testbench | r18b (check-latency; signoff bench) |
| setup at SS, 5% OCV | 0 ps | m32 +23.5 ps, m16 +18.7 ps, shift +340.1 ps | r18b final (signoff slack) |
| hold at FF | 0 ps | m32 +11.7 ps, m16 +9.3 ps, shift +6.0 ps | r18b final (signoff slack) |
| routing | no violation, no overflow | 0 after detailed routing and after each ECO route, no global-route overflow | r18 (router); r18b (signoff routing, drc) |
| placed instances (estimate) | about 50,000 | 89,142 cells after synthesis, 96,215 standard cells routed (taps, fill and macros apart) | r18 (synthesis); r18b (check-cells) |
| utilization at floorplan | 54% | 53.5% (53.9% with taps; die 203.90 x 146.88 um, core 199.58 x 142.56 um) | r18b (check-utilization) |
| clock skew per clock, m16 and m32 | at most 80 ps | 33.5 ps (clk_fc32 and clk_fc16, register-file pins included), 30.6 ps (clk_odu) | r18b (check-clocks) |
| insertion from the pin | at most 350 ps (core clock 300 to 350) | clk_fc32 307.2 to 340.7 ps, clk_fc16 309.9 to 343.5 ps, clk_odu 176.6 to 207.2 ps at SS | r18b (check-clocks) |
| west ports against the pin clocks | 0 ps | cl_tx hold +7.8 ps (m32) and +9.2 ps (m16); cl_rx and cl_tx setup met | r18b (check-pin-ports) |
| SLVT share | at most 35% | 6.5% of cells (6,292 of 96,215), 6.2% of area | r18b (check-cells) |
| standby standard-cell power | at most 15% of M32 load | 5.1% (2.68 mW against 52.5 mW at TT, final SPEF, 2 us netlist dumps) | r18b (check-standby) |
| mode switching, 20 switches | phases at least 470 ps, resume within 2 us | shortest phase 471 ps, worst resume 1,043 ns, on the final netlist | r18b (check-switch) |
| scan, 12 chains | balanced within one flop | 1,385 to 1,386 flops, every chain shifted through the final netlist, all 16,628 SE pins fed from the enable gate | r18b (check-scan) |
| control outputs after reset | none unknown | none unknown from rst_n rising; ready bits up at clk_odu cycle 29, final netlist | r18b (check-xprop) |
| slew, capacitance at SS | 320 ps | met at every pin in every mode | r18b (signoff electrical) |
| port buffers | every port buffered | met, the 12 `scan_out` ports included | r18b (signoff electrical) |
| clock slew at TT | at most 60 ps | 28.6 ps worst of 16,638 clock pins | r18b (signoff clocks) |
| port skew at SS | clk_fc32 at most 47.1 ps, clk_odu at most 80 ps | 9.2 ps over 138 registers, 5.3 ps over 406 | r18b (signoff clocks) |
| static IR drop per rail | at most 2.5% | VDD 2.28%, VSS 2.43% on the m32 workload (86.5 mW at TT), fed at the M9 pins | r18b (signoff ir, power) |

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
mend, with one detailed route after the last; nets that a round leaves
unrouted are timed on the placement estimate, and a route that stops on
DRT-1231 runs again with every signal net taken again), the closing rounds (shift,
m16 and m32 once more on the ECO rounds' routed and extracted result, the
same way) and the finish stage (fill, database, DEF, netlist, GDS, SPEF
and the layout picture) into `build/xcdr/`. It then runs `signoff run
signoff/xcdr.toml --record` whole and, beside it, the hand-off views
(`make views` and their planted fault) and every own check with its
planted fault, three at a time. The command's verdict is in
`build/xcdr/signoff.log`, the own checks' in
`build/xcdr/checks/summary.txt`, and each check's figures in
`build/xcdr/checks/NAME/result.txt`. A stage reruns when the content of
its inputs changes. On 15 cores the stages to the final database took
about 4.6 hours in run r17 (two ECO routes of about 30 minutes each among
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

- Release 1.1 (see Status): the power goal is met on r20's routed
  database, but the ECO and closing rounds, the finish stage, both
  sign-off runs, the tag and the release notes are still to come, from
  one `make signoff` on a clean checkout.
- Run time: a clean `make signoff` is to take under five hours. Release
  1.0 took 7 h 55 min on another machine of this kind. The cause of r20's
  slow detailed route is found and removed (Status), and the ECO rounds
  now estimate their unrouted nets, so that the closing rounds may find
  nothing to mend and skip their route; no `make signoff` of 1.1 has yet
  run to its verdict to show the time (runs/r21_router.rst).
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
  round had changed. Its cause inside the router is not found. On it the
  ECO route now routes every signal net again (not yet seen to run), and
  if that stops too the ECO stage passes the routed database on.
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
- The ECO stage's later rounds time the clock round's new nets on the
  placement estimate (commit c01a56b), no longer as wireless. Whether
  that leaves the closing rounds nothing to mend, and so spares their
  route of about 40 minutes, has not been seen on a 1.1 build; in r17
  the closing rounds mended 21 hold endpoints.
- Shift hold has 6.0 ps of margin, m16 hold 9.3 ps, at FF (release
  1.0). Another build of the same inputs came out with m16 setup at
  +13.1 ps, 5.6 ps under r18b's (release notes, Repeatability).
- Release 1.1's starting utilization is 49.4%, because its netlist lost
  the hold muxes while the outline stays release 1.0's. check-utilization
  and the CI floorplan check hold the outline to 1.0's and the
  utilization to at most the 54% target, in place of 54% within a point.
- flow/eco.tcl accepts a detailed route that ends with routing markers
  left; r22's ECO route ended with 374. The stage should fail or fall
  back on that; until it does, the sign-off routing and drc checks are
  what would catch it.
- m32 setup fell by 28 ps over r22's ECO rounds (+2.1 routed, -26.2 ps
  read by the m32 round at `u_igf1/wmask_in[0]`), for a cause not yet
  found (runs/r22_build.rst).
- Two detailed routes at once need more than the machine's 48 GB: the
  kernel stopped one of each pair in r19 and r20. Only one detailed route
  may run at a time.
- The store gates' clock subtrees route without the tree builder's
  double-spacing rule (commit aeca4b2), unlike the core, line and Fire
  trees. Their wires are short (about 30 registers a subtree); their
  effect on clock slew and insertion is judged by the sign-off clocks
  check and check-clocks, which have not yet run on such a build.
- The hold muxes found by scripts/power_table.py are the cells within three
  levels of a flop's D pin that read the flop's own output, which may
  take in some data logic; that column is an estimate.
- The cell count is 92% over the planned 50,000 (96,215 routed standard
  cells). TRAP_PAR moves it by 2% at most (run r14b), and the per-port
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
