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

![Routed layout, run route-05](doc/images/layout-final.png)

The picture shows the routed design of run route-05: the count band of six
macros in the south-west, the north band of replica, count and map macros,
and the empty notch for the reorder buffer in the south-east.

## Targets and Results

The table compares the specification's targets with measured results. Timing
targets apply at SS, 0.63 V and 100 C with 5% OCV. Each figure names the run
that made it (runs/README.rst) or the bench run.

| Target                      | Specification                                  | Measured                                   | Run            |
|-----------------------------|------------------------------------------------|--------------------------------------------|----------------|
| Setup slack                 | At least 0 at 1.0718 ns, 32 ps uncertainty     | -0.120 ns at SS, +0.025 TT, +0.107 FF      | route-05       |
| Hold slack, func            | At least 0, 5 ps uncertainty (10 ps after ECO) | +0.009 SS, +0.007 TT, +0.003 ns FF         | route-05       |
| Hold slack, shift           | At least 0                                     | -0.066 ns at SS (two scan inputs)          | route-05       |
| Sustained throughput        | At least 8 micro-ops per cycle                 | 8.000                                      | test=workload  |
| Dispatch latency            | At most 6 cycles                               | 5                                          | test=workload  |
| Squash latency              | At most 7 cycles                               | 4                                          | test=squash    |
| Max transition, signal nets | 100 ps (75 ps after ECO)                       | passes sign-off's electrical limits        | route-05       |
| Max transition, clock nets  | 75 ps                                          | 59.6 ps at SS (own check); 61.0 ps at TT against sign-off's 60 | route-05 |
| SLVT cells                  | At most 25% of cells                           | 10.6%                                      | route-05       |
| Hold buffers                | Under 10% of cell area                         | 2.7%                                       | route-05       |
| Static IR drop              | At most 2% per rail                            | 1.89% (11.9 mV), macros at 1.8 mW estimated | route-05      |
| Cells                       | About 50,000                                   | 111,473 after synthesis                    | route-05       |
| SRAM macros                 | 14                                             | 14                                         | route-05       |
| Starting utilization        | 52%                                            | 51.8% as synthesized                       | route-05       |
| DRC and LVS                 | No class of error beyond a stock block's       | pass                                       | route-05       |
| ECO instances touched       | At most 3%                                     | no ECO yet                                 | --             |
| Sign-off verdict            | SIGNOFF PASS at every level                    | not signed off: slack, clocks, electrical fail | route-05   |

## Status

The design is not signed off.

Closed:

- the specification, interface, microarchitecture, integration notes and the
  review table in doc/
- the full-size RTL and the self-checking testbench with its twelve runs,
  which pass the sign-off command's design, bench, coverage and mutant checks
- synthesis, floorplan, power grid, pins, scan, placement, clock tree,
  routing and GDS by one `make final`; the placed netlist proved equal to
  the RTL; DRC, LVS, routing, grid, power and static drop pass on route-05
- the scan shift simulation through all 40 chains, the target checks and the
  clock-slew check on the routed layout

Open (each in signoff/pending with its figure, and in runs/):

- setup slack -0.120 ns at SS, output setup -0.018 ns, shift hold -0.066 ns,
  clock slew 61 ps at TT against sign-off's 60 ps, and two unbuffered scan
  inputs (runs/route-05.rst)
- the cell count, 2.2 times the planned 50,000 at 256 registers per cluster
  (runs/synth-01.rst)
- one whole sign-off run with `--record` (route-05 ran the groups one at a
  time; all but timing pass there, equivalence and gate simulation included),
  the hold ECO and the hand-off views
- RTL freeze, which waits for the timing fixes above

## Building

`make synth`, `make place`, `make equiv-place`, `make early` and `make bench`
run the steps through placement. `make final` builds to GDS, and `make signoff`
builds to GDS, runs the sign-off command and then the project's own checks
(scan shift, targets, clock slew, four-state reset). `.ci/run` is what every landing runs.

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
