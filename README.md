# Sausalito-XCDR

Sausalito-XCDR (`xcdr`) is the 16GFC/32GFC transcoder with Fire-code FEC
termination of an OTN storage-extension mapper. One block serves four
16GFC ports (M16, 850 MHz) or two 32GFC ports (M32, 1062.5 MHz) on one
time-sliced pipeline. In M16 it terminates the (2112,2080) Fire code of
each port with a 48-position parallel error trapper per port. In both
modes it transcodes the client stream into 513b superblocks and gears
them onto a 128-bit line bus at 625 MHz, and on egress it does the
reverse. It is one flat ASAP7 block with seven `fakeregfile_128x64`
macros and three timing modes (m32, m16, shift).

![placed block](runs/xcdr_place.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes
in [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

The design is **not signed off**. The RTL, the testbench, the mode
constraints and the flow through placement are complete, and placement
meets setup in every mode with ideal clocks. The clock tree has been built
on this RTL (run r11); routing ran only on an earlier netlist (r07), and
detailed routing, the GDS and the whole `signoff` run have not been done
on this RTL, so every target that needs them is open.

## Targets

Figures come from the runs named, on the RTL of commit 1fc0bdf unless the
run says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| throughput, M32 workload | at least 106.25 superblocks/us | 106.25 | bench workload (CI) |
| M16 latency, client word to ingress queue | at most 232 cycles | 231 cycles at the queue write, TRAP_PAR 48 | r08 (check-latency) |
| setup at SS, 5% OCV, m32 | 0 ps | +46.2 ps placed, ideal clocks | r10 |
| setup at SS, 5% OCV, m16 | 0 ps | +65.9 ps placed, ideal clocks | r10 |
| setup at SS, shift | 0 ps | +348.4 ps placed, ideal clocks | r10 |
| setup at SS after the clock tree | 0 ps | m32 -33.8 ps, m16 -5.0 ps, shift +338.8 ps (placement parasitics) | r11, open |
| hold at FF | 0 ps | m32 +14.7 ps, m16 +14.7 ps, shift +14.3 ps after the tree (placement parasitics) | r11 |
| clock skew per clock, m16 and m32 | at most 80 ps | 58.8 ps (clk_fc32, clk_fc16), 23.2 ps (clk_odu), placement parasitics | r11 |
| insertion from the pin | at most 350 ps (core clock 300 to 350) | clk_fc32 337.4 ps mean, 300.8 to 359.6; clk_fc16 341.4, 304.7 to 363.5; clk_odu 228.8 | r11, open (latest registers over 350) |
| west ports against the pin clocks | 0 ps | worst cl_tx hold +14.7 ps (m32), all four checks met in both modes | r11 (r09 missed by 0.9 ps on an earlier tree) |
| SLVT share | at most 35% | 7.6% after synthesis | r10 |
| standby standard-cell power | at most 15% of M32 load | not run | open |
| static IR drop per rail | at most 2.5% | not run | open |
| mode switching, 20 switches | phases at least 470 ps, resume within 2 us | netlist harness gives no verdict yet; the OR-mux fault is caught | open |
| scan, 12 chains | balanced within one flop | 1,391 flops in each of the 12, every chain shifted in simulation | r10, check-scan |
| control outputs after reset | none unknown | none unknown from rst_n rising; ready bits up at clk_odu cycle 29 | r10, check-xprop |
| placed instances (estimate) | about 50,000 | 89,646 cells after synthesis | r10 |
| utilization at floorplan | 54% | 54.0% (die 203.90 x 146.88 um, core 199.58 x 142.56 um) | r10 |

## Tools

The project needs the `signoff` command installed on the machine (its
verdict is the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. KLayout is used for pictures and GDS.

## Test command

```
make ci
```

It runs `signoff run signoff/xcdr.toml --only lock,design,bench,mutants`,
the flow through global placement (failing on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database, and the
floorplan and scan check on a broken copy, which must fail. `.ci/run`
calls it.

`make place` builds synthesis, floorplan and placement into
`build/xcdr/`, and `make check-floorplan` holds the placed design to the
floorplan and scan targets.

## Closed and open

Closed at commit 1fc0bdf:

- Specification, interface, review table (R1 to R14, S1 to S5) and
  integration notes.
- Full RTL of every unit, TRAP_PAR 48.
- Testbench and reference model: all 11 runs pass (seeds 1 to 16 checked),
  99.6% of lines and 99.0% of branches covered.
- Mode constraints m32, m16 and shift; `signoff --early` passes lock,
  placement, constrained, exceptions and sdc on the placed database.
- Floorplan, power grid, 12 scan chains and placement, with setup met in
  every mode at placement (ideal clocks).
- Own checks: floorplan and scan (in CI), scan shift, four-state reset,
  M16 latency, west ports against the pin clocks (passes on the r11
  tree); each is seen to fail on a planted fault.

Open (each stands in `signoff/pending` where `signoff` judges it):

- Mutants: 25 of 30 caught over all modules against a bar of 26; the five
  survivors and why no legal input shows them are in `signoff/pending`.
- Setup after the clock tree misses by 33.8 ps (m32) and 5.0 ps (m16),
  and the core tree's latest registers exceed 350 ps of insertion.
- Clock tree, routing, GDS and the whole `signoff` run on this RTL, the
  ECO round, the hand-off views, IR drop, standby power and the
  20-switch netlist run.
- The cell count is 79% over the planned 50,000. Every TRAP_PAR value the
  latency allows is above it; the per-port superblock stores of the
  gearbox, the transcoders and the egress ungearbox are the largest units
  (run r05).
- RTL freeze has not been declared.
