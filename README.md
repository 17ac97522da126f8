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

![Cells by unit on the repaired base, run repair-08](doc/images/layout.png)

The picture shows the cells of the repaired base layout (run repair-08)
coloured by unit, drawn by `make pictures`: the count slices in red around
the count macros in the west and south, the north count pair with its
channel, the replica array in blue across the north band and down the
middle, the copy scheduler in purple beside the links, decode, idiom and
map logic under the decode edge in the north-east, the two links
in green towards the notch corner, and the notch for the reorder buffer in
the south-east. The wire view and the congestion maps of earlier runs are
in runs/.

## Targets and Results

The table compares the specification's targets with measured results for
both revisions of the RTL frozen at `2ea5944` (the Anole-REN
Specification, Section 12): the base (first silicon, repair-08) and the
second stepping's ECO on it (eco2-06), built with the flow of commit
`5ccebaf` (runs/route-18.rst). Timing targets apply at SS, 0.63 V and 100 C with 5%
OCV. The sign-off command's runs on these layouts, signoff-09 and
signoff-10, passed every check that ran but were stopped inside the timing
audit, which does not finish within a session (runs/signoff-09.rst), so
they gave no verdict. Figures marked with them come from those runs' own
reports; the others are the layout flow's and the project's own checks'.
Each figure names the run that made it (runs/README.rst).

| Target                      | Specification                                   | Base (repair-08)                          | ECO (eco2-06)                 |
|-----------------------------|-------------------------------------------------|-------------------------------------------|-------------------------------|
| Setup slack                 | At least 0 at 1.0714 ns, 32 ps uncertainty      | +0.008 SS, +0.128 TT, +0.187 ns FF (signoff-09); +0.009 SS in the flow (repair-08) | +0.008 SS, +0.129 TT, +0.187 ns FF (signoff-10); +0.009 SS in the flow (eco2-06) |
| Hold slack, func            | At least 0, 5 ps uncertainty (10 ps in the ECO) | +0.028 SS, +0.017 TT, +0.011 ns FF (signoff-09) | +0.023 SS, +0.012 TT, +0.006 ns FF (10 ps uncertainty, signoff-10) |
| Hold slack, shift           | At least 0                                      | +0.028 SS, +0.017 TT, +0.011 ns FF (signoff-09) | +0.023 SS, +0.012 TT, +0.006 ns FF (signoff-10) |
| Reset to gated pins         | Interface, Section 8: 449.4 to 559.4 ps from `rst_n`, 1039.4 ps from `presetn` | met: worst 439.9 ps to `disp1_valid[0]` at SS, 59.5 ps inside its bound (`make reset-paths`, repair-08) | met: worst 439.0 ps to `disp1_valid[0]` at SS, 60.4 ps inside its bound (`make reset-paths`, eco2-06) |
| Sustained throughput        | At least 8 micro-ops per cycle                  | 8.000, also 8.000 when every group needs a copy (bench-05) | same RTL |
| Dispatch latency            | At most 6 cycles                                | 6, with a copy (bench-05)                 | same RTL                      |
| Squash latency              | At most 7 cycles                                | 4 (bench-05)                              | same RTL                      |
| Max transition, signal nets | 100 ps (75 ps in the ECO)                       | worst 83.7 ps at SS (signoff-09) | worst 72.9 ps at SS (signoff-10) |
| Max transition, clock nets  | 75 ps (60 ps at TT at sign-off)                 | 49.6 ps at SS, 39.4 ps at TT, own check of every tree pin (repair-08) | tree unchanged |
| Flip-flop clock skew        | Given in the Specification, Section 8.4         | 32.9 ps at SS (`make clock-skew`, repair-08) | tree unchanged |
| SLVT cells                  | At most 25% of cells                            | 15.5% of logic cells (`make targets`, repair-08) | 15.5% (`make targets`, eco2-06) |
| Hold buffers                | Under 10% of cell area                          | 4.8% (`make targets`, repair-08) | 4.8% (`make targets`, eco2-06) |
| Cells                       | About 135,000 (Specification, Section 4.2)      | 134,914 after synthesis (synth-10)        | same netlist plus 95 cells |
| Die area                    | At most 88,800 um2                              | 88,793 um2 (377.1 x 235.4 um) at 55% starting utilization, the earlier base's die (route-20); 93,745 um2 at 52% on route-19, over the limit | same |
| SRAM macros                 | 14                                              | 14                                        | 14                            |
| Global-route overflow       | The flow's own aim, not a specification target: 0 before detailed routing | 36 tracks (route-20), not met | -- |
| ECO instances touched       | At most 3%, moves of three rows at most         | --                                        | 357 (0.15%), largest move 3 rows (eco2-06) |
| Equivalence to the RTL      | Proved                                          | proved (sign-off equivalence and RTL checks, signoff-09; `make equiv-place`, route-20) | proved (signoff-10; `make equiv-eco`, eco2-06) |
| Scan chains                 | 40 chains shift                                 | pass, 16,364 scan flip-flops (`make scan-shift`, repair-08) | pass, 16,364 scan flip-flops (`make scan-shift`, eco2-06) |
| Static IR drop              | At most 2% per rail                             | 1.44% VDD, 1.86% VSS (signoff-09) | 1.44% VDD, 1.86% VSS (signoff-10) |
| DRC and LVS                 | No class of error beyond a stock block's        | pass, DRC on 183 of 912 windows (signoff-09) | pass (signoff-10) |
| Constraints                 | Every exception reasoned and real, nothing unconstrained | the sign-off audit did not finish (signoff-09); the command's early run on the routed DEF passes exceptions, constrained and sdc (signoff-11); own `make sdc-checks` 44 of 44 pass (repair-08) | early run passes (signoff-12); own `make sdc-checks` 44 of 44 pass (eco2-06) |
| Sign-off verdict            | SIGNOFF PASS for both revisions                 | none: stopped in the timing audit after 23 groups passed (signoff-09) | none: stopped in the timing audit after 24 groups passed (signoff-10) |

## Status

The RTL was reopened after both revisions of the earlier RTL had been
signed off and is frozen a third time at commit `2ea5944`, for the faults
that the Anole-REN Specification, Section 12, lists: the restore write-back
after a restart, age tags with all 64 checkpoint entries allocated, held
copies after a squash that keeps their consumers, `STATUS[0]` read
asynchronously, and the counter request's clear flag and index moving under
an APB reset. The functional constraints now also time the paths from the
resets through the synchronizers' clear pins to the gated pins, at
sign-off, in the layout's repair and in the hand-off timing models. Each
repair has a directed test that fails on the earlier RTL and passes on the
frozen one (runs/bench-05.rst), and the design review gained rows D5 to
D11. The new base (route-20, repaired as repair-08) and the second
stepping's ECO on it (eco2-06) meet setup, hold and the transition limits
in the flow's own extraction, and the placed base netlist and the ECO's
netlist are proved equal to the RTL (runs/route-18.rst). The sign-off
command ran on both (signoff-09 and signoff-10, runs/signoff-09.rst) and
passed every check that ran, timing, drop, DRC, LVS, equivalence, bench and
mutants included. Its timing audit, which the exceptions, constrained,
clocks and sdc checks read, writes 5.4 to 7.3 port rows a minute on these
layouts, so a whole run would take ten hours or more, longer than the
machine's eight-hour session. Both runs were stopped without a verdict, and
this RTL is not signed off. The four checks stand in signoff/pending with a
`tool:` reason, and the project's own checks stand in for them: `make
sdc-checks` (clock periods and uncertainty, unconstrained endpoints, and
each exception's reason, paths and reach) passes 44 of 44 items on
repair-08 and on eco2-06, `make reset-paths`, `make clock-slew` and `make
clock-skew` pass as listed in the table, and the sign-off command's own
early run (`signoff run --early`, ideal clocks and no parasitics) on the
routed DEF of each revision passes its exceptions, constrained and sdc
checks (signoff-11 and signoff-12). Port budgets, derates, drivers and
loads at the routed layout with its parasitics have no check that stands
in.

Release 1.0 is commit `d24e332`, the signed-off state of the earlier RTL
(`61fe363`): `make signoff` passed on it with the release bars, part by
part, each from a clean checkout. Its base part and own checks are
signoff-07 and its ECO part signoff-08, each SIGNOFF PASS with every figure
equal to the record (runs/signoff-07.rst, runs/signoff-08.rst, and the
excerpts runs/signoff-07-excerpt.txt and runs/signoff-08-excerpt.txt). That
RTL has the faults that the third freeze repairs, so the release serves as
the record of what was signed off, and a block for integration is to come
from the frozen RTL once its own sign-off runs have passed.

Closed in this state:

- the specification, interface, microarchitecture, integration notes and
  review table in doc/, with the rules that the repairs changed at the
  ports (Interface, Sections 3.5, 3.7, 5, 7 and 8)
- the RTL and the self-checking testbench with its twelve runs, which pass
  the sign-off command's lock, design, bench, coverage and mutant checks
  on the frozen RTL (29 of 30 and 19 of 20 mutants caught, bench-06, after
  a walk through every register in the replica run);
  survivors 18 and 94 are proved equal by `make mutant-proofs`
- the base flow to GDS (`make final`) and its post-route repair (`make
  repair`), and the second stepping's ECO (`make eco`), on the frozen RTL,
  with the checks listed in the table
- the project's own checks on both layouts: the scan shift through all 40
  chains, the target checks, the clock-slew check at 75 ps, the clock-skew
  report, the reset-path bounds, the constraint checks (`make sdc-checks`,
  with a probe) and the four-state reset check
- the hand-off views of both revisions (`make views`), built on repair-08
  and eco2-06 with the reset arcs in every timing model, whose check passed
  and which `make views-probe` shows failing on slow models under the fast
  corner's names (the Anole-REN Integration Notes, Section 11)
- the layout pictures of repair-08 (doc/images/layout.png,
  runs/repair-08-wires.png) and of eco2-06 with its touched instances
  (runs/eco2-06-units.png, runs/eco2-06-wires.png)

Open:

- the sign-off verdict of both revisions of the frozen RTL: the sign-off
  command's timing audit takes ten hours or more a run on these layouts,
  over the session length, so its exceptions, constrained, clocks and sdc
  checks are pending with a `tool:` reason (signoff/pending) and the own
  checks above stand in; no run has written these layouts' figures to
  runs/signoff.csv, which still holds the earlier RTL's, so no release run
  can compare them
- global-route overflow of 36 tracks at the base flow's global route
  (route-20), against the flow's own aim of none before detailed routing,
  which the specification does not set; the detailed router ends with no
  violation
- the earlier RTL's mutant survivors 14, 92 and 107, unproved for that RTL
  (runs/bench-03.rst)

No ECO script or patch became unneeded with the new base: the second
stepping's ECO in eco/ runs on it as on the earlier base, with one more
round and a buffer at a slow input port (runs/route-18.rst).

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
`make sdc-checks` checks the constraints of each mode on the repaired base
(on the ECO with `SDC_CHECK_RESULTS`, `SDC_CHECK_EXTRA` for the ECO's
constraints and `SDC_CHECK_HOLD_PS=10`), and `make sdc-checks-probe` shows
those checks failing on planted faults.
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
