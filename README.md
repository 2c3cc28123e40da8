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

The design is **not signed off**. The RTL, testbench, constraints and the
flow through placement exist. Clock tree synthesis, routing, GDS and the
whole `signoff` run have not been done yet, so every layout and timing
target below that needs them is open.

## Targets

Figures come from the runs named, at commit FIGURES_COMMIT.

| target | limit | measured | run |
|---|---|---|---|
| throughput, M32 workload | at least 106.25 superblocks/us | 106.25 | bench workload |
| M16 latency, client word to ingress queue | at most 232 cycles | 231 cycles at the queue write (TRAP_PAR 48) | r08 (check-latency) |
| setup at SS, 5% OCV, m32 | 0 ps | +72.6 ps after global placement, ideal clocks | r05 |
| setup at SS, 5% OCV, m16 | 0 ps | -65.4 ps after global placement, ideal clocks (trapper loop) | r05 |
| setup at SS, shift | 0 ps | +348.4 ps after global placement, ideal clocks | r05 |
| hold at SS and FF | 0 ps | not run | open |
| clock skew per clock, m16 and m32 | at most 80 ps | not built | open |
| insertion from the pin | at most 350 ps (window 300 to 350) | not built | open |
| SLVT share | at most 35% | 8.3% after synthesis | r05 |
| standby standard-cell power | at most 15% of M32 load | not run | open |
| static IR drop per rail | at most 2.5% | not run | open |
| mode switching, 20 switches | phases at least 470 ps, resume within 2 us | ck_mux unit bench only; netlist script open | open |
| placed instances (estimate) | about 50,000 | 87,796 cells after synthesis | r05 |
| utilization at floorplan | 54% | 53.0% (die 203.9 x 146.9 um) | r05 |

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

Closed at FIGURES_COMMIT:

- Specification, interface, review table and integration notes.
- Full RTL of every unit, TRAP_PAR 48 (set by the latency check, run r08).
- Testbench and reference model: RESULT_BENCH.
- Mode constraints m32, m16 and shift; `signoff --early` passes
  constrained, exceptions and sdc on the placed database.
- Floorplan, power grid, 12 scan chains and placement within 5% of the
  period in every functional mode.

Open:

- Clock tree, routing, GDS, ECO stage and the whole `signoff` run.
- The project's own scripts (scan shift, four-state reset, mode switch,
  latency at the queue write, skew and insertion, SLVT, utilization,
  standby power) and the west-port check against the pin clocks.
- The cell count is about 76% over the planned 50,000. Every TRAP_PAR
  value allowed by the latency table is above it; the per-port
  superblock stores of the transcoders and the egress ungearbox are the
  largest units.
