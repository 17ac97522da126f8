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
(1.0714 ns), with one level and one top module, both named `anole_ren`.

![Routed layout after the ECO, run eco-03](doc/images/layout-eco.png)

The picture shows the routed design after the ECO stage (run eco-03), drawn
by `scripts/layout_image.py` from `build/layout/eco.def` and reduced to
700 pixels: the count band of six macros in the south-west, the north band
of replica, count and map macros, and the empty notch for the reorder buffer
in the south-east.

## Targets and Results

The table compares the specification's targets with measured results. Timing
targets apply at SS, 0.63 V and 100 C with 5% OCV. Each figure names the run
that made it (runs/README.rst) or the bench run. The sign-off figures are
from the whole sign-off run on the newest ECO layout (signoff-03 on eco-03,
runs/signoff-03.rst).

| Target                      | Specification                                  | Measured                                   | Run            |
|-----------------------------|------------------------------------------------|--------------------------------------------|----------------|
| Setup slack                 | At least 0 at 1.0718 ns, 32 ps uncertainty     | -0.002 ns at SS (3 endpoints), +0.104 TT, +0.155 FF | signoff-03 |
| Hold slack, func            | At least 0, 5 ps uncertainty (10 ps after ECO) | +0.026 SS, +0.018 TT, +0.011 ns FF | signoff-03 |
| Hold slack, shift           | At least 0                                     | +0.026 SS, +0.018 TT, +0.011 ns FF | signoff-03 |
| Sustained throughput        | At least 8 micro-ops per cycle                 | 8.000                                      | test=workload  |
| Dispatch latency            | At most 6 cycles                               | 5                                          | test=workload  |
| Squash latency              | At most 7 cycles                               | 4                                          | test=squash    |
| Max transition, signal nets | 100 ps (75 ps after ECO)                       | 110 pins over 100 ps at SS (worst 232 ps) | signoff-03 |
| Max transition, clock nets  | 75 ps                                          | 64.9 ps at SS (own check, every tree pin) | eco-03 |
| SLVT cells                  | At most 25% of cells                           | 18.4%                                      | eco-03         |
| Hold buffers                | Under 10% of cell area                         | 3.8%                                       | eco-03         |
| Static IR drop              | At most 2% per rail                            | 1.83% (11.5 mV) VSS, 1.39% VDD, macros at 1.8 mW estimated | signoff-03 |
| Cells                       | About 50,000                                   | 123,027 after synthesis                    | synth-05       |
| SRAM macros                 | 14                                             | 14                                         | signoff-01     |
| Starting utilization        | 52%                                            | 51.3% as synthesized                       | place-06       |
| DRC and LVS                 | No class of error beyond a stock block's       | DRC and LVS pass | signoff-03 |
| ECO instances touched       | At most 3% (second stepping)                   | Second stepping not run; the base's own ECO touched 3.3% (6,736 of 205,742) | eco-03 |
| Sign-off verdict            | SIGNOFF PASS at every level                    | Not signed off: SIGNOFF FAIL with 26 groups passed, setup failed by 2 ps at SS and slew open | signoff-03 |

## Status

The design is not signed off. The RTL is frozen at commit `b0f8558`, with
one later change at `fbb29c4` that keeps the logic (the Anole-REN
Specification, Section 12).

Closed:

- the specification, interface, microarchitecture, integration notes and the
  review table in doc/
- the full-size RTL and the self-checking testbench with its twelve runs,
  which pass the sign-off command's design, bench, coverage and mutant checks
- synthesis, floorplan, power grid, pins, scan, placement with setup repair,
  clock tree, routing and GDS by one `make final`, and the scripted ECO stage
  on the routed database by `make eco`
- the whole sign-off run with `--record` on eco-03's layout
  (runs/signoff-03.rst, runs/signoff.csv), in which every group but slack
  and electrical passes, the timing audit (sdc, clocks, constrained and
  exceptions) included
- output setup and hold in both modes at every corner, the drop analysis,
  DRC and LVS on eco-03
- the scan shift simulation through all 40 chains, the target checks, the
  clock-slew check and the four-state reset check, on eco-03's layout

Open (each in signoff/pending with its figure, and in runs/):


- setup: -0.002 ns at SS on 3 endpoints of eco-03, from `copy0_ready` to
  the rename output register, after the ECO delayed the capture clocks of
  that register and the wait registers (runs/eco-03.rst)
- signal slew: 110 pins over 100 ps at SS on eco-03, on long detoured nets
  in the crowded area over the map; slew repair in the ECO undid setup or
  crowded the router (runs/eco-03.rst)
- the second stepping's ECO and its sign-off at 10 ps of hold uncertainty
  and a 75 ps transition (the Anole-REN Specification, Section 11)
- the cell count, 2.5 times the planned 50,000 at 256 registers per cluster
  (runs/route-09.rst)
- three mutant survivors of the current RTL's set, which the mutants check
  passes with: 14 is reasoned harmless, and 92 and 107 were shown equal to
  the design by miters run outside the repository (runs/bench-03.rst)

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
