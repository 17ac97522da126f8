<!-- ==========================================================================
README.md
Rename-stage move elimination and copy scheduler block
=========================================================================== -->

# Anole-REN

Anole-REN is the rename stage of a clustered eight-wide application core. It
renames up to eight micro-ops per cycle through a 32-entry map, removes
zeroing idioms and register moves by aliasing, keeps a reference count for
each of 512 physical registers, sends cross-cluster copies when a consumer's
cluster lacks a value, and checkpoints its state for squash recovery. It is
built flat in ASAP7 at 933 MHz (1.0718 ns), from about 50,000 cells and 14
`fakeram7_64x256` SRAM macros, with one level and one top module, both named
`anole_ren`.

*Layout picture: added with the first routed database.*

## Targets and Results

The table compares the specification's targets with measured results. Timing
targets apply at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF.

| Target                      | Specification                                   | Measured         |
|-----------------------------|-------------------------------------------------|------------------|
| Setup slack at SS           | At least 0 at 1.0718 ns, 32 ps uncertainty      | not yet measured |
| Hold slack at FF            | At least 0, 5 ps uncertainty (10 ps after ECO)  | not yet measured |
| Sustained throughput        | At least 8 micro-ops per cycle                  | not yet measured |
| Dispatch latency            | At most 6 cycles                                | not yet measured |
| Squash latency              | At most 7 cycles                                | not yet measured |
| Max transition, signal nets | 100 ps (75 ps after ECO)                        | not yet measured |
| Max transition, clock nets  | 75 ps                                           | not yet measured |
| SLVT cells                  | At most 25% of cells                            | not yet measured |
| Hold buffers                | Under 10% of cell area                          | not yet measured |
| Static IR drop              | At most 2% per rail (12.6 mV)                   | not yet measured |
| Cells                       | About 50,000                                    | not yet measured |
| SRAM macros                 | 14                                              | not yet measured |
| Starting utilization        | 52%                                             | not yet measured |
| ECO instances touched       | At most 3%                                      | not yet measured |
| Sign-off verdict            | SIGNOFF PASS at every level                     | not yet measured |

## Status

The design is not signed off.

Closed:

- the architecture plan and its review, recorded in the Anole-REN Design
  Review
- the Anole-REN Interface and the Anole-REN Microarchitecture
- the package of sizes and field positions

Open:

- the RTL, the testbench and every run from synthesis to sign-off, since no
  run is recorded in runs/ yet
- the value of `PREGS_PER_CLUSTER`, which stays at 256 until trial synthesis
  gives the area
- the paths to be checked at the first placement: the rename loop, the count
  update, the copy ready that crosses the block to the other link, the count
  channel density and the port-register skew

## Documents

The Anole-REN Specification, Interface, Microarchitecture, Integration Notes
and Design Review are in doc/, in reStructuredText.

## Tools

The project needs the sign-off command `signoff` on the path. Only its
verdict SIGNOFF PASS at every level, with the project's own scripts passing,
counts as signed off. The layout flow runs on OpenROAD-flow-scripts with its
ASAP7 platform. Everything specific to the synthesis, place-and-route,
simulation and equivalence tools, with their versions and the step that each
one runs, is kept in tools/.
