<!-- ==========================================================================
README.md
Rename-stage move elimination and copy scheduler block
=========================================================================== -->

# Anole-REN

Anole-REN is the rename stage of a clustered eight-wide application core. It
renames up to eight micro-ops per cycle through a 32-entry map, removes
zeroing idioms and register moves by aliasing, keeps a reference count for
each of 512 physical registers, sends cross-cluster copies when a consumer's
cluster lacks a value, and checkpoints its state in 14 `fakeram7_64x256`
macros for squash recovery. It is built flat in ASAP7 at 933 MHz
(1.0718 ns), with one level and one top module, both named `anole_ren`.

![Routed layout after the ECO, run eco-01](doc/images/layout-eco.png)

The picture shows the routed design after the ECO stage (run eco-01), drawn
by `scripts/layout_image.py` from `build/layout/eco.def` and reduced to
700 pixels: the count band of six macros in the south-west, the north band
of replica, count and map macros, and the empty notch for the reorder buffer
in the south-east.

## Targets and Results

The table compares the specification's targets with measured results. Timing
targets apply at SS, 0.63 V and 100 C with 5% OCV. Each figure names the run
that made it (runs/README.rst) or the bench run. Sign-off figures are from
the whole sign-off run on the ECO's layout (signoff-01, runs/signoff-01.rst).

| Target                      | Specification                                  | Measured                                   | Run            |
|-----------------------------|------------------------------------------------|--------------------------------------------|----------------|
| Setup slack                 | At least 0 at 1.0718 ns, 32 ps uncertainty     | -0.068 ns at SS (1,822 endpoints), +0.056 TT, +0.119 FF | signoff-01 |
| Hold slack, func            | At least 0, 5 ps uncertainty (10 ps after ECO) | +0.031 SS, +0.018 TT, +0.011 ns FF | signoff-01 |
| Hold slack, shift           | At least 0                                     | +0.031 SS, +0.018 TT, +0.011 ns FF | signoff-01 |
| Sustained throughput        | At least 8 micro-ops per cycle                 | 8.000                                      | test=workload  |
| Dispatch latency            | At most 6 cycles                               | 5                                          | test=workload  |
| Squash latency              | At most 7 cycles                               | 4                                          | test=squash    |
| Max transition, signal nets | 100 ps (75 ps after ECO)                       | 170 pins over 100 ps at SS (worst 392 ps) | signoff-01 |
| Max transition, clock nets  | 75 ps                                          | 72.4 ps at SS (own check, every tree pin) | eco-01, signoff-01 |
| SLVT cells                  | At most 25% of cells                           | 14.4%                                      | eco-01         |
| Hold buffers                | Under 10% of cell area                         | 2.9%                                       | eco-01         |
| Static IR drop              | At most 2% per rail                            | 1.82% (11.5 mV) VSS, 1.44% VDD, macros at 1.8 mW estimated | signoff-01b |
| Cells                       | About 50,000                                   | 120,960 after synthesis                    | synth-04       |
| SRAM macros                 | 14                                             | 14                                         | signoff-01     |
| Starting utilization        | 52%                                            | 51.3% as synthesized                       | place-06       |
| DRC and LVS                 | No class of error beyond a stock block's       | DRC and LVS pass | signoff-01 |
| ECO instances touched       | At most 3%                                     | 2.0% (4,146 of 204,534)                    | eco-01         |
| Sign-off verdict            | SIGNOFF PASS at every level                    | FAIL: ir (stale feed points, passes in signoff-01b), clocks, sdc, constrained and exceptions (audit time-out); slack and electrical open | signoff-01 |

## Status

The design is not signed off. The RTL is frozen at commit `b0f8558` (the
Anole-REN Specification, Section 12).

Closed:

- the specification, interface, microarchitecture, integration notes and the
  review table in doc/
- the full-size RTL and the self-checking testbench with its twelve runs,
  which pass the sign-off command's design, bench, coverage and mutant checks
- synthesis, floorplan, power grid, pins, scan, placement with setup repair
  (-0.007 ns, place-06), clock tree, routing and GDS by one `make final`,
  and the scripted ECO stage on the routed database by `make eco`
- one whole sign-off run with `--record` on the ECO's layout (runs/signoff.csv), with the results listed above
- the scan shift simulation through all 40 chains, the target checks, the
  clock-slew check and the four-state reset check

Open (each in signoff/pending with its figure, and in runs/):

- setup: -0.068 ns at SS on 1,822 endpoints, from `copy1_ready` through
  `cs_ready` to the hold muxes of the rename output and wait registers; the
  logic before the fanout alone misses by about 35 ps (runs/route-07.rst)
- output setup: -0.013 ns at SS on six `disp0_uop` bits
- signal slew: 170 pins over 100 ps at SS, on long detoured nets in the
  crowded area over the map (runs/eco-01.rst)
- the second stepping's own sign-off at 10 ps of hold uncertainty and a
  75 ps transition (the Anole-REN Specification, Section 11)
- the cell count, 2.4 times the planned 50,000 at 256 registers per cluster
  (runs/place-06.rst)
- one mutant survivor, the replay home set of record slot 2 (runs/bench-02.rst)
- the sdc, exceptions, clocks and constrained checks, which gave no verdict
  on the ECO's layout because their audit ran past the command's 60 minutes
  (runs/signoff-01.rst)

## Building

`make synth`, `make place`, `make equiv-place`, `make early` and `make bench`
run the steps through placement. `make final` builds to GDS, `make eco` runs
the ECO stage on the routed database, and `make signoff` builds to GDS, runs
the ECO, the sign-off command with `--record` and then the project's own
checks (scan shift, targets, clock slew, four-state reset). `.ci/run` is what every landing runs.

## Documents

The Anole-REN Specification, Interface, Microarchitecture, Integration Notes
and Design Review are in doc/, in reStructuredText. Run records are in runs/.

## Tools

The project needs the sign-off command `signoff` on the path. Only its
verdict SIGNOFF PASS at every level, with the project's own scripts passing,
counts as signed off. The layout flow runs on OpenROAD-flow-scripts with its
ASAP7 platform. Everything specific to the synthesis, place-and-route,
simulation and equivalence tools, with their versions and the step that each
one runs, is kept in tools/.
