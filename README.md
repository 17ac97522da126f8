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

![Placed layout, run place-04](doc/images/layout-place.png)

The picture shows the placed design of run place-04: the count band of six
macros in the south-west, the north band of replica, count and map macros,
and the notch for the reorder buffer in the south-east.

## Targets and Results

The table compares the specification's targets with measured results. Timing
targets apply at SS, 0.63 V and 100 C with 5% OCV. Each figure names the run
that made it (runs/README.rst) or the bench run.

| Target                      | Specification                                  | Measured                                   | Run            |
|-----------------------------|------------------------------------------------|--------------------------------------------|----------------|
| Setup slack at SS           | At least 0 at 1.0718 ns, 32 ps uncertainty     | -0.329 ns after placement, ideal clocks    | place-04       |
| Hold slack at FF            | At least 0, 5 ps uncertainty (10 ps after ECO) | not measured (no clock tree yet)           | --             |
| Sustained throughput        | At least 8 micro-ops per cycle                 | 8.000                                      | test=workload  |
| Dispatch latency            | At most 6 cycles                               | 5                                          | test=workload  |
| Squash latency              | At most 7 cycles                               | 4                                          | test=squash    |
| Max transition, signal nets | 100 ps (75 ps after ECO)                       | not measured                               | --             |
| Max transition, clock nets  | 75 ps                                          | not measured                               | --             |
| SLVT cells                  | At most 25% of cells                           | 15.2% after placement                      | place-02       |
| Hold buffers                | Under 10% of cell area                         | not measured (no hold repair yet)          | --             |
| Static IR drop              | At most 2% per rail                            | not measured with the workload             | --             |
| Cells                       | About 50,000                                   | 111,473 after synthesis                    | place-03       |
| SRAM macros                 | 14                                             | 14                                         | place-04       |
| Starting utilization        | 52%                                            | 51.8% as synthesized, 59.7% placed         | place-03       |
| ECO instances touched       | At most 3%                                     | no ECO yet                                 | --             |
| Sign-off verdict            | SIGNOFF PASS at every level                    | not run on a routed database               | --             |

## Status

The design is not signed off.

Closed:

- the specification, interface, microarchitecture, integration notes and the
  review table in doc/
- the full-size RTL and the self-checking testbench with its twelve runs,
  which pass through the sign-off command's design, bench and coverage checks
- synthesis, the floorplan, power grid, pin placement, scan insertion and
  placement, with the placed netlist proved equal to the RTL
- the scan shift simulation through all 40 chains and the target checks

Open (each listed in signoff/pending or in runs/ with its figure):

- setup timing after placement: -0.329 ns against about -0.054 ns; the worst
  path is the idiom detector's count check across the die (runs/place-03.rst)
- the cell count, 2.2 times the planned 50,000 at 256 registers per cluster
  (runs/synth-01.rst)
- the mutant check, at 20 of 30 before the register sweep was added
- clock trees, routing, GDS and the full sign-off run

## Building

`make synth`, `make place`, `make equiv-place`, `make early` and `make bench`
run the steps through placement. `make signoff` runs the sign-off command on
the routed database and then the project's own checks (scan shift, targets,
four-state reset). `.ci/run` is what every landing runs.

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
