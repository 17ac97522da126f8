<!-- ==========================================================================
README.md
Rename-stage move elimination and copy scheduler block
=========================================================================== -->

# Anole-REN

Anole-REN is the rename stage of a clustered eight-wide application core. It
renames up to eight micro-ops per cycle through a 32-entry map, removes
zeroing idioms and register moves by aliasing, keeps a reference count for
each of 480 physical registers (240 per cluster), sends cross-cluster copies
when a consumer's cluster lacks a value, and checkpoints its state in 14
`fakeram7_64x256` macros for squash recovery. It is built flat in ASAP7 at
933.3 MHz (1.0714 ns), with one level and one top module, both named
`anole_ren`.

![Cells by unit on the repaired base, run repair-05](doc/images/layout.png)

The picture shows the cells of the repaired base layout (run repair-05)
coloured by unit, drawn by `make pictures`: the count slices in red around
the count macros in the west and south, the north count pair with its
channel, the replica array and copy scheduler in the north band, decode,
idiom and map logic under the decode edge in the north-east, the two links
in green towards the notch corner, and the notch for the reorder buffer in
the south-east. The wire view and the congestion maps are in runs/.

## Targets and Results

The table compares the specification's targets with measured results for
both revisions: the base (first silicon) and the second stepping's ECO on
it. Timing targets apply at SS, 0.63 V and 100 C with 5% OCV. Each figure
names the run that made it (runs/README.rst). The base's sign-off figures
are from the whole sign-off run signoff-05 on repair-05, which gave SIGNOFF
PASS, and the ECO's from the whole sign-off run signoff-06 on eco2-03,
which gave SIGNOFF PASS too (runs/signoff-06.rst). The bench figures are
from the bench groups of signoff-05 and signoff-06.

| Target                      | Specification                                   | Base (repair-05)                          | ECO (eco2-03)                 |
|-----------------------------|-------------------------------------------------|-------------------------------------------|-------------------------------|
| Setup slack                 | At least 0 at 1.0714 ns, 32 ps uncertainty      | +0.035 SS, +0.156 TT, +0.210 ns FF (signoff-05)                                 | +0.033 SS, +0.156 TT, +0.210 ns FF (signoff-06)        |
| Hold slack, func            | At least 0, 5 ps uncertainty (10 ps in the ECO) | +0.027 SS, +0.017 TT, +0.011 ns FF (signoff-05)                             | +0.022 SS, +0.012 TT, +0.006 ns FF (10 ps uncertainty, signoff-06)     |
| Hold slack, shift           | At least 0                                      | +0.027 SS, +0.017 TT, +0.011 ns FF from the shift mode's own tables; the same scan-chain hop is the worst hold path in both modes (signoff-05)                            | +0.022 SS, +0.012 TT, +0.006 ns FF from the shift mode's own tables (signoff-06) |
| Sustained throughput        | At least 8 micro-ops per cycle                  | 8.000, also 8.000 when every group needs a copy (signoff-05 bench)                                  | 8.000 (signoff-06 bench)                               |
| Dispatch latency            | At most 6 cycles                                | 6, with a copy (signoff-05 bench)                                  | 6 (signoff-06 bench)                               |
| Squash latency              | At most 7 cycles                                | 4 (signoff-05 bench)                                    | 4 (signoff-06 bench)                               |
| Max transition, signal nets | 100 ps (75 ps in the ECO)                       | none over 100 ps; worst 85.7 ps at SS, 72.2 ps at TT, 70.5 ps at FF (signoff-05)                                  | none over 75 ps; worst 73.9 ps at SS, 63.9 ps at TT, 64.1 ps at FF (signoff-06) |
| Max transition, clock nets  | 75 ps (60 ps at TT at sign-off)                 | 64.0 ps at SS, 47.1 ps at TT, own check of every tree pin (repair-05) | tree unchanged |
| Flip-flop clock skew        | Given in the Specification, Section 8.4         | 38.9 ps at SS (`make clock-skew`, repair-05) | tree unchanged             |
| SLVT cells                  | At most 25% of cells                            | 15.1% of logic cells (`make targets`, repair-05) | 15.1% (`make targets`) |
| Hold buffers                | Under 10% of cell area                          | 5.0% (`make targets`, repair-05) | 5.0% (`make targets`) |
| Cells                       | About 119,000 (derived, Specification 4.2)      | 118,911 after synthesis (synth-08)        | same netlist plus 30 cells    |
| Die area                    | At most 88,800 um2                              | 88,793 um2 (377.1 x 235.4 um), goal met in signoff-05 | same, goal met in signoff-06  |
| SRAM macros                 | 14                                              | 14                                        | 14                            |
| Global-route overflow       | The flow's own aim, not a specification target: 0 before detailed routing | 65 tracks (route-16), not met; 33 in the trial route-17d, not taken up | --                            |
| ECO instances touched       | At most 3%, moves of three rows at most         | --                                        | 116 (0.06%), largest move 2 rows |
| Equivalence to the RTL      | Proved                                          | proved (signoff-05, equiv group)                                 | proved (`make equiv-eco`, and signoff-06's equiv group) |
| Static IR drop              | At most 2% per rail                             | 1.35% (8.5 mV) VDD, 1.84% (11.6 mV) VSS (signoff-05)                                    | 1.35% (8.5 mV) VDD, 1.84% (11.6 mV) VSS (signoff-06) |
| DRC and LVS                 | No class of error beyond a stock block's        | DRC 3 of 3 and LVS 7 of 7 pass (signoff-05)                                 | DRC 3 of 3 and LVS 7 of 7 pass (signoff-06) |
| Sign-off verdict            | SIGNOFF PASS for both revisions                 | SIGNOFF PASS (signoff-05, whole run, 28 groups)                               | SIGNOFF PASS (signoff-06, whole run, 29 groups)                        |

## Status

Both revisions are signed off by whole runs of the sign-off command: the
base by signoff-05 on repair-05 and the second stepping by signoff-06 on
eco2-03, each SIGNOFF PASS (runs/signoff-05.rst, runs/signoff-06.rst), and
the project's own checks pass on both layouts. The two runs were made from
commits `de6afe5` and `89e9c05`, which differ only in run records,
documents and the Makefile's sign-off job count, on layouts built from
empty build folders that came out identical. Release 1.0 has not been made.
Its commit is to be `d24e332`, on which `make signoff`'s base part gave
SIGNOFF PASS with the release bars (signoff-07, comparing all 31 figures
with the record) and its own checks passed, each from a clean checkout,
and the hand-off views of both revisions were built; its ECO part has not
run yet on that commit (runs/signoff-07.rst), so the design is not signed
off as a release. The RTL was reopened after the first full pass and is
frozen again at commit `61fe363` (the Anole-REN Specification, Section 12):
240 registers per cluster, links whose ready inputs reach only their own
edge, a two-entry CW per link, the copy producer mark, and the valids gated
at the pins by the core reset.

Closed in this state:

- the specification, interface, microarchitecture, integration notes and
  review table (rows R1 to R5 of the revision and D1 to D4 of its detailed
  design) in doc/
- the RTL and the self-checking testbench with its twelve runs, which pass
  the sign-off command's lock, design, bench, coverage and mutant checks;
  mutant survivors 3 and 12 are caught by bench phases, and 18 and 93 are
  proved equal by `make mutant-proofs` (runs/bench-04.rst)
- the base flow to GDS (`make final`) with a channel through the north count
  pair and its post-route repair (`make repair`), which meet setup, hold and
  the 100 ps transition limit at every corner in both modes (repair-05,
  runs/route-16.rst); rebuilt from an empty layout folder, the final,
  repaired and ECO layouts come out identical (runs/signoff-05.rst)
- the base's sign-off: signoff-05, a whole run with `--record`, passed all
  28 applicable groups, the timing audits of both modes and the four goals
  among them, and wrote the base's rows of runs/signoff.csv
- the second stepping's ECO (`make eco`, eco2-03), inside its touch and move
  limits and proved equivalent to the RTL (runs/eco2-03.rst), and its
  sign-off: signoff-06, a whole run of its own configuration with
  `--record`, passed all 29 applicable groups at 10 ps of hold uncertainty
  and a 75 ps transition limit, the frozen clock tree, macros and pins, the
  timing audits of both modes and the four goals among them, and wrote the
  ECO's rows of runs/signoff.csv (runs/signoff-06.rst)
- the hand-off views of both revisions (`make views`), with their own check
  of pins, outline and corner order, which `make views-probe` shows failing
  on slow timing models under the fast corner's names
- short excerpts of both revisions' sign-off timing and drop reports
  (runs/signoff-07-excerpt.txt and runs/signoff-05b-excerpt.txt for the base, runs/signoff-06-excerpt.txt
  for the ECO, by `make signoff-excerpt`) and the ECO's layout pictures with
  its touched instances marked (runs/eco2-03-units.png, by `make
  eco-pictures`)
- the project's own checks on both layouts: the scan shift through all 40
  chains, the target checks, the clock-slew check at 75 ps, the clock-skew
  report and the four-state reset check

Open:

- release 1.0: `make signoff` builds both revisions (about half an hour)
  and runs the two whole sign-off runs one after the other (about four and
  a half and five hours), longer than a working session on this machine,
  and two runs cannot share its 47 GB. Its three parts therefore run one by
  one on commit `d24e332`, each from a clean checkout: `make signoff-own`
  passed; `make signoff-base`, the base's run with the release bars, gave
  SIGNOFF PASS (signoff-07, runs/signoff-07.rst); `make signoff-eco` has
  not run yet
- global-route overflow of 65 tracks at the base flow's global route,
  against the flow's own aim of none before detailed routing, which the
  specification does not set (route-16); the
  detailed router ends with no violation. Trials at global route brought it
  to 33 tracks by padding the rename unit and keeping the notch's pins off
  its corner (route-17d), which a next base can take up
- the earlier RTL's mutant survivors 14, 92 and 107, unproved for that RTL
  (runs/bench-03.rst)

## Building

`make synth`, `make place`, `make equiv-place`, `make early` and `make bench`
run the steps through placement. `make final` builds the base to GDS, `make
repair` runs its post-route repair, `make eco` the second stepping's ECO on
the repaired base, `make equiv-eco` proves the ECO netlist against the RTL,
and `make views VIEWS_REVISION=base` or `eco` builds the hand-off views
(`make views-probe` then shows their check failing on a bad copy). `make
eco-pictures` draws the ECO's layout with its touched instances, and `make
signoff-excerpt EXCERPT_RUN=FOLDER EXCERPT_NAME=NAME` writes
runs/NAME-excerpt.txt from a sign-off run's output folder.
`make signoff` runs three parts in order, each of which builds what it needs
from the committed files and can also run alone from a clean checkout:
`make signoff-base` builds the base and runs the sign-off command on
signoff/anole_ren.toml, `make signoff-eco` builds the base and the ECO and
runs it on signoff/anole_ren_eco.toml, and `make signoff-own` runs the
project's own checks on both layouts (scan shift, targets, clock slew and
skew, four-state reset). The sign-off runs go one after the other on three
cores each (`SIGNOFF_JOBS`). With no open item listed in signoff/pending or
tb/pending they apply the release bars (`--release`), which compare every
figure with runs/signoff.csv; with one listed they write their figures
there (`--record`) instead. Layout runs repeat exactly at a given
`LAYOUT_THREADS`, and the runs in runs/ name theirs.

## Testing

The test command is `.ci/run`. It installs what it needs, starts from an
empty build folder and runs the lock check, the bench with coverage and
mutants, the four-state reset check, the link cone check, synthesis,
placement, the scan shift simulation, the target checks, the feed-point
check, equivalence after placement and the early sign-off checks, in about
20 minutes.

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
